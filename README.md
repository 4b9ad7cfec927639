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

The picture shows the routed layout of release 1.6 (run 033): west
region, ingress and combiner; east region, canceller, egress and the
symbol buffer's own logic; north band, estimator, precoder, registers,
BIST and the bus rank; the ten SRAMs in two columns with the 80 um column
gap between them and their pin registers in the channels. The 111
spare-cell groups are spread over the regions, the band and the channels,
and every spare cell is free.

## Status

This is **release 1.6**, a new layout of the block for the next tape-out
of the base layers. Its RTL mends two functional faults of release 1.5:
slot 0 after a cut slot now takes the new TTI's precoding index and
settings, and two symbols of a single beat sent back to back are each
combined at their own `ds_symbol_last` (release notes, section 1).
Floorplan, outline, pins, macro placement, power grid, clock trunks and
spare groups are those of release 1.5. The layout is **signed off**:
`make signoff` from a clean checkout of commit 1f497be (run 033) gave
`SIGNOFF PASS` with 28 checks and passed every project check, and the
release run `signoff run signoff/cumin_mrx.toml --release` on that
database at commit e69f383, the release commit, gave `SIGNOFF PASS` with 29 checks, its 18 recorded figures equal to `runs/signoff.csv`.
Release notes are in `doc/release_notes.rst`, and chip integration is
described in `doc/integration.rst`.

The releases are named by their commits, and the repository holds no tag:

| Release | Commit | Built by | Run |
|---|---|---|---|
| 1.6 | e69f383 | `make signoff` at 1f497be; e69f383 adds the recorded figures, the records and the documents | 033 |
| 1.5 | 5ea8dae | `make signoff` at 541ef73; 5ea8dae adds the recorded figures, the mutant tests and the documents | 030 |
| 1.4 | 064f41e | `make signoff` at ca371a7 (release 1.3 and the metal-only ECO on it); `eco/` and `signoff/cumin_mrx_eco*.toml` hold the ECO, which runs at 064f41e | 028 |
| 1.3 | ec906f6 | `make signoff` at 1321ac3; ec906f6 adds the pin step's bad case and the records | 027 |
| 1.2 | d30ce40 | `make signoff` (release 1.1 and the ECO on it) | 024 |
| 1.1 | d43714a | `make signoff` at that commit; also the frozen design of 1.2 | 022 |
| 1.0 | bf1d7d9 | `make signoff` at that commit | 017 |

Commits after the release commit e69f383 change documents, records and
tool log excerpts only. The figures below come from run 033 (commit
1f497be), unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Despread throughput (cycles per accepted beat) | at most 2.0 | 2.000 | run 033 sign-off, bench `+test=workload`; pause configuration, `pause_full` |
| Stream-2 latency after the re-encoded beat | at most 7 cycles | 7, in every run, also after a cut TTI and after a pause | run 033 sign-off and pause runs |
| `re_ready` pause while a TTI's last terms are formed | at most 250 cycles | 233, also for a cut TTI and after a pause | run 033 sign-off and pause runs |
| Latest transfer of a cut TTI's first beat that is dropped (interface 7.6) | at most 1 cycle after the cutting `ds_` transfer | 1 | run 033 pause configuration, `race_first` and `race_slot2` |
| `re_ready` low after a cut TTI with stream 2 off or no set (interface 4.3) | no hold | at most 2 cycles | run 033 pause configuration, `cut_no_hold` |
| Fault runs of releases 1.4 and 1.5 | each fails on its release and passes on the RTL of record, with every due value met by the model | 18 of 18 (12 on release 1.4, 6 on release 1.5) | run 033, `make fault-runs` and `make fault-due`; sign-off extra bench |
| Size | about 31,000 cells as estimated before trial synthesis; the sign-off size check accepts 93,000 synthesized | 74,933 synthesized standard cells and ten SRAMs, 92,290 placed with 2,016 spare cells | run 033 sign-off |
| Die area | at most 4,212,800 um2 (outline of the freeze) | 4,212,776 um2, 2,672.64 x 1,576.26 um | run 033 sign-off |
| Setup, slow corner, func / shift (extracted, 5% OCV) | at least +0.030 ns | +0.379 ns / +2.736 ns | run 033 sign-off |
| Hold, fast corner, func / shift | at least +0.030 ns | +0.081 ns / +0.081 ns | run 033 sign-off |
| Slew, capacitance, fanout, port buffers | clean | clean | run 033 sign-off |
| Workload power, typical corner | at most 46.0 mW | 37.7 mW, of it 14.1 mW in the clock network and 1.14 mW in the spare cells | run 033 sign-off, `make power-report` |
| clk_core skew over the leaf registers, slow, extracted | at most 0.35 ns | 0.290 ns | run 033, `make clock-report` |
| Static IR drop per rail | 2%, the block's share of the chip's 3% (integration notes, section 4.2) | 0.23% (2.80 mV) | run 033 sign-off |
| Global-route overflow | none; release 1.2's 6,304 tracks and the spread between layouts | 11,027 tracks, 9,009 of them on Metal3 around the column gap; detailed routing ended with 0 violations | run 033 (open) |
| Spare cells | every cell by the rule of its kind; every site within 150 um of a complete group | 2,016 in 111 groups, all free and complete; reach 148.1 um | run 033, `make spare-report` |
| Clock trunk length on Metal4/Metal5 | all | 100.00% | run 033, `make rules` |
| Unpadded pin-dense cells, antenna diodes counted | 0 | 0 | run 033, `make rules` |
| Wire in reserved Metal5 tracks | 0 | 0 | run 033, `make rules` |
| DRC, LVS | clean | 0 markers, LVS clean | run 033 sign-off |
| Scan shift | all eight chains | 12,253 flip-flops, 0 wrong bits | run 033, `make scan-shift` |
| Pause runs (19) | every stream-2 word as the model; DROP_COUNT +1 per dropped TTI | every word as the model in every run | run 033, pause configuration (twelve runs) and sign-off (all 19 as an extra bench) |

