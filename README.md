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

The picture shows the routed layout of run 027 (west region: ingress and
combiner; east region: canceller, egress and the symbol buffer's own logic;
north band: estimator, precoder, registers, BIST and the bus rank; the ten
SRAMs in two columns with the 80 um column gap between them and their pin
registers in the channels). The 111 spare-cell groups are spread over the
regions, the band and the channels.

## Status

This is **release 1.3**, a new layout of the block for the next tape-out
of the base layers. It carries release 1.2's function in the RTL (a
buffer set turns FULL at its TTI's slot-2 terms or at the next
`ds_tti_first`, and `re_ready` is held through a cut TTI's closing solve)
and 111 groups of spare cells for later fixes in Metal1 to Metal5 alone
(specification, section 8.6). Its signal pins are release 1.2's. The
layout is **signed off**: `SIGNOFF PASS` with 29 checks in run 027, every
project check passed, and the release run `signoff run --release` on run
027's database at commit ec906f6, the release commit, gave `SIGNOFF PASS`
with 30 checks, its 18 recorded figures equal to `runs/signoff.csv`.
Release notes are in `doc/release_notes.rst`, and chip integration is
described in `doc/integration.rst`.

`make signoff` from a clean checkout of commit 1321ac3 (run 027)
synthesized the RTL, laid it out to GDS with its timing ECO, ran the
project's checks (floorplan, supply, cases, scan shift through all eight
chains with the spares, four-state reset, the three rule reports, the
spare report, the placement check's bad case, clock-gate activity and the
pause bench's bad case), the sign-off command beside the pause runs with
their goals (`signoff/cumin_mrx_pause.toml`), the clock and power reports
and the hand-off views. The trial layouts that shaped the spares and the
gate copies are recorded in `runs/025_spare_trials.rst`. The first clean
run of release 1.3 (run 026, commit 19c1411) ended with `SIGNOFF PASS`,
but the trunk rule failed on a 0.015 um via-stack jog on Metal3, which
the rule now counts with the vias, and the pins had moved within their
edges. The pins are now placed from release 1.2's places
(`runs/026_clean_rebuild_trunk_jog.rst`).

The releases are named by their commits, and the repository holds no tag:

| Release | Commit | Built by | Run |
|---|---|---|---|
| 1.3 | ec906f6 | `make signoff` at 1321ac3; ec906f6 adds the pin step's bad case and the records | 027 |
| 1.2 | d30ce40 | `make signoff` (release 1.1 and the ECO on it) | 024 |
| 1.1 | d43714a | `make signoff` at that commit; also the frozen design of 1.2 | 022 |
| 1.0 | bf1d7d9 | `make signoff` at that commit | 017 |

