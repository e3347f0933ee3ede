# Sign-off of cfr2l, the two-lane derivative of cfr_top (release 2.0 in progress): every check, with
# the main DRC deck, on its own layout
include = ["signoff/cfr2l.limits.toml", "signoff/cfr_common.toml"]
name = "cfr2l"
design = "designs/cfr2l.json"

# The layout's folder; another one by -D layout=PATH
[vars]
layout = "build/flow/results/ihp-sg13g2/cfr2l/base"

[files]
synth = "build/synth/cfr2l/cfr_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Over 10,000 cells a run leaves the kit's extra rules out; the main deck runs in full.
[decks]
extra_rules = false
