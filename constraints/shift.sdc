# ==============================================================================
# shift.sdc : sign-off scan shift mode, every clock at 100 MHz
# ==============================================================================

# Times in ps, capacitances in fF (ASAP7 Liberty units).
# OpenSTA passes no edge through an ICG whose SE is held at 1, so the registers behind the clock gates are
# untimed in this mode under OpenSTA alone. The flow times their shift paths with scan_en free.

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk  -period 10000 [get_ports fab_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [get_clocks {core_clk fab_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fab_clk ring_clk}]

# ==============================================================================
# Mode
# ==============================================================================

# Scan shift: every flop takes SI, every clock gate is open, and the reset ports bypass the synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

set core_arrival [at_mean_arrival core_clk]
set fab_arrival  [at_mean_arrival fab_clk]
set ring_arrival [at_mean_arrival ring_clk]

# Scan chains 0 to 7 on core_clk, 8 on fab_clk, 9 on ring_clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_arrival -max 4000 $core_scan_in
set_input_delay  {*}$core_arrival -min 0    $core_scan_in
set_input_delay  {*}$fab_arrival  -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$fab_arrival  -min 0    [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_arrival -max 4000 [get_ports {scan_in[9]}]
set_input_delay  {*}$ring_arrival -min 0    [get_ports {scan_in[9]}]
set_output_delay {*}$core_arrival -max 4000 $core_scan_out
set_output_delay {*}$core_arrival -min 0    $core_scan_out
set_output_delay {*}$fab_arrival  -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$fab_arrival  -min 0    [get_ports {scan_out[8]}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_arrival -min 0    [get_ports {scan_out[9]}]

# Functional ports and the ring keep the default budget
set core_inputs  [get_ports {lit_tdata* lit_tkeep* lit_tlast lit_tvalid
                             cmd_tdata* cmd_tkeep* cmd_tlast cmd_tvalid
                             ofs_tdata* ofs_tkeep* ofs_tlast ofs_tvalid out_tready}]
set core_outputs [get_ports {lit_tready cmd_tready ofs_tready out_tdata* out_tkeep* out_tlast out_tvalid irq}]
set_input_delay  {*}$core_arrival -max 470  $core_inputs
set_input_delay  {*}$core_arrival -min 0    $core_inputs
set_output_delay {*}$core_arrival -max 530  $core_outputs
set_output_delay {*}$core_arrival -min 0    $core_outputs
set_input_delay  {*}$fab_arrival  -max 470  [get_ports {fab_in_data* fab_in_ctrl*}]
set_input_delay  {*}$fab_arrival  -min 0    [get_ports {fab_in_data* fab_in_ctrl*}]
set_output_delay {*}$fab_arrival  -max 530  [get_ports {fab_out_data* fab_out_ctrl*}]
set_output_delay {*}$fab_arrival  -min 0    [get_ports {fab_out_data* fab_out_ctrl*}]
set_input_delay  {*}$ring_arrival -max 470  [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set_input_delay  {*}$ring_arrival -min 0    [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set_output_delay {*}$ring_arrival -max 530  [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_arrival -min 0    [get_ports {ring_out_valid ring_out_data*}]

# ==============================================================================
# Asynchronous inputs
# ==============================================================================

# With test_mode at 1 each reset port reaches its domain's flops directly, and still clears the synchronizers,
# and core_rst_n reaches the gated stream handshakes. The tester holds the resets inactive through shift, so
# the paths are bounded to a core period, external output delay included, with no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n ring_rst_n}]

# ==============================================================================
# Clock-domain crossings
# ==============================================================================

# The tester's shift clocks are independent, and chains stay within one domain. Every path between ring_clk
# and core_clk is a functional crossing into a synchronizer's first stage or a handshake's held bundle, which
# shift does not use. Each keeps the functional mode's bound of one core period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
