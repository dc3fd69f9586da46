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
tools' lines, made on commits up to 00b1d64; CI passed on 00b1d64 in a
clean clone (10 passed, 0 failed). Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and the 30 ps setup uncertainty, and hold is also taken at the
fast corner. The slice is routed and signed off; the top is placed, and
its back end has not got past the clock tree.

| target | specification | measured | where |
|---|---|---|---|
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks passed; planted faults 7 of 7 | run 014, `make slice-signoff` at 00b1d64 |
| slice clock, routed | 1.0 GHz; hold at SS and FF | WNS +91.1 ps, TNS 0; hold +31.8 ps (SS), +9.1 ps (FF) | run 014 (run 010: +79.1 ps) |
| top clock, placed | 1.0 GHz | WNS +11.3 ps, TNS 0, hold -9.1 ps before the tree | run 013 |
| top clock tree | 1.0 GHz | seven gate enables behind `m_axi_wready` miss by up to 229.6 ps (56.0 ps after setup repair); hold not repaired | runs 012 and 013 |
| throughput, worst slice | at most 257 cycles a 4104-byte block | 256.98 | top bench `workload` |
| slice latency, uncontended | at most 12 cycles | 11 | slice bench |
| slice utilization | 52% | 51.8% placed, 54.8% final | runs 007 and 014 |
| top channels | at most 12 um | widest 10.81 um (slice 3 to the south edge) | `make check-floorplan` on the top synthesized at 08:21 |
| SLVT share | at most 25% of cells | slice 15.7% final; top 9.3% placed | runs 010 and 009 |
| spare cells | at least 2% of instances | slice 960 cells, 2.76%; top 2.76% in a trial | runs 010 and 012 |
| static IR drop | slice 1.0%, top 2.0% | slice 0.18%; top not measured | run 010 |
| routing layers | slice M1 to M5, top M1 to M7 | slice routed on M1 to M5; top not routed | run 010 |
| top's own synthesized cells | ceiling 42,000 (1.5 x 28,000) | 41,080 logic cells (41,494 in run 011; syntheses vary by about 540) | run 013 |
| cells, 4 x slice + top | about 110,000 | about 181,000 (4 x 33,440 routed + 46,712 placed) | runs 010 and 013 |
| mutants | 26 of 30 and 14 of 20 | slice 26 and 18; top 28 and 18 | CI |
| coverage | 90% of lines and branches | slice 99.28% and 99.05%; top 99.8% and 99.9% | CI |

## What is closed and what is open

Closed: the specification with the floorplan and budgets, the reference
model and its vectors, the full-size RTL of both levels, the slice
testbench (10 runs) and the top testbench (12 runs, which found and now
pass a completion status fault of `rxe_done`), coverage, mutants, the SDC of
both modes and levels, and the flow through placement of both levels on
their floorplans (an L-shaped top die around the north-east notch). The
top meets timing at placement and is under its size ceiling. The slice is
routed, streamed and signed off (`SIGNOFF PASS`), and its scan chain
flushes. The project's own checks (supply connections, floorplan and scan
targets, four-state reset, final databases, flat timing, scan flush) run
and each has been seen to fail on a planted fault. CI (`make ci`) runs all
that it can in about 25 minutes.

Open, each listed in `signoff/pending` or below:

- The top's back end stops at its clock tree. The tree clocks each gate
  that synthesis infers about 220 ps ahead of its flops. Run 013 moved the
  skid lanes' enables onto registers (+1.5 ps), but seven enables behind
  `m_axi_wready`, which arrives 550 ps into the cycle, still miss by up to
  229.6 ps (W data lanes, W strobes, AW). The top is not routed, streamed
  or signed off, so flat timing of the hierarchy and the top's final
  checks cannot run and fail.
- The slice's final utilization is 54.8% against the 52% it is sized for at
  placement. The clock tree, hold buffers and spares add the difference.
- The placed total of about 181,000 cells is far above the requirement's
  estimate of 110,000, since the plan's 14,000-cell top did not count four
  512-bit beat paths.
- The metal-only respin (changes A and B) has not started, and the
  throughput of change A is an open review item (S6 in the design review).
- No RTL freeze has been declared.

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
