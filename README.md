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
tools' lines. Both levels' figures come from run 020: one `make
signoff THREADS=9 SIGNOFF_JOBS=6` in an empty build folder on a clean
clone of 180c328 (RTL of 9bfa8b2, synthesis of 816df67), which built
both levels to GDS and views and ran both sign-offs and the project's
own checks. The commits after 180c328 change a planted fault's expected
line, `scripts/check_faults.sh`, the documents and the run records, and
no stage's inputs. Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and the 30 ps setup uncertainty, and hold is also taken
at the fast corner. The slice is routed and signed off. The top is
routed with one pass of detailed routing and no repair after it,
streamed and run through sign-off, which it fails.

| target | specification | measured | where |
|---|---|---|---|
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks passed, planted faults 8 of 8 | run 020, `make signoff` |
| slice clock, routed | 1.0 GHz, hold at SS and FF | WNS +95.0 ps, TNS 0, hold +31.5 ps (SS) and +8.6 ps (FF) | run 020 |
| slice port skew and clock slew | 50 ps, 60 ps | port registers within 4.7 ps (SS) and 4.2 ps (FF) of the mean; clock pin slew at most 28.7 ps at SS | run 020, final stage |
| top sign-off | `SIGNOFF PASS` | fails (`SIGNOFF FAIL`, 16 checks passed): routing, drc, lvs, slack (hold), clocks, electrical and record are open, each listed in `signoff/pending`; eight more failed only on stale rows of `signoff/pending`, since removed | run 020, `make signoff` |
| top clock, routed (one pass, no repair) | 1.0 GHz, hold at SS and FF | setup met in both modes at every corner; hold -177.5 ps (func SS, 325 endpoints), -96.2 ps (func FF), -212.1 ps (shift SS) | run 020 sign-off |
| top clock, global route | 1.0 GHz | WNS +16.4 ps, TNS 0, no overflow | run 020 |
| top detailed route | no violations | one pass, 82 minutes in the router at 9 threads, 26,934 violations; sign-off's routing check 16,444 markers, LVS 1,077 shorts | run 020 |
| top port skew | 50 ps | passes in sign-off; 39.7 ps (SS), 27.5 ps (FF) from the mean in the final stage | run 020 |
| top clock pin slew | 60 ps at TT | 112.6 ps at TT, 9 of 16,528 pins over | run 020 sign-off |
| flat timing, top with slices | met in both modes | func: setup +3.3 ps (SS), hold -170.0 ps (SS) and -96.2 ps (FF); shift: hold +15.9 ps (SS), -6.5 ps (FF) | run 020, `make check-flat` |
| throughput, worst slice | at most 257 cycles a 4104-byte block | 256.98 | top bench `workload`, sign-off bench check |
| slice latency, uncontended | at most 12 cycles | 11 | slice bench, sign-off of run 020 |
| slice utilization | 52% | 51.8% placed, 54.8% final | run 020 |
| top channels | at most 12 um | widest 10.80 um (context bank 0 to the page-frame SRAM) | run 020, `make check-final` |
| SLVT share | at most 25% of cells | slice 14.5%; top 9.0% | run 020, `make check-final` |
| spare cells | at least 2% of instances | slice 960 cells, 2.75%; top 1,488 cells, 2.26% | run 020, `make check-final` |
| static IR drop | slice 1.0%, top 2.0% | slice 0.17% (VDD) and 0.13% (VSS); top 1.07% and 1.04% | run 020 sign-off, `ir` |
| routing layers | slice M1 to M5, top M1 to M7 | slice on M2 to M5; top on M2 to M7 | run 020 |
| top's own synthesized cells | ceiling 42,000 (1.5 x 28,000) | passes sign-off's `size` check; 45,444 cells with buffers, ties and 16,435 flops | run 020 |
| cells, 4 x slice + top | about 110,000 | about 192,000 (4 x 33,665 + 57,119) | run 020 |
| mutants | 26 of 30 and 14 of 20 | pass at both levels in sign-off; survivors named in its notes | run 020 |
| coverage | 90% of lines and branches | passes at both levels in sign-off | run 020 |

![The top after one pass of detailed routing (run 020), 283 x 434 um: slices 0 and 1 in the north-west arm, 2 and 3 in the south-east arm, and the context banks and page-frame SRAM between them](doc/rxe_top_layout.png)

## What is closed and what is open

