# Sign-off of cfr1k, the one-lane block with a single polar macro (release 3.1): every check, with the
# main DRC deck, on its own layout
include = "signoff/cfr1k_block.toml"
name = "cfr1k"

# The layout's folder; another one, such as a kept copy of a closed layout, by -D layout=PATH
[vars]
layout = "build/flow/results/ihp-sg13g2/cfr1k/base"

# Over 10,000 cells a run leaves the kit's extra rules out; the main deck runs in full.
# signoff/cfr1k_extra.toml runs the extra rules on their own.
[decks]
extra_rules = false
