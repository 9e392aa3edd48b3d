# =============================================================================
# gpb_part.func.sdc  Bank partition constraints, functional mode
# =============================================================================
# Units are those of the ASAP7 libraries: ps and fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk      -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan enable is held low, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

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
# clk: commands, arrival data and free-row credits
# -----------------------------------------------------------------------------
set core       [at_mean_arrival clk]
set commands   [get_ports {arr_data* wr_* rd_* lw_* fr_credit* core_reset}]
set results    [get_ports {cell_* link_* fr_valid* fr_row*}]

# The commands to the south pair rows and the results of the north pair take
# the longest spine hops, so the top keeps 755 ps of the hop into the
# partition and 710 ps of the hop out of it. The nearest command hop arrives
# about 28 ps after the clock at FF, so 25 ps of hold is left to the top.
# The results keep 10 ps of hold inside, which the output registers beside
# the pins give with about 20 ps to spare at FF, so the top may capture them
# up to 10 ps before the mean clock arrival: at a budget of 0 the top's
# capture of u_part1's links came 0.9 ps early at SS (tile-route-9).
# At 770 ps the input registers, whose hold needs two or three buffers at
# FF, missed setup by 6.6 ps at SS, while the top used at most 726 ps.
set_input_delay  {*}$core -max 755 $commands
set_input_delay  {*}$core -min 25  $commands
set_output_delay {*}$core -max 710 $results
set_output_delay {*}$core -min -10 $results

# -----------------------------------------------------------------------------
# ring_clk: register ring
# -----------------------------------------------------------------------------
set ring         [at_mean_arrival ring_clk]
set ring_inputs  [get_ports {ring_in_valid ring_in_data* ring_out_ready ring_reset}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]

# The last partition of the ring drives the tile's ring outputs and takes
# its ready straight from the tile's port, so the outside of these ports
# holds the tile's own 1.6 ns budget and the wire to the north edge. The
# partition keeps 1.0 ns of the cycle, which its ring node needs alone.
# The ring inputs keep 25 ps of hold, as the commands do, so that the hold
# buffers of a ring hop fall to the top.
set_input_delay  {*}$ring -max 3000 $ring_inputs
set_input_delay  {*}$ring -min 25   $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# The chains carry no data in this mode. Every chain meets tile scan ports
# at both ends, up to 530 um away along the spine, so its ports leave the
# partition 170 ps of the clk cycle, enough for the first and last flops,
# which stand beside the pins. None is left untimed here. The spine wire
# gives the clk scan inputs at least 55 ps at FF (tile-route-8), so they
# keep 25 ps of hold as the commands do; at 0 ps the partition's hold
# repair, which reads these inputs a few ps kinder than sign-off, left them
# 4 ps short at FF.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$core -max 800  $core_scan_inputs
set_input_delay  {*}$core -min 25   $core_scan_inputs
set_output_delay {*}$core -max 800  $core_scan_outputs
set_output_delay {*}$core -min 0    $core_scan_outputs
set_input_delay  {*}$ring -max 3000 [get_ports {scan_in[3]}]
set_input_delay  {*}$ring -min 25   [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[3]}]

# -----------------------------------------------------------------------------
# Static inputs
# -----------------------------------------------------------------------------
# part_id is tied to a constant at the top for each instance and never
# switches after power-up, so its paths get four cycles. A false path would
# leave the registers behind it without any check.
set_input_delay     {*}$core -max 650 [get_ports part_id*]
set_input_delay     {*}$core -min 0   [get_ports part_id*]
set_multicycle_path -setup 4 -from [get_ports part_id*]
set_multicycle_path -hold  3 -from [get_ports part_id*]

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or through data held stable by the handshake, so its delay is
# bounded to one clk period and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
