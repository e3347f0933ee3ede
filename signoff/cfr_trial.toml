# Sign-off of the trial metal-only ECO on the spares (make spare-eco-signoff): the whole release
# sign-off on the changed layout, which must keep the base layers, pins and outline of the release
include = "signoff/cfr_block.toml"
name = "cfr-trial"

[vars]
layout = "build/flow/results/ihp-sg13g2/cfr/trial"

[decks]
extra_rules = false

[frozen]
start = "build/flow/results/ihp-sg13g2/cfr/base/6_final.def"
keep = ["base_layers", "pins", "outline"]
