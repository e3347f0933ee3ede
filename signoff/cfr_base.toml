# Release 1.3's layout, the base layers of release 1.4, judged against the RTL and netlist in the tree
include = "signoff/cfr_block.toml"
name = "cfr-base"

[vars]
layout = "build/base/build/flow/results/ihp-sg13g2/cfr/base"

[decks]
extra_rules = false
