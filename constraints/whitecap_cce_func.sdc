# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name emu_clk -period 5000 [get_ports emu_clk]
create_clock -name hclk -period 4000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks emu_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk emu_clk hclk}]

# One slew limit holds at every pin of each tree and at every corner, so
# that the sinks meet the typical corner's 60 ps at the slow corner too.
set_max_transition 60 -clock_path [get_clocks {core_clk emu_clk hclk}]

# test straps
# Functional mode holds scan_en and test_mode low. The flow sets flow_straps_free
# to leave them free, so that placement and repair also see the shift paths.
if {![info exists ::flow_straps_free] || !$::flow_straps_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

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

# west: link layer flits and credits
set core_outside [at_mean_arrival core_clk]
set west_inputs [get_ports {rx_flit* rx_valid tx_credit*}]
set west_outputs [get_ports {tx_flit* tx_valid rx_credit*}]
set_input_delay {*}$core_outside -max 650 $west_inputs
set_input_delay {*}$core_outside -min 40 $west_inputs
set_output_delay {*}$core_outside -max 650 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# east: emulator commands and events
set emu_outside [at_mean_arrival emu_clk]
set east_inputs [get_ports {emu_cmd_data* emu_cmd_valid emu_evt_ready}]
set east_outputs [get_ports {emu_evt_data* emu_evt_valid emu_cmd_ready}]
set_input_delay {*}$emu_outside -max 2250 $east_inputs
set_input_delay {*}$emu_outside -min 0 $east_inputs
set_output_delay {*}$emu_outside -max 2250 $east_outputs
set_output_delay {*}$emu_outside -min 0 $east_outputs

# north: AHB-Lite register port
set ahb_outside [at_mean_arrival hclk]
set north_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set north_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$ahb_outside -max 1600 $north_inputs
set_input_delay {*}$ahb_outside -min 0 $north_inputs
set_output_delay {*}$ahb_outside -max 1600 $north_outputs
set_output_delay {*}$ahb_outside -min 0 $north_outputs

# scan ports
# Chains 0 to 13 shift on core_clk, 14 on emu_clk and 15 on hclk. The scan
# ports carry no functional data, but stay timed in this mode with the shift
# mode's share of the period (40%), so that no endpoint is left unconstrained.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$emu_outside -max 2000 [get_ports {scan_in[14]}]
set_input_delay {*}$emu_outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$emu_outside -max 2000 [get_ports {scan_out[14]}]
set_output_delay {*}$emu_outside -min 0 [get_ports {scan_out[14]}]
set_input_delay {*}$ahb_outside -max 1600 [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_outside -max 1600 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[15]}]

# resets
# Each reset is asserted asynchronously and released through a reset
# synchronizer in every domain that it clears. The path is bounded to one
# core_clk period without clock latency, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n emu_rst_n hrst_n}]
set_false_path -hold -from [get_ports {core_rst_n emu_rst_n hrst_n}]

# core_clk and emu_clk
# The command and event FIFOs cross through Gray-coded pointers and two-flop
# synchronizers, so each path is bounded to one core_clk period without clock
# latency, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks emu_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks emu_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks emu_clk]
set_false_path -hold -from [get_clocks emu_clk] -to [get_clocks core_clk]

# core_clk and hclk
# The register crossing uses a request and acknowledge pair through two-flop
# synchronizers with the data held stable, so each path is bounded to one
# core_clk period without clock latency, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
