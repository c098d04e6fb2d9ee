include = ["signoff/whitecap_cce.common.toml"]

# ECO 2 on release 1.2's routed block (flow/eco2.tcl): the transaction
# table's timeout fix. The design and bench are the copy of the sources with
# eco/*.patch applied, which make writes to build/eco2/src; the resynthesised
# patched RTL is the reference for equivalence.
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/1_synth.v"
odb = "build/eco2/6_final.odb"
gds = "build/eco2/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 2 adds the fix's gates in free sites and routes only the nets whose pins changed; no cell of release 1.2 moves and no register is added"

# the fix taken out of the patched copy must fail the bench's stale timeout test
[[fault]]
patch = "eco/faults/stale_timeout.patch"
fails = "bench"
