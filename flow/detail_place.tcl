source flow/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
write_db $::env(OUTPUT_DB)
