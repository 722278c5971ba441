source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use $::env(SYNTH_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $::env(REPORTS)

proc report_slacks {when} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $when $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# The register files' clock pins come off the clock before the tree is built. Left on, the tree builder
# gives them a macro tree of their own and clocks them early. They are hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "register file clock pins taken off: [expr {[llength $macro_clocks] / 2}]"

# Clock gates are cloned down to the leaves of the tree: one gate for each group of at most
# CTS_GATE_SINKS registers within a CTS_GATE_TILE square, sized to its load, standing at the middle of
# its registers and driving them with no buffer between. A gate with its own subtree sits a tree level
# deeper than the ungated registers, and its branch then sets the insertion delay.
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round($::env(CTS_GATE_TILE) * $dbu)}]
set sinks_max $::env(CTS_GATE_SINKS)
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set tiles {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" [list $iterm $x $y]
    }
  }
  set groups {}
  dict for {key members} $tiles {
    set members [lsort -integer -index 1 $members]
    set parts [expr {([llength $members] + $sinks_max - 1) / $sinks_max}]
    set size [expr {([llength $members] + $parts - 1) / $parts}]
    for {set i 0} {$i < [llength $members]} {incr i $size} {
      lappend groups [lrange $members $i [expr {$i + $size - 1}]]
    }
  }
  set count 0
  foreach members $groups {
    if {$count == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$count"]
      set net [odb::dbNet_create $block "[$gated getName]_clone$count"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      incr clones
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      if {$count > 0} {
        $iterm disconnect
        $iterm connect $net
      }
      incr sum_x $x
      incr sum_y $y
    }
    set loads [llength $members]
    set master [expr {$loads <= 6 ? "ICGx2" : ($loads <= 12 ? "ICGx3" : "ICGx5")}]
    $clone swapMaster [[ord::get_db] findMaster ${master}_ASAP7_75t_SL]
    $clone setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    $clone setPlacementStatus PLACED
    incr count
  }
}
global_connect
puts "clock gates: [llength $gates], clones added: $clones"

# The tree builder keeps one clock gate sink for each location, so a clone standing at the same point as
# another gate's clone was left without a clock (run 50). The clones are legalized before the tree is
# built, which gives every gate a site of its own.
detailed_placement

# Tree. An LVT tree came out at 350 to 475 ps of insertion at SS, so the tree is built of SLVT buffers.
# It is built on the clock net alone, so the gated nets get no subtree and each gate is a sink.
set_wire_rc -clock -layer M5
set_max_transition 70 -clock_path [all_clocks]
clock_tree_synthesis -clk_nets clk -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets

# leaf nets: driven by a tree buffer and loading flops
proc leaf_nets {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each register file clock pin gets a buffer of its own beside it, fed from the net above the nearest leaf
# buffer, so it is clocked like the flops. A pin loads 25 fF, too much to share a flop leaf.
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set leaves {}
foreach {iterm net} $macro_clocks {
  set inst [$iterm getInst]
  set name [$net getName]
  if {![dict exists $leaves $name]} {
    dict set leaves $name [leaf_nets $net]
  }
  lassign [$iterm getAvgXY] found x y
  set nearest NULL
  foreach leaf [dict get $leaves $name] {
    set leaf_driver [driver $leaf]
    if {$leaf_driver eq "NULL"} {
      continue
    }
    lassign [$leaf_driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "NULL" || $distance < $best_distance} {
      set nearest $leaf_driver
      set best_distance $distance
    }
  }
  if {$nearest eq "NULL" || ![string match BUF* [[$nearest getMaster] getName]]} {
    error "no leaf buffer on $name for [$inst getName]"
  }
  set parent [[$nearest findITerm A] getNet]
  set suffix "[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$suffix]
  set clock_net [odb::dbNet_create $block clknet_macro_$suffix]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$x + $side * round(2.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s: from %s, %.1f um from its leaf buffer" [$inst getName] [[$iterm getMTerm] getName] \
    [$parent getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# Balance by timing. Each group of clock pins that one tree buffer drives, and each clock gate's clock
# pin, is delayed by buffers put between it and its driver until its latest sink comes within one buffer
# of the latest group. The tree builder balances the gated branches on its own estimate, which leaves them
# apart.
proc sink_groups {} {
  estimate_parasitics -placement
  sta::find_timing
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set pins CLK
    } elseif {[[$inst getMaster] isBlock]} {
      set pins {rclk wclk}
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set driver [driver [$iterm getNet]]
      if {$driver eq "NULL"} {
        continue
      }
      set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin "[$inst getName]/$pin"] vertices] 0] rise max]
      if {$path eq "NULL"} {
        continue
      }
      set arrival [sta::time_sta_ui [$path arrival]]
      # a gate or a register file's own buffer is delayed at its input, since a small buffer at its
      # output would drive all of its load
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set key [$driver getName]
        set member [$driver findITerm CLK]
      } elseif {[string match clkbuf_macro_* [$driver getName]]} {
        set key [$driver getName]
        set member [$driver findITerm A]
      } else {
        set key [$driver getName]
        set member $iterm
      }
      if {![dict exists $groups $key]} {
        dict set groups $key [list $arrival [list $member]]
      } else {
        lassign [dict get $groups $key] latest members
        if {$member ni $members} {
          lappend members $member
        }
        dict set groups $key [list [expr {max($latest, $arrival)}] $members]
      }
    }
  }
  return $groups
}

