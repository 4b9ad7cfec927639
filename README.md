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

The picture shows the routed layout of run 022 (west region: ingress and
combiner; east region: canceller, egress and the symbol buffer's own logic;
north band: estimator, precoder, registers, BIST and the bus rank; the ten
SRAMs in two columns with the 80 um column gap between them and their pin
registers in the channels).

## Status

This is **release 1.1**, and the block is **signed off**: `make signoff`
from a clean checkout of commit `dd70857` (run 022) rebuilt synthesis, the
layout to GDS with its ECO and the hand-off views, passed every project
check (floorplan, supply, cases, scan shift, four-state reset, the three
manufacturability rule reports, the clock and power reports) and ended
`SIGNOFF PASS` with 29 checks of the sign-off command, DRC and LVS among
them. Release 1.1 recovers workload power from 51.1 mW to 34.2 mW with
clock gates on idle registers and smaller clock padding, with the
function, outline and targets of release 1.0
(`runs/022_release_1_1_signoff.rst`, trials in `runs/020_power_trials.rst`).
The figures below come from run 022; later commits change documents,
records and benches only. Release notes are in `doc/release_notes.rst`,
and chip integration is described in `doc/integration.rst`. Release 1.0
(tag `v1.0`, run 017) stays buildable from its tag.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Despread throughput (cycles per accepted beat) | at most 2.0 | 2.000 | run 022 sign-off, bench `+test=workload` |
| Stream-2 latency after the re-encoded beat | at most 7 cycles | 7, in every run and after a skipped TTI | run 022 sign-off, bench |
| `re_ready` pause while a TTI's last terms are formed | at most 250 cycles | 233 | run 022 sign-off, bench `+test=workload` |
| Size | about 31,000 cells as estimated before trial synthesis; the sign-off size check accepts 93,000 synthesized | 71,693 synthesized (68,355 logic cells), 85,430 placed, 8 fingers. Storage and the combiner, solver and canceller arithmetic make the size 2.3 times the estimate, and the specification (section 2.1) takes the synthesized size as the plan | run 022 sign-off |
| Die area | at most 4,212,800 um2 (outline of the freeze) | 4,212,776 um2, 2,672.64 x 1,576.26 um | run 022 sign-off |
| Utilization of the synthesized cells with scan flops | 52% at freeze | 52.0% at freeze (run 005); 52.1% for the RTL of release 1.1 in the same outline | runs 005, 022 |
| Setup, slow corner, func / shift (extracted, 5% OCV) | 0 | +0.336 ns / +2.817 ns | run 022 sign-off |
| Hold, fast corner, func / shift | 0 | +0.087 ns / +0.087 ns | run 022 sign-off |
| Slew, capacitance, fanout | clean | clean | run 022 sign-off |
| Workload power, typical corner | at most 46.0 mW | 34.2 mW, 11.7 mW of it in the clock network (51.1 mW in release 1.0) | run 022 sign-off, `make power-report` |
| clk_core skew over the leaf registers, slow, extracted | at most 0.35 ns | 0.346 ns (sign-off's skew 0.33 ns, latency 1.74 ns) | run 022, `make clock-report` |
| Static IR drop per rail | 3% | 0.26% (3.1 mV) | run 022 sign-off |
| Global-route overflow | none; release 1.1 no worse than 6,714 tracks | 6,304 tracks in the two pin channels; detailed routing ends with no violation | run 022 (open) |
| Clock trunk length on Metal4/Metal5 | all | 100.00% | run 022, `make rules` |
| Unpadded pin-dense cells | 0 | 0 | run 022, `make rules` |
| Wire in reserved Metal5 tracks | 0 | 0 (grid alone and routed) | run 022, `make rules` |
| DRC, LVS | clean | 0 markers, LVS clean | run 022 sign-off |

Closed: the specification and interface documents, the reference model,
the RTL with the fixes of both plan reviews (F1 to F7 in the specification,
section 8.1) and the clock gates of release 1.1, the testbench (twelve runs
with directed cases for every review finding, coverage and mutant bars,
every run on the synthesized and the final netlist) with two extra benches
(clock-gate activity and a repeated TTI number), the constraints of both
modes, synthesis and the equivalence proofs, the floorplan with its 80 um
column gap, power grid, placement, eight stitched scan chains with their
shift simulation, the four-state reset check, the designed clock trunks
with the padding of early branches, routing, the ECO on the routed
database in both modes, fill, GDS, the power breakdown and the hand-off
views (`make views`: routed database, DEF and GDS, LEF abstract with every
pin and the reserved Metal5 tracks open, Liberty per corner checked
against the routed block's port timing, netlists with and without
physical cells, SPEF, SDC, the rule reports and a manifest).

Open: global routing still ends with 6,304 tracks of overflow in the two
pin channels, which detailed routing closes. The clk_core leaf spread
meets its goal by 4 ps. The symbol buffer and its SRAM wrappers stay
ungated, because their gates broke global routing in channel 2. The
checks that the sign-off command skips or judges in part, and the known
weaknesses, are listed in the release notes.

## Tools

The project needs the installed sign-off command `signoff`, which is its only
sign-off; `SIGNOFF PASS` alone means signed off. Synthesis, the router, the
simulator and the equivalence checker are named, with their versions and the
steps they run, in `tools/README.rst`. The layout flow is
OpenROAD-flow-scripts (`$FLOW_HOME`) with the project's own hooks in `flow/`;
the ECO extracts its wires with the open OpenROAD build, as
`tools/README.rst` explains.

## Test command

    make ci

It runs the sign-off command on the lock, design, testbench, coverage and
mutants, and beside it synthesis, floorplan and placement, the floorplan,
grid and supply checks (each also on its bad input), the equivalence proof of
the placed netlist, the early sign-off check of the placed design, the
four-state reset check and the check that the committed cases are their
generator's output (with the generator's decision check on its bad input).
`.ci/run` installs what it needs and calls it. `make signoff` rebuilds the
layout from a clean checkout to GDS with its ECO, runs the project's own
checks on it (floorplan, supply, cases, scan shift, four-state reset, the
three rule reports), the whole sign-off command, the clock and power
reports and then `make views`; `SIGNOFF_FLAGS=--record` writes the run's
figures to `runs/signoff.csv`. `make clock-report` reads the clock
insertion delay of the final database by clock, tap and leaf kind and holds
clk_core to its skew goal, and `make power-report` splits sign-off's
workload power by group, unit and clock gate. `make ci` also shows the
clock-gate activity bench and the power report failing on their bad
inputs. The dry
run of `.ci/run` at commit `4c93d6d`, from a clean clone with an empty
HOME, passed in 6 min 3 s.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/`, `tests/cases/` | the testbench and its generated cases, and the checks' bad inputs |
| `model/` | the bit-accurate reference model and the case generator |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | layout settings and hooks by stage, the ECO and the hand-off views |
| `scripts/` | the project's own checks and size scripts |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, plan review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool include, synthesis script, equivalence job, trunk layer command and tool notes |

Build folders go to `build/`, which may be a link to a cache outside the
checkout.
