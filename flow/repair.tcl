source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The test controls are freed for repair, so the scan enable net and the shift paths are buffered too;
# under case analysis the repair passes over them.
unset_case_analysis [get_ports {scan_en scan_mode}]

# one tie cell beside each constant input, rather than one cell fanning out across the die
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

buffer_ports
estimate_parasitics -placement

repair_design -slew_margin 10
global_connect

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(OUTPUT_DB)
