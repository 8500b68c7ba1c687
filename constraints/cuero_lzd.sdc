# ==============================================================================
# cuero_lzd.sdc : flow constraints, functional clocks, test inputs free
# ==============================================================================

# Times in ps, capacitances in fF (ASAP7 Liberty units).
# scan_en and test_mode get no case analysis here. OpenSTA passes no edge through an ICG whose SE is held at 1,
# so holding them would leave the gated registers untimed and the shift paths behind the gates without hold
# repair. The sign-off modes hold them in func.sdc and shift.sdc.

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name core_clk -period 1176  [get_ports core_clk]
create_clock -name fab_clk  -period 1000  [get_ports fab_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

# ==============================================================================
# Environment
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
# The SRAM macros have only a typical view, so they get twice the standard cells' derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram_256x128}]

# ==============================================================================
# Ports
# ==============================================================================

# Budgets count from the mean clock arrival at the port registers once the tree is built.
source /opt/signoff/sdc.tcl

# Streams, core_clk
set core_inputs  [get_ports {lit_tdata* lit_tkeep* lit_tlast lit_tvalid
                             cmd_tdata* cmd_tkeep* cmd_tlast cmd_tvalid
                             ofs_tdata* ofs_tkeep* ofs_tlast ofs_tvalid out_tready}]
set core_outputs [get_ports {lit_tready cmd_tready ofs_tready out_tdata* out_tkeep* out_tlast out_tvalid irq}]
set core_arrival [at_mean_arrival core_clk]
set_input_delay  {*}$core_arrival -max 470 $core_inputs
set_input_delay  {*}$core_arrival -min 0   $core_inputs
set_output_delay {*}$core_arrival -max 530 $core_outputs
set_output_delay {*}$core_arrival -min 0   $core_outputs

# Fabric bus, fab_clk
set fab_arrival [at_mean_arrival fab_clk]
set_input_delay  {*}$fab_arrival -max 500 [get_ports {fab_in_data* fab_in_ctrl*}]
set_input_delay  {*}$fab_arrival -min 0   [get_ports {fab_in_data* fab_in_ctrl*}]
set_output_delay {*}$fab_arrival -max 500 [get_ports {fab_out_data* fab_out_ctrl*}]
set_output_delay {*}$fab_arrival -min 0   [get_ports {fab_out_data* fab_out_ctrl*}]

# Register ring, ring_clk
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_arrival -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring_arrival -min 0    [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring_arrival -max 470  [get_ports ring_node_id*]
set_input_delay  {*}$ring_arrival -min 0    [get_ports ring_node_id*]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_arrival -min 0    [get_ports {ring_out_valid ring_out_data*}]

# Scan chains 0 to 7 on core_clk, 8 on fab_clk, 9 on ring_clk
set_input_delay  {*}$core_arrival -max 470 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                                       scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                                       scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$fab_arrival  -max 470 [get_ports {scan_in[8]}]
set_input_delay  {*}$fab_arrival  -min 0   [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_arrival -max 470 [get_ports {scan_in[9]}]
set_input_delay  {*}$ring_arrival -min 0   [get_ports {scan_in[9]}]
set_output_delay {*}$core_arrival -max 530 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                                       scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_arrival -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                                       scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$fab_arrival  -max 530 [get_ports {scan_out[8]}]
set_output_delay {*}$fab_arrival  -min 0   [get_ports {scan_out[8]}]
set_output_delay {*}$ring_arrival -max 530 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_arrival -min 0   [get_ports {scan_out[9]}]

# ==============================================================================
# Asynchronous inputs
# ==============================================================================

# Each reset port clears its synchronizer asynchronously and, with test_mode free, also reaches every flop
# of its domain through the reset bypass, and core_rst_n the gated lit_tready, cmd_tready, ofs_tready and
# out_tvalid. The paths are bounded to a core period, external output delay included, and carry no hold or
# removal check, because assertion is asynchronous and release is synchronized.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n ring_rst_n}]

# scan_en and test_mode are static in functional operation. scan_en changes only in test, between shift and
# capture, and the tester holds it for a whole shift period around each capture edge, so it is launched by no
# functional clock. Both are bounded like the resets, to a core period from the port with the clock latencies
# left out, and carry no hold check. An input delay on the core clock's tree would count the tree's latency at
# the launch but not at the far end of the bound. The zero input delay at the clock's source edge only marks
# the paths as clocked, because the timer's constraint check counts an endpoint reached from an unclocked port
# as untimed even under the bound.
set_input_delay -clock core_clk 0 [get_ports {scan_en test_mode}]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# ==============================================================================
# Clock-domain crossings
# ==============================================================================

# Every path between ring_clk and core_clk ends on a first stage of cuero_bit_sync (the request and acknowledge
# of the command and status handshakes) or on a register that takes a bundle the four-phase handshake holds
# stable for at least two destination cycles. One core period bounds the skew within each bundle.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ==============================================================================
# Setup reserve for metal-only fixes (flow only)
# ==============================================================================

# A metal-only fix cannot buffer, resize or swap threshold, so the registers of the five control units most
# likely to change keep a setup reserve that one spare gate at the planned spare distance costs at SS with the
# kit update's capacitance and the sign-off derates. The specification derives it (Floorplan, spare cells and
# setup reserve): 65 ps.
# The reserve is added to the clock's setup uncertainty at each capture pin, so repair works towards it where
# the paths allow; sign-off's constraints do not carry it. A pin's uncertainty replaces its clock's for both
# checks, so the clock's own setup figure is counted in and its hold figure, 8 ps, is set on the same pins.
set metal_fix_reserve 65
foreach {pattern clock_uncertainty} {
  u_datapath.u_command_decoder.*/CLK 35
  u_datapath.u_chunk_planner.*/CLK   35
  u_datapath.u_job_control.*/CLK     35
  u_datapath.u_output_packer.*/CLK   35
  u_ring_node.*/CLK                  35
} {
  set_clock_uncertainty -setup [expr {$clock_uncertainty + $metal_fix_reserve}] [get_pins -hierarchical $pattern]
  set_clock_uncertainty -hold  8 [get_pins -hierarchical $pattern]
}
