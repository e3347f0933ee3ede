# The kit's density rules on cfr2l alone (make drc-density). The block holds no metal fill, so this
# measures what the chip's fill must add over it.
include = "signoff/cfr2l_block.toml"
name = "cfr2l-density"

# The layout's folder; another one, such as a kept copy of a closed layout, by -D layout=PATH
[vars]
layout = "build/flow/results/ihp-sg13g2/cfr2l/base"

[decks]
extra_rules = false
density = true
