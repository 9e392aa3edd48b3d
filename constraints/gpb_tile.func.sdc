# =============================================================================
# gpb_tile.func.sdc  Tile top constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk      -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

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
# Functional mode holds the scan enable low, which also keeps every clock
# gate's test enable off.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port electrical
# -----------------------------------------------------------------------------
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# -----------------------------------------------------------------------------
# clk: ingress, north edge
# -----------------------------------------------------------------------------
set ingress_inputs [get_ports {ing_valid[*] ing_qid[*] ing_cell[*]}]
set_input_delay  {*}$outside -max 450 $ingress_inputs
set_input_delay  {*}$outside -min 0   $ingress_inputs
set_output_delay {*}$outside -max 450 [get_ports {ing_credit[*]}]
set_output_delay {*}$outside -min 0   [get_ports {ing_credit[*]}]

# -----------------------------------------------------------------------------
# clk: egress, south edge
# -----------------------------------------------------------------------------
set request_inputs  [get_ports {egr_req_valid[*] egr_req_queue[*]}]
set request_outputs [get_ports {egr_req_ready[*] egr_req_avail[*]}]
set_input_delay  {*}$outside -max 400 $request_inputs
set_input_delay  {*}$outside -min 0   $request_inputs
set_output_delay {*}$outside -max 400 $request_outputs
set_output_delay {*}$outside -min 0   $request_outputs

set cell_outputs [get_ports {egr_cell_valid[*] egr_cell_done[*] egr_cell_data[*] egr_cell_error[*]}]
set_output_delay {*}$outside -max 520 $cell_outputs
set_output_delay {*}$outside -min 0   $cell_outputs

# -----------------------------------------------------------------------------
# clk: scan ports
# -----------------------------------------------------------------------------
# The scan ports carry no functional data. Half a period keeps their short
# paths to and from the chain ends timed, setup and hold, without an exception.
# The partitions' chains run from the north edge to their partition and on to
# the south edge with no top flop between, across up to 530 um of spine, so
# their ports take 300 ps. At 400 ps the chain of u_part7 missed by 5.9 ps
# in flat timing (tile-route-7), across 480 um from the north edge.
set top_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set top_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$outside -max 500 $top_scan_inputs
set_input_delay  {*}$outside -min 0   $top_scan_inputs
set_output_delay {*}$outside -max 500 $top_scan_outputs
set_output_delay {*}$outside -min 0   $top_scan_outputs

set part_scan_inputs  [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
                                  scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]
                                  scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31]}]
set part_scan_outputs [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
                                  scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]
                                  scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31]}]
set_input_delay  {*}$outside -max 300 $part_scan_inputs
set_input_delay  {*}$outside -min 0   $part_scan_inputs
set_output_delay {*}$outside -max 300 $part_scan_outputs
set_output_delay {*}$outside -min 0   $part_scan_outputs

# -----------------------------------------------------------------------------
# ring_clk: register ring, north edge
# -----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max 1600 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 1600 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# Chains 32 to 40 hold the ring_clk flops.
set ring_scan_inputs  [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38] scan_in[39]
                                  scan_in[40]}]
set ring_scan_outputs [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38] scan_out[39]
                                  scan_out[40]}]
set_input_delay  {*}$ring_outside -max 2000 $ring_scan_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_scan_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0    $ring_scan_outputs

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
# The clocks are asynchronous. Every crossing passes a two-flop synchronizer
# or a held request/acknowledge word, so a one-cycle bound of the fast clock
# replaces the setup check, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
