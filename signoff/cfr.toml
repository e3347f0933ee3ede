# Sign-off of cfr_top release 1.4: every check, with the main DRC deck, on the metal-only change
# to the release 1.3 layout, whose base layers, pins and outline it must keep
include = "signoff/cfr_block.toml"
name = "cfr"

# The layout's folder; another one, such as a kept copy of a closed layout, by -D layout=PATH
[vars]
layout = "build/flow/results/ihp-sg13g2/cfr/rel14"

# Over 10,000 cells a release run leaves the kit's extra rules out; the main deck runs in full.
# signoff/cfr_extra.toml runs the extra rules on their own.
[decks]
extra_rules = false

# The release 1.3 layout, built from its own commit (make base)
[frozen]
start = "build/base/build/flow/results/ihp-sg13g2/cfr/base/6_final.def"
keep = ["base_layers", "pins", "outline"]
