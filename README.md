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

The picture shows the ECO'd layout of run 024 (west region: ingress and
combiner; east region: canceller, egress and the symbol buffer's own logic;
north band: estimator, precoder, registers, BIST and the bus rank; the ten
SRAMs in two columns with the 80 um column gap between them and their pin
registers in the channels).

## Status

This is **release 1.2**, a functional ECO on the routed database of
release 1.1. A buffer set now turns FULL when its TTI's slot-2 cancel
terms are stored or at the next `ds_tti_first`, whichever comes first, so
a TTI that a pause in the despread stream follows is cancelled during the
pause, and `re_ready` is held through the closing solve of a TTI cut short
at a slot's end. The ECO'd layout is **signed off**: `SIGNOFF PASS` with
30 checks of its configuration (run 024). Every project check passed but
`make eco-fault-runs`, which missed its own pattern in run 024 and passed
once fixed (`runs/024_release_1_2_eco.rst`). The release run of the ECO's
configuration on that database passed with 31 checks at commit d30ce40.

`make signoff` from a clean checkout (run 024, commit 65af84f) rebuilt
release 1.1 as the frozen design and signed it off, applied the ECO to its
routed database (`eco/`: the RTL and model patches, the pause testbench and
the ECO scripts), signed the ECO'd layout off with its own configuration
(`signoff/cumin_mrx_eco.toml`, the locked limits with a [frozen] table and
goals on the ECO's size), ran the pause testbench with its goals on the
patched RTL and the ECO's netlist (`signoff/cumin_mrx_eco_pause.toml`) and
every project check, and built the hand-off views from the ECO'd database.
The fault cases that the ECO answers fail on release 1.1's RTL and netlist
(`runs/023_pause_faults.rst`). Release notes are in
`doc/release_notes.rst`, and chip integration is described in
`doc/integration.rst`.

The releases are named by their commits, and the repository holds no tag:

| Release | Commit | Built by | Run |
|---|---|---|---|
| 1.2 | d30ce40 | `make signoff` (release 1.1 and the ECO on it) | 024 |
| 1.1 | d43714a | `make signoff` at that commit; also the frozen design of 1.2 | 022 |
| 1.0 | bf1d7d9 | `make signoff` at that commit | 017 |

The figures below come from run 024 for the ECO'd layout. Commits after
d30ce40 change documents and records only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Despread throughput (cycles per accepted beat) | at most 2.0 | 2.000 | run 024 sign-off, bench `+test=workload` and `pause_full` |
| Stream-2 latency after the re-encoded beat | at most 7 cycles | 7, in every run, after a skipped TTI and after a pause | run 024 sign-off, bench and pause runs |
| `re_ready` pause while a TTI's last terms are formed | at most 250 cycles | 233, also for a cut TTI and after a pause | run 024 sign-off, bench and pause runs |
| Size | about 31,000 cells as estimated before trial synthesis; the sign-off size check accepts 93,000 synthesized | 71,707 in the ECO's netlist (68,369 logic cells), 85,444 placed, 8 fingers; the ECO added 31 cells and removed 17. Storage and the combiner, solver and canceller arithmetic make the size 2.3 times the estimate, and the specification (section 2.1) takes the synthesized size as the plan | run 024 sign-off |
| Die area | at most 4,212,800 um2 (outline of the freeze) | 4,212,776 um2, 2,672.64 x 1,576.26 um | run 024 sign-off |
| Utilization of the synthesized cells with scan flops | 52% at freeze | 52.0% at freeze (run 005); 52.1% for the RTL of release 1.1 in the same outline | runs 005, 022 |
| Setup, slow corner, func / shift (extracted, 5% OCV) | 0; the ECO at least +0.030 ns | +0.336 ns / +2.817 ns | run 024 sign-off |
| Hold, fast corner, func / shift | 0; the ECO at least +0.030 ns | +0.087 ns / +0.087 ns | run 024 sign-off |
| Slew, capacitance, fanout | clean | clean | run 024 sign-off |
| Workload power, typical corner | at most 46.0 mW | 34.2 mW, 11.7 mW of it in the clock network (51.1 mW in release 1.0) | run 024 sign-off, `make power-report` |
| clk_core skew over the leaf registers, slow, extracted | at most 0.35 ns | 0.346 ns (sign-off's skew 0.33 ns, latency 1.74 ns) | run 024, `make clock-report` |
| Static IR drop per rail | 3% | 0.26% (3.1 mV) | run 024 sign-off |
| Global-route overflow | none; release 1.1 no worse than 6,714 tracks | 6,304 tracks in the two pin channels of the frozen layout (the ECO's incremental route left 13 gcell edges over the adjusted capacity); detailed routing ends with no violation | runs 022, 024 (open) |
| Clock trunk length on Metal4/Metal5 | all | 100.00% | run 024, `make rules` |
| Unpadded pin-dense cells | 0 | 0 | run 024, `make rules` |
| Wire in reserved Metal5 tracks | 0 | 0 (grid alone and routed) | run 024, `make rules` |
| DRC, LVS | clean | 0 markers, LVS clean | run 024 sign-off |
| ECO size against release 1.1 | as small as the change; ports, pins, outline, placement and clock tree kept | 31 cells added, 17 removed, 0 moved or resized, 144 nets routed again; [frozen] passes with the removed gates and the new flip-flop named | run 024 sign-off |
| Pause runs (twelve) | every stream-2 word as the model; DROP_COUNT +1 per dropped TTI | 2,400 of 2,400 words in `pause_full`, none wrong in any run; +1 at each of six BIST runs | run 024, pause configuration |

Closed: the specification and interface documents, the reference model,
the RTL with the fixes of both plan reviews and the clock gates of release
1.1, the release 1.2 change with its review (design review, section 5),
the testbench (twelve locked runs with directed cases, coverage and mutant
bars, every run on the synthesized and the final netlist) with three extra
benches (clock-gate activity, a repeated TTI number, and the twelve pause
runs), the constraints of both modes, synthesis and the equivalence
proofs, the floorplan with its 80 um column gap, power grid, placement,
eight stitched scan chains with their shift simulation, the four-state
reset check, the designed clock trunks with the padding of early
branches, routing, the timing ECO on the routed database in both modes,
the functional ECO of release 1.2, fill, GDS, the power breakdown and the
hand-off views.

Open: global routing of the frozen layout still ends with 6,304 tracks of
overflow in the two pin channels, which detailed routing closes. The
clk_core leaf spread meets its goal by 4 ps. The symbol buffer and its
SRAM wrappers stay ungated. A re-encoded first beat of a TTI cut short by
an early `ds_tti_first` is still dropped within about 12 cycles of it, and
a TTI that ends before slot 2 and is followed by a pause is dropped and
counted. The pause runs' figures are held in a second configuration,
because the sign-off command takes figures only from the design's own
bench. The checks that the sign-off command skips or judges in part, and
the known weaknesses, are listed in the release notes.

## Tools

The project needs the installed sign-off command `signoff`, which is its only
sign-off; `SIGNOFF PASS` alone means signed off. Synthesis, the router, the
simulator and the equivalence checker are named, with their versions and the
steps they run, in `tools/README.rst`. The layout flow is
OpenROAD-flow-scripts (`$FLOW_HOME`) with the project's own hooks in `flow/`;
the ECO extracts its wires with the open OpenROAD build, as
`tools/README.rst` explains. The functional ECO also needs Verilator for its
fault runs and the `z3` solver, which checks each net that the patch reuses.

## Test command

    make ci

It runs the sign-off command on the lock, design, testbench, coverage and
mutants, and beside it synthesis, floorplan and placement, the floorplan,
grid and supply checks (each also on its bad input), the equivalence proof of
the placed netlist, the early sign-off check of the placed design, the
four-state reset check and the check that the committed cases are their
generator's output (with the generator's decision check on its bad input).
It also runs the patched design's testbenches (the locked bench and the
pause runs through both ECO configurations) and checks that the patched
model writes the locked cases and the pause cases unchanged. `.ci/run`
installs what it needs and calls it.

`make signoff` rebuilds release 1.1 from a clean checkout to GDS with its
timing ECO, runs the project's own checks on it (floorplan, supply, cases,
scan shift, four-state reset, the three rule reports), the whole sign-off
command and the clock and power reports. Beside that sign-off it applies
the functional ECO of release 1.2, then signs the ECO'd layout off with
its configuration, runs the pause testbench with its goals, proves the
patched RTL against its synthesis, repeats the project's checks and
reports on the ECO'd layout, shows the fault cases failing on release 1.1,
and builds the views from the ECO'd database (`make views` with the ECO's
folder). `SIGNOFF_FLAGS=--record` writes both layouts' figures to
`runs/signoff.csv`. The dry run of `.ci/run` at commit ca44d57, from a
clean clone with an empty HOME, passed in 6 min 54 s.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/`, `tests/cases/` | the testbench and its generated cases, and the checks' bad inputs |
| `model/` | the bit-accurate reference model and the case generator |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | layout settings and hooks by stage, the timing ECO and the hand-off views |
| `eco/` | the functional ECO of release 1.2: RTL and model patches, its scripts, the pause testbench and its cases |
| `scripts/` | the project's own checks and size scripts |
| `signoff/` | the sign-off configurations of release 1.1, the ECO and its pause runs, the locked limits and the open items |
| `doc/` | specification, interface, plan review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool include, synthesis script, equivalence job, trunk layer command and tool notes |

Build folders go to `build/`, which may be a link to a cache outside the
checkout.
