# ----------------------------------------------------------------------
# inkberry_arb.toml  Sign-off configuration of the block
# ----------------------------------------------------------------------
include  = ["signoff/inkberry_arb.limits.toml", "signoff/inkberry_arb_setup.toml"]
design   = "design.json"
patience = 8

[files]
synth = "build/inkberry_arb/1_synth.v"
odb   = "build/inkberry_arb/6_final.odb"
gds   = "build/inkberry_arb/6_final.gds"

