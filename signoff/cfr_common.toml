# What the products of cfr_top share at sign-off: modes, scan, crossings

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cfr.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cfr.sdc"]
vars = { sdc_mode = "shift" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are added during layout; the RTL holds only the ports, with scan_out tied low"

# Crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets high through the shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_reg_file.ack_level"]
reason = "request and acknowledge levels of the four-phase handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released by a two-stage reset synchronizer in each domain they reach"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "request fields held still while the request is high; the core reads them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.resp_rdata", "u_reg_file.resp_err"]
reason = "response registers held still while the acknowledge is high; reg_clk takes them only after its synchronized acknowledge rises"
