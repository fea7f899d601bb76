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

![The routed channel slice (run C3, rebuilt from a clean checkout)](runs/pictures/trg_slice_routed.png)

![The routed top level of run T12, with its clock trunk in the centre channel](runs/pictures/saltarello_trg_t12_routed.png)

![The routed top level from one uninterrupted make signoff (run C5)](runs/pictures/saltarello_trg_c5_routed.png)

The design is **not signed off**. The last complete `make signoff` from a
clean checkout is run C5 (commit 61ca37a, `runs/c5_clean_signoff.rst`,
15,488 s at NUM_THREADS=8): the slice passed (`SIGNOFF PASS trg_slice`, 28
passed) and the top failed with 26 checks passing (setup -4.9 ps at SS,
port skew 56.8 ps at SS against 47.05 ps, one data pin at 161.4 ps). Run C6
(commit 8c24341, `runs/c6_clean_signoff.rst`) signed the slice off again
with its clock-slew fix of run T11 (worst clock pin 64.5 ps at SS, was
91.0 ps), and stopped in the top's tree stage on two tree buffers over a
slice. Run T12 (`runs/t12_top_hold_cause.rst`) counts the top's hold
buffers by cause and rebuilds the top's clock structure around them:
the ingress and event registers get trees balanced ahead of the slices,
the record macros get their own clock buffers higher in the tree, and
hold repair may use the kit's hold buffers. At global route on C6's
placement T12 carries 1,630 hold buffers, 6.27% of the top's cell area,
against 9.61% in T10 and 13.68% in C5 at the same stage. T12's full top, run on C6's
placement and slice from its tree stage (not a `make signoff`), passes the
sign-off's port skew and data slew, which C5 missed, and misses setup by
15.6 ps at SS (7 endpoints), LVS on one n-well without a tap in the centre
channel's repeater slot, and the own clock-slew check on one repeater input
(95.7 ps). The slice's production ECO (run E1,
`runs/e1_slice_eco.rst`) signs off (`SIGNOFF PASS trg_slice_eco`, 28
passed) on C5's routed slice. `signoff/pending` lists every open item with
its figure.

## Targets and results

