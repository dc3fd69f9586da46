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
failed it after one routing pass. The RTL then changed for the respin
(b8ea490, run 021). Run 024 rebuilt the slice of the current RTL with
`make slice-hardened` and signed it off at 39bc021, built its A1 revision
by ECO with `make slice-a1` and signed it off at 45bdf66, and took the top of the current
RTL from run 023's placement through its tree, hold sessions and global
route into an uncapped detailed route, which had not ended when this
README was written. Run 025 rebuilt both levels on a replaced machine
from an empty build folder at 6125ebc, and the slice gave `SIGNOFF PASS`
again. Run 026 rebuilt both levels on another replaced machine: the
slice at 28937d6 with the same sign-off figures, and the top at f8504b2,
whose floorplan puts the context banks side by side, through an uncapped
detailed route that ended with no violations after nine passes and 2 hours
42 minutes at 10 threads. Run 027 (e977e2b, the same machine) signed the
slice off again after the new repair script and routed the top with the
tree changes of 806d60d and a548b17 and the 30 ps hold margin of global
route: no violations after eight passes in 3 hours 6 minutes at 12
threads. Its repair after routing did not finish (DRT-1231 in its third
pass). Run 028 moved every repair that adds a cell before the top's one
detailed route (075effb: sessions on global route parasitics at each
corner and mode) and left threshold swaps after it (99c9216): the route
of b797934 ended with no violations after seven passes in 2 hours 44
minutes, and the whole sign-off run of the final top passed routing,
DRC, LVS, clocks, electrical and setup for the first time and missed
hold at FF by 4.3 ps at 2 of 35,024 endpoints. The top is therefore not
signed off yet. The later commits move
the A1 benches to port-level checks of change B (9a142e6) and share code
between the ECO scripts and the final stages (41060ba); the shared code
gave the same edits, netlist, DEF and report on run 024's databases, and
run 026 built the slice's A1 after them and signed it off again. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and the 30 ps setup
uncertainty, and hold is also taken at the fast corner. From run 022 on,
every top figure comes from a session with one corner loaded, as
sign-off times.

