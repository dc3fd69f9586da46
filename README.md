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
tools' lines. Run 016 rebuilt both levels in an empty build folder from
commit 213655e, with the top's global route again at ecf443d (the stage
changes since leave the slice as it was). Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and the 30 ps setup
uncertainty, and hold is also taken at the fast corner. The slice is
routed and signed off. The top has been through global routing, and its
detailed routing had not finished when these figures were written. CI
passed on 467d201 in a clean clone (11 passed, 0 failed).

| target | specification | measured | where |
|---|---|---|---|
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks passed, planted faults 8 of 8 | run 016, `signoff run signoff/rxe_slice.toml` at 064e390 |
| slice clock, routed | 1.0 GHz, hold at SS and FF | WNS +116.5 ps, TNS 0, hold +31.6 ps (SS) and +9.1 ps (FF) | run 016 sign-off |
| slice port skew and clock slew | 50 ps, 60 ps | 4.9 ps (SS), 15.8 ps (TT) | run 016 sign-off |
| top clock, placed | 1.0 GHz | WNS +15.9 ps, TNS 0 | run 016 |
| top clock, global route | 1.0 GHz, hold at SS and FF | WNS -55.1 ps, TNS -2,419 ps, hold -37.5 ps (SS) and -33.6 ps (FF) before the repair after routing | run 016 at ecf443d |
| top port skew | 50 ps | 116.4 ps (SS), 67.8 ps (FF) after global route | run 016 at ecf443d |
| top clock pin slew | 60 ps at TT | 209.2 ps (SS) after the tree, 122.1 ps (SS) after global route | run 016 |
| throughput, worst slice | at most 257 cycles a 4104-byte block | 256.98 | top bench `workload` at c5be62a |
| slice latency, uncontended | at most 12 cycles | 11 | slice bench at c5be62a |
| slice utilization | 52% | 51.7% placed, 54.7% final | run 016 |
| top channels | at most 12 um | widest 10.80 um (context bank 0 to the page-frame SRAM) | run 016, `make check-floorplan` on the placed top |
| SLVT share | at most 25% of cells | slice 15.8% final; top 8.4% after global route | run 016 |
| spare cells | at least 2% of instances | slice 960 cells, 2.77%; top 1,488 cells, 2.18% after global route | run 016 |
| static IR drop | slice 1.0%, top 2.0% | slice 0.13%; top not measured | run 016 sign-off |
| routing layers | slice M1 to M5, top M1 to M7 | slice on M2 to M5; top routed globally on M2 to M7 | run 016 |
| top's own synthesized cells | ceiling 42,000 (1.5 x 28,000) | 41,522 logic cells, buffers and ties aside | run 016, sign-off `size` check |
| cells, 4 x slice + top | about 110,000 | about 193,000 (4 x 33,391 routed + 59,691 after global route) | run 016 |
| mutants | 26 of 30 and 14 of 20 | slice 30 and 19 (c5be62a with the connections case); top 27 and 18 (213655e) | `signoff run --only` runs named in the verification guide |
| coverage | 90% of lines and branches | slice 99.28% and 99.05%; top 99.82% and 99.87% | same runs |

## What is closed and what is open

Closed: the specification with the floorplan and budgets, the reference
model and its vectors, the full-size RTL of both levels, the slice
testbench (10 runs) and the top testbench (12 runs), coverage, mutants,
the SDC of both modes and levels, and the whole flow of the slice from
synthesis to GDS and views. The slice is signed off (`SIGNOFF PASS`) and
its routed scan chain flushes. The top's stages run from synthesis
through global routing with no overflow, and its logic is under the size
ceiling. The project's own checks (supply connections, floorplan and scan
targets, four-state reset, done queue, final databases, flat timing, scan
flush) run and each has been seen to fail on a planted fault. CI (`make
ci`) runs all that it can in about 25 minutes.

Open, each listed in `signoff/pending` or below:

- The top is not yet routed in detail, streamed or signed off. Its
  detailed routing on the first global route was slow (26,099 violations
  at 80% of the first iteration after 90 minutes in run 016), and the
  global route was then changed, so flat timing of the hierarchy, the top's scan
  flush on its routed netlist and the top's final checks have not run.
- The top misses setup by 55.1 ps after global routing, and hold by
  37.5 ps before the repair after routing. `m_axi_wready`, which arrives
  0.55 ns into the cycle by its budget, reaches the four skids' level,
  count and room registers through 6 logic cells and 7 buffers, most of
  it wire from a pin on the south edge.
- The top's port registers spread up to 116.4 ps from their mean clock
  arrival, against 50 ps. The W data and AW registers are clocked late,
  because their gates get late clock buffers so that the enables from
  `m_axi_wready` meet timing. The slice's clock pin slew after the tree
  is 209.2 ps at SS, against 60 ps at the typical corner.
- The slice's final utilization is 54.7% against the 52% it is sized for
  at placement. The clock tree, hold buffers and spares add the
  difference.
- The total of about 193,000 cells is far above the requirement's
  estimate of 110,000, since the plan's 14,000-cell top did not count four
  512-bit beat paths.
- No RTL freeze has been declared. The top's timing misses above call for
  RTL changes at the W and completion interfaces first.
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
and runs the sign-off and the project's own checks; it takes hours. The stages keep
their databases under `build/flow/LEVEL/` and rerun only when the content
of their inputs changes. Make `build/` a link to a folder of your own under
`/var/cache` to keep large results out of the checkout.
