# The kit's extra DRC rules on cfr_top, run alone (make drc-extra): over an hour on this die
include = "signoff/cfr_block.toml"
name = "cfr-extra"

[decks]
extra_rules = true
