include = "signoff/cfr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cfr_top.v"
def = "build/layout/cfr_top.def"
gds = "build/layout/cfr_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cfr.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cfr.sdc"]
vars = { sdc_mode = "shift" }

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are added during layout; the RTL holds only the ports, with scan_out tied low"