Closed: the specification and interface documents, the reference model,
the RTL of record with the fixes of both plan reviews, the ten mends of
release 1.5 and the two of release 1.6, the testbench (twelve locked runs
with directed cases, coverage and mutant bars, every run on the
synthesized and the final netlist) with its extra benches (clock-gate
activity, a repeated TTI number, the 19 pause runs, twelve of which run
with their goals in a configuration of their own, and the 18 fault runs
of releases 1.4 and 1.5), the constraints of both modes, synthesis and the
equivalence proofs, the floorplan, power grid, placement, the spare-cell
groups with their report, eight stitched scan chains with their shift
simulation, the four-state reset check, the designed clock trunks,
routing, the timing ECO with the clock padding on the extracted wires,
fill, GDS, the power breakdown and the hand-off views with the list of
spares.

Open: after a cut, slot 0 combines with an effective channel one slot
older than slot 1's, turned to the new TTI's precoding index, and a cut's
first combine waits for the 94-cycle program. The program's wait for the
combiner's drain is exercised by no run that fails without it, and after
a cut into a TTI without a set the model and the RTL can form different
slot-0 weights that no output shows. Single-beat symbols pass at one per
combine, a rate that no run measures. Global routing left 11,027
tracks of overflow, which detailed routing closed, and the synthesized
netlist fills 0.538 of the free core, above the 52% of the freeze. A
first beat of a cut TTI handed over in the cycle of the cutting `ds_`
transfer or the next is still dropped, the hold also starts briefly where
no solve is open, and a TTI that ends before slot 2 and is followed by a
pause is dropped and counted. The pause runs' figures are held in a second
configuration, because the sign-off command takes figures only from the
design's own bench, and the fault runs run in Verilator as extra benches.
The mutants that survive in the pause handling were argued on release
1.5's RTL and not applied again to this one. The checks that the sign-off
command skips or judges in part, and every known weakness, are listed in
the release notes.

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
bench and its extra benches, the pause and fault runs among them),
coverage and mutants, and the pause configuration's bench, and beside it
synthesis, floorplan and placement, the floorplan, grid and supply checks
(each also on its bad input), the spare report on the placed design with
its bad input, the placement check's bad case, the equivalence proof of
the placed netlist, the early sign-off check of the placed design, the
four-state reset check, the check that the committed cases are their
generators' output (with the generator's decision check on its bad
input), the fault runs' due checks, the clock-gate activity and power
report bad cases and the pause bench's bad case. `.ci/run` installs what
it needs and calls it.

`make signoff` builds the block from a clean checkout to GDS, then runs
the project's checks on it beside the block's sign-off and the pause
configuration, among them the fault runs on the RTL of releases 1.4 and
1.5 taken from the repository's history (`make fault-runs`), and then the
clock and power reports and the hand-off views. `SIGNOFF_FLAGS=--record`
writes the figures to `runs/signoff.csv`. Run 033 took 21 min 56 s with
`SIGNOFF_JOBS=8`. The dry run of `.ci/run` at commit e69f383, from a clean
clone with an empty HOME, passed in 6 min 56 s.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/`, `tests/cases/` | the testbenches and their generated cases, and the checks' bad inputs |
| `model/` | the bit-accurate reference model and the case generators |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | layout settings and hooks by stage, the spare groups, the timing ECO and the hand-off views |
| `scripts/` | the project's own checks, reports and size scripts |
| `eco/` | the metal-only ECO of release 1.4 (patches, pause testbench and cases, patch, layout and checks), which runs at commit 064f41e and is outside the build and CI |
| `signoff/` | the sign-off configurations of the block and of its pause runs, those of release 1.4's ECO (run at commit 064f41e), the locked limits and the open items |
| `doc/` | specification, interface, plan review, release and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool include, synthesis scripts, equivalence jobs, trunk layer command, the ECO route options and tool notes |

Build folders go to `build/`, which may be a link to a cache outside the
checkout.