The table gives each target against the measured result and the run that
measured it. The runs are described in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Edges per channel per cycle | at least 8 | 8.000 | F1, bench workload |
| Sample bus to trigger record | at most 15 cycles | 13 cycles | F1, bench workload |
| Slice setup at SS, 0.941 ns | WNS >= 0 | +31.5 ps (extracted); C5 +34.4 ps | C6, C5 |
| Slice hold at FF, 5 ps uncertainty | WNS >= 0 | +11.9 ps (extracted) | C6, C5 |
| Top setup at SS | WNS >= 0 | -15.6 ps (extracted, 7 endpoints, -54.3 ps in all); C5 -4.9 ps (1 endpoint) | T12, C5 |
| Top hold | WNS >= 0 | met at every corner (flow extraction +9.9 ps at FF); C5 +14.6 ps at FF | T12, C5 |
| Flat timing across the hierarchy | WNS >= 0 | setup -15.6 ps at SS func (the top's path); C5 setup -4.9 ps, hold +3.0 ps at FF | T12, C5, own check |
| Data slew, slice | at most 160 ps | worst 133.1 ps; C1 and C2 missed by 7.2 and 0.1 ps | C3 |
| Clock slew at every clock pin | at most 80 ps | slice 64.5 ps at SS (C5 91.0 ps); top 95.7 ps at SS on one repeater input, 1 pin over at every corner (C5 94.8 ps) | C6, T12, own check |
| Data slew, top | at most 160 ps | no pin over (sign-off electrical passes); C5 161.4 ps, 1 pin over | T12, C5 |
| Slice outline | 2:1 at 53% | 66.42 x 132.84 um, 55.7% | S4 |
| Slice die area | 8,540 to 8,980 um2 | 8,823 um2 | C6, sign-off goals |
| Channels between slices | at most 12 um | 10.21 um | T2, own check |
| SLVT share | at most 28% of cells | slice 0.3%, top 0.5% | S3, T2, own check |
| Static IR drop, slice share | at most 0.5% | VDD 0.403%, VSS 0.411% (C3); VSS 0.585% in the rebuild C2 | C3, C2 |
| Static IR drop, top share | at most 2.5% | VDD 1.43%, VSS 1.06% | C5, T9 |
| Top port skew | within 47.05 ps of the mean at every corner | passes (sign-off clocks check); C5 56.8 ps at SS | T12, C5 |
| Slice cells | 28,064 planned (first plan 24,000) | 28,064 synthesized, 31,968 routed | C6 |
| Top cells of its own | 15,952 planned (first plan 13,000) | 15,952 synthesized, 25,498 routed | T1, C5 |
| Coverage, lines and branches | at least 90% | top 99.7% and 99.2% (F1), slice 99.1% and 99.0% (C3) | F1, C3 |
| Mutants caught, all and control | 85% and 70% | top 28/30 and 20/20 (C5; the two survivors change no port, `runs/f1_bench_mutants.rst`), slice 30/30 and 20/20 | C5, F1 |
| Slice ECO, production stepping | hold >= 0 with 10 ps, data slew <= 120 ps, at most 3% of cells changed | hold +5.9 ps at FF, no data net over 120 ps, 613 cells changed (1.92% of 31,972), setup +34.6 ps at SS | E1 |
| Hold buffers after the ECO | under 8% of cell area | slice 3.91% after its ECO (3.19% before); top 6.89% after its ECO (6.98% before; C5 16.4%) | E1, E2, T12, C5, own check |
| Top ECO, production stepping | hold >= 0 with 10 ps, data slew <= 120 ps, setup >= 0 at SS, at most 3% of cells changed | hold +8.2 ps at FF, 1 data net at 120.1 ps (65 over 120 ps before), setup -3.5 ps at SS (-15.6 ps before), 361 cells changed (1.76% of 20,496); the stage's verdict fails | E2 |

Runs F1, S1 to S3 and T1 to T3 were made on the files of commit 2cf4916
(T3 on 6000ba2). Run S4 and the clock tree of run T4 were made on the files
of commit 2f9c684, and T4's global route on those of the commit that records
it. Run T5 was made on the files of the commit that records it, and run
T6 on T5's routed database with the repair script of commit 5c61dab. Run C3
is `make signoff` in a clean clone of commit 50a3962, its slice signed off
again with the pending file of commit ace07a5, and run T7 is T6's second
round with the script of commit 9743b5b. Run C4 is `make signoff` in a
clean clone of commit 7888ce6 (commits 28fc7e2 and 97ed34d picked onto it
for its third invocation), and run T9 is C3's second-round top taken
through the third repair round with the scripts of commit b6b705f, then
its final stage, GDS and a full sign-off. Run C5 is `make signoff` in a
clean clone of commit 61ca37a, in one invocation. Runs T10 and T11 were made
on the files of the commits that record them. Run E1 is the slice's
production ECO (10 ps hold uncertainty, 120 ps data slew, `make slice-eco`)
on C5's routed slice, with the scripts of the commit that records it
(`runs/e1_slice_eco.rst`). Run E2 is the same ECO on C6's slice and the
top's ECO on T12's routed top with the ECO slice's views, the stages'
recipes run directly on copies of C6's and T12's final files with the
scripts of the commit that records it (`runs/e2_top_eco.rst`).

## Status

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the full
RTL, the reference model, the bench with its 12 runs, constraints by level
and mode, and the slice, routed to GDS and signed off with every applicable
check passing (slack in both modes at every corner, electrical, IR drop,
equivalence, gate-level simulation, coverage, mutants, DRC and LVS), in run
S4 and again in its clean rebuild C3 (27 checks), with its views for the
top.

RTL freeze is declared at the RTL of commit a4408b9, which the runs S4 and T4
used, with coverage met at both levels (lines and branches above 99%).
Coverage has been part of `make ci` since then. After freeze an RTL change
needs a reason from a report, a review or a failing test.

The top is routed with no router violation, streamed to GDS, and passes
DRC, LVS (metal traced to pins), static drop, power, equivalence,
gate-level simulation, coverage and mutants in run C5; its own scan-shift
check passes on the final netlists. The routed top is repaired in three
rounds (`flow/top_route_repair.tcl`), each with an incremental route that
runs in a session of its own (`flow/top_route_finish.tcl`): clock
repeaters and balance; setup and hold on the extracted clock; then, on the
second round's extracted wires, delay buffers ahead of leaves whose port
registers are early, data-slew, setup and hold repair (C5: setup -4.9 ps,
hold +14.6 ps at FF; run T9 on C3's top: setup -30.4 to -8.1 ps, hold
-10.7 to +14.3 ps at FF).

Open in C5: the top's last setup path (-4.9 ps), its port skew (56.8 ps at
SS and 50.2 ps at TT, 32 of 585 port registers, worst an ingress register
clocked late), one data pin at 161.4 ps, one clock pin over 80 ps at every
corner (94.8 ps at SS, on a clock net across slice 1), its hold-buffer
share (16.4% of its cell area against 8% after the ECO), and the top's ECO
with the production stepping's limits. The slice's clock slew closed in
run C6 (64.5 ps at SS). Run T10 (`runs/t10_top_clock_trunk.rst`) gives the
ingress registers a tree of their own and carries the sample clock across
the centre channel on a fixed repeater, so that no clock net crosses the
slices. Run T12 (`runs/t12_top_hold_cause.rst`) found that the hold buffers
come from the ingress registers clocked after the input ports' reference,
the record macros clocked after the registers that write them, and the
repair margin on scan hops and slice outputs, and changes the tree stage
accordingly. Its full top on C6's placement reached the repair rounds in
this commit's runs; what it measured is in its record. Repeaters ahead of
the clock gates in the tree stage (run T8b) lengthened the top's global
route by 16% and were not adopted (`runs/t7_t8_top_margin_and_tree.rst`).