The figures below come from run 027 (commit 1321ac3). Later commits add
the pin step's bad case (`make pin-places-bad`, run on run 027's
database) and change documents and records only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Despread throughput (cycles per accepted beat) | at most 2.0 | 2.000 | run 027 sign-off, bench `+test=workload`; pause configuration, `pause_full` |
| Stream-2 latency after the re-encoded beat | at most 7 cycles | 7, in every run, after a skipped TTI and after a pause | run 027 sign-off and pause runs |
| `re_ready` pause while a TTI's last terms are formed | at most 250 cycles | 233, also for a cut TTI and after a pause | run 027 sign-off and pause runs |
| Size | about 31,000 cells as estimated before trial synthesis; the sign-off size check accepts 93,000 synthesized | 70,895 synthesized (70,885 standard cells and ten SRAMs; 67,501 logic cells), 86,515 placed with 2,016 spare cells, 8 fingers. Storage and the combiner, solver and canceller arithmetic make the size 2.3 times the estimate, and the specification (section 2.1) takes the synthesized size as the plan | run 027 sign-off |
| Die area | at most 4,212,800 um2 (outline of the freeze) | 4,212,776 um2, 2,672.64 x 1,576.26 um | run 027 sign-off |
| Utilization of the synthesized cells with scan flops | 52% at freeze | 52.0% at freeze (run 005); 51.9% for the RTL of release 1.3 in the same outline, 55.5% with the layout's own cells | runs 005, 027 (`make fp-check`) |
| Setup, slow corner, func / shift (extracted, 5% OCV) | at least +0.030 ns | +0.287 ns / +0.327 ns | run 027 sign-off |
| Hold, fast corner, func / shift | at least +0.030 ns | +0.088 ns / +0.088 ns | run 027 sign-off |
| Slew, capacitance, fanout | clean | clean | run 027 sign-off |
| Workload power, typical corner | at most 46.0 mW | 36.8 mW, of it 1.14 mW in the spare cells (1.82 mW with the clock leaves that serve only them) and 13.9 mW in the clock network | run 027 sign-off, `make power-report` |
| clk_core skew over the leaf registers, slow, extracted | at most 0.35 ns | 0.278 ns (sign-off's skew 0.26 ns, latency 1.72 ns) | run 027, `make clock-report` |
| Static IR drop per rail | 3% | 0.24% (2.9 mV) | run 027 sign-off |
| Global-route overflow | none; release 1.2's 6,304 tracks and the spread of about 600 between layouts | 6,889 tracks in the two pin channels, with release 1.2's pins; detailed routing ends with no violation | run 027 (open) |
| Spare cells | every site within 150 um of a complete group; 1.5 to 2.5% of the placed cells | 2,016 cells in 111 groups (2.33%); farthest site 146.2 um from a group, 142.4 um from a clk_core spare flip-flop; every clk_cfg register within 176.2 um of a clk_cfg spare; every connection as its kind's rule | run 027, `make spare-report` |
| Clock trunk length on Metal4/Metal5 | all | 100.00% | run 027, `make rules` |
| Unpadded pin-dense cells, antenna diodes counted | 0 | 0 | run 027, `make rules` |
| Wire in reserved Metal5 tracks | 0 | 0 (grid alone and routed) | run 027, `make rules` |
| DRC, LVS | clean | 0 markers, LVS clean | run 027 sign-off |
| Pause runs (twelve) | every stream-2 word as the model; DROP_COUNT +1 per dropped TTI | every word as the model in every run; +1 at each BIST run | run 027, pause configuration |

Closed: the specification and interface documents, the reference model,
the RTL with the fixes of both plan reviews, the clock gates of release
1.1 and the pause fix of release 1.2, the testbench (twelve locked runs
with directed cases, coverage and mutant bars, every run on the
synthesized and the final netlist) with three extra benches (clock-gate
activity, a repeated TTI number, and the twelve pause runs, which also
run with their goals in a configuration of their own), the constraints of
both modes, synthesis and the equivalence proofs, the floorplan with its
80 um column gap, power grid, placement, the spare-cell groups with their
report, eight stitched scan chains with their shift simulation, the
four-state reset check, the designed clock trunks with the copies of
widely spread clock gates and the padding of early branches, routing,
the timing ECO on the routed database in both modes with a placement
check that stops it on any fault, fill, GDS, the power breakdown and the
hand-off views with the list of spares.

Open: global routing still ends with 6,889 tracks of overflow in the two
pin channels, which detailed routing closes. The clk_core leaf spread
meets its goal by 72 ps but depends on how the taps fall. The symbol
buffer and its SRAM wrappers stay ungated. A re-encoded first beat of a
TTI cut short by an early `ds_tti_first` is still dropped within about 12
cycles of it, and a TTI that ends before slot 2 and is followed by a pause
is dropped and counted. The pause runs' figures are held in a second
configuration, because the sign-off command takes figures only from the
design's own bench. The checks that the sign-off command skips or judges
in part, and the known weaknesses, are listed in the release notes.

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
input), the clock-gate activity and power report bad cases, and the pause
bench's bad case. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds the block from a clean checkout to GDS with its
timing ECO, runs the project's own checks on it, the whole sign-off
command beside the pause runs with their goals, the clock and power
reports and the hand-off views. `SIGNOFF_FLAGS=--record` writes the
figures to `runs/signoff.csv`. The dry run of `.ci/run` at commit a856050, from a
clean clone with an empty HOME, passed in 5 min 48 s.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/`, `tests/cases/` | the testbenches and their generated cases, and the checks' bad inputs |
| `model/` | the bit-accurate reference model and the case generators |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | layout settings and hooks by stage, the spare groups, the timing ECO and the hand-off views |
| `scripts/` | the project's own checks, reports and size scripts |
| `signoff/` | the sign-off configurations of the block and of its pause runs, the locked limits and the open items |
| `doc/` | specification, interface, plan review, release and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool include, synthesis script, equivalence job, trunk layer command and tool notes |

Build folders go to `build/`, which may be a link to a cache outside the
checkout.
