Run 033: the free cycle behind short PDUs, the slice rebuilt and signed off, and the top rebuilt
============================================================================================

The machine was kept. Run 032's top (998cf0f) was moved out of the build
folder before the rebuild, so that the slice's fault check copies a
project under 3 GB, and its route served the ECO trials below.

RTL
---

A short PDU that completes a block with a long last data word reached
its last data word at the port before the aligner had joined it, so the
slice did not leave the free input cycle behind that word, and the stall
for the PDU's last PI later held the input inside the next PDU. The
mend (b9589b7) leaves the free cycle whenever the aligner has not yet
flagged the PDU at the port, finds a long last data word in the third
input word too, and keeps the input stopped until the free cycle has
entered the input register. The ``tails`` case gained 19 short PDUs that
close a held block, each followed at once by a PDU of 32 blocks, and the
slice bench holds every such PDU to 257 (or 33) cycles a block:

=====================  ===================================================
RTL                    slice bench ``latency``
=====================  ===================================================
e5d37cf (before)       12 errors, ``at most 257.032 cycles a block interval``, BENCH FAIL
b9589b7 (after)        ``19 PDUs of at least 32 blocks back to back, at most 257.000``, BENCH PASS
=====================  ===================================================

Every slice and top bench run passes on b9589b7, and the top workload
reads ``FIGURE block_cycles 257.000`` at ``SKID_DEPTH`` 2 and 4. The
slice synthesizes to 31,320 cells (31,149 before).

A PDU that follows one of fewer than five input cycles still waits for
its context inside its span (README, open items). It is not this defect,
and no bench case holds it.

Flow changes
------------

- ``flow/far_leaves.tcl`` (c82a3d8): a slice whose clock buffer stands
  more than 100 um from its driver takes the far-leaf hold margin at its
  clock pin, and the margin grows from 20 to 30 ps. In run 032 slice 0's
  clock buffer hung 140 um from its leaf, and the slice's payload inputs
  read FF hold +7.6 ps on global route parasitics and -26.8 ps routed.
- ``flow/floorplan/rxe_top.py`` (95f33e1): stream 3's pins are nearest
  the east on the notch's south edge, which shortens its nets to slice 3
  by about 23 um.
- ``flow/timing_eco.tcl`` (0198622): the ECO's long step also lists slew
  misses at the loads of two-pin nets.
- ``eco/change_a/eco.py``: placement buffered the inverted reset between
  its inverter and the ready AND in this slice (``place1474``), so the
  script now walks back through buffers to the inverter.

ECO route trials on run 032's top
---------------------------------

The timing ECO's route of run 032 did not converge. Two trials on run
032's routed top, at 10 and 9 threads, looked for the cause:

- Only the 5 repeaters, no hold buffers (14 nets to route): the first
  pass read 1,143 violations at 20% and 2,040 at 50%, where the attempt
  with 287 hold buffers read 2,162 at 50%. The inserted cells are not
  the cause.
- Run 032's ``11_route.odb`` read back and routed again with no change
  at all: the router met DRT-1231 on the same untouched scan-enable pin
  (``u_merge/g_slice[0].u_skid.g_slot[2].g_lane[0].stored_data[27]$_DFFE_PP_/SE``)
  at the start of its first pass, as in both ECO attempts.

A routed top read back from its database therefore meets the router's
pin access differently from the route that made it. The violations of
run 032's first ECO attempt were 2,019 metal-spacing markers on M1 and
1,369 on M2, where pins are reached, and the router's passes over the
whole die after an ECO take as long as a route. The trials were stopped
to free the machine for the rebuild.

Slice
-----

``make top-grt THREADS=12`` (the first 25 minutes at 5 threads, beside
the trials) rebuilt the slice from synthesis at 0198622. The route ended
with no violations after seven passes (9,290, 1,044, 591, 20, 1, 1, 0).
``13_final.txt``::

  Cells 33427 (SLVT 18.5%), cell area 4385 um2
  Slow corner: WNS 23.2 ps, TNS 0.0 ps; worst hold 8.4 ps
  Clock at ss: latency 172.8 to 184.9 ps, mean 179.0 ps; port registers within 4.2 ps of the mean
  Hold at ss: worst 32.0 ps, total 0.0 ps
  Hold at ff: worst 8.4 ps, total 0.0 ps
  Spare cells 976, 2.81% of 34725 instances

``signoff run signoff/rxe_slice.toml --record -j 3`` (18 minutes)::

  PASS  faults       8 of 8 items passed, 234 s
  SIGNOFF PASS rxe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The surviving mutant is ``rtl/rxe_tagcheck.sv:133`` (``check_tail``
stuck at 1), within the limit.

