# Saltarello-TRG

Saltarello-TRG is the four-channel slew-rate trigger of a serial-data
oscilloscope's acquisition ASIC, in the ASAP7 kit at 1.0625 GHz (0.941 ns at
SS, 0.63 V, 100 C). Each channel delivers 16 eight-bit samples per cycle. The
block finds every edge, measures its transition time between a low and a high
reference level to 1/8 sample, sorts it into one of eight classes, and checks
it against that class's window. A violation on one channel, or a combination
of channels, produces a 64-bit trigger record for the acquisition memory
controller and for a 512-record buffer read over a register port.

The channel slice `trg_slice` is hardened once and placed four times under the
top level `saltarello_trg`.

![The routed channel slice (run S3)](runs/pictures/trg_slice_routed.png)

The design is **not signed off**. The slice is routed to GDS and has had a
whole sign-off run, and the top level has its chains stitched, a clock tree
and a global route with no overflow; its detailed route was stopped in the
third pass for want of time.
`signoff/pending` lists every open item with its figure.

## Targets and results

The table gives each target against the measured result and the run that
measured it. The runs are described in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Edges per channel per cycle | at least 8 | 8.000 | F1, bench workload |
| Sample bus to trigger record | at most 15 cycles | 13 cycles | F1, bench workload |
| Slice setup at SS, 0.941 ns | WNS >= 0 | +62.3 ps (extracted) | S3 |
| Slice hold at FF, 5 ps uncertainty | WNS >= 0 | +11.5 ps (extracted) | S3 |
| Top setup at SS | WNS >= 0 | -55.2 ps after the clock tree | T2 |
| Top hold | WNS >= 0 | -68.3 ps after the clock tree | T2 |
| Data slew, slice | at most 160 ps | 191.8 ps on 89 pins | S3 |
| Clock slew at every clock pin | at most 80 ps | 97.5 ps at the slice's root at SS | S3, own check |
| Slice outline | 2:1 at 53% | 66.42 x 132.84 um, 52.1% | S3, own check |
| Channels between slices | at most 12 um | 10.21 um | T2, own check |
| SLVT share | at most 28% of cells | slice 0.3%, top 0.5% | S3, T2, own check |
| Static IR drop, slice share | at most 0.5% | VDD 0.763%, VSS 0.777% | S3 |
| Static IR drop, top share | at most 2.5% | not measured | |
| Slice cells | 24,000 planned | 28,066 synthesized, 31,610 placed | S1, S3 |
| Top cells of its own | 13,000 planned | 15,952 synthesized | T1 |
| Coverage, lines and branches | at least 90% | 99.7% and 99.2% | F1 |
| Mutants caught, all and control | 85% and 70% | top 27/30 and 20/20, slice 30/30 and 20/20 | F1 |
| Hold buffers after the ECO | under 8% of cell area | 3.44% before any ECO | S3, own check |

The figures come from the runs recorded in `runs/`, made on the files that
commit 2cf4916 holds, and run T3 on those of commit 6000ba2, which drops the
repair from the top's global-route stage. Other later commits changed
documents, tests and the list of open items only.
No ECO has been run, and the production stepping's limits (10 ps hold
uncertainty, 120 ps data slew) have not been applied.

## Status

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the full
RTL, the reference model, the bench with its 12 runs, constraints by level
and mode, both levels placed, and the slice routed to GDS with a whole
sign-off run that passes 24 checks, among them slack in both modes at every
corner, equivalence, gate-level simulation, DRC and LVS.

Open: the slice's data slew and IR drop, the slice's clock-root slew at SS,
the top's clock tree, routing, GDS and sign-off, flat timing across the
hierarchy, the hand-off views, and the ECO. RTL freeze has not been declared.
The known weaknesses are listed in `signoff/pending` and in the run records.

## Use

The tools are the machine's own: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which judges every level. The ASAP7 platform of
OpenROAD-flow-scripts is read where it lies (`$FLOW_HOME/platforms/asap7`).
Make `build/` a link to a cache folder before a long run.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, mutants) at both levels, the slice flow through placement with its checks and early sign-off, the top's synthesis with early sign-off, and the four-state reset simulation |
| `make slice-final` | the slice to GDS (`build/trg_slice/6_final.*`) |
| `make slice-views` | the slice's LEF, Liberty per corner, netlist and SPEF for the top |
| `make top-place` | the top through placement with the slice's views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, then the project's own checks |
| `make own-checks` | the project's own checks on what the build holds |
| `make own-fails` | shows that each own check fails on its planted fault |

The project's own checks cover what `signoff` does not measure: a four-state
reset simulation, a scan shift through every chain, clock slew at every clock
pin, flat timing across the hierarchy, and the floorplan, channel, SLVT,
latency and hold-buffer targets. Where `signoff` itself cannot serve, a
pending row starting with `tool:` says so; there is none at present.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `trg_pkg` |
| `tb/` | the top-level bench and the macro models |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated bench cases and the own checks' planted faults |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis and OpenROAD stage scripts, make includes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records, pictures, recorded sign-off figures |
