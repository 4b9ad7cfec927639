# Cumin-MRX

Cumin-MRX is the symbol-level receiver of a dual-stream MIMO HSDPA modem,
implemented as one flat block, `cumin_mrx`, on IHP SG13G2 at 115.2 MHz. It
estimates each RAKE finger's 2x2 channel from the common pilot, combines the
fingers with per-slot MMSE weights and sends stream-1 soft symbols east. The
stream-2 matched-filter outputs wait in ten 512x64 SRAMs until the turbo
decoder returns the re-encoded stream-1 bits, and the canceller then removes
stream 1 and sends the stream-2 soft symbols on the same link. The block also
carries one pipeline rank of the modem's 144-bit system bus from its west edge
to its east edge.

![Routed layout](doc/images/cumin_mrx_routed.png)

The picture shows the routed layout of release 1.3 (run 027), whose cells
and base layers release 1.4 keeps (west region: ingress and combiner;
east region: canceller, egress and the symbol buffer's own logic; north
band: estimator, precoder, registers, BIST and the bus rank; the ten
SRAMs in two columns with the 80 um column gap between them and their pin
registers in the channels). The 111 spare-cell groups are spread over the
regions, the band and the channels.

![ECO wiring](doc/images/cumin_mrx_eco.png)

The second picture shows the 47 nets that the metal-only ECO of release
1.4 rewired, by layer, over the die and the SRAMs, with the 17 spare
cells that it took into use (run 028, `make eco-picture`).

## Status

This is **release 1.4**, a metal-only ECO on release 1.3 for the hold of
a cut TTI. `re_ready` is now held from the `ds_` transfer of the
`ds_tti_first` beat that cuts a TTI short, and only for a cut TTI with
stream 2 on and a set (interface, sections 4.3 and 7.6). The change is a
patch of release 1.3's RTL and model in `eco/`, built from 17 spare cells
in Metal1 to Metal5 and their vias. No cell of release 1.3 is added,
removed, moved or resized, and its base layers are as taped out.
The layout is **signed off**: the ECO's sign-off configuration gave
`SIGNOFF PASS` with 30 checks on the database of run 028, and the
release run `signoff run signoff/cumin_mrx_eco.toml --release` on that
database at commit 064f41e, the release commit, gave `SIGNOFF PASS` with
31 checks, its 18 recorded figures equal to `runs/signoff.csv`.
Release notes are in `doc/release_notes.rst`, and chip integration is
described in `doc/integration.rst`.

`make signoff` from a clean checkout of commit ca371a7 (run 028)
rebuilt release 1.3 and held its final DEF and GDS to run 027's digests
(`eco/release13.sha256`), ran release 1.3's project checks, its sign-off
and its pause runs, built the ECO (the patch on spare cells, its
reference netlist, its own proof, equivalence and timing checks, the
route of the changed nets with every other net held, the layout check
and its bad cases), and ran the ECO's checks (the cases of the patched
model, the pause bench's bad case, the mask check and its bad case, the
fault runs, the four-state reset check on the patched RTL, the spare
report with the used spares, the three rule reports and the scan shift
through all eight chains), its sign-off and pause configurations, the
clock and power reports and the hand-off views. The ECO's sign-off and
pause configurations were run again by hand on the same database, and
the power report and views after the release run (see Open and
`runs/028_release_1_4_eco.rst`).

The releases are named by their commits, and the repository holds no tag:

| Release | Commit | Built by | Run |
|---|---|---|---|
| 1.4 | 064f41e | `make signoff` at ca371a7 (release 1.3 and the ECO on it); 064f41e adds the make step that writes the patched model first and the recorded figures | 028 |
| 1.3 | ec906f6 | `make signoff` at 1321ac3; ec906f6 adds the pin step's bad case and the records | 027 |
| 1.2 | d30ce40 | `make signoff` (release 1.1 and the ECO on it) | 024 |
| 1.1 | d43714a | `make signoff` at that commit; also the frozen design of 1.2 | 022 |
| 1.0 | bf1d7d9 | `make signoff` at that commit | 017 |

