# Sign-off of cfr2l, the two-lane derivative of cfr_top (release 2.1): every check, with the main DRC
# deck, on its own layout
include = "signoff/cfr2l_block.toml"
name = "cfr2l"

# The layout's folder; another one, such as a kept copy of a closed layout, by -D layout=PATH
[vars]
layout = "build/flow/results/ihp-sg13g2/cfr2l/base"

# Over 10,000 cells a run leaves the kit's extra rules out; the main deck runs in full.
# signoff/cfr2l_extra.toml runs the extra rules on their own.
[decks]
extra_rules = false
