# =============================================================================
# gpb_tile.shift.sdc  Tile top constraints, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Both clock ports carry the 100 MHz tester clock in shift.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% both ways. They
# are seen only when the partitions are timed flat, not through their abstract.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
if {[llength $sram_cells] > 0} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode holds the scan enable high: every flop loads from its chain and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port electrical
# -----------------------------------------------------------------------------
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# -----------------------------------------------------------------------------
# clk: data and chains 0 to 31
# -----------------------------------------------------------------------------
set core_inputs [get_ports {ing_valid[*] ing_qid[*] ing_cell[*] egr_req_valid[*] egr_req_queue[*]
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
                            scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]
                            scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31]}]
set core_outputs [get_ports {ing_credit[*] egr_req_ready[*] egr_req_avail[*] egr_cell_valid[*]
                             egr_cell_done[*] egr_cell_data[*] egr_cell_error[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
                             scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]
                             scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31]}]
set_input_delay  {*}$outside -max 4000 $core_inputs
set_input_delay  {*}$outside -min 0    $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0    $core_outputs

# -----------------------------------------------------------------------------
# ring_clk: register ring and chains 32 to 40
# -----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_out_ready
                             scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38] scan_in[39] scan_in[40]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]
                             scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38] scan_out[39] scan_out[40]}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# -----------------------------------------------------------------------------
# Asynchronous reset pins
# -----------------------------------------------------------------------------
# rst_n and ring_rst_n drive only the first stage of a two-flop synchronizer
# in their own domain. The bound keeps the wire to it short; hold has no
# meaning for a pin that switches at any time.
# The zero input delays only name each pin's domain.
set reset_pins [get_ports {rst_n ring_rst_n}]
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------
# The two clock trees are not balanced against each other, and no chain
# changes clock, so functional crossings keep the same bound as in the
# functional mode and hold is not checked on them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
