include = "signoff/ffd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ffd_top.v"
def = "build/flow/place/ffd_top.def"

[[mode]]
name = "func"
sdc = ["constraints/ffd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffd_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/mem/model/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/model/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/mem/model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.offset]]
name = ["u_front.u_queue.ready*"]
reason = "the register behind s_axis_tready counts the stop bits of the window on the port, which takes longer than the input budget leaves, so the clock tree delays its clock by 60 ps; its own output has about 400 ps to spare"
