# rcs sign-off configuration
include = "signoff/rcs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rcs.v"
def = "build/flow/detail_place.def"

[[mode]]
name = "func"
sdc = ["constraints/rcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcs_shift.sdc"]

# the kit's register file, with the project's own model in place of the shipped one
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# APB handshake: request, acknowledge and the running flag cross by two-register synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs/p_req*", "u_apb_regs/c_ack*", "running*"]
reason = "request and acknowledge of the APB handshake, and the running flag, each a level into rcs_sync"

# the held address, write flag and write data, read by the core once the request is seen
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs/p_addr*", "u_apb_regs/p_write*", "u_apb_regs/p_wdata*"]
reason = "held from before the request rises until after it falls; the core reads them on the synchronized request"

# the core's answer, read on the APB side once the acknowledge is seen
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs/c_rdata*", "u_apb_regs/c_refused*"]
reason = "held from before the acknowledge rises until the APB side has taken them on the synchronized acknowledge"

# the asynchronous resets, each into its reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "slice datapath reset and APB reset, asynchronous outside pins, each into rcs_reset_sync"

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
         "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
         "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
         "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB address bits 1 and 0 are ignored, and no writable register is wider than nine bits (ERR_FLAGS)"

# scan added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by place after global placement; scan_en holds them idle in functional use"