The figures below come from run 028 (commit ca371a7), unless a row
names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Despread throughput (cycles per accepted beat) | at most 2.0 | 2.000 | run 028 ECO sign-off, bench `+test=workload`; ECO pause configuration, `pause_full` |
| Stream-2 latency after the re-encoded beat | at most 7 cycles | 7, in every run, also after a cut TTI and after a pause | run 028 ECO sign-off and pause runs |
| `re_ready` pause while a TTI's last terms are formed | at most 250 cycles | 233, also for a cut TTI and after a pause | run 028 ECO sign-off and pause runs |
| Latest transfer of a cut TTI's first beat that is dropped (interface 7.6) | at most 1 cycle after the cutting `ds_` transfer | 1 (15 in release 1.3) | run 028 ECO pause configuration, `race_first` and `race_slot2` |
| `re_ready` low after a cut TTI with stream 2 off or no set (interface 4.3) | no hold | at most 2 cycles (199 in release 1.3) | run 028 ECO pause configuration, `cut_no_hold` |
| Metal-only change | no cell added, removed, moved or resized; base layers as taped out | 0 / 0 / 0 / 0; every layer below Metal1, TopVia1 and TopMetal1 the same; Via1, Metal2 to Metal5 and Via2 to Via4 changed, Metal1 only by Via1 enclosures inside the cells' pins | run 028 ECO sign-off (frozen, goals), `make mask-check`, ECO layout check |
| Size | about 31,000 cells as estimated before trial synthesis; the sign-off size check accepts 93,000 synthesized | 70,911 in the reference netlist (release 1.3's synthesis with the patched cones: 70,901 standard cells and ten SRAMs), 86,515 placed with 2,016 spare cells, 17 of them in use | run 028 ECO sign-off |
| Die area | at most 4,212,800 um2 (outline of the freeze) | 4,212,776 um2, 2,672.64 x 1,576.26 um | run 028 ECO sign-off |
| Setup, slow corner, func / shift (extracted, 5% OCV) | at least +0.030 ns | +0.087 ns (`ds_valid` to the new `cut_hold` register) / +0.327 ns (`scan_en` tree, as in release 1.3) | run 028 ECO sign-off |
| Hold, fast corner, func / shift | at least +0.030 ns | +0.088 ns / +0.088 ns | run 028 ECO sign-off |
| Slew, capacitance, fanout, port buffers | clean | clean | run 028 ECO sign-off |
| Workload power, typical corner | at most 46.0 mW | 36.8 mW, of it 1.14 mW in the 2,016 spare cells (the 17 in use among them) and 13.9 mW in the clock network | run 028 ECO sign-off, `make power-report` |
| clk_core skew over the leaf registers, slow, extracted | at most 0.35 ns | 0.279 ns (0.278 in release 1.3; the tree is unchanged) | run 028, `make clock-report` |
| Static IR drop per rail | 3% | 0.24% (2.9 mV) | run 028 ECO sign-off |
| Global-route overflow | none; release 1.2's 6,304 tracks and the spread of about 600 between layouts | release 1.3's 6,889 tracks stand; the ECO routed its 47 nets with 0 violations and every other net held | run 027 (open); run 028 ECO layout check |
| Spare cells | used spares connected by their new connections, the rest by the rule of their kind | 17 in use, each checked by its connections; 1,999 left, each by its rule; 102 of 111 groups complete, so the farthest site lies 272.8 um from a complete group (a note) | run 028, `make spare-report` |
| Clock trunk length on Metal4/Metal5 | all | 100.00% | run 028, `make rules` on the ECO's DEF |
| Unpadded pin-dense cells, antenna diodes counted | 0 | 0 | run 028, `make rules` on the ECO's DEF |
| Wire in reserved Metal5 tracks | 0 | 0 | run 028, `make rules` on the ECO's DEF |
| DRC, LVS | clean | 0 markers, LVS clean | run 028 ECO sign-off |
| Scan shift | all eight chains with the spares in use | 12,146 flip-flops, 0 wrong bits | run 028, `make scan-shift` on the ECO's DEF |
| Pause runs (19) | every stream-2 word as the model; DROP_COUNT +1 per dropped TTI | every word as the model in every run; +1 at each BIST run | run 028, ECO pause configuration (twelve runs) and ECO sign-off (all 19 as an extra bench) |

Closed: the specification and interface documents, the reference model,
the RTL of release 1.3 with the fixes of both plan reviews and the patch
of release 1.4 in `eco/`, the testbench (twelve locked runs with directed
cases, coverage and mutant bars, every run on the synthesized and the
final netlist) with three extra benches (clock-gate activity, a repeated
TTI number, and the 19 pause runs of release 1.4, twelve of which run
with their goals in a configuration of their own), the constraints of
both modes, synthesis and the equivalence proofs, the floorplan, power
grid, placement, the spare-cell groups with their report, eight stitched
scan chains with their shift simulation, the four-state reset check, the
designed clock trunks, routing, the timing ECO of release 1.3, the
metal-only ECO of release 1.4 on its spares with its mask check, fill,
GDS, the power breakdown and the hand-off views with the list of spares.

Open: the ECO's new register `u_ingress.cut_hold` lies on a spare
flip-flop in the north band, and its input path from `ds_valid` has the
block's least setup margin, 0.087 ns. The `scan_en` tree still reaches
the far SRAM input registers through 32 repair stages (shift setup
0.327 ns), a structure for the next base-layer revision to replace.
After the ECO, 102 of the 111 spare groups are complete, and the
farthest site lies 272.8 um from one. A first beat of a cut TTI handed
over in the cycle of the cutting `ds_` transfer or the next is still
dropped, the hold also starts briefly where no solve is open, and a TTI
that ends before slot 2 and is followed by a pause is dropped and
counted. Global routing of release 1.3 ended with 6,889 tracks of
overflow, which detailed routing closed, the clk_core leaf spread
depends on how the taps fall, and the symbol buffer stays ungated. The
pause runs' figures are held in a second configuration, because the
sign-off command takes figures only from the design's own bench. In run
028 the ECO's sign-off and pause configurations inside `make signoff`
started before the patched model was written and failed their design
check. Both were run again by hand on the same database, and the
Makefile now writes the model first (commit 66d9764), which has not been
run from a clean checkout. The
checks that the sign-off command skips or judges in part, and the known
weaknesses, are listed in the release notes.

## Tools

The project needs the installed sign-off command `signoff`, which is its only
sign-off; `SIGNOFF PASS` alone means signed off. Synthesis, the router, the
simulator and the equivalence checker are named, with their versions and the
steps they run, in `tools/README.rst`. The layout flow is
OpenROAD-flow-scripts (`$FLOW_HOME`) with the project's own hooks in `flow/`;
the ECO extracts its wires with the open OpenROAD build, as
`tools/README.rst` explains. Verilator runs the benches inside the sign-off
command.

## Test command

    make ci

It runs the sign-off command on the lock, design, testbench (the locked
bench and its extra benches, the pause bench among them), coverage and
mutants, and the pause configuration's bench, and beside it synthesis,
floorplan and placement, the floorplan, grid and supply checks (each also
on its bad input), the spare report on the placed design with its bad
input, the placement check's bad case, the equivalence proof of the
placed netlist, the early sign-off check of the placed design, the
four-state reset check, the check that the committed cases are their
generator's output (with the generator's decision check on its bad
input), the clock-gate activity and power report bad cases, the pause
bench's bad case, and for the ECO's patched RTL the locked bench, the
pause runs with coverage and the mutants of the changed units, the pause
bench's bad case and the check that the patched model writes the locked
cases and `eco/cases`. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds release 1.3 from a clean checkout to GDS and
stops unless its final DEF and GDS equal run 027's digests. It then runs
release 1.3's project checks, sign-off and pause runs, builds the
metal-only ECO on that database with its own checks, and runs the ECO's
sign-off and pause configurations, the clock and power reports and the
hand-off views of the ECO'd layout. `SIGNOFF_FLAGS=--record` writes the
ECO's figures to `runs/signoff.csv`. The ECO step also needs the `z3`
solver on the path, which the patch's own proof calls.
The dry run of `.ci/run` at commit 97d6d2d, from a clean clone with an
empty HOME, passed in 32 min 10 s.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/`, `tests/cases/` | the testbenches and their generated cases, and the checks' bad inputs |
| `model/` | the bit-accurate reference model and the case generators |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | layout settings and hooks by stage, the spare groups, the timing ECO and the hand-off views |
| `scripts/` | the project's own checks, reports and size scripts |
| `eco/` | the release 1.4 patches of the RTL and model, the pause testbench and its cases, the ECO's patch, layout and checks |
| `signoff/` | the sign-off configurations of the block, of the ECO and of their pause runs, the locked limits and the open items |
| `doc/` | specification, interface, plan review, release and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool include, synthesis scripts, equivalence jobs, trunk layer command, the ECO route options and tool notes |

Build folders go to `build/`, which may be a link to a cache outside the
checkout.
