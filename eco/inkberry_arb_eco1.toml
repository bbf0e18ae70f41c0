# ----------------------------------------------------------------------
# inkberry_arb_eco1.toml  Sign-off configuration of functional ECO 1
# ----------------------------------------------------------------------
include  = ["signoff/inkberry_arb.limits.toml", "signoff/inkberry_arb_setup.toml",
            "signoff/inkberry_arb_eco1_removed.toml"]
design   = "eco/design.json"
patience = 8

# The synthesized netlist is that of the patched RTL, which equiv compares
# with the ECO's final netlist.
[files]
synth = "build/inkberry_arb_eco1/1_synth.v"
odb   = "build/inkberry_arb_eco1/6_final.odb"
gds   = "build/inkberry_arb_eco1/6_final.gds"

# The ECO starts from release 1.2's routed database. The release's cells
# are locked while the new gates are legalized, and the dead gates that the
# ECO removes are listed in inkberry_arb_eco1_removed.toml.
[frozen]
start  = "build/inkberry_arb/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the gates of the old cones that drive nothing once the changed registers take their new cones are removed"

# Figures of the ECO, bounded from its plan: 10,423 gates in the copied
# cones with up to a fifth more for repair, and no cell of the release
# moved. The plan routes 15,679 nets again: the new nets, the leaf nets,
# the nets of the removed gates' inputs and, after DRT-1231 stopped the
# first attempts, every other net of a register on a changed net (2,099).
# Sign-off also counts each net that the removed gates drove as rerouted
# (run r16: 11,765 = 5,000 nets gone + 5,119 nets of the release with
# new wires + 1,714 new nets with wires), so the plan's figure is
# 15,679 + 5,000 = 20,679. The bound leaves a quarter of the 15,679 more
# for neighbours that the router moves. It was 20,000, without the
# removed nets, until run r16 showed how they count; it was raised while
# run r17's routing ran, before any of its figures were read.
[[goal]]
figure = "cells_added"
max = 12500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 25000
