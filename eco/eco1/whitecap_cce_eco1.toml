include = ["signoff/whitecap_cce.common.toml"]

# ECO 1 on release 1.0's routed block (flow/eco1.tcl); release 1.0's
# synthesized netlist stays the reference for equivalence
[files]
synth = "build/flow/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "base_layers", "clock_tree"]
reason = "ECO 1 is a metal-only change: the clock net clknet_2_0_0_clk_r3_root is routed again on M6 and M7 at 0.16 um, and the detailed route mends the wires around it; cells, places and fill stay as release 1.0 has them"
