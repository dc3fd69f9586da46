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

## Targets and results

Figures are from the runs named in `runs/` (their records give the tool's
lines) and from the CI run of commit 36c8e88. Timing at placement is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates, the 30 ps setup
uncertainty and ideal clocks; nothing is routed or signed off yet.

| target | specification | measured | where |
|---|---|---|---|
| slice clock, placed | 1.0 GHz | WNS +131.8 ps, TNS 0 | run 007, slice |
| top clock, placed | 1.0 GHz | WNS +7.1 ps, TNS 0 (top RTL of 54d7559) | run 007, top |
| throughput, worst slice | at most 257 cycles a 4104-byte block | 256.98 | top bench `workload` |
| slice latency, uncontended | at most 12 cycles | 11 | slice bench `latency` |
| slice after clock tree and global route | 1.0 GHz; hold at SS and FF | WNS +91.8 ps; hold +34.4 ps (SS), +11.6 ps (FF) | `10_grt.txt` of the back-end stages of e657e02, not yet in `runs/` |
| slice utilization | 52% | 51.8% placed | run 007 |
| top channels | at most 12 um | 2.8 to 10.8 um, except 20.56 um between slice 3 and the south edge (open) | `make check-floorplan` on run 007's top |
| SLVT share | at most 25% of cells | slice 17.4%, top 6.9% | run 007 |
| routing layers | slice M1 to M5, top M1 to M7 | set in the flow; no routing yet checked | flow settings |
| spare cells | at least 2% of instances | slice 960 cells, 2.76% of instances; top not yet | `10_grt.txt` of e657e02 |
| cells, 4 x slice + top | about 110,000 | 175,066 placed (4 x 30,168 + 54,394, top RTL of 54d7559) | run 007 |
| top's own synthesized cells | ceiling 42,000 (1.5 x 28,000) | about 73,200 logic cells at 0c1f3e0 | `signoff/pending` |
| static IR drop | slice 1.0%, top 2.0% | not measured | |
| mutants | 26 of 30 and 14 of 20 | slice 26 and 18; top 28 and 19 (RTL of a0aec64) | CI |
| coverage | 90% of lines and branches | both levels pass | CI |


## What is closed and what is open

Closed at this commit: the specification, the reference model with its
vectors, the full-size RTL of both levels, both testbenches (10 slice runs
and 12 top runs, all passing), coverage, the slice's mutants, the SDC of
both modes and levels, and the flow through placement of both levels on
their designed floorplans (an L-shaped top die around the north-east notch)
with scan flops in. CI (`make ci`) runs all of these that it can in about
20 minutes.

Open, each listed in `signoff/pending` or below:

- The top's synthesized size is above the ceiling that the locked
  `cells` setting gives, and the total of about 175,000 placed cells is
  far above the planned 110,000. The merge's beat storage for four slices,
  the W select and the first-error table dominate, and the data enables
  that replaced RTL clock gates added about 21,000 cells.
- Placed from its latest RTL (run 008, with a placement change that was
  taken back afterwards because CI had not run it), the top misses timing
  by 86.6 ps (TNS -72.6 ns) in `rxe_cpl` and `rxe_merge` paths, with
  83,085 placed cells. The placed floorplan of run 007 also leaves a 20.56 um strip between slice 3 and the south
  edge against the 12 um channel limit.
- The slice's back-end stages (spares, scan stitching, clock tree, global
  and detailed route, hold repair, fill, GDS, views) are committed and have
  run through global route. Detailed routing, the GDS, the scan flush and
  a full `signoff run` of the slice had not finished at this commit, and
  the top has no back end yet. On the stitched slice (stage 8) the
  project's floorplan check walks all 4,372 scan flops but does not reach
  `scan_out`: the chain ends on a net inside the compactor. No level is
  signed off: no `SIGNOFF PASS` has been given.
- The metal-only respin (changes A and B) has not started, and the
  throughput of change A is an open review item (S6 in the design review).
- The flow does not yet stop by itself on an unconnected supply pin
  (`signoff run --early` covers unconstrained endpoints and constraints
  that match nothing).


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
the project's floorplan and four-state reset checks. It prints
`ci: N passed, N failed` at the end.

Build the levels through placement with `make slice top`. The stages keep
their databases under `build/flow/LEVEL/` and rerun only when the content
of their inputs changes. Make `build/` a link to a folder of your own under
`/var/cache` to keep large results out of the checkout.
