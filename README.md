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

![The routed slice of run 034, 132 x 94 um, drawn by make doc/rxe_slice_layout.png from its GDS, with the carry SRAM on the west edge and the state SRAM in the south-east corner](doc/rxe_slice_layout.png)

## Targets and results

Figures come from the runs named in `runs/`, whose records quote the
tools' lines. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and the 30 ps setup uncertainty, and hold is also taken at the
fast corner. Every top figure comes from a session with one corner
loaded, as sign-off times.

The RTL changed again after run 030 (runs/031 lists each change with
the bench run that failed before it): the skid's hold level is one beat
higher with a fifth waiting word a slice, a given-up command's done event
released after its tag's context write leaves the next command of the
tag alone, a gap behind a PDU's long last data word keeps back-to-back
PDUs with digests at 257 cycles a block, and the ready flop is reset
through a gate of its own for change A's ECO. At b9589b7 (run 033) the
slice also leaves that free cycle behind the long last data word of a
short PDU that the aligner has not joined yet. Since adfda0a a slice
requests each header's context as it takes the header, with up to three
requests open, and the context unit answers each slice in request order,
so that PDUs of 2 to 4 words cost the PDU behind them no cycle unless
their lookups crowd one context bank (plan, section Context lookups).
This is the current RTL. Its slice has been placed (52.4% utilization,
WNS +12.8 ps at `pay_last` into the request count, against +13.1 ps on
b9589b7's placement) and taken through the scan stitch (53.3% with the
spares, over the target's tolerance), and its top synthesized. Neither
has been routed or signed off.

Run 034 rebuilt every level on a new machine from fc7d49a and 22a1014,
whose RTL is b9589b7's with the slice's payload inputs given 600 ps
outside (plan, section Budgets). It signed off that slice and its A1, and
took the top through global route and its detailed route. Its detailed route was in its ninth pass after 4 hours 11 minutes (158 markers after the eighth) when this was written, so that top is not routed to the end or signed off.
The top's A1 is not built. Run 032's routed top (998cf0f, the RTL before
b9589b7) missed setup at SS (-35.5 ps at five of slice 3's payload pins)
and hold at FF (-22.2 ps at slice 0's payload pins). Rows that name runs
034 and earlier are of earlier RTL than the current one and are kept
until a run of the current RTL replaces them.
The last whole `make signoff` is run 020.

| target | specification | measured | where |
|---|---|---|---|
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` on fc7d49a (RTL of b9589b7): 29 checks passed, planted faults 8 of 8, setup +32.5 ps, hold +7.2 ps (FF), DRC clean; not yet on the current RTL | run 034 |
| slice clock, routed | 1.0 GHz, hold at SS and FF | WNS +27.5 ps, hold +29.3 ps (SS) and +9.5 ps (FF) after the repair, with the payload inputs at 600 ps outside | run 034 |
| slice port skew and clock slew | 50 ps, 60 ps | port registers within 5.3 ps (SS) of the mean; latencies 172.0 to 185.9 ps; clock pin slew at most 28.4 ps at SS | run 034 |
| slice A1 (change A by ECO) | `SIGNOFF PASS`, metal-only | `SIGNOFF PASS` on fc7d49a, built by `make slice-a1` from run 034's slice: 29 checks, 4 spare gates of group 60, 9 cuts and 9 joins, no cell added, moved or resized, ECO route with no violations, WNS +27.5 ps, hold +9.5 ps (FF); `eco/change_a/check.py` reads the ready AND's reset input equal to change A's RTL in 128 of 128 states; `make xor` on the slice: 33 layers identical through V0 | run 034 |
| slice outline | at most 12,470 um2 | 132.62 x 93.96 um, 12,461 um2, now a setting of the floorplan | run 020, run 023 |
| slice utilization, spares placed, before the tree | 52% | fc7d49a: 51.5% placed, 54.6% routed (run 034); the current RTL: 53.3% with the spares, over the tolerance of 1 point (open below) | runs 034 |
| top sign-off | `SIGNOFF PASS` | not yet: the top of fc7d49a's RTL is in its detailed route (run 034), and the current RTL's top is not laid out. Run 032's routed top (998cf0f, earlier RTL) missed setup at SS (-35.5 ps, 5 endpoints), hold at FF (-22.2 ps after the swaps) and max slew at SS (2 pins, 353 ps against 320), and its timing ECO was not routed | runs 032, 034 |
| top detailed route | no violations | not ended on 22a1014 when this was written: 27,290 markers after the first pass, 543 after the fourth, 158 after the eighth, the ninth under way after 4 hours 11 minutes at 14 threads (run 034). Run 032 (earlier RTL): no violations after eight passes in 3 hours 19 minutes at 14 threads | runs 032, 034 |
| top clock, global route and routed | 1.0 GHz, hold at SS and FF | 22a1014 after global route: WNS -28.1 ps at `pay0_valid` (three FF hold buffers between the pin and slice 0), -6.3 ps at `pay0_data[7]`, stream 3 above +9.7 ps; hold +17.7 ps (SS), FF hold +2.0 ps after its session; run 032 routed (earlier RTL): WNS -35.5 ps, FF hold -22.2 ps | runs 032, 034 |
| clk_cfg against clk_core | within 12 ps (plan) | 2.7 ps after global route | run 034 |
| top port skew | 50 ps | port registers within 26.1 ps of the mean at SS after global route (run 034); 26.0 ps routed (run 032, earlier RTL) | runs 032, 034 |
| top clock pin slew | 60 ps at TT | 39.5 ps at SS after global route | run 034 |
| flat timing, top with slices | met in both modes | not met on run 030's routed top (earlier RTL): func SS setup -51.8 ps (10 endpoints from `pay3_valid` into slice 3, which the old slice view hid), func FF and shift FF hold -2.0 ps, shift SS met; not run on a later top, since none is routed to the end. The slice of fc7d49a alone meets it in both modes at SS and FF (func SS setup +32.3 ps, FF hold +7.2 ps, run 034) | runs 030, 034, `make check-flat` |
| throughput, worst slice | at most 257 cycles a 4104-byte block | 257.000 at `SKID_DEPTH` 2 and 4 over 32-block PDUs started in one cycle and 60 to 200 cycles apart, strip on and off, host buffers on page edges and off them, without digests, with both and with each alone, and right behind PDUs of 2 to 4 words; A1 257.032 (slice 1 in the round started together with strip off and buffers off page edges, from change A's pauses at page edges), over the limit and listed in `signoff/pending`, and 257.000 with that round's buffers on page edges | top bench `workload` and `make test-a1` on 60f7a5f |
| slice latency, uncontended | at most 12 cycles | 11 | slice bench |
| top outline | bounding box at most 122,860 um2 | 282.96 x 434.16 um (122,849 um2), now a setting of the floorplan | runs 020 to 023 |
| top channels | at most 12 um | widest 10.80 um; the channel between slices 0 and 1 is now 10.8 um and holds rows | run 020, run 022 |
| SLVT share | at most 25% of cells | slice 18.7% routed; top 8.7% after global route | run 034 |
| spare cells | at least 2% of instances | slice 976 cells, 2.80% of 34,800 routed; top 1,418 cells, 2.11% of 67,328 instances after global route | run 034 |
| static IR drop | slice 1.0%, top 2.0% | slice 0.17% (run 029); top 1.07% (run 020) | sign-off `ir` |
| routing layers | slice M1 to M5, top M1 to M7 | slice on M2 to M5; top on M2 to M7 | run 020 |
| top's own cells | ceiling 42,000 logic cells (1.5 x 28,000), buffers and ties aside | 41,440 logic cells of 45,019 synthesized (16,912 flops) on 6b4e712; the current RTL synthesizes to 45,149 cells (16,996 flops), which `size` has not counted | sign-off `size` on 6b4e712's synthesis |
| cells, 4 x slice + top | about 110,000 | about 194,000 (4 x 33,502 routed + 59,815 after global route, fc7d49a) | run 034 |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 16 of 20, slice 30 of 30 and 19 of 20, survivors listed in `doc/verification.rst` | `signoff run --only lock,design,bench,mutants,coverage` on 60f7a5f, both levels |
| coverage | 90% of lines and branches | passes at both levels: slice 99.3% of lines and 99.1% of branches, top 99.6% and 99.6% | `signoff run --only lock,design,bench,mutants,coverage` on 60f7a5f, both levels |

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
minutes; it passed in a clean clone on b93cec3 (15 passed, 0 failed, at
`THREADS=2` beside the top's route, run 034).

The RTL freeze of 39710f4 (run 017) was reopened at b8ea490 for the
respin's changes (run 021, design review L6, L7, R-A1 to R-A10) and for
the four fixes of run 029, each with the bench run that failed before it.
An RTL change still needs a reason from a report, a review or a failing
test, written in its commit.

| level | cells | `SKID_DEPTH` | area | utilization |
|---|---|---|---|---|
| slice | 32,028 synthesized on the current RTL; 31,320 synthesized (4,315 flops) and 33,502 routed on fc7d49a (run 034) | 2 | die 132.62 x 93.96 um (12,461 um2), 4,389 um2 of cells (fc7d49a) | fc7d49a: 51.5% placed, 54.6% routed; current RTL: 52.4% placed, 53.3% with the spares |
| top | 45,017 synthesized (16,912 flops) on fc7d49a, 45,149 on the current RTL; 59,815 after global route (run 034) | 2 | L outline 282.96 x 434.16 um with a 141.48 x 217.08 um notch | 79.0% of the core, 52.3% outside the slices, after global route |

Open, each listed in `signoff/pending` or below:

- The top of the current RTL is not laid out, and no top is signed off.
  Run 034 took the top of 22a1014 (RTL of b9589b7) through global route,
  where it read WNS -28.1 ps at `pay0_valid` into slice 0, and into its
  detailed route, which had not ended after 4 hours 11 minutes and eight
  passes (158 markers). The top's
  A1 is not built. Run 032's routed top of the RTL before b9589b7 missed
  setup at SS at five of slice 3's payload pins (-35.5 ps), hold at FF at
  slice 0's payload pins (-22.2 ps) and max slew at SS at two pins (353
  and 339 ps against 320).
- Slice 0's payload inputs pay for its far-leaf hold margin in setup.
  After run 034's FF session three hold buffers (about 160 ps at SS)
  stand between `pay0_valid` and slice 0, and the last session's setup
  repair does not take them out, so the input misses setup by 28.1 ps
  at SS on global route parasitics. Run 033's three route passes had
  left those pins 19.6 ps above the far-leaf margin's need at FF. A trial
  of the sessions after func SS with a margin of 15 ps (a work tree of its
  own, not committed) read WNS +5.4 ps and SS hold +17.2 ps after global
  route, with 2,566 buffers in the FF session in place of 2,805, but its
  FF hold after a route is not known, so the setting stays at 30 ps.
- Slice 0's clock buffer hung 140 um from its leaf in run 032, and
  global route's estimate left the slice's payload inputs with +7.6 ps
  of FF hold where the routed net made them miss by 26.8 ps. Since run
  033 a slice whose clock buffer stands over 100 um from its driver takes
  the far-leaf hold margin at its clock pin (`flow/far_leaves.tcl`; slice
  0 at 38 ps of hold uncertainty in run 033). After three route passes
  the slice's payload inputs kept +19.6 ps of FF hold; a full route has
  not confirmed it yet.
- Stream 3's payload pins stand on the notch's south edge above slice
  2, so the payload runs past slice 2 to slice 3's east edge, about 130
  um a bit since run 033 moved stream 3 nearest the east (166 um
  before). The last global route session now routes the critical tenth
  of the nets on low-resistance layers, which took stream 3's worst pin
  from -27.4 ps (`pay3_data[7]`) to +5.7 ps and the top's WNS to -0.9 ps, but also widened the
  spread of the port registers from 15.8 to 33.6 ps of the clock mean
  and lowered SS hold from +28.4 to +20.2 ps (run 033). The route still
  slows these nets: after three passes `pay3_data[0]` read -29.2 ps,
  against +12.1 ps on global route parasitics, and in run 032 such nets
  lost 34 ps. Since run 034 the slice's payload inputs have 600 ps
  outside, which left the slice's request logic 30 ps shorter, and stream
  3's input buffers stand at their pins. Stream 3's worst pin then read
  above +9.7 ps after global route. Whether that holds through the route
  had not been read when this was written.
- The top's A1 is not built, since change B's ECO needs the final A0 top.
  Change B's script ran on run 031's top at global route (12 spare gates
  in 4 groups, 28 cuts, 28 joins, 30 nets to route; run 032) and on a
  copy of run 026's routed top, whose ECO route met DRT-1231 on an
  untouched scan-enable pin (run 027). An ECO route of the top takes
  about 21 to 33 GB.
- The router passes over the whole die after any change, so a route of
  the top after an ECO costs about as much as its first route. Run 032's
  timing ECO route left 3,706 violations after its first pass (28.5
  minutes), and in run 033 the same route with only its 5 repeaters read
  2,040 half-way through that pass. Run 032's routed database read back
  and routed again with no change at all met DRT-1231 on the same
  untouched scan-enable pin, with and without `-no_pin_access`, and the
  router assigned tracks to all of its 580,000 wires again. Change B's
  ECO on the top will meet the same cost.
- The tree moves a leaf buffer beside its flops, away from its parent,
  and the hold repairs on global route parasitics give the flops behind
  leaves over 100 um from their drivers 30 ps more hold uncertainty
  (`flow/far_leaves.tcl`; 12 flops behind 2 leaves and slice 0 in run
  033). Run 030's routed top missed hold at FF on a path that was not
  behind such a leaf.
- The slew repair on global route parasitics aims at 176 ps and added
  1,914 buffers at SS in run 031; the routed top of run 032 keeps two
  pins over 320 ps at SS (`place12462/A` 353 ps, `place12394/A` 339 ps),
  slice 0's outputs 189 and 195 um from those buffers, which the swaps
  could not mend, and run 033's three route passes keep one
  (`place12392/A`, 340 ps). The timing ECO's long step lists them for repeaters
  since run 033, and its route has the cost above.
- `make check-bank-rate` fails (row `bank_rate` in `signoff/pending`).
  A PDU right behind PDUs of 2 words gets its context in time only when
  each answer comes at most 3 cycles after its request (4 behind longer
  PDUs), and a bank serves one lookup a cycle. With the four slices
  started together, each on a PDU of 2 words right ahead of a PDU of 32
  blocks of 4096+8 and all tags in bank 0, slices 1 and 2 read 257.032
  and 257.065 cycles a block. With PDUs of 3 words slice 2 reads
  257.032. The run stands outside the top bench's list, which holds the
  twelve runs that sign-off allows, and outside `make ci`. A possible fix
  is for a slice to reuse a held response when the next header has the
  same tag, which saves a lookup wherever a short PDU and the PDU behind
  it belong to one command. In the `bank_rate` case they belong to
  different commands, so that fix alone would not pass it.
- The slice of the current RTL (60f7a5f, `CTX_OPEN` 3) is at 53.3% of
  its core after the spares are placed (`8_stitch.odb`, cells and taps
  4,275 um2, SRAMs 2,107 um2), where the plan measures its 52% target,
  so it is over the tolerance of 1 point. `make check-floorplan` reads
  the placed database (52.4%) and passes.
- No bench offers a window command while lookups wait in `rxe_ctx`'s
  queues, so the rule that it waits for the lookups queued when it came,
  and the plan's bound of 10 `clk_cfg` cycles for busy, are not checked.
  The `b2b` case's opening does not fill a slice's queue to its third
  place (`rxe_ctx` lines 149 and 168 are the top's uncovered lines).
- One `make signoff` takes about 6 hours of stages before sign-off
  (slice about 35 minutes at 12 threads, top to global route about 60
  minutes, the top's route 3 to 4.5 hours, and the timing ECO's route) and the top's sign-off about 21
  minutes at 12 jobs.
- The top's detailed route peaks at about 34 GB and a slice ECO route
  takes about 12 GB, so `make signoff` runs at most one slice route
  beside the top's. The sign-off's fault check copies the project and
  leaves out built files over 1 MB once it is over 3 GB, so old routed
  tops must be cleared from the build folder before a slice sign-off.
- An incremental global route on a database routed in an earlier
  session reroutes no net (found by the ECO route, which routes its nets
  without wires in a plain global route). The slice's repair met
  DRT-1231 on a net it did not touch in runs 023 and 024 and works round
  it.
- The context banks hand their word to the slices without a register,
  and a slice's request reaches the bank's address in the cycle it is
  made.
- A command that restarts at DATAO 0 on its own connection completes
  `OK` with its data written, since without per-tag state it cannot be
  told from a new command of the same tag.
- A given-up command's done event still inside its slice when its tag's
  context entry is written counts as the next command's; the interface
  document asks software to wait for `PDU_COUNT` before rewriting it.
- OpenSTA mixes the corners of a generated clock when two are loaded; the
  flow works round it with one corner a session (a `tool:` row in
  `signoff/pending`; `make check-sta-corners` still showed it in run 030).
- Review item R-A1: the skid level that lets change A meet 257 cycles is
  a reading of "holds one entry" that needs the customer's agreement.
- `ID` reads the same in A0 and A1, since neither change touches it.
- The surviving mutants are listed in `doc/verification.rst`; none
  changes a port of A0.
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
the touched nets again. The router passes over the whole die after any
change (run 027), so the top repairs before its detailed route and swaps
threshold flavours after it, which keeps every cell's outline and pins;
then `12_eco` (`flow/timing_eco.tcl`) puts repeaters on long two-pin nets
into the slices that miss setup at SS or on which slew misses, and delay
buffers at the endpoints that miss hold at FF, and routes the changed nets
again, which costs about as much as the first route. Each of the top's sessions loads one corner, since
OpenSTA mixes the corners of clk_cfg with two loaded (`make
check-sta-corners` shows it on six cells): placement and the tree time the
slow corner, `9_hold` repairs hold at the fast corner and in shift at both
corners on placement parasitics, `10_grt` runs sessions on global route
parasitics (slew and hold at SS, hold at FF in both modes and in shift at
SS, setup at SS last, whose global route puts the critical tenth of the
nets on low-resistance layers for the detailed router's guides), and `12_repair` swaps thresholds for slew at SS and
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
