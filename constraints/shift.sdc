# ----------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints of inkberry_arb
# ----------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input, the clock gates pass the
# clock and the reset synchronizers hold their outputs inactive.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both SRAM types have a typical view only, used at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------
# Core ports
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Data links
set_input_delay  {*}$core_outside -max 5000 [get_ports {arr_valid[*] arr_data[*]}]
set_input_delay  {*}$core_outside -min 0    [get_ports {arr_valid[*] arr_data[*]}]
set_output_delay {*}$core_outside -max 5000 [get_ports {gnt_valid[*] gnt_data[*] xoff_valid[*] xoff_data[*] egr_valid[*] egr_data[*] slot_sync}]
set_output_delay {*}$core_outside -min 0    [get_ports {gnt_valid[*] gnt_data[*] xoff_valid[*] xoff_data[*] egr_valid[*] egr_data[*] slot_sync}]

# Scan chains 0 to 6
set_input_delay  {*}$core_outside -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_outside -min 0    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ----------------------------------------------------------------------
# Ring ports
# ----------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

# Ring links
set_input_delay  {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]

# Scan chain 7, which holds the ring_clk registers
set_input_delay  {*}$ring_outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# The input delays only give each reset the clock of its synchronizer.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# Both resets are asynchronous and enter their own reset synchronizer, which
# asserts at once. Bound the wire to it to one core period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Reset release is timed by the synchronizer, not against the pin.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# The chains never mix clocks, so shifting itself crosses no domain. The
# handshake paths stay in the netlist, so they keep their functional bounds.
set ring_request [get_cells {
    u_ring_node.request_reg
    u_ring_node.request_write_reg
    u_ring_node.request_address*_reg
    u_ring_node.request_data*_reg
}]
set core_response [get_cells {
    u_reg_file.acknowledge_reg
    u_reg_file.acknowledge_error_reg
    u_reg_file.acknowledge_data*_reg
    core_busy_reg
}]

# Ring to core. Direction, address and data are held while the request is
# high and sampled after the core synchronizer. One core period.
set_max_delay 1176 -ignore_clock_latency -from $ring_request -to [get_clocks core_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from $ring_request -to [get_clocks core_clk]

# Core to ring. Read data and error flag change only with an edge of the
# acknowledge and are read after its synchronizer, and the core busy level
# is synchronized alone. One core period.
set_max_delay 1176 -ignore_clock_latency -from $core_response -to [get_clocks ring_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from $core_response -to [get_clocks ring_clk]