``make check-flat FLAT_LEVEL=rxe_slice`` on the routed slice passed in
both modes at both corners::

  Flat rxe_slice func ss: setup WNS 22.7 ps, TNS 0.0 ps; hold WNS 32.0 ps, TNS 0.0 ps
  Flat rxe_slice func ff: setup WNS 194.0 ps, TNS 0.0 ps; hold WNS 8.4 ps, TNS 0.0 ps
  Flat rxe_slice shift ss: setup WNS 4799.2 ps, TNS 0.0 ps; hold WNS 32.0 ps, TNS 0.0 ps
  Flat rxe_slice shift ff: setup WNS 4885.9 ps, TNS 0.0 ps; hold WNS 8.4 ps, TNS 0.0 ps

Slice A1
--------

The first ``make slice-a1`` stopped in change A's script::

  SystemExit: net1474 is driven by place1474, not an inverter

Placement had buffered the inverted reset between its inverter and the
ready AND. The script now walks back through buffers (8b7526a), and
``make slice-a1 THREADS=3`` built A1::

  Spare group 48: spare_48_nor2_0 3.1 um, spare_48_nand2_0 3.5 um, spare_48_inv_0 2.9 um, spare_48_aoi21_0 2.6 um from the AND
  Change A: 4 spare gates, 9 cuts, 9 joins, 11 nets to route, 215964 instances as before
  ECO, ss: WNS 23.7 ps, TNS 0.0 ps, hold 32.0 ps, hold TNS 0.0 ps
  ECO, ff: WNS 194.9 ps, TNS 0.0 ps, hold 8.4 ps, hold TNS 0.0 ps
  ECO route: 0 violations, 11 nets changed

``eco/change_a/check.py`` on it: ``PASS u_ready_gate/_0_/A: 128 of 128
states match the RTL``. ``signoff run signoff/rxe_slice_a1.toml --record
-j 3``::

  SIGNOFF PASS rxe_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make xor HANDOFF_LEVELS=rxe_slice``: ``XOR PASS: 33 layers identical``.

Top to global route
-------------------

The top's synthesis was kept (its key did not change), and the floorplan
onwards ran again. At the tree (``9_cts``) the worst setup path was
``pay3_data[7]`` into slice 3 at -20.7 ps, where run 031's tree read
-61.2 ps with stream 3 west of stream 2.

The FF session stopped the first time on DPL-0036: 2,516 hold buffers,
many of them in the 6.5 um channel between slice 0's payload pins and
the notch, left 7 without a site in the default window. The sessions now
legalize once more with an 80 um search (f0ee652). The sessions after
the func SS one were then run from its database with the recipe's
commands at 12 threads, since that session's code path had not changed.

=============  ========================================  ===========
session        after repair                              cells added
=============  ========================================  ===========
func SS        hold +12.0 ps, WNS -25.4 ps               1,866
func FF        hold +1.2 ps, WNS +172.8 ps               2,527
shift FF       hold +6.0 ps                              259
shift SS       hold +18.4 ps                             0
last (SS)      hold +28.4 ps, WNS -27.4 ps, TNS -27.4    123
=============  ========================================  ===========

The FF session's figure includes the far-leaf margin: 3 leaves over 100
um from their drivers, slice 0's clock buffer among them (130.5 um from
``clkbuf_leaf_12_clk_core``), 13 clock pins at 38 ps of hold
uncertainty.

The last session left one endpoint under zero, ``pay3_data[7]`` into
slice 3 (-27.4 ps, 155 ps of slew at the pin, 51.6 ps in the wire). The
repair sizes drivers but puts no repeater on a two-pin wire. Two changes
of the last session were tried on the shift SS session's database:

==========================================  =======================  =========  ==================
last session                                WNS, TNS                 SS hold    port registers
==========================================  =======================  =========  ==================
as run                                      -27.4 ps, -27.4 ps       +28.4 ps   within 15.8 ps
repeater half-way on 22 two-pin nets        -14.6 ps, -32.9 ps       +28.4 ps   within 15.8 ps
critical tenth on low-resistance layers     -0.9 ps, -0.9 ps         +20.2 ps   within 33.6 ps
==========================================  =======================  =========  ==================

