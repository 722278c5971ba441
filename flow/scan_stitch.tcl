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
# Along that path the flops of one clock group follow each other: the registers of one clock gate within
# one CTS_GATE_TILE square, which the tree stage drives from one gate clone, or the ungated registers of
# that square. Neighbours on one leaf of the tree need no hold buffer in shift, while half of the
# neighbours on different leaves did (run 51).
set band [expr {round(2.16 * $dbu)}]
set tile [expr {round($::env(CTS_GATE_TILE) * $dbu)}]

proc clock_group {inst x y} {
  global tile
  set gate clk
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [[$iterm getInst] getName]
    }
  }
  return "$gate [expr {$x / $tile}] [expr {$y / $tile}]"
}

proc path_key {x y upward} {
  global band
  set row [expr {$y / $band}]
  return [list [expr {$upward ? $row : -$row}] [expr {$row % 2 ? -$x : $x}]]
}

proc serpentine {members upward} {
  set sum_x [dict create]
  set sum_y [dict create]
  set count [dict create]
  set grouped {}
  foreach member $members {
    lassign $member inst x y
    set group [clock_group $inst $x $y]
    dict incr sum_x $group $x
    dict incr sum_y $group $y
    dict incr count $group
    lappend grouped [list $inst $group {*}[path_key $x $y $upward]]
  }
  set keyed {}
  foreach entry $grouped {
    lassign $entry inst group row along
    set size [dict get $count $group]
    lassign [path_key [expr {[dict get $sum_x $group] / $size}] [expr {[dict get $sum_y $group] / $size}] $upward] \
      group_row group_along
    lappend keyed [list $inst $group_row $group_along $group $row $along]
  }
  set keyed [lsort -integer -index 5 $keyed]
  set keyed [lsort -integer -index 4 $keyed]
  set keyed [lsort -index 3 $keyed]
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
