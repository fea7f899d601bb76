include = "signoff/trg_slice.limits.toml"
design = "designs/trg_slice.json"

[files]
synth = "build/trg_slice/1_synth.v"
odb = "build/trg_slice/6_final.odb"
gds = "build/trg_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trg_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_slice_shift.sdc"]

# Half of the period less the setup uncertainty on each side of the boundary
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4565]
output_ns = [0.0, 0.4565]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.986]
output_ns = [0.0, 4.986]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en is 0 in functional operation"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
