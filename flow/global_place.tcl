source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# timing-driven placement adds buffers of its own
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUTPUT_DB)
