# Macros, crossings and scan of evd, shared by release 1.2, its ECO and the
# 1.1 GHz grade; each grade's modes are in signoff/evd_grade_*.toml

# SRAM macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_hold"]
reason = "four-phase request, held until the acknowledge returns, into the core side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_core"]
reason = "four-phase acknowledge, held until the request falls, into the cfg_clk side's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.write_hold", "u_cfg_port.addr_hold", "u_cfg_port.wdata_hold"]
reason = "direction, address and write data are held from before the request rises until the acknowledge returns, and the core side reads them only behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_core"]
reason = "read data is held with the acknowledge until the request falls, and the cfg_clk side loads it only behind its synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously into its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift, and the tester drives the resets as inputs timed to their clocks"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout after the floorplan, and the RTL ties the scan outputs low"

[[extra_bench]]
top = "evd_chain4_tb"
files = ["tb/evd_chain4_tb.sv"]
plusargs = ["+seed=1"]
