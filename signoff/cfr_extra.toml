# The kit's extra DRC rules on cfr_top, run alone (make drc-extra): hours on this die
include = "signoff/cfr_block.toml"
name = "cfr-extra"

# The latch-up rules LU.c and LU.c1 run flat over the whole die and had not finished after the
# default 180 minutes on either layout, so every time-out is twelve times the base.
patience = 12

[decks]
extra_rules = true