Closed: the specification with the floorplan and budgets, the reference
model and its vectors, the full-size RTL of both levels, the slice
testbench (10 runs) and the top testbench (12 runs), white-box checkers
for the surviving mutants, coverage, mutants, the SDC of both modes and
levels, and the whole flow of both levels from synthesis to GDS and
views. The slice is signed off (`SIGNOFF PASS`, run 020), and the
routed scan chains of the slice and of the top with its four slices
flush (run 020). One `make signoff` from an empty build folder has
carried both levels to GDS and through both sign-offs and the project's
own checks (run 020). The project's own checks (supply connections,
floorplan and scan targets, four-state reset, done queue, white-box
checkers, final databases, flat timing, scan flush) run and each has
been seen to fail on a planted fault. CI (`make ci`) runs all that it
can in about 25 minutes; it passed in a clean clone on 00b7066 (12 passed,
0 failed), and the commits after it change the README, the run records
and the wording of `signoff/pending` rows only.

RTL freeze was declared at commit 39710f4 (run 017). Commit 9bfa8b2
changed the RTL after it, for the reason written in its commit: the top
bench and sign-off's gate-level check failed from random power-up
states. From then on an RTL change needs a reason from a report, a
review or a failing test, written in its commit. The frozen RTL
measures as follows in run 020:

| level | cells | `SKID_DEPTH` | area | utilization |
|---|---|---|---|---|
| slice | 31,333 synthesized (4,308 flops), 33,665 routed | 2 | die 132.62 x 93.96 um (12,461 um2), 4,421 um2 of cells | 51.8% placed, 54.8% final |
| top | 45,444 synthesized (16,435 flops), 57,119 routed | 2 | L outline 282.96 x 434.16 um with a 141.48 x 217.08 um notch, 10,647 um2 of own cells | 78.3% of the core, 50.7% outside the slices |

Open, each listed in `signoff/pending` or below:

- The top's routed database of run 020 has had one routing pass and no
  repair after it. It fails sign-off in routing, LVS, DRC, slack (hold),
  electrical and clocks, and in the record of a passing run; each failure
  is a row of `signoff/pending` with its figure and cause. Setup is met
  in both modes at every corner.
- Detailed routing of the top does not converge in one pass: 82 minutes
  at 9 threads leave 26,934 violations, 87% of them in the top's own logic
  south-west of the notch and the densest where the completion unit's
  register file and its gated trees stand. Further passes have not been run.
- Hold into the clk_cfg registers: the flow's stages load the slow and
  fast corners in one session, where clk_cfg's latency up to its gate
  mixes the corners, so the flow read hold as -3.1 ps (SS) on the routed
  top while sign-off and the same scripts with one corner loaded read
  -177.5 ps. The flow's hold repair therefore leaves these misses. A
  trial outside the flow that repaired hold one corner a session on the
  tree database met hold at SS with 530 buffers and then at FF with 1,960
  more, but the FF session, which sees no slow corner, cost the slow
  corner's setup (run 020's record); the flow has not been changed yet.
- Clock pin slew at the top (112.6 ps at TT, 9 pins) is over the 60 ps
  limit: long nets in the merge unit's gated trees, and slice 0's clock
  buffer, which legalization puts 68 um from its pin because the channel
  between slices 0 and 1 has no rows.
- The project's own port register check allows 10 ps and the top's port
  registers lie 39.7 ps (clk_core) and 41.5 ps (clk_cfg) from the mean at
  SS.
- Flat timing misses hold in the functional mode (-170.0 ps at SS) and,
  by 6.5 ps, in shift at FF.
- The slice's final utilization is 54.8% against the 52% it is sized for
  at placement. The clock tree, hold buffers and spares add the
  difference.
- The total of about 192,000 cells is far above the requirement's
  estimate of 110,000, since the plan's 14,000-cell top did not count four
  512-bit beat paths.
- The metal-only respin (changes A and B) has not started, and the
  throughput of change A is an open review item (S6 in the design review).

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
until the router has no violations left and then repair. From the clock
tree on, each of the top's sessions loads one corner, since OpenSTA mixes
the corners of clk_cfg with two loaded (`make check-sta-corners` shows it
on six cells): the tree, global route and repair time the slow corner, `9_hold`
repairs hold at the fast corner and in shift at both corners, and
`12_hold` repairs hold at the fast corner after routing.
In `make signoff` the slice's
sign-off runs beside the top's back end and the own checks beside the
top's sign-off; `THREADS` sets each stage's threads and `SIGNOFF_JOBS`
(default `THREADS`) the jobs of each `signoff run`. The stages keep
their databases under `build/flow/LEVEL/` and rerun only when the content
of their inputs changes. Make `build/` a link to a folder of your own under
`/var/cache` to keep large results out of the checkout.
