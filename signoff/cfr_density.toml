# The kit's density rules on cfr_top alone (make drc-density). The block holds no metal fill, so this
# measures what the chip's fill must add over it.
include = "signoff/cfr_block.toml"
name = "cfr-density"

# The layout's folder; another one, such as a kept copy of a closed layout, by -D layout=PATH
[vars]
layout = "build/flow/results/ihp-sg13g2/cfr/base"

[decks]
extra_rules = false
density = true
