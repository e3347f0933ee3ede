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

# The trial moves bit 16 of the class table onto spare_r0c3_dff0 and leaves the original cell tied
# off under its old name. The register check pairs registers by name, so it takes the RTL's bit as
# moved: what it feeds rests on its random runs, as for a register that the back end retimes.
[[retimed]]
registers = ["u_reg_file.class_table[16]"]
reason = "the trial ECO moves this bit onto the spare flop spare_r0c3_dff0 and ties off the original cell"
