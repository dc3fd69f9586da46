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

@@TABLE@@

![The top after one pass of detailed routing (run 020), 283 x 434 um: slices 0 and 1 in the north-west arm, 2 and 3 in the south-east arm, and the context banks and page-frame SRAM between them](doc/rxe_top_layout.png)

## What is closed and what is open

Closed: the specification with the floorplan and budgets, the reference
model and its vectors, the full-size RTL of both levels, the slice
testbench (10 runs) and the top testbench (12 runs), white-box checkers
for the surviving mutants, coverage, mutants, the SDC of both modes and
levels, and the whole flow of both levels from synthesis to GDS and
views. The slice is signed off (`SIGNOFF PASS`, run 020) and its routed
scan chain flushes. One `make signoff` from an empty build folder has
carried both levels to GDS and through both sign-offs and the project's
own checks (run 020). The project's own checks (supply connections,
floorplan and scan targets, four-state reset, done queue, white-box
checkers, final databases, flat timing, scan flush) run and each has
been seen to fail on a planted fault. CI (`make ci`) runs all that it
can in about 25 minutes.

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

@@OPEN@@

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
