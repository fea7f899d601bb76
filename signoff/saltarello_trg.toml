include = ["signoff/saltarello_trg.limits.toml", "signoff/saltarello_trg.feeds.toml"]
design = "designs/saltarello_trg.json"

[vars]
slice_views = "build/views"

[files]
synth = "build/saltarello_trg/1_synth.v"
odb   = "build/saltarello_trg/6_final.odb"
gds   = "build/saltarello_trg/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/saltarello_trg.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/saltarello_trg_shift.sdc"]

[[macro]]
name = "trg_slice"
lef  = "$slice_views/trg_slice.lef"
gds  = "build/trg_slice/6_final.gds"
lib  = { slow = "$slice_views/trg_slice_ss.lib", typical = "$slice_views/trg_slice_tt.lib", fast = "$slice_views/trg_slice_ff.lib" }

# Budgets that the specification leaves to the implementation: scan ports in
# both modes, and the functional ports in shift mode at their functional values
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "smp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.376]

[[timing.port]]
name      = "trg_*"
modes     = ["shift"]
input_ns  = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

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
