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

proc reroute_moved {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports/congestion_incremental.rpt
}

# route
# Clock nets keep to the layers that the tree was estimated on and above. On M2 and M3 the leaf
# buffers' inputs reached 99 ps of slew.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The first pass's detailed routing stalled on M2 and M3 (end-of-line keep-outs on M2, shorts on M3,
# 4,583 markers after three iterations) while M5 to M7 carried a tenth of their capacity, so the global
# router keeps more of M2 and M3 free for pin access.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  write_db [file rootname $::env(OUTPUT_DB)]_failed.odb
  error "global route: $message"
}

# constraints over the routed tree, as after the tree
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition 70 -clock_path [all_clocks]
estimate_parasitics -global_routing
report_slacks "global route"

# Repair on the routed parasitics, with the test controls freed for design and hold repair, as after the tree.
# The margins cover what global routing read better than sign-off on the extracted layout of the first
# routed pass: 6 ps of setup at SS, 8 ps of hold at FF and up to 8% of a pin's slew at SS.
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
reroute_moved

set_case_analysis 0 $test_controls
estimate_parasitics -global_routing
report_slacks "after design repair"
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100

# the 1.2 GHz grade's threshold-voltage plan, as after the tree
if {[info exists ::env(GRT_SLVT_SLACK)]} {
  source flow/vt_plan.tcl
  swap_critical_to_slvt $::env(GRT_SLVT_SLACK) $::env(SLVT_SHARE)
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
}

# The library's hold buffers give about twice the delay of a BUFx2 for their area (HB4xp67: about 50 ps
# in 0.102 um2 at SS, against 19 ps in 0.073 um2), so they are allowed for hold repair alone. They drive
# little, and a second pass with the usual buffers takes the pins that they could not mend (run 49).
unset_case_analysis $test_controls
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 20
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 20
set_case_analysis 0 $test_controls
reroute_moved

# The hold buffers cost setup on some paths, which one more setup repair wins back without taking
# buffers out, since those would be hold buffers.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
reroute_moved

# Setup and hold repair resize and add buffers without looking at slew, so design repair comes last.
estimate_parasitics -global_routing
unset_case_analysis $test_controls
repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
set_case_analysis 0 $test_controls
reroute_moved

global_connect

# ASAP7's technology LEF has no antenna rules, so this is expected to find nothing.
repair_antennas -iterations 5
check_antennas -report_file $reports/antennas_global_route.rpt

estimate_parasitics -global_routing
report_slacks "after timing repair"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/global_route_hold.rpt
write_db $::env(OUTPUT_DB)
