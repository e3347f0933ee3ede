# The kit's extra DRC rules on cfr_top, run alone (make drc-extra): hours on this die
include = "signoff/cfr_block.toml"
name = "cfr-extra"

# The layout's folder; another one, such as a kept copy of a closed layout, by -D layout=PATH
[vars]
layout = "build/flow/results/ihp-sg13g2/cfr/base"

# The latch-up rules LU.c and LU.c1 run flat over the whole die and had not finished after 180
# minutes on either layout. Runs on this machine stop at eight hours, so each time-out is 5.5 times
# the base of one hour and the run ends with time left to record it.
patience = 5.5

[decks]
extra_rules = true
