# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 5 [get_clocks scan_clk]

# shift mode: every scan flop takes its scan input, the synchronized reset is held inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register file has only a typical view, so its delays get twice the usual derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 90 [current_design]

source /opt/signoff/sdc.tcl
set launch [at_mean_arrival scan_clk]

# every interface half a shift cycle outside
set inputs [get_ports {scan_en scan_mode scan_in* xbar_req_valid xbar_req_op* xbar_req_addr* xbar_req_mask*
  xbar_req_data* fill_req_ready fill_rsp_valid fill_rsp_id* fill_rsp_sector* fill_rsp_data* fill_rsp_check*
  l2_rd_valid l2_rd_id* l2_rd_sector* l2_rd_data* l2_rd_check* l2_bank_free}]
set_input_delay {*}$launch -max 5000 $inputs
set_input_delay {*}$launch -min 0 $inputs
set_output_delay {*}$launch -max 5000 [all_outputs]
set_output_delay {*}$launch -min 0 [all_outputs]

# reset
# OpenSTA does not time through a flop's asynchronous clear unless told to. The synchronizer's clear arc ends at
# its first plain flop, scan_mode holds the synchronized resets rst_sync and rst_gate off, and the setting is kept
# alike in both modes.
set sta_preset_clear_arcs_enabled 1

# rst_n is asynchronous and reaches only the synchronizer's reset pins here, bounded by one shift cycle
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# release is synchronized, so the asynchronous pins have no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
