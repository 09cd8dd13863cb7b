# rcs sign-off settings shared by every release

# The supplies enter from a flip-chip bump array with 43.2 um between bumps of one rail. VSS rows
# sit half a pitch (21.6 um) north of VDD rows and 5.4 um east. Each bump is a 16 um pad centered
# over a strap of the other net, so that it lands on the two M9 straps of its own net beside it,
# and each of these is fed at five points 4 um apart under the pad.
[power]
sources.VDD = [
    ["M9", 10.31, 2.8], ["M9", 10.31, 6.8], ["M9", 10.31, 10.8], ["M9", 10.31, 14.8], ["M9", 10.31, 18.8],
    ["M9", 21.11, 2.8], ["M9", 21.11, 6.8], ["M9", 21.11, 10.8], ["M9", 21.11, 14.8], ["M9", 21.11, 18.8],
    ["M9", 10.31, 46.0], ["M9", 10.31, 50.0], ["M9", 10.31, 54.0], ["M9", 10.31, 58.0], ["M9", 10.31, 62.0],
    ["M9", 21.11, 46.0], ["M9", 21.11, 50.0], ["M9", 21.11, 54.0], ["M9", 21.11, 58.0], ["M9", 21.11, 62.0],
    ["M9", 10.31, 89.2], ["M9", 10.31, 93.2], ["M9", 10.31, 97.2], ["M9", 10.31, 101.2], ["M9", 10.31, 105.2],
    ["M9", 21.11, 89.2], ["M9", 21.11, 93.2], ["M9", 21.11, 97.2], ["M9", 21.11, 101.2], ["M9", 21.11, 105.2],
    ["M9", 10.31, 132.4], ["M9", 10.31, 136.4], ["M9", 10.31, 140.4], ["M9", 10.31, 144.4], ["M9", 10.31, 148.4],
    ["M9", 21.11, 132.4], ["M9", 21.11, 136.4], ["M9", 21.11, 140.4], ["M9", 21.11, 144.4], ["M9", 21.11, 148.4],
    ["M9", 10.31, 175.6], ["M9", 10.31, 179.6], ["M9", 10.31, 183.6], ["M9", 10.31, 187.6], ["M9", 10.31, 191.6],
    ["M9", 21.11, 175.6], ["M9", 21.11, 179.6], ["M9", 21.11, 183.6], ["M9", 21.11, 187.6], ["M9", 21.11, 191.6],
    ["M9", 53.51, 2.8], ["M9", 53.51, 6.8], ["M9", 53.51, 10.8], ["M9", 53.51, 14.8], ["M9", 53.51, 18.8],
    ["M9", 64.31, 2.8], ["M9", 64.31, 6.8], ["M9", 64.31, 10.8], ["M9", 64.31, 14.8], ["M9", 64.31, 18.8],
    ["M9", 53.51, 46.0], ["M9", 53.51, 50.0], ["M9", 53.51, 54.0], ["M9", 53.51, 58.0], ["M9", 53.51, 62.0],
    ["M9", 64.31, 46.0], ["M9", 64.31, 50.0], ["M9", 64.31, 54.0], ["M9", 64.31, 58.0], ["M9", 64.31, 62.0],
    ["M9", 53.51, 89.2], ["M9", 53.51, 93.2], ["M9", 53.51, 97.2], ["M9", 53.51, 101.2], ["M9", 53.51, 105.2],
    ["M9", 64.31, 89.2], ["M9", 64.31, 93.2], ["M9", 64.31, 97.2], ["M9", 64.31, 101.2], ["M9", 64.31, 105.2],
    ["M9", 53.51, 132.4], ["M9", 53.51, 136.4], ["M9", 53.51, 140.4], ["M9", 53.51, 144.4], ["M9", 53.51, 148.4],
    ["M9", 64.31, 132.4], ["M9", 64.31, 136.4], ["M9", 64.31, 140.4], ["M9", 64.31, 144.4], ["M9", 64.31, 148.4],
    ["M9", 53.51, 175.6], ["M9", 53.51, 179.6], ["M9", 53.51, 183.6], ["M9", 53.51, 187.6], ["M9", 53.51, 191.6],
    ["M9", 64.31, 175.6], ["M9", 64.31, 179.6], ["M9", 64.31, 183.6], ["M9", 64.31, 187.6], ["M9", 64.31, 191.6],
    ["M9", 96.71, 2.8], ["M9", 96.71, 6.8], ["M9", 96.71, 10.8], ["M9", 96.71, 14.8], ["M9", 96.71, 18.8],
    ["M9", 107.51, 2.8], ["M9", 107.51, 6.8], ["M9", 107.51, 10.8], ["M9", 107.51, 14.8], ["M9", 107.51, 18.8],
    ["M9", 96.71, 46.0], ["M9", 96.71, 50.0], ["M9", 96.71, 54.0], ["M9", 96.71, 58.0], ["M9", 96.71, 62.0],
    ["M9", 107.51, 46.0], ["M9", 107.51, 50.0], ["M9", 107.51, 54.0], ["M9", 107.51, 58.0], ["M9", 107.51, 62.0],
    ["M9", 96.71, 89.2], ["M9", 96.71, 93.2], ["M9", 96.71, 97.2], ["M9", 96.71, 101.2], ["M9", 96.71, 105.2],
    ["M9", 107.51, 89.2], ["M9", 107.51, 93.2], ["M9", 107.51, 97.2], ["M9", 107.51, 101.2], ["M9", 107.51, 105.2],
    ["M9", 96.71, 132.4], ["M9", 96.71, 136.4], ["M9", 96.71, 140.4], ["M9", 96.71, 144.4], ["M9", 96.71, 148.4],
    ["M9", 107.51, 132.4], ["M9", 107.51, 136.4], ["M9", 107.51, 140.4], ["M9", 107.51, 144.4], ["M9", 107.51, 148.4],
    ["M9", 96.71, 175.6], ["M9", 96.71, 179.6], ["M9", 96.71, 183.6], ["M9", 96.71, 187.6], ["M9", 96.71, 191.6],
    ["M9", 107.51, 175.6], ["M9", 107.51, 179.6], ["M9", 107.51, 183.6], ["M9", 107.51, 187.6], ["M9", 107.51, 191.6],
]
sources.VSS = [
    ["M9", 15.71, 24.4], ["M9", 15.71, 28.4], ["M9", 15.71, 32.4], ["M9", 15.71, 36.4], ["M9", 15.71, 40.4],
    ["M9", 26.51, 24.4], ["M9", 26.51, 28.4], ["M9", 26.51, 32.4], ["M9", 26.51, 36.4], ["M9", 26.51, 40.4],
    ["M9", 15.71, 67.6], ["M9", 15.71, 71.6], ["M9", 15.71, 75.6], ["M9", 15.71, 79.6], ["M9", 15.71, 83.6],
    ["M9", 26.51, 67.6], ["M9", 26.51, 71.6], ["M9", 26.51, 75.6], ["M9", 26.51, 79.6], ["M9", 26.51, 83.6],
    ["M9", 15.71, 110.8], ["M9", 15.71, 114.8], ["M9", 15.71, 118.8], ["M9", 15.71, 122.8], ["M9", 15.71, 126.8],
    ["M9", 26.51, 110.8], ["M9", 26.51, 114.8], ["M9", 26.51, 118.8], ["M9", 26.51, 122.8], ["M9", 26.51, 126.8],
    ["M9", 15.71, 154.0], ["M9", 15.71, 158.0], ["M9", 15.71, 162.0], ["M9", 15.71, 166.0], ["M9", 15.71, 170.0],
    ["M9", 26.51, 154.0], ["M9", 26.51, 158.0], ["M9", 26.51, 162.0], ["M9", 26.51, 166.0], ["M9", 26.51, 170.0],
    ["M9", 58.91, 24.4], ["M9", 58.91, 28.4], ["M9", 58.91, 32.4], ["M9", 58.91, 36.4], ["M9", 58.91, 40.4],
    ["M9", 69.71, 24.4], ["M9", 69.71, 28.4], ["M9", 69.71, 32.4], ["M9", 69.71, 36.4], ["M9", 69.71, 40.4],
    ["M9", 58.91, 67.6], ["M9", 58.91, 71.6], ["M9", 58.91, 75.6], ["M9", 58.91, 79.6], ["M9", 58.91, 83.6],
    ["M9", 69.71, 67.6], ["M9", 69.71, 71.6], ["M9", 69.71, 75.6], ["M9", 69.71, 79.6], ["M9", 69.71, 83.6],
    ["M9", 58.91, 110.8], ["M9", 58.91, 114.8], ["M9", 58.91, 118.8], ["M9", 58.91, 122.8], ["M9", 58.91, 126.8],
    ["M9", 69.71, 110.8], ["M9", 69.71, 114.8], ["M9", 69.71, 118.8], ["M9", 69.71, 122.8], ["M9", 69.71, 126.8],
    ["M9", 58.91, 154.0], ["M9", 58.91, 158.0], ["M9", 58.91, 162.0], ["M9", 58.91, 166.0], ["M9", 58.91, 170.0],
    ["M9", 69.71, 154.0], ["M9", 69.71, 158.0], ["M9", 69.71, 162.0], ["M9", 69.71, 166.0], ["M9", 69.71, 170.0],
    ["M9", 102.11, 24.4], ["M9", 102.11, 28.4], ["M9", 102.11, 32.4], ["M9", 102.11, 36.4], ["M9", 102.11, 40.4],
    ["M9", 112.91, 24.4], ["M9", 112.91, 28.4], ["M9", 112.91, 32.4], ["M9", 112.91, 36.4], ["M9", 112.91, 40.4],
    ["M9", 102.11, 67.6], ["M9", 102.11, 71.6], ["M9", 102.11, 75.6], ["M9", 102.11, 79.6], ["M9", 102.11, 83.6],
    ["M9", 112.91, 67.6], ["M9", 112.91, 71.6], ["M9", 112.91, 75.6], ["M9", 112.91, 79.6], ["M9", 112.91, 83.6],
    ["M9", 102.11, 110.8], ["M9", 102.11, 114.8], ["M9", 102.11, 118.8], ["M9", 102.11, 122.8], ["M9", 102.11, 126.8],
    ["M9", 112.91, 110.8], ["M9", 112.91, 114.8], ["M9", 112.91, 118.8], ["M9", 112.91, 122.8], ["M9", 112.91, 126.8],
    ["M9", 102.11, 154.0], ["M9", 102.11, 158.0], ["M9", 102.11, 162.0], ["M9", 102.11, 166.0], ["M9", 102.11, 170.0],
    ["M9", 112.91, 154.0], ["M9", 112.91, 158.0], ["M9", 112.91, 162.0], ["M9", 112.91, 166.0], ["M9", 112.91, 170.0],
]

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

# Credit overruns at the edge before the core enters reset, still on their way to ERR_FLAGS and
# ERR_COUNT, must be lost with the reset.
[[extra_bench]]
top = "rcs_reset_overrun_tb"
files = ["sim/fakeregfile_128x64.sv", "tests/rcs_reset_overrun_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"
