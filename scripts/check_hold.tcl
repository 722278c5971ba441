# Sign-off's own copy of a view wherever it wrote one. Its copies of the sequential views drop the clock gates'
# enable conditions, without which OpenSTA passes no clock through a gate whose test enable is held at 1, and the
# shift mode would leave every gated register untimed.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set signoff_dir $::env(SIGNOFF_DIR)
foreach lib $::env(CORNER_LIB_FILES) {
  set rewritten [file join $signoff_dir liberty [string trimleft $lib /]]
  read_liberty [expr {[file exists $rewritten] ? $rewritten : $lib}]
}
read_db $::env(ROUTED_DB)
set_thread_count $::env(THREADS)

# sign-off's own SPEF, read ahead of the constraints as sign-off reads it, so that the port budgets count from
# the register that sign-off picks at this corner.
set spef [file join $signoff_dir parasitics $::env(CORNER).spef]
if {![file exists $spef]} {
  puts "FAIL  no parasitics at $spef"
  exit 1
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set floor $::env(HOLD_FLOOR)
set ends [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  puts "FAIL  no hold path timed in mode $::env(MODE) at $::env(CORNER)"
  exit 1
}
set path [lindex $ends 0]
set slack [sta::time_sta_ui [$path slack]]
set where [get_full_name [$path pin]]
set line [format "hold in mode %s at %s: %.2f ps at %s" $::env(MODE) $::env(CORNER) $slack $where]
if {![string is double -strict $slack] || $slack < $floor} {
  puts [format "FAIL  %s, under %.1f ps" $line $floor]
  exit 1
}
puts [format "pass  %s (at least %.1f ps)" $line $floor]
