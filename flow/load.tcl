source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use $::env(SYNTH_DONT_USE)

set block [ord::get_db_block]