The repeaters went onto short hold-buffered nets at slice 0 as well, and
on stream 3 they lengthened the wire to the repeater, so they were left
out. The last session now calls the global router with
``-critical_nets_percentage 10 -resistance_aware`` (b5f901e). Since the
sessions before it do not change, the trial's outputs, made at 14
threads in a folder of their own, were copied in as ``10_grt`` under the
new key. ``10_grt.txt``::

  Die 282.96 x 434.16 um, core utilization 79.1% (52.5% outside hardened blocks)
  Cells 60441 (SLVT 8.5%), cell area 11403 um2
  Slow corner: WNS -0.9 ps, TNS -0.9 ps; worst hold 20.2 ps
  Slew, capacitance and fanout violations: 0
  Clock at ss: latency 524.5 to 616.7 ps, mean 559.3 ps; port registers within 33.6 ps of the mean
  Divided clock at ss: clk_cfg mean 569.8 ps, 10.4 ps from clk_core's mean, budget 12 ps
  Clock pin slew at the slow corner at most 37.5 ps (u_cpl/g_row[0].stored[1]$_DFFE_PP_/CLK)
  Spare cells 1418, 2.09% of 67954 instances

The worst paths are a merge path (-0.9 ps) and stream 3's pins from
+5.7 ps. The low-resistance layers shortened the clock too: its mean
fell by 31.6 ps and the port registers spread to 33.6 ps of it, under
the 50 ps limit, where run 032's route doubled global route's spread.
The FF hold figure was taken before the last session, on guides without
the low-resistance layers. The first global route had no overflow.

Change B's script on this global route database (a copy, not kept)::

  Change B: 12 spare gates in 4 groups, 28 cuts, 28 joins, 31 nets to route, 67954 instances as before

Detailed route of three passes
------------------------------

A full route of the top takes 3 to 4.5 hours and did not fit in the run,
so the route ran for three passes (``ROUTE_PASSES=3``, 14 threads) in a
folder of its own, to read the routed timing of the new margins. A first
``make`` with ``ROUTE_PASSES`` began to route the slice again, since the
variable caps both levels' routes, and was stopped within a minute. The
slice's keys were stamped again with unchanged contents and dated back
before their outputs.

The three passes took 1 hour 37 minutes (``Stage took 5838.24 s``),
34.5 GB at the peak:

=====  ===============  ========  ==============================
pass   violations left  time      run 032's pass (earlier RTL)
=====  ===============  ========  ==============================
1      25,251           27.3 min  24,541 in 32.0 min
2      4,357            38.8 min  3,422 in 46.6 min
3      2,820            28.2 min  2,089 in 32.7 min
=====  ===============  ========  ==============================

``11_route.txt`` of the three passes, at SS, with 2,820 markers still
open (most of them eolKeepOut, recheck and spacing on M2 to M4)::

  Slow corner: WNS -29.2 ps, TNS -41.1 ps; worst hold 5.1 ps
  Slew, capacitance and fanout violations: 1
  Clock at ss: latency 505.4 to 608.4 ps, mean 545.1 ps; port registers within 34.0 ps of the mean
  Divided clock at ss: clk_cfg mean 551.2 ps, 6.1 ps from clk_core's mean, budget 12 ps
  Clock pin slew at the slow corner at most 44.8 ps (u_cpl/g_row[0].stored[1]$_DFFE_PP_/CLK)

A session at FF on the same extraction::

  Routed after three passes, func ff: hold 0.8 ps, hold TNS 0.0 ps, WNS 164.0 ps, TNS 0.0 ps
  u_slice0/pay_data[4] (rxe_slice)      312.0  331.6   19.6 (MET)

=================================  ==================  ==================================
figure                             run 032, routed     run 033, three passes
=================================  ==================  ==================================
FF hold, worst                     -26.8 ps            +0.8 ps (``u_cpl`` done queue)
FF hold at slice 0's payload       -26.8 ps            +19.6 ps
SS setup, worst                    -35.5 ps            -29.2 ps (``pay3_data[0]``)
SS setup misses                    5 (stream 3)        3 (stream 3 twice, ``pay0_first``)
port registers from the mean       26.0 ps             34.0 ps
max slew misses at SS              2                   1 (``place12392/A``, 340 ps)
=================================  ==================  ==================================

The far-leaf margin at slice 0's clock pin holds: its payload inputs keep
19.6 ps of FF hold where run 032's route missed by 26.8 ps. Stream 3
still loses setup from global route to the route. ``pay3_data[0]`` read
+12.1 ps on global route parasitics and -29.2 ps here, so the
low-resistance layers of the last session did not keep that net fast.
The port registers stay under the 50 ps limit. These figures are of an
unfinished route, whose open markers include shorts on the nets they
time.

Not run in this session
-----------------------

The top's full detailed route, swaps, final stages, GDS, views,
sign-off and flat timing, the top's A1 and a whole ``make signoff``.

CI
--

``.ci/run`` in a clean clone of b5f901e, empty HOME, ``THREADS=2``: 15
passed, 0 failed (about 25 minutes). Later commits change documents and
records only.
