# Whitecap-CCE: the specification's limits. Paths and lists that follow the
# implementation belong in signoff/whitecap_cce.toml, which includes this file.

kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; this is a ceiling at twice that
cells = 100000

[limits]
# static drop per rail
ir_drop_pct = 3

[routing]
# signals route on M1 to M7
top_layer = "M7"

[power]
# macro power for IR analysis, per instance
macro_mw.fakeregfile_128x64 = 1.4
macro_mw.fakeram_256x128 = 2.6
macro_mw.fakeregfile_64x64 = 0.6

[timing]
# every crossing and asynchronous input is bounded by one core_clk period
max_delay_ns = 1.0

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "emu_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# west: link layer flits and credits on core_clk
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func"]
input_ns = [0.040, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# east: emulator command and event streams on emu_clk, 45% of 5 ns
[[timing.port]]
name = ["emu_cmd_*", "emu_evt_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# north: AHB-Lite register port on hclk, 40% of 4 ns
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan shift: every timed port, 40% of 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clocks, resets and test straps in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained throughput of the workload run: one flit each way per cycle,
# four directory updates per cycle
[[goal]]
figure = "bench_tx_flits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_rx_flits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_dir_updates_per_kcycle"
min = 4000

# outline fixed at RTL freeze: die 157.248 x 233.820 um, 1.5:1 with the long
# side west, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 36768
