# ============================================================================
# saltarello_trg_eco.toml : sign-off of the top's production ECO revision
# ============================================================================

# The base stepping's locked limits set max_slew_ns, which an included file
# cannot set again, so this revision includes its own copy of them with the
# production stepping's data slew and hold uncertainty (make own-eco-limits
# compares the two). The slices are the slice's ECO revision, by its views
# and GDS.
include = ["signoff/saltarello_trg_eco.limits.toml", "signoff/saltarello_trg.feeds.toml"]
design = "designs/saltarello_trg.json"

[vars]
slice_views = "build/views_eco"

[files]
synth = "build/saltarello_trg/1_synth.v"
odb   = "build/saltarello_trg/7_eco.odb"
gds   = "build/saltarello_trg/7_eco.gds"

[[mode]]
name = "func"
sdc  = ["constraints/saltarello_trg_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/saltarello_trg_eco_shift.sdc"]

[[macro]]
name = "trg_slice"
lef  = "$slice_views/trg_slice.lef"
gds  = "build/trg_slice/7_eco.gds"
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

# Ports that the interface leaves unused (Interface, sections 2 and 5)
[[allow]]
what = "constant_output"
names = ["trg_rec_data[62]", "trg_rec_data[63]"]
reason = "record bits 63:62 are reserved and always 0 (Interface, section 5)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address whose bits 1:0 are ignored (Interface, section 2)"

# Crossings between the register and the sample clock (Specification,
# sections 3.1 and 5.3)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.ack_level", "u_reg_front.req_level"]
reason = "the register front end's request and acknowledge levels, each through a two-flop synchronizer (Specification, section 5.3)"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_reset.u_smp_in_reg_sync.first", "u_reset.u_smp_in_reg_sync.rst_n_sync", "u_reset.u_smp_sync.first", "u_reset.u_smp_sync.rst_n_sync"]
reason = "the sample reset is released through a synchronizer in each domain (Specification, section 3.1)"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset.u_reg_in_smp_sync.first", "u_reset.u_reg_in_smp_sync.rst_n_sync", "u_reset.u_reg_sync.first", "u_reset.u_reg_sync.rst_n_sync"]
reason = "the register reset is released through a synchronizer in each domain (Specification, section 3.1)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.held_we", "u_reg_front.held_wdata", "u_reg_front.held_addr"]
to = ["u_reg_bridge.command_we", "u_reg_bridge.command_wdata", "u_reg_bridge.command_addr"]
reason = "request held stable while the request level crosses; the sample side takes it after the synchronized level changes (Specification, section 5.3)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_rdata"]
to = ["u_reg_front.reg_rdata"]
reason = "read data held stable while the acknowledge level crosses; the register side takes it after the synchronized level changes (Specification, section 5.3)"

# The ECO sizes and buffers the routed base revision in place
[frozen]
start = "build/saltarello_trg/6_final.odb"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline", "logic"]
reason = "the production stepping changes only sizes and buffers of the routed base revision"

# Added, resized, moved and removed cells against the base revision's
# standard cells, which are the ECO revision's less the added and with the
# removed (Specification, section 10.4)
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 3.0
