# =============================================================================
# gpb_part.shift.sdc  Bank partition constraints, scan shift mode
# =============================================================================
# Units are those of the ASAP7 libraries: ps and fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Both clock ports carry the 100 MHz tester clock in this mode.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan enable is held high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so their delays carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fake*]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# clk: scan chains 0 to 2 and the ports of the core domain
# -----------------------------------------------------------------------------
set core     [at_mean_arrival clk]
set commands [get_ports {arr_data* wr_* rd_* lw_* fr_credit* core_reset}]
set results  [get_ports {cell_* link_* fr_valid* fr_row*}]

# The commands come over the same spine wires and launch registers as in the
# functional mode, so they keep its 25 ps of hold. A lower bound here would
# only add hold buffers between the pins and the input registers, which the
# functional hop then pays for at SS. The results keep the functional
# mode's 10 ps of hold inside for the same reason.
set_input_delay  {*}$core -max 4000 $commands
set_input_delay  {*}$core -min 25   $commands
set_output_delay {*}$core -max 4000 $results
set_output_delay {*}$core -min -10  $results

# -----------------------------------------------------------------------------
# ring_clk: scan chain 3 and the register ring
# -----------------------------------------------------------------------------
set ring         [at_mean_arrival ring_clk]
set ring_inputs  [get_ports {ring_in_valid ring_in_data* ring_out_ready ring_reset scan_in[3]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data* scan_out[3]}]

# The last partition of the ring takes its ring inputs straight from the
# tile's ports and drives the tile's ring outputs, so the outside of these
# ports holds the tile's own 4.0 ns shift budget and about 0.7 ns of wire to
# the north edge. The partition keeps the functional mode's 0.97 ns inside,
# so that a ring hop between two partitions adds up to the cycle too. The
# inputs keep the functional mode's 25 ps of hold.
set_input_delay  {*}$ring -max 9000 $ring_inputs
set_input_delay  {*}$ring -min 25   $ring_inputs
set_output_delay {*}$ring -max 9000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# -----------------------------------------------------------------------------
# Chain ends
# -----------------------------------------------------------------------------
# Every chain meets tile scan ports at both ends, whose own budget is 4.0 ns,
# so the partition keeps less of the cycle at its scan ports.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$core -max 6000 $core_scan_inputs
set_input_delay  {*}$core -min 25   $core_scan_inputs
set_output_delay {*}$core -max 6000 $core_scan_outputs
set_output_delay {*}$core -min 0    $core_scan_outputs
set_input_delay  {*}$ring -max 6000 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 6000 [get_ports {scan_out[3]}]

# -----------------------------------------------------------------------------
# Static inputs
# -----------------------------------------------------------------------------
# part_id is tied to a constant at the top for each instance and never
# switches after power-up, so its paths get four cycles. A false path would
# leave the registers behind it without any check.
set_input_delay     {*}$core -max 4000 [get_ports part_id*]
set_input_delay     {*}$core -min 0    [get_ports part_id*]
set_multicycle_path -setup 4 -from [get_ports part_id*]
set_multicycle_path -hold  3 -from [get_ports part_id*]

# -----------------------------------------------------------------------------
# Paths between clk and ring_clk
# -----------------------------------------------------------------------------
# Both clock ports carry the one tester clock in this mode, so paths between
# the two domains are timed as synchronous, and no crossing bound is set.
