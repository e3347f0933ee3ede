# The kit's density rules on cfr_top alone (make drc-density). The block holds no metal fill, so this
# measures what the chip's fill must add over it.
include = "signoff/cfr_block.toml"
name = "cfr-density"

[decks]
extra_rules = false
density = true
