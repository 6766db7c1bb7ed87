[[macro]]
name = "fakeram_256x128"
model = ["tb/models/qm_fault_pkg.sv", "tb/models/bank_enable_check.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/qm_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]
lef = "$top_layout/fakeregfile_128x64.lef"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/qm_fault_pkg.sv", "tb/models/fakeregfile_64x64.sv"]
lef = "$top_layout/fakeregfile_64x64.lef"

[[coverage.exclude]]
module = "qm_repair"
text = ["default: begin"]
reason = "the walk state register only ever holds its five coded values, so no input reaches the default arm"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request_pass", "u_reg_cdc.main_ack", "u_reg_cdc.main_ready"]
reason = "the register port's request and acknowledge levels and the main domain's ready flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.stage"]
reason = "the main reset pin is asynchronous and enters its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset.stage"]
reason = "the register port's reset pin is asynchronous and enters its two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.addr_held", "u_reg_cdc.write_held", "u_reg_cdc.wdata_held"]
to = ["u_reg_cdc.access_addr", "u_reg_cdc.access_write", "u_reg_cdc.access_wdata"]
reason = "held for the whole request; the main side takes them only once the synchronized request level is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.main_rdata"]
to = ["u_reg_cdc.reg_rdata"]
reason = "held from before the acknowledge rises; the register side takes them only once the synchronized acknowledge is high"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "every writable register field is bit 0 (TRAFFIC_ENABLE, REINIT, a BIST START), and the register map ignores the other data bits"
