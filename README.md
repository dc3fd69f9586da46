# Padauk-RXE

Padauk-RXE is the receive engine of a four-port 100GbE NVMe/TCP initiator
NIC. The TCP offload engine hands it C2HData PDUs on four 128-bit streams,
one per port. Each stream is served by a slice that parses the PDUs,
aligns the 512+8, 4096+8 and 4096+64 extended blocks, checks their
protection information (CRC-16 T10-DIF guard, application and reference
tags, escapes), strips the metadata and splits the data at 4 KiB host page
edges. The top merges the four slices onto one 512-bit AXI4 write master
towards the PCIe DMA, reports each command on a 64-bit completion stream
and has AXI4-Lite registers with windows into the command context and the
page-frame list. The design is SystemVerilog, implemented on ASAP7 at
1.0 GHz with the project's own OpenROAD stages under make.

![The routed slice, 132 x 94 um, with the carry SRAM on the west edge and the state SRAM in the south-east corner](doc/rxe_slice_layout.png)

## Targets and results

Figures come from the runs named in `runs/`, whose records quote the
tools' lines. The last whole `make signoff` is run 020 (`make signoff
THREADS=9 SIGNOFF_JOBS=6` in an empty build folder on a clean clone of
180c328, RTL of 9bfa8b2): the slice passed sign-off there and the top
failed it after one routing pass. Since then the RTL has changed for the
respin (b8ea490, run 021) and the flow for the top's closure (commits
1362bbe to 2b6f8b9). Run 022 ran the new stages of the top on run 020's
RTL up to global route and into detailed routing, and run 023 built the
slice of the current RTL through detailed routing and the top through
its tree and hold sessions into global route. Commit 865bc22, after
these runs, moved the choice of corners into `flow/load.tcl`, so that
the top's placement also times the slow corner alone; no run has used
it yet. Neither level of the current RTL has been signed off. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and the 30 ps setup uncertainty, and hold is also taken at the
fast corner. From run 022 on, every top figure comes from a session with
one corner loaded, as sign-off times.

| target | specification | measured | where |
|---|---|---|---|
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks passed, planted faults 8 of 8, on the RTL of 9bfa8b2; the current RTL's slice is routed, repaired and streamed (WNS +98.2 ps, hold +31.5 / +8.5 ps) but fails sign-off's routing and LVS checks, from a repair stage that lost the router's patches (fixed in b94b3be, not rerun) | run 020; run 023 |
| slice clock, routed | 1.0 GHz, hold at SS and FF | WNS +95.0 ps, hold +31.5 ps (SS) and +8.6 ps (FF) | run 020 |
| slice port skew and clock slew | 50 ps, 60 ps | port registers within 4.7 ps (SS) of the mean; clock pin slew at most 28.7 ps at SS | run 020 |
| slice outline | at most 12,470 um2 | 132.62 x 93.96 um, 12,461 um2, now a setting of the floorplan | run 020, run 023 |
| slice utilization, spares placed, before the tree | 52% | 52.7% (run 020), 52.1% at the floorplan of the current RTL; 54.9% after routing | `make check-final`, run 023 |
| top sign-off | `SIGNOFF PASS` | fails (run 020): routing, drc, lvs, slack (hold), clocks, electrical and record, each listed in `signoff/pending` | run 020 |
| top detailed route | no violations | first pass 28,215 violations in 91 minutes at 8 threads with the new stages (26,934 in 82 minutes in run 020); the second pass was stopped after 29 minutes with no fewer | run 022 |
| top clock, global route | 1.0 GHz, hold at SS and FF | WNS +20.0 ps at SS, hold -6.6 ps (SS), no overflow, after hold repair at FF (+9.0 ps) and in shift (+10.0 ps) | run 022 |
| clk_cfg against clk_core | within 12 ps (plan) | 5.0 ps after global route (run 022), -7.1 ps after the tree (run 023); 237.8 ps in run 020's tree | runs 022, 023 |
| top port skew | 50 ps | 45.5 ps from the mean at SS after the tree (run 023), 53.3 ps in run 022 | run 023 |
| top clock pin slew | 60 ps at TT | 133.7 ps at SS after the tree (run 023), 271.2 ps before the leaf split (run 022); 112.6 ps at TT in run 020's sign-off | runs 020, 022, 023 |
| flat timing, top with slices | met in both modes | run 020: func hold -170.0 ps (SS) and -96.2 ps (FF); not run since | run 020, `make check-flat` |
| throughput, worst slice | at most 257 cycles a 4104-byte block | 256.98 with and without change A, host buffers aligned and not | run 021, top bench `workload` |
| slice latency, uncontended | at most 12 cycles | 11 | slice bench |
| top outline | bounding box at most 122,860 um2 | 282.96 x 434.16 um (122,849 um2), now a setting of the floorplan | runs 020 to 023 |
| top channels | at most 12 um | widest 10.80 um; the channel between slices 0 and 1 is now 10.8 um and holds rows | run 020, run 022 |
| SLVT share | at most 25% of cells | slice 14.4%; top 9.0% | runs 022, 023 |
| spare cells | at least 2% of instances | slice 976 cells, 2.79%; top 1,488 cells, 2.12% after global route | runs 022, 023 |
| static IR drop | slice 1.0%, top 2.0% | slice 0.17%; top 1.07% | run 020 sign-off |
| routing layers | slice M1 to M5, top M1 to M7 | slice on M2 to M5; top on M2 to M7 | run 020 |
| top's own cells | ceiling 42,000 logic cells (1.5 x 28,000), buffers and ties aside | 41,599 logic cells of 45,315 synthesized (16,440 flops) on the current RTL | sign-off `size` on b8ea490's synthesis |
| cells, 4 x slice + top | about 110,000 | about 192,000 routed in run 020 (4 x 33,665 + 57,119); the top reached 61,626 cells at global route in run 022 | runs 020, 022 |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 17 of 20, slice 30 of 30 and 19 of 20, survivors listed in `doc/verification.rst` | `signoff run --only mutants` on b8ea490 |
| coverage | 90% of lines and branches | passes at both levels | `signoff run --only coverage` on b8ea490 |

![The top after one pass of detailed routing (run 020), 283 x 434 um: slices 0 and 1 in the north-west arm, 2 and 3 in the south-east arm, and the context banks and page-frame SRAM between them](doc/rxe_top_layout.png)

## What is closed and what is open

Closed: the specification with the floorplan and budgets, the reference
model and its vectors, the full-size RTL of both levels, the slice
testbench (10 runs) and the top testbench (12 runs), white-box checkers
for the surviving mutants, coverage, mutants, the SDC of both modes and
levels, and the whole flow of both levels from synthesis to GDS and
views. The slice of run 020's RTL is signed off (`SIGNOFF PASS`), and the
routed scan chains of that slice and of the top with its four slices
flush (run 020). The base now carries what the respin's changes need
(run 021): change A is two spare gates and change B twelve, by their gate
lists in `eco/`, and change A keeps the 257-cycle target. The project's
own checks (supply connections, floorplan and scan targets, four-state
reset, done queue, white-box checkers, final databases, flat timing, scan
flush, two-corner timing) run and each has been seen to fail on a
planted fault. CI (`make ci`) runs all that it can in about 25 minutes;
it passed in a clean clone on 91f122a (13 passed, 0 failed). The
commits after it change the run records, the README, the design review
and `flow/repair.tcl`, a back-end stage that CI does not run.

The RTL freeze of 39710f4 (run 017) was reopened once more at b8ea490,
for the respin's changes, with the reasons of run 021 and the design
review (L6, L7, R-A1 to R-A10) in its commit. An RTL change still needs a
reason from a report, a review or a failing test, written in its commit.

| level | cells | `SKID_DEPTH` | area | utilization |
|---|---|---|---|---|
| slice | 31,531 synthesized (4,312 flops), 33,723 routed (run 023) | 2 | die 132.62 x 93.96 um (12,461 um2), 4,427 um2 of cells | 52.1% at the floorplan, 54.9% routed |
| top | 45,315 synthesized (16,440 flops); 56,204 after the tree (run 023) | 2 | L outline 282.96 x 434.16 um with a 141.48 x 217.08 um notch | 78.2% of the core, 50.6% outside the slices, after the tree |

Open, each listed in `signoff/pending` or below:

- Neither level of the current RTL is signed off. The slice is routed,
  repaired and streamed (run 023; the repair now works round a pin
  without access point, which stopped it twice), but its sign-off fails
  routing (corner spacing on M2 to M4) and LVS (four M2 shapes missing
  from the GDS): the repair wrote its database after an extraction that
  drops the router's patches. Commit b94b3be writes it first; the slice
  has not been repaired and signed off again.
- The top's detailed route does not converge. With the south pins on two
  layers, routability-driven placement and the completion unit padded,
  the first pass still leaves 28,215 violations (run 022), mostly M2
  end-of-line keep-outs and rechecks at pin access beside the rails, and
  the second pass is too slow to finish in a session. The cause is not
  settled.
- Hold repair at the top takes about 7,300 buffers (run 022): the tree
  spreads clk_core over about 240 ps at SS (gated trees of up to five
  levels, the builder's delay buffers, the late gates of the W enables),
  and most misses at FF are short paths inside the merge unit.
- The top's clock pin slew is 133.7 ps at SS after the tree (run 023)
  against 60 ps at TT; the leaf split halved the worst case, but long
  gated leaves remain.
- On the current RTL the top's global route stage stopped at
  legalization: 27 hold and spare buffers found no place, after setup
  repair left -22.9 ps on slice 1's payload inputs (run 023).
- Flat timing and the top's sign-off have not run since run 020.
- OpenSTA mixes the corners of a generated clock when two are loaded; the
  flow works round it with one corner a session (a `tool:` row in
  `signoff/pending`).
- Review item R-A1: the skid level that lets change A meet 257 cycles is
  a reading of "holds one entry" that needs the customer's agreement.
- Mutants 105 (top, `rxe_tagcheck` line 197) and 106 (top, the skid's
  saturated level) survive; neither changes a port of A0.
- The metal-only respin's ECO scripts, A1's sign-off and the hand-off
  views have not been written.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rxe_pkg.sv` holds `SKID_DEPTH` |
