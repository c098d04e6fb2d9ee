include = ["signoff/whitecap_cce.common.toml"]
design = "design.json"

# the final database
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# the stale offer fix taken out of the transaction table must fail the
# bench's stale offer phase
[[fault]]
patch = "tests/faults/stale_timeout.patch"
fails = "bench"
