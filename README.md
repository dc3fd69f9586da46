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
tools' lines. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and the 30 ps setup uncertainty, and hold is also taken at the
fast corner. Every top figure comes from a session with one corner
loaded, as sign-off times.

The RTL changed after run 028 to mend four faults seen at the top's
ports (549b01c, 9b28929, 37a9896, 0d43db0; run 029 lists them with the
bench runs that failed before each fix). Run 029 rebuilt both levels of
that RTL on a replaced machine from an empty build folder with `make
top-grt THREADS=12` at 4008946, then routed the top. Run 030 did the
same at 6bf701c, which adds hold margin behind leaf clock buffers far
from their drivers, with the same slice and a top whose detailed route
had not ended when this was written (12 violations left after eight
passes). Rows that name run 029 or 030 are of that RTL. The completion
unit has changed since (82aead3), so that a given-up command's done event
released after its tag's context write leaves the next command of the
tag alone, and no run has laid out that change yet. Rows that name earlier runs are of the RTL
of c4cb1b9 and are kept until a run of the current RTL replaces them. On that RTL, run
028's final top passed every sign-off check but hold at FF (4.3 ps at 2
of 35,024 endpoints) and the record. The last whole `make signoff` is
run 020.

| target | specification | measured | where |
|---|---|---|---|
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` on the current RTL, run 029's slice at 74b2858 and run 030's at 6bf701c, the same figures: 29 checks passed, planted faults 8 of 8, WNS +36.8 ps, hold +8.2 ps (FF), IR drop 0.17%, DRC clean | runs 029, 030 |
| slice clock, routed | 1.0 GHz, hold at SS and FF | WNS +36.8 ps, hold +31.8 ps (SS) and +8.2 ps (FF) after the repair; the worst paths start at `pay_data`, whose header test now starts the context request | run 029 |
| slice port skew and clock slew | 50 ps, 60 ps | port registers within 5.8 ps (SS) of the mean; latencies 172.4 to 183.4 ps; clock pin slew at most 28.5 ps at SS | run 029 |
| slice A1 (change A by ECO) | `SIGNOFF PASS`, metal-only | `SIGNOFF PASS` in run 029, built by `make slice-a1` at 74b2858 from run 029's slice: 29 checks, 2 spare gates (group 47), 5 cuts and 5 joins, no cell added, moved or resized, WNS +36.7 ps, hold +8.3 ps (FF); `make xor` on the slice: 33 layers identical through V0; run 030 rebuilt and signed it off again at 6bf701c with the same result | runs 029, 030 |
| slice outline | at most 12,470 um2 | 132.62 x 93.96 um, 12,461 um2, now a setting of the floorplan | run 020, run 023 |
| slice utilization, spares placed, before the tree | 52% | 51.9% at the floorplan, 51.8% placed, 54.8% routed | run 029 |
| top sign-off | `SIGNOFF PASS` | not yet on the current RTL. On the RTL of c4cb1b9, run 028's final top passed 24 checks, routing, DRC, LVS, clocks and electrical among them, and missed hold at FF by 4.3 ps at 2 of 35,024 endpoints | runs 028, 029 |
| top detailed route | no violations | not ended on the current RTL: run 030 had 12 violations left after eight passes and 3 hours 42 minutes at 12 threads (31.2 GB at its peak) when the session closed. Run 028 (RTL of c4cb1b9): no violations after seven passes in 2 hours 44 minutes | runs 028, 030 |
| top clock, global route and routed | 1.0 GHz, hold at SS and FF | global route: WNS +23.2 ps, hold +23.4 ps (SS), 59,159 cells, after hold repair at FF and in shift with 20 ps more margin at the 33 flops behind the 8 leaves over 100 um from their drivers; FF hold on its own global route +5.3 ps, 2 endpoints under 10 ps (6bf701c) | run 030 |
| clk_cfg against clk_core | within 12 ps (plan) | 9.9 ps after global route | run 030 |
| top port skew | 50 ps | port registers within 22.3 ps of the mean at SS after global route | run 030 |
| top clock pin slew | 60 ps at TT | 54.8 ps at SS after global route | run 030 |
| flat timing, top with slices | met in both modes | the slice alone: met in both modes at SS and FF, every register clocked and every check pin timed (run 029); the top with its slices: not run on the current RTL, whose top has not finished routing | runs 029, 030, `make check-flat` |
| throughput, worst slice | at most 257 cycles a 4104-byte block | 257.000 at `SKID_DEPTH` 2 and 4 over 32-block PDUs started in one cycle and 60 to 200 cycles apart, strip on and off, host buffers on page edges and off them, without digests, with both and with each alone; A1 257.032 (slice 1 in the round started together with strip off and buffers off page edges, from change A's pauses at page edges), over the limit and listed in `signoff/pending`, and 257.000 with that round's buffers on page edges | top bench `workload`, `make test-a1` |
| slice latency, uncontended | at most 12 cycles | 11 | slice bench |
| top outline | bounding box at most 122,860 um2 | 282.96 x 434.16 um (122,849 um2), now a setting of the floorplan | runs 020 to 023 |
| top channels | at most 12 um | widest 10.80 um; the channel between slices 0 and 1 is now 10.8 um and holds rows | run 020, run 022 |
| SLVT share | at most 25% of cells | slice 14.6%; top 8.5% after global route | runs 029, 030 |
| spare cells | at least 2% of instances | slice 976 cells, 2.79%; top 1,408 cells, 2.11% of 66,672 instances after global route | runs 029, 030 |
| static IR drop | slice 1.0%, top 2.0% | slice 0.17% (run 029); top 1.07% (run 020) | sign-off `ir` |
| routing layers | slice M1 to M5, top M1 to M7 | slice on M2 to M5; top on M2 to M7 | run 020 |
| top's own cells | ceiling 42,000 logic cells (1.5 x 28,000), buffers and ties aside | 41,440 logic cells of 45,019 synthesized (16,912 flops) on the current RTL | sign-off `size` on 6b4e712's synthesis |
| cells, 4 x slice + top | about 110,000 | about 194,000 (4 x 33,659 routed + 59,159 at global route) | run 030 |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 17 of 20, slice 30 of 30 and 19 of 20, survivors listed in `doc/verification.rst` | top: `signoff run --only mutants,coverage` on 4dace2a; slice: `signoff run --only design,bench,mutants` on 998cf0f |
| coverage | 90% of lines and branches | passes at both levels (slice 99.3% of lines, 99.1% of branches) | `signoff run --only mutants,coverage` on 4dace2a |

![The final top of run 028 after its threshold swaps, 283 x 434 um, drawn by make doc/rxe_top_layout.png from its GDS: slices 0 and 1 in the north-west arm, 2 and 3 in the south-east arm](doc/rxe_top_layout.png)

## What is closed and what is open

Closed: the specification with the floorplan and budgets, the reference
model and its vectors, the full-size RTL of both levels, the slice
testbench (10 runs) and the top testbench (12 runs, with the DMA reset
alone, window commands cut by each reset, given-up commands and four
streams started together among their rounds), white-box checkers for
the surviving mutants, coverage, mutants, the SDC of both modes and
levels, and the whole flow of both levels from synthesis to GDS and
views. The respin A1 is specified (interface document, section Revision
A1), its benches pass (`make test-a1`, 26 runs), and its ECO scripts,
ECO route, A1 synthesis and sign-off configurations are written (`make
slice-a1 top-a1`). `make handoff` gathers GDS, LEF, Liberty at three
corners, netlist, SPEF and SDC by mode per revision and level, and `make
signoff` builds and signs off A1 after A0 at each level. The project's
own checks (supply connections, floorplan and scan targets, four-state
reset, done queue, white-box checkers, final databases, flat timing,
scan flush, two-corner timing, GDS XOR) run and each has been seen to
fail on a planted fault. CI (`make ci`) runs all that it can in about 25
minutes; it passed in a clean clone on 6bf701c (15 passed, 0 failed, at
`THREADS=3` beside the top's route, run 030).

The RTL freeze of 39710f4 (run 017) was reopened at b8ea490 for the
respin's changes (run 021, design review L6, L7, R-A1 to R-A10) and for
the four fixes of run 029, each with the bench run that failed before it.
An RTL change still needs a reason from a report, a review or a failing
test, written in its commit.

| level | cells | `SKID_DEPTH` | area | utilization |
|---|---|---|---|---|
| slice | 31,354 synthesized (4,312 flops), 33,659 routed (run 029) | 2 | die 132.62 x 93.96 um (12,461 um2), 4,424 um2 of cells | 51.8% placed, 54.8% routed |
| top | 44,901 synthesized (16,174 flops); 59,159 after global route (run 030) | 2 | L outline 282.96 x 434.16 um with a 141.48 x 217.08 um notch | 78.3% of the core, 50.7% outside the slices, after global route |

Open, each listed in `signoff/pending` or below:

- The top of the current RTL is not signed off. Runs 029 and 030 took it
  through global route (run 030: WNS +23.2 ps, hold +23.4 ps at SS) and
  into its detailed route, which neither session could finish together
  with the repair, final stages and sign-off. Run 030's route had 12
  violations left after eight passes (3 hours 42 minutes); from its sixth
  pass on, a few workers held each pass on one thread.
- The top's A1 is not built, since change B's ECO needs the final A0 top.
  Change B's script has run on an unrouted top and on a copy of run 026's
  routed top (12 spare gates, 30 nets); the ECO route on the latter met
  DRT-1231 on an untouched scan-enable pin after 18 minutes (run 027). An
  ECO route of the top takes about 21 GB.
- The router passes over the whole die after any change, so the top has
  no repair that routes again; what the threshold swaps cannot reach
  needs another route (2 h 44 min in run 028). DRT-1231 on untouched
  pins, met in every reroute of a routed top so far, still threatens
  change B's ECO route; its cause is not found.
- The tree moves a leaf buffer beside its flops, away from its parent. On
  run 028's top such a leaf 148 um from its driver cost 31 ps of hold at
  FF between global route and the route, which no swap could reach. The
  hold repairs on global route parasitics now give the flops behind
  leaves over 100 um from their drivers 20 ps more hold uncertainty
  (`flow/far_leaves.tcl`, 33 flops behind 8 leaves in run 030); no
  routed top has yet shown whether that is enough.
- One `make signoff` takes about 5 to 6 hours of stages before sign-off
  (run 030: slice 39 minutes at 12 threads with its repair after
  routing, top to global route 43 minutes, then the top's detailed route,
  over 3 hours 42 minutes) and the top's sign-off about 21 minutes at 12
  jobs.
- The top's detailed route peaks at about 32 GB and a slice ECO route
  takes about 12 GB, so `make signoff` runs at most one slice route
  beside the top's.
- An incremental global route on a database routed in an earlier
  session reroutes no net (found by the ECO route, which routes its nets
  without wires in a plain global route). The slice's repair met
  DRT-1231 on a net it did not touch in runs 023 and 024 and works round
  it.
- Flat timing of the top with its slices has not run on the current RTL;
  the slice alone passes it in both modes at both corners (runs 029 and
  030).
- The context banks now hand their word to the slices without a register,
  and a slice's request reaches the bank's address in the cycle it is
  made. At global route the request path from slice 3 has +29.2 ps
  (run 029).
- A command that restarts at DATAO 0 on its own connection now completes
  `OK` with its data written, since without per-tag state it cannot be
  told from a new command of the same tag (the `invalid` case's tag
  0x067 used to complete with `OFFSET`).
- OpenSTA mixes the corners of a generated clock when two are loaded; the
  flow works round it with one corner a session (a `tool:` row in
  `signoff/pending`; `make check-sta-corners` still shows it in run 030).
- The slice's ready logic has gained the gap behind a PDU's long last data
  word (`tail_gap` in `rxe_slice`), and change A's ECO script finds the
  AND at the D pin of `pay_ready` by its reset input. No database of this
  RTL has been built, so it is not yet shown that the script still finds
  that AND.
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
