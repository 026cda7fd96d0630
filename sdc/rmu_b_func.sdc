# ----------------------------------------------------------------------
# rmu_b_func.sdc : functional mode constraints, times in ps, stepping B
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name core_clk   -period 1250 [get_ports core_clk]
create_clock -name fabric_clk -period 1000 [get_ports fabric_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds test mode low, so the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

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
set core_edge   [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# ----------------------------------------------------------------------
# Fabric link, fabric_clk
# ----------------------------------------------------------------------

set fabric_in  [get_ports {fab_req_valid fab_req_data[*]}]
set fabric_out [get_ports fab_req_ready]

set_input_delay  {*}$fabric_edge -max 450 $fabric_in
set_input_delay  {*}$fabric_edge -min 0   $fabric_in
set_output_delay {*}$fabric_edge -max 450 $fabric_out
set_output_delay {*}$fabric_edge -min 0   $fabric_out

# ----------------------------------------------------------------------
# Table link, core_clk
# ----------------------------------------------------------------------

set table_in  [get_ports {tbl_req_credit tbl_rsp_valid tbl_rsp_id[*] tbl_rsp_err tbl_rsp_data[*]}]
set table_out [get_ports {tbl_req_valid tbl_req_data[*] tbl_link_up}]

set_input_delay  {*}$core_edge -max 600 $table_in
set_input_delay  {*}$core_edge -min 0   $table_in
set_output_delay {*}$core_edge -max 550 $table_out
set_output_delay {*}$core_edge -min 0   $table_out

# ----------------------------------------------------------------------
# Element link, core_clk
# ----------------------------------------------------------------------

set element_in  [get_ports el_credit]
set element_out [get_ports {el_req_valid el_req_mask[*] el_req_fault[*] el_req_tag[*] el_req_size[*] el_req_addr[*] el_link_up}]

set_input_delay  {*}$core_edge -max 600 $element_in
set_input_delay  {*}$core_edge -min 0   $element_in
set_output_delay {*}$core_edge -max 500 $element_out
set_output_delay {*}$core_edge -min 0   $element_out

# ----------------------------------------------------------------------
# Events and test ports, half a period
# ----------------------------------------------------------------------

set core_test_in  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_out [get_ports {evt_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_edge -max 625 $core_test_in
set_input_delay  {*}$core_edge -min 0   $core_test_in
set_output_delay {*}$core_edge -max 625 $core_test_out
set_output_delay {*}$core_edge -min 0   $core_test_out

set_input_delay  {*}$fabric_edge -max 500 [get_ports scan_in[15]]
set_input_delay  {*}$fabric_edge -min 0   [get_ports scan_in[15]]
set_output_delay {*}$fabric_edge -max 500 [get_ports scan_out[15]]
set_output_delay {*}$fabric_edge -min 0   [get_ports scan_out[15]]

# ----------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ----------------------------------------------------------------------

set write_sync  [get_cells -hier *u_fifo*u_write_ptr_sync*first_stage_reg]
set read_sync   [get_cells -hier {*u_fifo*u_read_ptr_sync*first_stage_reg *u_fifo*u_read_open_sync*first_stage_reg}]
set fifo_words  [get_cells -hier *u_fifo*gen_entry*word*_reg]

# The Gray write pointer enters the core domain through two-flop
# synchronizers. One fabric period bounds it, so no two bits of one count
# arrive a cycle apart.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to $write_sync
set_false_path -hold -from [get_clocks fabric_clk] -to $write_sync

# The Gray read pointer and the read side's open level return to the
# fabric domain the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $read_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_sync

# A FIFO word is read only after its write pointer has passed the
# synchronizer, so it has been stable for two core cycles. One core period
# bounds it, as for any path that the core clock captures.
set_max_delay 1250 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Both reset pins are asserted asynchronously and released through their
# synchronizers. They also gate fab_req_ready directly. One fabric period
# bounds every path from them, and hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# A zero input delay marks each reset pin as timed in its own domain. It
# is taken from the ideal edge, not from the tree's mean arrival, because
# the bound above counts from the pin.
set_input_delay -clock core_clk   0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