| target | specification | measured | where |
|---|---|---|---|
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` on the current RTL at e977e2b, with the repair script of 9308dfb: 29 checks passed, planted faults 8 of 8, WNS +84.0 ps, hold +8.3 ps (FF); run 026 at 28937d6 gave +83.5 ps | runs 026, 027 |
| slice clock, routed | 1.0 GHz, hold at SS and FF | WNS +98.2 ps, hold +31.5 ps (SS) and +8.5 ps (FF) | run 024 |
| slice port skew and clock slew | 50 ps, 60 ps | port registers within 4.9 ps (SS) of the mean; clock skew 12.1 ps; clock pin slew at most 29.3 ps at SS | run 024 |
| slice A1 (change A by ECO) | `SIGNOFF PASS`, metal-only | `SIGNOFF PASS` again in run 027, built by `make slice-a1` at 6ec3a1b from that run's slice: 30 checks, 2 spare gates (group 60), 5 cuts and 5 joins, no cell added, moved or resized, WNS +84.7 ps, hold +8.3 ps (FF); `make xor` on the slice: 33 layers identical through V0. First passed at 45bdf66 (run 024) | runs 024, 026, 027 |
| slice outline | at most 12,470 um2 | 132.62 x 93.96 um, 12,461 um2, now a setting of the floorplan | run 020, run 023 |
| slice utilization, spares placed, before the tree | 52% | 52.7% (run 020), 52.1% at the floorplan of the current RTL; 54.9% after routing | `make check-final`, run 023 |
| top sign-off | `SIGNOFF PASS` | not yet: `signoff run signoff/rxe_top.toml -j 12` on run 028's final top (route at b797934, swaps at 99c9216) passes 24 checks, routing, DRC, LVS, clocks and electrical among them, and misses only hold at FF in both modes by 4.3 ps at 2 of 35,024 endpoints (slack) and the record; both stay in `signoff/pending` | run 028 |
| top detailed route | no violations | no violations after seven passes in 2 hours 44 minutes at 12 threads, 32.1 GB at its peak (b797934); 25,315 after the first pass, 180 after the fourth. Run 027 (e977e2b): eight passes in 3 hours 2 minutes | runs 027, 028 |
| top clock, global route and routed | 1.0 GHz, hold at SS and FF | global route: WNS +28.7 ps, hold +18.6 ps (SS), 61,205 cells; routed, on its own extraction: WNS +12.7 ps, hold -4.4 ps (SS); after the swaps: hold +7.2 ps (SS), -4.3 ps (FF, 2 endpoints), no slew, capacitance or fanout violation (b797934, 99c9216) | run 028 |
| clk_cfg against clk_core | within 12 ps (plan) | +4.8 ps after global route and -2.8 ps on the routed top's extraction (b797934) | runs 027, 028 |
| top port skew | 50 ps | 19.1 ps from the mean at SS after global route, 33.6 ps on the routed top's extraction (b797934) | runs 027, 028 |
| top clock pin slew | 60 ps at TT | 55.2 ps at SS after global route, 50.7 ps on the routed top's extraction (b797934); sign-off's clocks group passed on run 027's route (46.5 ps at TT) | runs 027, 028 |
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

![The final top of run 028 after its threshold swaps, 283 x 434 um, drawn by make doc/rxe_top_layout.png from its GDS: slices 0 and 1 in the north-west arm, 2 and 3 in the south-east arm](doc/rxe_top_layout.png)

## What is closed and what is open

Closed: the specification with the floorplan and budgets, the reference
model and its vectors, the full-size RTL of both levels, the slice
testbench (10 runs) and the top testbench (12 runs), white-box checkers
for the surviving mutants, coverage, mutants, the SDC of both modes and
levels, and the whole flow of both levels from synthesis to GDS and
views. The slice of the current RTL is signed off (`SIGNOFF PASS` at
39bc021, run 024), its A1 too (`SIGNOFF PASS` at 45bdf66), and the
routed scan chains of run 020's slice and of its top with four slices
flush. The respin A1 is specified (interface document, section
Revision A1), its benches pass (`make test-a1`, 26
runs, `block_cycles` 256.98), and its ECO scripts, ECO route, A1
synthesis and sign-off configurations are written (`make slice-a1
top-a1`); change A on the signed-off slice takes 2 spare gates and leaves
every layer through V0 as it was (`scripts/gds_xor.py`, 33 layers
identical). `make handoff` gathers GDS, LEF, Liberty at three corners,
netlist, SPEF and SDC by mode per revision and level, and `make signoff`
now builds and signs off A1 after A0 at each level; neither target has
run on run 024's databases. The project's own
checks (supply connections, floorplan and scan targets, four-state
reset, done queue, white-box checkers, final databases, flat timing, scan
flush, two-corner timing, GDS XOR) run and each has been seen to fail on
a planted fault. CI (`make ci`) runs all that it can in about 25 minutes;
it passed in a clean clone on d7a9562 (14 passed, 0 failed, with the
step that writes the clock-gate views).

The RTL freeze of 39710f4 (run 017) was reopened once more at b8ea490,
for the respin's changes, with the reasons of run 021 and the design
review (L6, L7, R-A1 to R-A10) in its commit. An RTL change still needs a
reason from a report, a review or a failing test, written in its commit.

| level | cells | `SKID_DEPTH` | area | utilization |
|---|---|---|---|---|
| slice | 31,531 synthesized (4,312 flops), 33,726 routed (run 024) | 2 | die 132.62 x 93.96 um (12,461 um2), 4,427 um2 of cells | 52.1% at the floorplan, 54.9% routed |
| top | 45,315 synthesized (16,440 flops); 60,646 after global route (run 024) | 2 | L outline 282.96 x 434.16 um with a 141.48 x 217.08 um notch | 78.6% of the core, 51.4% outside the slices, after global route |

Open, each listed in `signoff/pending` or below:

- The top is not signed off, and its A1 is not built, since change B's
  ECO needs the final A0 top. Change B's script has run on an unrouted
  top (equivalent to A1's netlist) and on a copy of run 026's routed top
  (12 spare gates, 30 nets); the ECO route on the latter met DRT-1231 on
  an untouched scan-enable pin after 18 minutes and was then killed for
  memory beside the top's route (run 027). An ECO route of the top takes
  about 21 GB.
- The top's hold at FF misses by 4.3 ps at two endpoints of u_ctx in
  both modes after run 028's route and swaps (sign-off's partial run on
  `12_repair.odb`). Both capture flops hang on a clock leaf buffer 148 um
  from its driver (`clkbuf_leaf_93_clk_core_regs`), whose wire global
  route's parasitics underestimate by some 30 ps at FF; the data cells
  are already RVT, so no threshold swap reaches them. The cure is the
  leaf's place in the tree and another route.
- The router passes over the whole die after any change, so the top has
  no repair that routes again; what the swaps cannot reach needs another
  route (2 h 44 min in run 028). DRT-1231 on untouched pins, met in every
  reroute of a routed top so far, still threatens change B's ECO route,
  which must route new wires; its cause is not found.
- One `make signoff` still takes about 5 hours of stages before sign-off
  (slice 48 minutes, top to global route about 35 minutes, detailed route
  2 hours 44 minutes, swaps 6 minutes, final stages 10 minutes) and the
  top's DRC deck 90 to 120 minutes (runs 027, 028).
- The top's detailed route peaks at 31.8 GB and its repair at 33.5 GB
  (run 027). The kernel killed a run once with two slice routes beside
  it, and a slice ECO route takes about 12 GB, so `make signoff` runs at
  most one slice route beside the top's.
- An incremental global route on a database routed in an earlier
  session reroutes no net (found by the ECO route, which routes its nets
  without wires in a plain global route). The slice's repair met
  DRT-1231 on a net it did not touch in runs 023 and 024 and works round
  it.
- `flow/grt_repair.tcl` repeats the session preamble and the legalization
  block of `flow/hold.tcl` (`duplicates`); a shared file would change the
  keys of the top's hold and global route stages, so it waits for the
  next rebuild of the top.
- Flat timing has not run since run 020.
- OpenSTA mixes the corners of a generated clock when two are loaded; the
  flow works round it with one corner a session (a `tool:` row in
  `signoff/pending`; `make check-sta-corners` still shows it).
- Review item R-A1: the skid level that lets change A meet 257 cycles is
  a reading of "holds one entry" that needs the customer's agreement.
- `ID` reads the same in A0 and A1, since neither change touches it.
- Mutants 105 (top, `rxe_tagcheck` line 197) and 106 (top, the skid's
  saturated level) survive; neither changes a port of A0.
- A1's equivalence check compares against A1's synthesis of the changed
  modules beside A0's synthesis of the rest, since a full resynthesis of
  the slice left 16 of 4,371 registers (`u_guard.chunk_crc`) undecided.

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
| `flow/` | synthesis, floorplan, scan, power grid, placement and back-end stages, the ECO route and the hand-off |
| `eco/` | the respin's changes: RTL and bench patches, gate lists and the ECO scripts on OpenDB |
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
(`make check-checkers`), planted-fault, two-corner timing and gated-flop
flat timing (`make check-flat-gate`) checks. It
prints `ci: N passed, N failed` at the end. A verdict of `SIGNOFF OPEN`
passes there, since it leaves only items of `signoff/pending` failing.

Build the levels through placement with `make slice top`, the slice to
its GDS and views with `make slice-hardened`, and the top's back end as
far as it goes with `make top-route`. `make slice-a1` and `make top-a1`
build the respin from the routed A0 of each level by its ECO script,
`make test-a1` runs the benches on A1's RTL, `make xor` compares each
level's A1 GDS with A0's through V0, and `make handoff` copies the views
of both revisions into `build/handoff/`. `make signoff` rebuilds every level
and runs the sign-off and the project's own checks; it takes hours.
`ROUTE_PASSES=N` in the environment stops each detailed route after N
passes and leaves out the slice's repair after routing, for a quick look
whose violations go to sign-off. The variable counts in the route stage's
key, so a later run without it routes again. Without it, both levels route
until the router has no violations left. The slice then repairs and routes
the touched nets again. The top does not: the router passes over the whole
die after any change (run 027), so the top repairs before its one detailed
route and only swaps threshold flavours after it, which keeps every cell's
outline and pins. Each of the top's sessions loads one corner, since
OpenSTA mixes the corners of clk_cfg with two loaded (`make
check-sta-corners` shows it on six cells): placement and the tree time the
slow corner, `9_hold` repairs hold at the fast corner and in shift at both
corners on placement parasitics, `10_grt` runs sessions on global route
parasitics (slew and hold at SS, hold at FF in both modes and in shift at
SS, setup at SS last), and `12_repair` swaps thresholds for slew at SS and
for hold at FF, TT and in shift. The top's hold, repair and swap sessions
read the kit's SEQ views with the clock gates' conditioned fall arc made
plain (`flow/gate_liberty.py`), since with it OpenSTA leaves D pins behind
some gates unchecked in shift mode.
In `make signoff` the slice's
sign-off runs beside the top's back end and the own checks beside the
top's sign-off; `THREADS` sets each stage's threads and `SIGNOFF_JOBS`
(default `THREADS`) the jobs of each `signoff run`. The stages keep
their databases under `build/flow/LEVEL/` and rerun only when the content
of their inputs changes. Make `build/` a link to a folder of your own under
`/var/cache` to keep large results out of the checkout.
