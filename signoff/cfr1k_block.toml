# Everything about cfr1k that sign-off reads, except the choice of DRC rule sets, which
# signoff/cfr1k.toml (every run) and signoff/cfr1k_extra.toml (the kit's extra rules) make.
include = ["signoff/cfr1k.limits.toml", "signoff/cfr_common.toml"]
design = "designs/cfr1k.json"

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The layout's folder, $layout, is set by each including file.

[files]
synth = "build/synth/cfr1k/cfr_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
