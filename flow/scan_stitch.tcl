source flow/load.tcl

set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
puts "scan flops: $count in $chains chains"

# Flops are dealt by x into equal stripes, one a chain. Each chain climbs the west half of its stripe and
# comes down the east half, row band by row band, so both its ends lie at its pins on the south edge.
set band [expr {round(2.16 * $dbu)}]
proc serpentine {members upward} {
  global band
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst [expr {$upward ? $row : -$row}] $along]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry $keyed {lindex $entry 0}]
}

# The synthesized netlist ties scan_out low, through an output buffer. The port is taken off that net, and
# the buffers and the tie cell behind it are removed as they lose their last load, so that no net named as
# the port keeps a driver of its own.
proc free_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|TIELO)} [[$driver getMaster] getName]]} {
      break
    }
    set input NULL
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains}]
  set members [lrange $flops $first [expr {$last - 1}]]
  set first $last

  set middle [lindex $members [expr {[llength $members] / 2}] 1]
  set west {}
  set east {}
  foreach member $members {
    if {[lindex $member 1] < $middle} {
      lappend west $member
    } else {
      lappend east $member
    }
  }
  set order [concat [serpentine $west 1] [serpentine $east 0]]

  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  free_output $output
  $output connect $net
  puts "chain $chain: [llength $order] flops"
}

write_db $::env(OUTPUT_DB)
