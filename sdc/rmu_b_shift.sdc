# ----------------------------------------------------------------------
# rmu_b_shift.sdc : scan shift mode constraints, times in ps, stepping B
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name scan_clk        -period 10000 [get_ports core_clk]
create_clock -name scan_fabric_clk -period 10000 [get_ports fabric_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan shift holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# Scan shift holds test mode high, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Derates, transition, drive and load
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

set_max_transition 110 [current_design]
set_max_transition -clock_path 60 [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival scan_clk]
set fabric_edge [at_mean_arrival scan_fabric_clk]

# ----------------------------------------------------------------------
# Fabric side and chain 15, scan_fabric_clk
# ----------------------------------------------------------------------

set fabric_in  [get_ports {fabric_rst_n fab_req_valid fab_req_data[*] scan_in[15]}]
set fabric_out [get_ports {fab_req_ready scan_out[15]}]

set_input_delay  {*}$fabric_edge -max 4000 $fabric_in
set_input_delay  {*}$fabric_edge -min 0    $fabric_in
set_output_delay {*}$fabric_edge -max 4000 $fabric_out
set_output_delay {*}$fabric_edge -min 0    $fabric_out

# ----------------------------------------------------------------------
# Core side and chains 0 to 14, scan_clk
# ----------------------------------------------------------------------

# The tester drives the resets in step with the scan clocks, so they are
# timed as ordinary inputs here.
set core_in  [get_ports {core_rst_n el_credit tbl_req_credit tbl_rsp_* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {el_req_* el_link_up tbl_req_valid tbl_req_data[*] tbl_link_up evt_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_edge -max 4000 $core_in
set_input_delay  {*}$core_edge -min 0    $core_in
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0    $core_out

# ----------------------------------------------------------------------
# Crossings between scan_clk and scan_fabric_clk
# ----------------------------------------------------------------------

set write_sync  [get_cells -hier *u_fifo*u_write_ptr_sync*first_stage_reg]
set read_sync   [get_cells -hier {*u_fifo*u_read_ptr_sync*first_stage_reg *u_fifo*u_read_open_sync*first_stage_reg}]
set fifo_words  [get_cells -hier *u_fifo*gen_entry*word*_reg]

# The functional crossings stay in the timing graph while shifting, so
# they keep the functional bounds here, with no hold check. This one is
# the write pointer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_fabric_clk] -to $write_sync
set_false_path -hold -from [get_clocks scan_fabric_clk] -to $write_sync

# Read pointer and open level, bounded as in functional mode
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to $read_sync
set_false_path -hold -from [get_clocks scan_clk] -to $read_sync

# FIFO words, bounded as in functional mode
set_max_delay 1250 -ignore_clock_latency -from $fifo_words -to [get_clocks scan_clk]
set_false_path -hold -from $fifo_words -to [get_clocks scan_clk]
