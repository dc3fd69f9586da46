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
an empty build folder from commit 213655e; its stages have not changed
since, apart from steps that only the top's settings or the
`ROUTE_PASSES` variable turn on. The top's
figures come from run 017, in which the RTL of 39710f4 went through
the top's stages of c045849 to global routing, and the RTL of e2701bb
through one pass of detailed routing. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and the 30 ps setup uncertainty, and hold
is also taken at the fast corner. The slice is routed and signed off.
The top has been through global routing; its detailed routing has not
ended in any run. CI passed in a clean clone on 39710f4 and on 333cf05
(11 passed, 0 failed).

| target | specification | measured | where |
|---|---|---|---|
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks passed, planted faults 8 of 8 | run 016, `signoff run signoff/rxe_slice.toml` at 064e390 |
| slice clock, routed | 1.0 GHz, hold at SS and FF | WNS +116.5 ps, TNS 0, hold +31.6 ps (SS) and +9.1 ps (FF) | run 016 sign-off |
| slice port skew and clock slew | 50 ps, 60 ps | 4.9 ps (SS), 15.8 ps (TT) | run 016 sign-off |
| top clock, placed | 1.0 GHz | WNS +39.4 ps, TNS 0 | run 017, RTL of 39710f4 |
| top clock, clock tree | 1.0 GHz, hold at SS and FF | WNS +9.4 ps, TNS 0, hold +9.7 ps (SS) and +5.7 ps (FF) | run 017, RTL of 39710f4 |
| top clock, global route | 1.0 GHz, hold at SS and FF | WNS +14.5 ps, TNS 0; hold -22.1 ps (SS) and -16.7 ps (FF), left for the repair after detailed routing | run 017, RTL of 39710f4 |
| top port skew | 50 ps | 50.7 ps (SS), 27.4 ps (FF) after global route; 46.3 ps and 24.5 ps after the tree | run 017, RTL of 39710f4 |
| top clock pin slew | 60 ps at TT | 256.2 ps (SS) at a skid flop after the tree, 173.2 ps after global route | run 017, RTL of 39710f4 |
| top detailed route | no violations | first pass 88 minutes, 28,556 violations, not finished | run 017, RTL of e2701bb |
| throughput, worst slice | at most 257 cycles a 4104-byte block | 256.98 | top bench `workload` at c5be62a |
| slice latency, uncontended | at most 12 cycles | 11 | slice bench at c5be62a |
| slice utilization | 52% | 51.7% placed, 54.7% final | run 016 |
| top channels | at most 12 um | widest 10.80 um (context bank 0 to the page-frame SRAM) | run 016, `make check-floorplan` on the placed top |
| SLVT share | at most 25% of cells | slice 15.8% final; top 9.4% after global route | runs 016 and 017 |
| spare cells | at least 2% of instances | slice 960 cells, 2.77%; top 1,488 cells, 2.30% after global route | runs 016 and 017 |
| static IR drop | slice 1.0%, top 2.0% | slice 0.13%; top not measured | run 016 sign-off |
| routing layers | slice M1 to M5, top M1 to M7 | slice on M2 to M5; top routed globally on M2 to M7 | runs 016 and 017 |
| top's own synthesized cells | ceiling 42,000 (1.5 x 28,000) | 40,821 logic cells, buffers and ties aside | run 017, sign-off `size` check on the RTL of 39710f4 |
| cells, 4 x slice + top | about 110,000 | about 190,000 (4 x 33,391 routed + 55,986 after global route) | runs 016 and 017 |
| mutants | 26 of 30 and 14 of 20 | slice 30 and 19 (c5be62a with the connections case); top 28 and 18 (e2701bb and 39710f4) | `signoff run --only` runs named in the verification guide |
| coverage | 90% of lines and branches | slice 99.28% and 99.05%; top 99.82% and 99.87% | same runs |

## What is closed and what is open

Closed: the specification with the floorplan and budgets, the reference
model and its vectors, the full-size RTL of both levels, the slice
testbench (10 runs) and the top testbench (12 runs), coverage, mutants,
the SDC of both modes and levels, and the whole flow of the slice from
synthesis to GDS and views. The slice is signed off (`SIGNOFF PASS`) and
its routed scan chain flushes. The top's stages run from synthesis
through global routing with no overflow, and on the RTL of 39710f4 setup
is met after global routing (WNS +14.5 ps). The project's own checks
(supply connections, floorplan and scan targets, four-state reset, done
queue, final databases, flat timing, scan flush) run and each has been
seen to fail on a planted fault. CI (`make ci`) runs all that it can in
about 25 minutes.

RTL freeze is declared at commit 39710f4 (run 017). From then on an RTL
change needs a reason from a report, a review or a failing test, written
in its commit.

| level | cells | `SKID_DEPTH` | area | utilization |
|---|---|---|---|---|
| slice | 31,170 synthesized, 33,391 routed (run 016; its RTL has not changed since) | 2 | 132.19 x 93.96 um, 4,390 um2 of cells | 51.7% placed, 54.7% final |
| top | 44,963 synthesized (40,821 logic cells), 55,986 after global route | 2 | L outline 282.96 x 434.16 um with a 141.48 x 217.08 um notch, 10,537 um2 of own cells | 78.0% of the core, 50.2% outside the slices, after global route |

Open, each listed in `signoff/pending` or below:

- The top is not routed in detail, streamed or signed off. The first
  pass of its detailed routing takes about 90 minutes and leaves some
  28,000 violations, half of them on M2, and the passes after it are
  slower (run 017). Flat timing of the hierarchy, the top's scan flush on
  its routed netlist and the top's final checks have not run, and no
  `make signoff` has yet carried both levels through from a clean
  checkout.
- Clock pin slew at the top's leaf flops is 256.2 ps at SS after the tree
  (a skid flop), against 60 ps at the typical corner.
- The top's port registers lie 50.7 ps from their mean clock arrival at SS
  after global routing, against 50 ps (27.4 ps at FF). Hold misses by 22.1
  ps at SS after global routing, which is left to the repair after
  detailed routing.
- The slice's final utilization is 54.7% against the 52% it is sized for
  at placement. The clock tree, hold buffers and spares add the
  difference.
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
the project's floorplan, four-state reset and planted-fault checks. It
prints `ci: N passed, N failed` at the end. A verdict of `SIGNOFF OPEN`
passes there, since it leaves only items of `signoff/pending` failing.

Build the levels through placement with `make slice top`, the slice to
its GDS and views with `make slice-hardened`, and the top's back end as
far as it goes with `make top-route`. `make signoff` rebuilds every level
and runs the sign-off and the project's own checks; it takes hours.
`ROUTE_PASSES=N` in the environment stops each detailed route after N
passes and leaves out the repair after routing, for a first pass whose
violations go to sign-off. The variable counts in the route stage's key,
so a later run without it routes again. The stages keep
their databases under `build/flow/LEVEL/` and rerun only when the content
of their inputs changes. Make `build/` a link to a folder of your own under
`/var/cache` to keep large results out of the checkout.