`make signoff` from a clean checkout ran without a stop in run C5 (commit
61ca37a, 15,488 s at NUM_THREADS=8, with trials sharing the machine). Its
status file reads `SIGNOFF PASS` for the slice, `SIGNOFF FAIL` for the top
and FAIL for the own checks (clock slew at both levels, flat setup at SS).
Run C4 (commit 7888ce6, `runs/c4_clean_signoff.rst`) needed three
invocations and two make-file fixes (28fc7e2, 97ed34d), and its status file
counted the top's exit status, which is now its verdict line (bd75c85).
Earlier attempts (C1, C2, C3) stopped in the top's tree stage, in its
detailed route and in its second repair round, and the later run C6
(commit 8c24341) in the top's tree stage after 5,738 s, with the slice
signed off.

Synthesis now gives one netlist for one RTL (`flow/canon_netlist.py`
numbers the unnamed nets in a fixed order; five syntheses of the slice gave
one file), and the slice's global placement repeats exactly at a fixed
thread count, so a rebuild is the same layout up to placement. The known
weaknesses are listed in `signoff/pending` and in the run records.

## Use

The tools are the machine's own: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which judges every level. The ASAP7 platform of
OpenROAD-flow-scripts is read where it lies (`$FLOW_HOME/platforms/asap7`).
Make `build/` a link to a cache folder before a long run.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants) at both levels, the slice flow through placement with its checks and early sign-off, the top's synthesis with early sign-off, the four-state reset simulation, the netlist-ordering script on its planted faults, and the comparison of the production limits with the base limits, on a planted fault too |
| `make slice-final` | the slice to GDS (`build/trg_slice/6_final.*`) |
| `make slice-views` | the slice's LEF, Liberty per corner, netlist and SPEF for the top |
| `make top-place` | the top through placement with the slice's views |
| `make signoff` | both revisions from a clean checkout: every level to GDS and through its production ECO, the sign-off command at each level of each revision, then the project's own checks on each (`REVISIONS=base` for the base revision alone) |
| `make slice-eco` | the production stepping's ECO of the routed slice (`build/trg_slice/7_eco.*`) and its report |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF per corner and a stand-alone SDC per mode and corner of both routed levels (`build/handoff/`; `HANDOFF_REVISION=eco` for the ECO files) |
| `make handoff-check` | fails the hand-off folder on a missing or empty file, a Liberty view not named for its corner, or an SDC that does not read on its own |
| `make slice-eco-views` | the ECO slice's LEF, Liberty per corner, netlist and SPEF in `build/views_eco` |
| `make top-eco` | the production stepping's ECO of the routed top on the ECO slice's views (`build/saltarello_trg/7_eco.*`) and its report |
| `make own-checks` | the project's own checks on what the build holds |
| `make own-signoff-eco` | the own checks of the final layouts on the ECO revision with the production SDCs (`build/own_eco`), and the check that the ECO moved no macro |
| `make own-fails` | shows that each own check fails on its planted fault, and that the netlist ordering script stops on a bad netlist |

`make signoff` runs in three steps. The slice is built first, with the
top's synthesis beside it. The slice's sign-off, its ECO and the ECO's
sign-off then run beside the top's base stages. Once the top is routed, its
sign-off runs beside its ECO, and the top's ECO is signed off last. The top's
stages run at NUM_THREADS (TOP_ROUTE_THREADS in detailed route and repair)
and the slice's sign-off at SIGNOFF_JOBS. The ECO stages and the slice ECO's
sign-off run at ECO_THREADS, 4 by default, and each top's sign-off at
TOP_ROUTE_THREADS. Each level's verdict goes to `build/signoff.status`, and a
level that no step reached is marked FAIL there.

The project's own checks cover what `signoff` does not measure: a four-state
reset simulation, a scan shift, capture and second shift through every chain
with `scan_en` changed 9.41 ns before the next clock edge, clock slew at every
clock pin, flat timing across the hierarchy, and the floorplan, channel, SLVT,
latency and hold-buffer targets. On the ECO revision they also compare every
macro's master, origin and orientation with the base layout. Where `signoff`
itself cannot serve, a pending row starting with `tool:` says so; there is
none at present.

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
