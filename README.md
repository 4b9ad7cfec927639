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

The picture shows the routed layout of run 013 (west region: ingress and
combiner; east region: canceller, egress and the symbol buffer's own logic;
north band: estimator, precoder, registers, BIST and the bus rank; the ten
SRAMs in two columns with their pin registers in the channels).

## Status

The design is **not signed off**. The whole sign-off run of run 013 ends
SIGNOFF OPEN: 28 checks pass, DRC, LVS, setup and hold in both modes at
every corner, slew, capacitance and fanout, the static drop, gatesim,
equivalence and crossings among them, and the only failing item is the
size goal, which stands in `signoff/pending` with its figure. The three
manufacturability rule reports pass on the routed database.

The RTL was frozen at commit `0346c2b`. Five cases of a second review of
the plan were fixed after freeze, each with its reason and failing run in
the specification (section 8.1) and in `doc/design_review.rst`; the
outline of the freeze was kept. The table gives each target against its
latest measurement. The layout figures come from run 013, laid out at
commit `8ef44e6` and judged by `signoff run` in `build/signoff/cumin_mrx_013`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Despread throughput (cycles per accepted beat) | at most 2.0 | 2.000 | bench, `+test=workload` |
| Stream-2 latency after the re-encoded beat | at most 7 cycles | 7 | bench, `+test=workload`, `+test=re_burst` |
| Size | estimate of about 31,000 cells, corrected to the synthesized size; size check at most 93,000 synthesized | 75,455 synthesized, 71,662 logic cells, 88,838 placed (8 fingers). The estimate came before trial synthesis; storage and the combiner, solver and canceller arithmetic make the size 2.4 times it at every finger count (specification, section 2.1) | run 013 sign-off |
| Utilization of the synthesized cells with scan flops | 52% at freeze | 52.0% at freeze (run 005); 52.7% for the changed RTL in the same outline, die 2,672.64 x 1,576.26 um | runs 005, 013 |
| Setup, slow corner, func / shift (extracted, 5% OCV) | 0 | met / met | run 013 sign-off |
| Hold, fast corner, func / shift | 0 | +0.062 ns / +0.062 ns | run 013 sign-off |
| Slew, capacitance, fanout | clean | clean | run 013 sign-off |
| Clock latency / skew (clk_core) | | 1.52 ns / 0.76 ns | run 013 sign-off |
| Static IR drop per rail | 3% | 0.27% (3.3 mV) | run 013 sign-off |
| Power, workload | | 48.4 mW | run 013 sign-off |
| Clock trunk length on Metal4/Metal5 | all | 100.00% | run 013, `make rules` |
| Unpadded pin-dense cells | 0 | 0 | run 013, `make rules` |
| Wire in reserved Metal5 tracks | 0 | 0 (grid alone and routed) | run 013, `make rules` |
| DRC, LVS | clean | 0 markers, LVS clean | run 013 sign-off |

Closed: the specification and interface documents, the reference model,
the RTL at full size with the fixes of the second review, the testbench
(eleven runs with directed cases for every review finding, coverage and
mutant bars, every run on the synthesized and the final netlist), the
constraints of both modes, synthesis and the equivalence proofs, the
floorplan, power grid, placement, eight stitched scan chains with their
shift simulation, the four-state reset check, the designed clock trunks
on Metal4 and Metal5, routing, the ECO on the routed database in both
modes, fill, GDS and the hand-off views (`make views`: LEF abstract with
the feedthrough pins and the reserved Metal5 tracks open, Liberty per
corner, netlist, SPEF and SDC copies with a manifest).

Open, each with its figure in `signoff/pending`: the size, which is 2.4
times the plan's estimate at every finger count (run 001), and the locked
cell limit, which misstates the requirements' 31,000 cells. Weaknesses
that the second review's fixes leave are listed in `doc/design_review.rst`
(section 3). Global routing still ends with about 11,000 tracks of
overflow in the column gap and channel 2, which detailed routing clears.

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
three rule reports), the whole sign-off command and then `make views`.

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
