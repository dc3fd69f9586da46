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
tools' lines. The slice's figures come from run 016, which rebuilt it in
an empty build folder from commit 213655e. The top's figures come from
run 018: the RTL of 39710f4 through the top's stages of c045849 to
global routing (run 017), one pass of detailed routing from a checkout
of c727d8f, and the final stage, GDS and views with the fixes of
4b04ba6. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and the 30 ps setup uncertainty, and hold is also taken at the
fast corner. The slice is routed and signed off. The top is routed with
one pass, streamed and run through sign-off, which it fails (run 018).
The RTL changed after both layouts, at 9bfa8b2 (reset behaviour of the
register slave's handshake outputs, and assertions), and synthesis
changed at 816df67, so neither level's layout is of the current
sources. CI passed in a clean clone on 9bfa8b2, 99039d1 and bf79dfb (12
passed, 0 failed); the commits after bf79dfb change run records and the
README only.

| target | specification | measured | where |
|---|---|---|---|
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks passed, planted faults 8 of 8 | run 016, `signoff run signoff/rxe_slice.toml` at 064e390 |
| slice clock, routed | 1.0 GHz, hold at SS and FF | WNS +116.5 ps, TNS 0, hold +31.6 ps (SS) and +9.1 ps (FF) | run 016 sign-off |
| slice port skew and clock slew | 50 ps, 60 ps | 4.9 ps (SS), 15.8 ps (TT) | run 016 sign-off |
| top sign-off | `SIGNOFF PASS` | fails: 15 checks fail or cannot run, each listed in `signoff/pending` | run 018, `signoff run` in three parts |
| top clock, routed (one pass, no repair) | 1.0 GHz, hold at SS and FF | setup -2.3 ps (6 endpoints from `m_axi_wready`); hold -53.0 ps (SS), -41.5 ps (FF), -119.2 ps in shift | run 018 sign-off |
| top clock, global route | 1.0 GHz | WNS +14.5 ps, TNS 0 | run 017, RTL of 39710f4 |
| top detailed route | no violations | one pass, 88 minutes at 10 threads, 30,201 violations; LVS 1,195 shorts; DRC 19 of 22 rule items fail on the 256 of 1,276 windows that the deck ran | run 018 |
| top port skew | 50 ps | passes in sign-off; 45.9 ps (SS), 25.6 ps (FF) from the mean in the final stage | run 018 |
| top clock pin slew | 60 ps at TT | 144.0 ps at TT, 212 of 16,536 pins over; after the tree on the current sources 108.2 ps at SS | run 018 |
| flat timing, top with slices | met in both modes | func: setup -7.1 ps (SS), hold -53.0 ps (SS) and -41.5 ps (FF); shift: hold -13.0 ps (FF), SS met | run 018, `make check-flat` |
| throughput, worst slice | at most 257 cycles a 4104-byte block | 256.98 | top bench `workload`, sign-off bench check at 9bfa8b2 |
| slice latency, uncontended | at most 12 cycles | 11 | slice bench, same run |
| slice utilization | 52% | 51.7% placed, 54.7% final | run 016 |
| top channels | at most 12 um | widest 10.80 um (context bank 0 to the page-frame SRAM) | run 018, `make check-final` |
| SLVT share | at most 25% of cells | slice 15.8%; top 9.4% | runs 016 and 018 |
| spare cells | at least 2% of instances | slice 960 cells, 2.77%; top 1,488 cells, 2.30% | runs 016 and 018 |
| static IR drop | slice 1.0%, top 2.0% | slice 0.13%; top not measured (the workload fails on run 018's netlist) | run 016 sign-off, run 018 |
| routing layers | slice M1 to M5, top M1 to M7 | slice on M2 to M5; top on M2 to M7 | runs 016 and 018 |
| top's own synthesized cells | ceiling 42,000 (1.5 x 28,000) | 41,579 logic cells, buffers and ties aside (40,821 on 39710f4 with the old synthesis) | sign-off `size` check on the synthesis of 99039d1 (run 018) |
| cells, 4 x slice + top | about 110,000 | about 190,000 (4 x 33,391 + 55,986) | runs 016 and 018 |
| mutants | 26 of 30 and 14 of 20 | slice 30 and 19; top 28 and 18 | `signoff run --only` at 9bfa8b2, named in the verification guide |
| coverage | 90% of lines and branches | slice 99.29% and 99.07%; top 99.83% and 99.87% | same runs |

![The top after one pass of detailed routing (run 018), 283 x 434 um: slices 0 and 1 in the north-west arm, 2 and 3 in the south-east arm, and the context banks and page-frame SRAM between them](doc/rxe_top_layout.png)

## What is closed and what is open

Closed: the specification with the floorplan and budgets, the reference
model and its vectors, the full-size RTL of both levels, the slice
testbench (10 runs) and the top testbench (12 runs), white-box checkers
for the surviving mutants, coverage, mutants, the SDC of both modes and
levels, and the whole flow of the slice from synthesis to GDS and views.
The slice is signed off (`SIGNOFF PASS`) and its routed scan chain
flushes. The top's stages run from synthesis to GDS and views, and its
first routed database has been through every sign-off check (run 018).
The project's own checks (supply connections, floorplan and scan
targets, four-state reset, done queue, white-box checkers, final
databases, flat timing, scan flush) run and each has been seen to fail on
a planted fault. CI (`make ci`) runs all that it can in about 25 minutes.

RTL freeze was declared at commit 39710f4 (run 017). Commit 9bfa8b2
changed the RTL after it, for the reason written in its commit: the top
bench and sign-off's gate-level check failed from random power-up
states. From then on an RTL change needs a reason from a report, a
review or a failing test, written in its commit. On the sources of
99039d1 synthesis gives the slice 31,333 cells (28,870 logic cells,
4,308 registers) and the top 45,446 (41,579 logic cells, 16,435
registers), and the slice places on a 132.62 x 93.96 um die at 51.8%
(CI's build of 99039d1); the table below is of the layouts.

| level | cells | `SKID_DEPTH` | area | utilization |
|---|---|---|---|---|
| slice | 31,170 synthesized, 33,391 routed (run 016) | 2 | 132.19 x 93.96 um, 4,390 um2 of cells | 51.7% placed, 54.7% final |
| top | 44,963 synthesized (40,821 logic cells), 55,986 routed | 2 | L outline 282.96 x 434.16 um with a 141.48 x 217.08 um notch, 10,537 um2 of own cells | 78.0% of the core, 50.2% outside the slices (run 018) |

Open, each listed in `signoff/pending` or below:

- The top's routed database of run 018 has had one routing pass and no
  repair after it, and carries a tree-stage fault that left 11 context
  registers without a clock (fixed in 13243a5). It fails sign-off in
  routing, LVS, DRC, slack, electrical, clocks, structure, crossings,
  equiv, rtl, constrained, gatesim, power and ir; each failure is a row of
  `signoff/pending` with its figure and cause. The top needs a new run
  from the tree stage.
- Detailed routing of the top does not fit a session with sign-off: one
  pass takes about 90 minutes and leaves some 30,000 violations, most of
  them at pin access in the dense logic west of the page-frame SRAM.
  Commit 99039d1 spreads the top's logic (placement density 0.55, one
  free site beside each cell) and holds back more of M2 and M3 in global
  routing. Its first routing pass left 24,237 violations in 89 minutes
  at 8 threads (run 018), 20% fewer, with the densest spot still where
  the completion unit's gated-tree roots stand.
- Clock pin slew at the top (144.0 ps at TT) is over the 60 ps limit;
  moving far leaf buffers beside their flops brought the worst after the
  tree from 256.2 to 92.2 ps at SS in a trial.
- The project's own port register check allows 10 ps and the top's port
  registers lie 45.9 ps from the mean at SS.
- The slice's final utilization is 54.7% against the 52% it is sized for
  at placement. The clock tree, hold buffers and spares add the
  difference.
- No `make signoff` has carried both levels through from a clean
  checkout, and neither level's layout is of the current RTL.
- The total of about 190,000 cells is far above the requirement's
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
(`make check-checkers`) and planted-fault checks. It
prints `ci: N passed, N failed` at the end. A verdict of `SIGNOFF OPEN`
passes there, since it leaves only items of `signoff/pending` failing.

Build the levels through placement with `make slice top`, the slice to
its GDS and views with `make slice-hardened`, and the top's back end as
far as it goes with `make top-route`. `make signoff` rebuilds every level
and runs the sign-off and the project's own checks; it takes hours.
`ROUTE_PASSES=N` in the environment stops each detailed route after N
passes and leaves out the repair after routing, for a first pass whose
violations go to sign-off. The variable counts in the route stage's key,
so a later run without it routes again. The top's route stops after
`TOP_ROUTE_PASSES` passes (1 unless set, or `ROUTE_PASSES` where that is
set), since one pass takes about 90 minutes there; `TOP_ROUTE_PASSES=`
(empty) routes and repairs it in full. In `make signoff` the slice's
sign-off runs beside the top's back end and the own checks beside the
top's sign-off; `THREADS` sets each stage's threads and `SIGNOFF_JOBS`
(default `THREADS`) the jobs of each `signoff run`. The stages keep
their databases under `build/flow/LEVEL/` and rerun only when the content
of their inputs changes. Make `build/` a link to a folder of your own under
`/var/cache` to keep large results out of the checkout.
