source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
set_thread_count $::env(THREADS)
set_dont_use $::env(SYNTH_DONT_USE)
set reports $::env(REPORTS)
set block [ord::get_db_block]

proc report_slacks {when} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $when $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# constraints over the routed tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition 70 -clock_path [all_clocks]

# parasitics of the routed wires; nets that the repair changes fall back to estimates
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
report_slacks "routed"

# placement before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the global router's layers and adjustments of the global route stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4

# repair, with the test controls freed for hold as in the earlier stages
global_route -start_incremental
set test_controls [get_ports {scan_en scan_mode}]
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 20
set_case_analysis 0 $test_controls

# Cells that the repair left alone stay where they are, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on a new, resized or moved cell lose their wires, so that the router connects them afresh.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [dict size $changed] nets on changed cells, $rewired wires removed"
# an overflow of a few edges is left to the detailed router
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt -verbose -allow_congestion
global_connect

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $::env(DRT_END_ITER)
check_antennas -report_file $reports/antennas_eco.rpt
write_db $::env(OUTPUT_DB)

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
report_slacks "after the repair"
