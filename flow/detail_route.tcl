read_db $::env(INPUT_DB)
set_thread_count $::env(THREADS)
set reports $::env(REPORTS)

set limit {}
if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne {}} {
  set limit [list -droute_end_iter $::env(DRT_END_ITER)]
}
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -drc_report_iter_step 1 {*}$limit

check_antennas -report_file $reports/antennas_detail_route.rpt
write_db $::env(OUTPUT_DB)

set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "router violations: $markers"
