# clocks
# Scan shift runs every clock at 100 MHz from the tester.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name emu_clk -period 10000 [get_ports emu_clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks {emu_clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk emu_clk hclk}]

# One slew limit holds at every pin of each tree and at every corner, so
# that the sinks meet the typical corner's 60 ps at the slow corner too.
set_max_transition 60 -clock_path [get_clocks {core_clk emu_clk hclk}]

# test straps
# Shift mode holds scan_en and test_mode high. OpenSTA passes no clock edge
# through an ICG whose SE is held at 1, so the flow sets flow_straps_free to
# time the gated registers in shift; sign-off holds both straps.
if {![info exists ::flow_straps_free] || !$::flow_straps_free} {
  set_case_analysis 1 [get_ports scan_en]
}
set_case_analysis 1 [get_ports test_mode]

# The tester holds every reset inactive while it shifts, because test mode
# takes the resets past their synchronizers and a reset would clear the chains.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports emu_rst_n]
set_case_analysis 1 [get_ports hrst_n]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs take 10% each way.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

source /opt/signoff/sdc.tcl

# core_clk ports: west flits and credits, scan chains 0 to 13
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {rx_flit* rx_valid tx_credit* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs [get_ports {tx_flit* tx_valid rx_credit* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# emu_clk ports: emulator commands and events, scan chain 14
set emu_outside [at_mean_arrival emu_clk]
set emu_inputs [get_ports {emu_cmd_data* emu_cmd_valid emu_evt_ready scan_in[14]}]
set emu_outputs [get_ports {emu_evt_data* emu_evt_valid emu_cmd_ready scan_out[14]}]
set_input_delay {*}$emu_outside -max 4000 $emu_inputs
set_input_delay {*}$emu_outside -min 0 $emu_inputs
set_output_delay {*}$emu_outside -max 4000 $emu_outputs
set_output_delay {*}$emu_outside -min 0 $emu_outputs

# hclk ports: AHB-Lite, scan chain 15
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[15]}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[15]}]
set_input_delay {*}$ahb_outside -max 4000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 4000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# core_clk and emu_clk
# The tester runs the shift clocks without a fixed phase, and the functional
# crossings keep their synchronizers, so each path is bounded to one core_clk
# period without clock latency, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks emu_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks emu_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks emu_clk]
set_false_path -hold -from [get_clocks emu_clk] -to [get_clocks core_clk]

# core_clk and hclk
# As above, for the register crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
