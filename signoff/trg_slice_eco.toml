# ============================================================================
# trg_slice_eco.toml : sign-off of the slice's production ECO revision
# ============================================================================

# The base stepping's locked limits set max_slew_ns, which an included file
# cannot set again, so this revision includes its own copy of them with the
# production stepping's data slew and hold uncertainty (make own-eco-limits
# compares the two).
include = "signoff/trg_slice_eco.limits.toml"
design = "designs/trg_slice.json"

[files]
synth = "build/trg_slice/1_synth.v"
odb = "build/trg_slice/7_eco.odb"
gds = "build/trg_slice/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/trg_slice_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_slice_eco_shift.sdc"]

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

# The ECO sizes and buffers the routed base revision in place
[frozen]
start = "build/trg_slice/6_final.odb"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline", "logic"]
reason = "the production stepping changes only sizes and buffers of the routed base revision"

# Added, resized, moved and removed cells against the base revision's
# standard cells, which are the ECO revision's less the added and with the
# removed (Specification, section 10.4)
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 3.0