proc ends {groups} {
  set arrivals [lmap {key value} $groups {lindex $value 0}]
  return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# one padding buffer between a group's pins and their driver, at the middle of the group
proc pad {members} {
  global block padding padded
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [[$member getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $padding clkpad_$padded]
  set net [odb::dbNet_create $block clknet_pad_$padded]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[lindex $members 0] getNet]
  foreach member $members {
    $member disconnect
    $member connect $net
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  incr padded
}

set_propagated_clock [all_clocks]
set padding [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set step 25.0
set padded 0
set groups [sink_groups]
set target [tcl::mathfunc::max {*}[lmap {key value} $groups {lindex $value 0}]]
puts "groups [dict size $groups] end [ends $groups] before balancing"
# One buffer is added to a group in each pass and the tree is timed again, because the last buffer of a
# chain drives the whole group and is slower than the step.
for {set pass 0} {$pass < 6} {incr pass} {
  set added 0
  dict for {key value} $groups {
    lassign $value arrival members
    if {$target - $arrival < $step} {
      continue
    }
    pad $members
    incr added
  }
  set groups [sink_groups]
  puts "balance pass $pass: $added buffers, groups end [ends $groups]"
  if {!$added} {
    break
  }
}
global_connect

report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_slacks "tree built"

# The port budgets count from the mean clock arrival, so the constraints are read again over the built
# tree. The 70 ps clock limit is set again because the reading brings back the design's 90 ps.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition 70 -clock_path [all_clocks]

# The test controls are freed, as at placement, for design repair and hold repair, so that the scan
# enable net and the shift paths between flops are repaired too. Setup is repaired in the functional
# mode: the enable's buffer chain from placement would otherwise be timed against the core clock.
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement
repair_design -slew_margin 10
detailed_placement

set_case_analysis 0 $test_controls
estimate_parasitics -placement
report_slacks "before repair"
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100

# The 1.2 GHz grade's threshold-voltage plan: what the repair left under CTS_SLVT_SLACK is set in SLVT whole,
# since the repair's own swaps stop at a few cells a path.
if {[info exists ::env(CTS_SLVT_SLACK)]} {
  source flow/vt_plan.tcl
  swap_critical_to_slvt $::env(CTS_SLVT_SLACK) $::env(SLVT_SHARE)
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
}

# The grade's useful skew at clock gates. A gate's enable is checked against the gate's own clock, one stage ahead
# of its registers' clock. Where an enable misses CTS_SKEW_SLACK and the gate's registers launch with two balancing
# steps to spare beyond that, the gate gets one more padding buffer, which clocks it and its registers about one step
# later. The registers may then end at most CTS_SKEW_ROOM after the latest group, which bounds what insertion delay
# and skew gain.
proc pin_slack {inst pin} {
  set found [sta::find_pin "[$inst getName]/$pin"]
  if {$found eq "NULL"} {
    return 1e9
  }
  set slack [get_property $found slack_max]
  return [expr {$slack eq "" ? 1e9 : $slack}]
}

if {[info exists ::env(CTS_SKEW_SLACK)]} {
  set groups [sink_groups]
  set latest [tcl::mathfunc::max {*}[lmap {key value} $groups {lindex $value 0}]]
  set late {}
  dict for {key value} $groups {
    lassign $value arrival members
    set gate [[lindex $members 0] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set enable [pin_slack $gate ENA]
    set launch 1e9
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set register [$iterm getInst]
        set launch [expr {min($launch, [pin_slack $register QN], [pin_slack $register Q])}]
      }
    }
    if {$enable < $::env(CTS_SKEW_SLACK) && $launch - $enable > 2 * $step
        && $arrival + $step <= $latest + $::env(CTS_SKEW_ROOM)} {
      lappend late $members
      puts [format "useful skew: %s, enable %.1f ps, registers launch with %.1f ps, clocked at %.1f ps" \
        [$gate getName] $enable $launch $arrival]
    }
  }
  foreach members $late {
    pad $members
  }
  global_connect
  puts "useful skew: [llength $late] gates clocked one step later, groups end [ends [sink_groups]]"
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
}

# Most hold buffers go in here. Hold repair at global route reroutes after every buffer, and with a margin
# that thousands of endpoints missed it was stopped after 50 minutes, so its margin stays smaller. This one
# covers both gaps: placement estimates read hold 5 ps better than global routing (run 19), and global
# routing 8 ps better than sign-off (run 16).
# The library's hold buffers give about twice the delay of a BUFx2 for their area (HB4xp67: about 50 ps
# in 0.102 um2 at SS, against 19 ps in 0.073 um2), so they are allowed for hold repair alone. They drive
# little, and a second pass with the usual buffers takes the pins that they could not mend (run 49).
unset_case_analysis $test_controls
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 20
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 20
set_case_analysis 0 $test_controls
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_slacks "after repair"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.rpt
write_db $::env(OUTPUT_DB)