| `tb/` | the self-checking testbenches of the top and the slice, and the four-state reset bench |
| `model/` | the Python reference model, its tests and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tests/faults/` | deliberate faults that the project's own checks must catch |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `designs/` | the design descriptions that sign-off reads |
| `flow/` | synthesis, floorplan, scan, power grid, placement and back-end stages |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | plan, interface, integration notes, verification guide, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` verdict is signed off. It also uses Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(default `/opt/orfs/flow`), whose files are used in place.

## Running

Run the tests that CI runs:

    make ci

This checks the model (pytest), runs `signoff run --only
lock,design,bench,mutants,coverage` on both levels, places the slice,
synthesizes the top, runs `signoff run --early` on both levels, and runs
the project's floorplan, four-state reset, done queue, white-box checker
(`make check-checkers`), planted-fault and two-corner timing checks. It
prints `ci: N passed, N failed` at the end. A verdict of `SIGNOFF OPEN`
passes there, since it leaves only items of `signoff/pending` failing.

Build the levels through placement with `make slice top`, the slice to
its GDS and views with `make slice-hardened`, and the top's back end as
far as it goes with `make top-route`. `make signoff` rebuilds every level
and runs the sign-off and the project's own checks; it takes hours.
`ROUTE_PASSES=N` in the environment stops each detailed route after N
passes and leaves out the repair after routing, for a quick look whose
violations go to sign-off. The variable counts in the route stage's key,
so a later run without it routes again. Without it, both levels route
until the router has no violations left and then repair. Each of the
top's sessions loads one corner, since OpenSTA mixes the corners of
clk_cfg with two loaded (`make check-sta-corners` shows it on six cells):
placement, the tree, global route and repair time the slow corner, `9_hold`
repairs hold at the fast corner and in shift at both corners, and
`12_hold` repairs hold at the fast corner after routing.
In `make signoff` the slice's
sign-off runs beside the top's back end and the own checks beside the
top's sign-off; `THREADS` sets each stage's threads and `SIGNOFF_JOBS`
(default `THREADS`) the jobs of each `signoff run`. The stages keep
their databases under `build/flow/LEVEL/` and rerun only when the content
of their inputs changes. Make `build/` a link to a folder of your own under
`/var/cache` to keep large results out of the checkout.
