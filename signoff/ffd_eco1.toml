include = ["signoff/ffd.limits.toml", "$build/eco/eco1/final/frozen.toml"]
name = "ffd-eco1"
design = "$build/eco/eco1/design.json"
# At 107,000 cells the single-threaded clock audit ran past its time-out on run 12.
patience = 3

# the folder that eco/eco.mk and the layout ECO build into (-D build=FOLDER)
[vars]
build = "build"

[files]
synth = "$build/eco/eco1/synth/ffd_top.v"
def = "$build/eco/eco1/final/ffd_top.def"
gds = "$build/eco/eco1/final/ffd_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ffd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffd_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$build/eco/eco1/src/rtl/mem/model/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$build/eco/eco1/src/rtl/mem/model/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["$build/eco/eco1/src/rtl/mem/model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.offset]]
name = ["u_front.u_queue.ready*"]
reason = "the register behind s_axis_tready counts the stop bits of the window on the port, which takes longer than the input budget leaves, so the clock tree delays its clock by 20 ps and setup repair may put SLVT cells on that count; its own output has about 400 ps to spare"

[[allow]]
what = "constant_output"
names = ["rec_data[90]", "rec_data[91]", "rec_data[92]", "rec_data[93]", "rec_data[94]", "rec_data[95]", "rec_data[186]", "rec_data[187]", "rec_data[188]", "rec_data[189]", "rec_data[190]", "rec_data[191]", "rec_data[282]", "rec_data[283]", "rec_data[284]", "rec_data[285]", "rec_data[286]", "rec_data[287]", "rec_data[378]", "rec_data[379]", "rec_data[380]", "rec_data[381]", "rec_data[382]", "rec_data[383]", "rec_data[474]", "rec_data[475]", "rec_data[476]", "rec_data[477]", "rec_data[478]", "rec_data[479]", "rec_data[570]", "rec_data[571]", "rec_data[572]", "rec_data[573]", "rec_data[574]", "rec_data[575]", "rec_data[666]", "rec_data[667]", "rec_data[668]", "rec_data[669]", "rec_data[670]", "rec_data[671]", "rec_data[762]", "rec_data[763]", "rec_data[764]", "rec_data[765]", "rec_data[766]", "rec_data[767]"]
reason = "bits 95:90 of each 96-bit record are 0 by the record format (doc/interface.rst, Records)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset of the address is ignored"

# crossings between clk_core and clk_apb, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "each reset input is synchronized in both domains by a two-flop chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_toggle"]
gated_by = ["u_core_reset.u_sync.q*", "u_core_peer_reset.u_sync.q*", "u_regs.u_handshake_reset.hold*"]
reason = "request toggle of the APB handshake; the handshake reset of either domain clears the chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_toggle"]
gated_by = ["u_apb_reset.u_sync.q*", "u_apb_peer_reset.u_sync.q*", "u_apb.u_handshake_reset.hold*"]
reason = "acknowledge toggle of the APB handshake; the handshake reset of either domain clears the chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_core"]
reason = "level of the masked error status, synchronized into clk_apb for irq_error"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_word", "u_apb.req_wdata"]
reason = "request fields held from the request toggle until its acknowledge, captured in clk_core when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_error", "u_regs.ack_rdata"]
reason = "answer held from the acknowledge toggle until the next request, captured in clk_apb when the synchronized toggle changes"

# ECO 1: the layout change against the routed base of make gds
[frozen]
start = "$build/flow/final/ffd_top.def"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 adds one flop a lane that tells OPR to cut the carry into the upper word of a uint32 sum, and each flop joins the lane's existing clock gate and a scan chain; gates of the start that the edit leaves without loads are removed. The layout flow lists those flops and gates in the included frozen.toml, since the gates' names differ from one start to the next"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 400
