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

The RTL changed again after run 030 (runs/031 lists each change with
the bench run that failed before it): the skid's hold level is one beat
higher with a fifth waiting word a slice, a given-up command's done event
released after its tag's context write leaves the next command of the
tag alone, a gap behind a PDU's long last data word keeps back-to-back
PDUs with digests at 257 cycles a block, and the ready flop is reset
through a gate of its own for change A's ECO. Run 031 rebuilt the slice
of this RTL at df23d20 and signed it off, and took the top of 998cf0f
through global route. The slice's A1 of 639444f is signed off too. Run
032 routed that top with no violations, and the routed top misses setup
at SS (-35.5 ps at five of slice 3's payload pins) and hold at FF (-22.2
ps after the swaps, at slice 0's payload pins), from wires that the
detailed route made slower than global route's estimate. A timing ECO
stage after the swaps (`12_eco`, 4a497fa) inserts repeaters and hold
buffers for them and routes the changed nets again; its first route of the changed nets did not converge (3,383 violations after two passes), and a second, which also reroutes the 90 nets whose wires cross the new cells, was stopped at 60% of its first pass with 2,220 violations, where the first attempt read 2,254. The top
of the current RTL is not signed off. Rows that name runs 031 and 032
are of the current RTL. Rows that name runs 028 to 030 are of earlier
RTL and are kept until a run of the current RTL replaces them. The last
whole `make signoff` is run 020. The slice's RTL changed once more at
b9589b7, which leaves the free cycle behind the long last data word of a
PDU that the aligner has not joined yet. Its benches pass and its
synthesis reads 31,320 cells (4,315 flops), but no layout has been built
from it, so "the current RTL" in the rows below is the RTL before it.

| target | specification | measured | where |
|---|---|---|---|
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` on the current RTL (df23d20): 29 checks passed, planted faults 8 of 8, WNS +26.8 ps, hold +8.7 ps (FF), DRC clean | run 031 |
| slice clock, routed | 1.0 GHz, hold at SS and FF | WNS +26.8 ps, hold +32.1 ps (SS) and +8.7 ps (FF) after the repair; the worst paths start at `pay_data` and end at the context request | run 031 |
| slice port skew and clock slew | 50 ps, 60 ps | port registers within 5.0 ps (SS) of the mean; latencies 172.5 to 183.5 ps; clock pin slew at most 28.7 ps at SS | run 031 |
| slice A1 (change A by ECO) | `SIGNOFF PASS`, metal-only | `SIGNOFF PASS` on the current RTL, built by `make slice-a1` at 639444f from run 031's slice: 29 checks, 4 spare gates of group 60, 9 cuts and 9 joins, no cell added, moved or resized, WNS +26.5 ps, hold +8.7 ps (FF); `eco/change_a/check.py` reads the ready AND's reset input equal to change A's RTL in 128 of 128 states; `make xor` on the slice: 33 layers identical through V0 | run 031 |
| slice outline | at most 12,470 um2 | 132.62 x 93.96 um, 12,461 um2, now a setting of the floorplan | run 020, run 023 |
| slice utilization, spares placed, before the tree | 52% | 51.6% at the floorplan, 51.4% placed, 54.4% routed | run 031 |
| top sign-off | `SIGNOFF PASS` | not yet on the current RTL. Run 032's routed top (998cf0f, flow 4a497fa) misses setup at SS (-35.5 ps, 5 endpoints), hold at FF (-22.2 ps after the swaps) and max slew at SS (2 pins, 353 ps against 320); its timing ECO (5 repeaters, 287 hold buffers: FF hold +5.3 ps before their wires) is not routed yet. Run 030's routed top (0a74b6f, earlier RTL) failed electrical and hold at FF (-2.0 ps) | runs 030, 032 |
| top detailed route | no violations | no violations after eight passes in 3 hours 19 minutes at 14 threads, 34.0 GB at its peak; the timing ECO's route of the changed nets has not converged (first attempt 3,706 and 3,383 violations after two passes) | run 032 |
| top clock, global route and routed | 1.0 GHz, hold at SS and FF | routed, after the swaps: WNS -35.5 ps (5 endpoints, stream 3's payload into slice 3), hold +15.7 ps (SS) and -22.2 ps (FF, slice 0's payload pins); global route (run 031): WNS -1.3 ps, hold +28.7 ps (SS), FF hold +7.6 ps after its session | runs 031, 032 |
| clk_cfg against clk_core | within 12 ps (plan) | -1.2 ps routed (run 032), 9.2 ps after global route (run 031) | runs 031, 032 |
| top port skew | 50 ps | port registers within 26.0 ps of the mean at SS routed (run 032), 13.1 ps after global route | runs 031, 032 |
| top clock pin slew | 60 ps at TT | 53.6 ps at SS routed (run 032), 50.3 ps after global route | runs 031, 032 |
| flat timing, top with slices | met in both modes | not met on run 030's routed top (earlier RTL): func SS setup -51.8 ps (10 endpoints from `pay3_valid` into slice 3, which the old slice view hid), func FF and shift FF hold -2.0 ps, shift SS met; not run on the current RTL, whose top is not routed. The slice alone meets it in both modes at SS and FF (func SS setup +26.8 ps, FF hold +8.7 ps) | runs 030, 031, `make check-flat` |
| throughput, worst slice | at most 257 cycles a 4104-byte block | 257.000 at `SKID_DEPTH` 2 and 4 over 32-block PDUs started in one cycle and 60 to 200 cycles apart, strip on and off, host buffers on page edges and off them, without digests, with both and with each alone; A1 257.032 (slice 1 in the round started together with strip off and buffers off page edges, from change A's pauses at page edges), over the limit and listed in `signoff/pending`, and 257.000 with that round's buffers on page edges | top bench `workload`, `make test-a1` |
| slice latency, uncontended | at most 12 cycles | 11 | slice bench |
| top outline | bounding box at most 122,860 um2 | 282.96 x 434.16 um (122,849 um2), now a setting of the floorplan | runs 020 to 023 |
| top channels | at most 12 um | widest 10.80 um; the channel between slices 0 and 1 is now 10.8 um and holds rows | run 020, run 022 |
| SLVT share | at most 25% of cells | slice 17.4% routed; top 8.6% routed | runs 031, 032 |
| spare cells | at least 2% of instances | slice 976 cells, 2.81%; top 1,418 cells, 2.10% of 67,426 instances routed, 10 of them on tie cells of their own | runs 031, 032 |
| static IR drop | slice 1.0%, top 2.0% | slice 0.17% (run 029); top 1.07% (run 020) | sign-off `ir` |
| routing layers | slice M1 to M5, top M1 to M7 | slice on M2 to M5; top on M2 to M7 | run 020 |
| top's own cells | ceiling 42,000 logic cells (1.5 x 28,000), buffers and ties aside | 41,440 logic cells of 45,019 synthesized (16,912 flops) on the current RTL | sign-off `size` on 6b4e712's synthesis |
| cells, 4 x slice + top | about 110,000 | about 193,000 (4 x 33,381 routed + 59,913 routed, before the timing ECO) | runs 031, 032 |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 16 of 20, slice 30 of 30 and 19 of 20, survivors listed in `doc/verification.rst` | top: `signoff run --only design,bench,coverage,mutants` on 6b4e712; slice: `signoff run --only design,bench,mutants` on 998cf0f |
| coverage | 90% of lines and branches | passes at both levels: slice 99.3% of lines and 99.1% of branches (run 031's sign-off), top 99.8% and 99.9% | slice: run 031; top: `signoff run --only design,bench,coverage,mutants` on 6b4e712 |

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
minutes; it passed in a clean clone on 4a497fa (15 passed, 0 failed, at
`THREADS=3`, run 032).

The RTL freeze of 39710f4 (run 017) was reopened at b8ea490 for the
respin's changes (run 021, design review L6, L7, R-A1 to R-A10) and for
the four fixes of run 029, each with the bench run that failed before it.
An RTL change still needs a reason from a report, a review or a failing
test, written in its commit.

| level | cells | `SKID_DEPTH` | area | utilization |
|---|---|---|---|---|
| slice | 31,149 synthesized (4,313 flops), 33,381 routed (run 031) | 2 | die 132.62 x 93.96 um (12,461 um2), 4,375 um2 of cells | 51.4% placed, 54.4% routed |
| top | 45,017 synthesized (16,912 flops); 59,913 routed (run 032) | 2 | L outline 282.96 x 434.16 um with a 141.48 x 217.08 um notch | 79.0% of the core, 52.4% outside the slices, routed |

Open, each listed in `signoff/pending` or below:

- The top of the current RTL is not signed off. Run 032 routed it with
  no violations (3 hours 19 minutes at 14 threads); after the swaps it
  misses setup at SS at five of slice 3's payload pins (-35.5 ps), hold
  at FF at slice 0's payload pins (-22.2 ps) and max slew at SS at two
  pins (353 and 339 ps against 320). The timing ECO (`12_eco`) inserts 5 repeaters and 287 hold buffers; its route has not converged (half-way through its first pass it read 2,162 violations, where the first attempt read 2,203 in the second attempt), so the final stages, GDS, views, sign-off and flat timing of this top did not run.
- Slice 0's clock input hangs behind a leaf buffer whose net runs 147 um
  to the slice's clock buffer. Global route's estimate of that net left
  the slice's payload inputs with +7.6 ps of FF hold; the routed net
  makes them miss by 26.8 ps. The far-leaf hold uncertainty of the
  sessions on global route parasitics (`flow/far_leaves.tcl`) covers
  flops behind far leaves, not the slices' clock pins.
- Stream 3's payload pins stand on the notch's south edge above slice
  2, so the payload crosses slice 2 to reach slice 3's east edge: 160 um
  of wire a bit, most of it on M5 in the channel east of slice 2. Routed,
  five of those nets miss setup by up to 35.5 ps (-1.3 ps at global
  route), with a 198 ps slew at the slice's pin.
- The slice's A1 ECO route leaves 11 metal-spacing markers of the
  router's own check beside clock nets that the ECO did not touch; the
  sign-off's DRC and routing checks pass on it (run 031).
- The top's A1 is not built, since change B's ECO needs the final A0 top.
  Change B's script ran on run 031's top at global route (12 spare gates
  in 4 groups, 28 cuts, 28 joins, 30 nets to route; run 032) and on a
  copy of run 026's routed top, whose ECO route met DRT-1231 on an
  untouched scan-enable pin (run 027). An ECO route of the top takes
  about 21 to 33 GB.
- The router passes over the whole die after any change: the timing
  ECO's route of 584 nets spent 28.5 minutes in its first pass and left
  3,706 violations there (run 032). DRT-1231 on an untouched scan-enable
  pin stopped its first attempt, and the retry without that net's wires
  went on.
- The tree moves a leaf buffer beside its flops, away from its parent,
  and the hold repairs on global route parasitics give the flops behind
  leaves over 100 um from their drivers 20 ps more hold uncertainty
  (`flow/far_leaves.tcl`; 12 flops behind 2 leaves in run 031). Run
  030's routed top missed hold at FF on a path that was not behind such
  a leaf.
- The slew repair on global route parasitics aims at 176 ps and added
  1,914 buffers at SS in run 031; the routed top of run 032 keeps two
  pins over 320 ps at SS (`place12462/A` 353 ps, `place12394/A` 339 ps),
  which the swaps could not mend and the timing ECO does not treat.
- A PDU that follows at once a PDU of fewer than five input cycles (its
  words and the free cycle behind a long last data word) waits for its
  context inside its span, since the slice issues the next context
  request only when the aligner joins the PDU ahead. With the slice
  bench's context answer 3 cycles after the request, a 32-block PDU
  behind a PDU of 2 words lost 3 cycles, and behind one of 3 words with
  the free cycle or 4 without it lost 1 (`latency` run on b9589b7 with
  such PDUs added to `tails`, which the committed case leaves out). The
  top was not run with such PDUs, and the workload's PDUs are long enough
  not to meet it.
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
into the slices that miss setup at SS and delay buffers at the endpoints
that miss hold at FF, and routes the changed nets again. Each of the top's sessions loads one corner, since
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
