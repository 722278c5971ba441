source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The test controls are freed for repair, so the scan enable net and the shift paths are buffered too;
# under case analysis the repair passes over them.
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls

# one tie cell beside each constant input, rather than one cell fanning out across the die
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

buffer_ports
estimate_parasitics -placement

repair_design -slew_margin 10
global_connect

# Buffer sizing. The repair buffers the scan enable's 11,800 loads with BUFx10 and BUFx12f cells, and many
# placement buffers are larger than their loads need, which together took about 330 um2 (run 51). Each
# buffer is given the smallest size that keeps every slew on its nets within the repair's margin and, off the
# scan enable, leaves its path 100 ps of setup slack. Drivers are sized before their loads, so a load is
# judged with its final input slew. The limit is the constraints' own, 90 ps in A0 and 70 ps in the grade.
set slew_limit [expr {[sta::max_slew_check_limit] * 0.9}]
set slack_floor 100.0
set buffer_sizes [lmap name {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} {
  [ord::get_db] findMaster ${name}_ASAP7_75t_L
}]

proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc slews_within {net} {
  global slew_limit
  foreach iterm [$net getITerms] {
    if {[get_property [pin_of $iterm] slew_max] > $slew_limit} {
      return 0
    }
  }
  return 1
}

proc size_down {inst check_slack} {
  global buffer_sizes slack_floor
  set original [$inst getMaster]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach master $buffer_sizes {
    if {[$master getWidth] >= [$original getWidth]} {
      break
    }
    $inst swapMaster $master
    if {[slews_within $output] && [slews_within $input]
        && (!$check_slack || [get_property [pin_of [$inst findITerm Y]] slack_max] > $slack_floor)} {
      return 1
    }
  }
  $inst swapMaster $original
  return 0
}

# scan enable tree, from the port down
set tree {}
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend tree $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
set resized 0
foreach inst $tree {
  incr resized [size_down $inst 0]
}
puts "scan enable tree: $resized of [llength $tree] buffers sized down"

# placement buffers in the functional mode, earliest input first
set_case_analysis 0 $test_controls
set candidates {}
foreach inst [$block getInsts] {
  if {[regexp {^(place|load_slew|wire)} [$inst getName]] && [lsearch -exact $tree $inst] < 0} {
    set slack [get_property [pin_of [$inst findITerm Y]] slack_max]
    if {[string is double -strict $slack] && $slack > $slack_floor} {
      lappend candidates [list $inst [get_property [pin_of [$inst findITerm A]] arrival_max_rise]]
    }
  }
}
set resized 0
foreach entry [lsort -real -index 1 $candidates] {
  incr resized [size_down [lindex $entry 0] 1]
}
puts "placement buffers: $resized of [llength $candidates] sized down"
unset_case_analysis $test_controls
repair_design -slew_margin 10

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(OUTPUT_DB)
