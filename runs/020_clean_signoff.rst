One ``make signoff`` from an empty build folder
================================================

This run is the first whole ``make signoff`` from a clean checkout: a
fresh clone of 180c328 (RTL of 9bfa8b2, the frozen RTL with its one
recorded change; synthesis of 816df67) with ``build/`` a link to an
empty folder, started at 14:07 with::

  make signoff THREADS=9 SIGNOFF_JOBS=6

It built the slice to its GDS and views beside the top's front end, ran
the slice's sign-off beside the top's back end, and then the top's
sign-off beside the project's own checks. The top's detailed route ran
one pass (``TOP_ROUTE_PASSES`` unset, so 1), as the README describes,
and no repair after it.

Slice
-----

Every stage gave the figures of run 019 again, to the tenth of a
picosecond, so the slice's flow repeats on the same inputs at a pinned
thread count (here 9 threads against 6 in run 019).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold SS / FF (ps)
     - cells
     - utilization
     - time
   * - synthesis
     -
     -
     - 31,333 (4,308 flops, SLVT 20.7%)
     -
     -
   * - placement
     - +120.8
     - -6.8 (before the tree)
     - 30,327
     - 51.8%
     -
   * - clock tree
     - +94.8
     - +28.3 / +9.4
     - 33,445
     - 54.7%
     - 2.3 min
   * - global route
     - +71.5
     - +32.8 / +12.0
     - 33,665
     - 54.8%
     - 6.0 min
   * - detailed route
     - +95.0
     - +31.5 / +8.6
     - 33,665
     - 54.8%
     - 38.4 min, 0 violations
   * - final
     - +95.0
     - +31.5 / +8.6
     - 33,665, 4,421 um2
     - 54.8%
     - 1.6 min

The stage figures come from flow sessions that load the slow and the
fast corner together, where sign-off loads one corner a session. The
final row equals the slice's sign-off figures.

From the final stage's report::

  Clock at ss: latency 173.8 to 184.7 ps, mean 179.8 ps; port registers within 4.7 ps of the mean
  Clock at ff: latency 104.6 to 112.3 ps, mean 108.0 ps; port registers within 4.2 ps of the mean
  Clock pin slew at the slow corner at most 28.7 ps (u_connstate/u_state.u_ram/clk)
  Spare cells 960, 2.75% of 34963 instances

The slice's sign-off (``build/flow/signoff/rxe_slice.txt``) passed::

  PASS  faults       8 of 8 items passed, 475 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_latency_cycles=11 synth_cells=31333 die_area_um2=12461 core_area_um2=11977
    cell_area_um2=4421 wire_length_um=1.6471e+05 power_mw=30.587 period_ns=1
    setup_slack_ns=0.095002 hold_slack_ns=0.008554 timed_endpoints=18150 exceptions=4
    excepted_endpoints=0
  SIGNOFF PASS rxe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with these notes among others: the deck ran on 36 of the die's 140
windows, 15,410 markers lie in 13 rules that stock blocks break too and
are not judged, mutant 91 (``u_tagcheck.check_tail`` stuck at 1)
survives, and 29 of 13,236 compare points of the RTL check rest on
20,000 random cycles rather than a proof.

Top
---

The top's front end and tree gave run 019's figures again. Its single
detailed-route pass is the first of this RTL to finish.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold SS / FF (ps)
     - cells
     - utilization (outside the slices)
     - time
   * - synthesis
     -
     -
     - 45,444 (16,435 flops, SLVT 15.2%), 7,879 um2
     -
     -
   * - placement
     - +13.7
     - +7.0
     - 47,836, 9,424 um2
     - 76.9% (47.6%)
     -
   * - clock tree
     - +6.8
     - +8.9 / +4.6
     - 56,018, 10,562 um2
     - 78.2% (50.5%)
     - 40.0 min
   * - global route
     - +16.4
     - +2.3 / -5.7
     - 57,119, 10,647 um2
     - 78.3% (50.7%)
     - 11.7 min, no overflow
   * - detailed route, one pass
     - +34.5
     - -3.1 / -12.5 (TNS -881.3 ps at FF)
     - 57,119
     - 78.3% (50.7%)
     - 87.6 min (82 in the router), 26,934 violations
   * - final, GDS and views
     - +34.5
     - -3.1 / -12.5
     - 57,119
     - 78.3% (50.7%)
     - 4.2 min final, 0.6 min GDS, 4.5 min views

The stage figures come from flow sessions that load the slow and the
fast corner together and leave out hold between ``clk_core`` and
``clk_cfg``, so they are not sign-off figures. Read one corner a
session, the tree database gives setup -91.8 ps at SS and the routed
database hold -177.5 ps (see the last sections).

The repair after routing is left out after a single pass
(``Repair left out after a detailed route of 1 passes``). From the final
stage's report::

  Slew, capacitance and fanout violations: 203
  Clock at ss: latency 412.0 to 552.7 ps, mean 480.8 ps; port registers within 39.7 ps of the mean
  Clock at ff: latency 245.2 to 359.4 ps, mean 288.7 ps; port registers within 27.5 ps of the mean
  Clock pin slew at the slow corner at most 117.7 ps (u_merge/g_slice[3].u_skid.waiting_inverted[0][158]$_DFFE_PP_/CLK)
  Spare cells 1488, 2.26% of 65721 instances

The router's count after its pass, by layer::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    349      0    828      0    169      0     92      0
  EOL                  0    878      0    132      0    208      0     81      0     21      0     12
  Metal Spacing      161    702      0   1068      0    778      0    745      0    189      0     55
  Recheck             27   3859      0   2383      0   1108      0    455      0    151      0     18
  Short                0   1472     94    691     31    610    135    768     38    361     19     80
  eolKeepOut           0   5952      0    563      0   1099      0    405      0    108      0     39

A count of ``11_route_drc.rpt`` in 20 um bins (by the centre of each
marker) puts 23,303 of them (87%) in the top's own logic, south-west of
the notch (x 0 to 140 um, y 0 to 220 um), with up to 1,130 a bin there.
The densest bins are at x 80 to 120 um, y 20 to 40 um (1,130 and 907),
where the completion unit's register file and its gated trees stand,
and at x 20 to 40 um, y 60 to 80 um (1,065). The strip east of the
north-west slices (x 120 to 140 um) holds up to 206 a bin, the channel
between slices 2 and 3 (y 100 to 120 um) 52 to 260, and the slices' own
areas almost none.

Clock slew at the top
---------------------

A read of the tree database (``9_cts.odb``, one corner a session, wires
estimated from placement) at TT finds 20 of 16,535 clock pins over the
60 ps limit. The worst are behind a few tree buffers of the merge unit's
gated trees whose nets span 33 x 97 um or 109 x 26 um with six to nine
loads (up to 107.8 ps at one far flop each), and the clock pin of slice
0 (79.6 ps). The buffer that drives slice 0's clock pin is placed at the
pin and legalized 68 um east to x 137 um, since the 4.3 um channel
between slices 0 and 1 has no rows; the 8.1 um channel between slices 2
and 3 has rows, and slice 2's buffer stands 2.5 um from its pin.
``repair_clock_nets -max_wire_length 40`` on the tree database, as a
trial outside the flow, left one pin over 60 ps at TT (slice 0's) but
spread the latency at SS from 499 to 724 ps to 484 to 884 ps and moved
the port registers from 43 to 135 ps off the mean; it was not taken
into the flow.

The top's sign-off
------------------

``signoff run signoff/rxe_top.toml`` (``build/flow/signoff/rxe_top.txt``)
on the final database, item by item:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, design, coverage, bench, grid, parasitics,
       corners, macros, exceptions, sdc, mutants
     - pass
   * - structure, crossings, equiv, rtl, power, ir, gatesim, constrained
     - pass, and fail only because their rows of run 018 were still in
       ``signoff/pending`` (``nothing fails under the pending row``); the
       rows are removed. The tree-stage fault of run 018 (fixed in
       13243a5) is gone: structure no longer finds an undriven clock
       pin, and gatesim passes every item but the stale row.
   * - ir
     - 1.07% (VDD) and 1.04% (VSS) against 2%
   * - electrical (open)
     - slew over 0.32 ns on 184 pins at SS (worst 0.444 ns), 1 at TT, 20
       at FF, in both modes: no repair after the single route pass
   * - slack (open)
     - setup met in both modes at every corner; hold misses at every
       corner: func -177.5 ps at SS (325 endpoints, worst ``scan_in`` to
       the first scan flop, a clk_cfg register), -116.8 ps at TT, -96.2
       ps at FF (547); output hold -105.0 ps on the five AXI4-Lite
       handshake outputs; shift -212.1 ps at SS (410), -128.8 ps at FF
       (632)
   * - clocks (open)
     - clock pin slew 112.6 ps at TT on a skid waiting-word flop, 9 of
       16,528 pins over 60 ps
   * - lvs (open)
     - 1,077 shorts
   * - routing (open)
     - 39 of 43 rule items fail, 16,444 markers (M2 end-of-line keep-out
       5,892, shorts on M2 to M6 3,703)
   * - drc (open)
     - the deck ran on 256 of the die's 1,276 windows in 90 minutes; 18
       of 21 items fail with 1,814 judged markers (M4 bends 425, V4
       spacing 393, M4 spacing 346 and 290), 462 of them at x 80 to 120
       um, y 0 to 50 um, around the completion unit's register file;
       93,173 markers in 15 rules that stock blocks break too are not
       judged
   * - levels, goals, faults
     - pass (faults 2 of 2: the two four-state reset faults)
   * - record (open)
     - ``runs/signoff.csv`` has no row for the top, since no top run
       has passed

The run ended::

  SIGNOFF FAIL rxe_top (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure,
    crossings, power, ir, constrained; open: routing, drc, lvs, slack, clocks, electrical,
    record; not applicable: frozen, antenna, rebuilt

and ``make signoff`` took 302 minutes (14:07 to 19:09) and ended with
its summary::

  PASS rxe_slice.build
  PASS rxe_slice.signoff
  PASS rxe_top.build
  FAIL own-checks, see build/flow/signoff/own-checks.log
  FAIL rxe_top.signoff, see build/flow/signoff/rxe_top.signoff.log

The mutant survivors it names are 1 (``u_slice1.u_aligner.second_seen_next``
stuck at 1), 23 (a pop select bit of a skid inverted), 101
(``u_slice2.u_compactor.page_edge`` term stuck at 0) and 105
(``u_slice2.u_tagcheck.active`` stuck at 1).

The own checks (``build/flow/signoff/own/summary.txt``)::

  PASS scan-flush
  PASS scan-flush-top
  PASS xreset
  PASS floorplan
  FAIL final
  FAIL flat

The top's scan flush passes through all of its and its slices' flops,
where run 018's failed with 122 of 256 bits wrong. ``check-final`` fails
the slice's utilization (54.8% against 52% within one point) and the
top's port registers (39.7 ps on clk_core and 41.5 ps on clk_cfg at SS,
27.5 and 24.2 ps at FF, against the project's 10 ps) and passes the rest:
SLVT 14.5% and 9.0%, spares 2.75% and 2.26%, spare flops on the tree and
chain, the top's channels (widest 10.80 um) and the insertion delays.
Flat timing::

  Flat rxe_top func ss: setup WNS 3.3 ps, TNS 0.0 ps; hold WNS -170.0 ps, TNS -18470.9 ps
  Flat rxe_top func ff: setup WNS 158.7 ps, TNS 0.0 ps; hold WNS -96.2 ps, TNS -8479.9 ps
  Flat rxe_top shift ss: setup WNS 903.2 ps, TNS 0.0 ps; hold WNS 15.9 ps, TNS 0.0 ps
  Flat rxe_top shift ff: setup WNS 950.8 ps, TNS 0.0 ps; hold WNS -6.5 ps, TNS -27.1 ps

Hold into clk_cfg: the flow against sign-off
--------------------------------------------

The flow's route stage read hold as -3.1 ps (SS) and -12.5 ps (FF);
sign-off read -177.5 ps and -96.2 ps. The flow's stages load both
corners in one session. In the route stage's hold report, the root
buffer of clk_cfg's tree (``clkbuf_0_clk_cfg``) stands at 271.5 ps on
one path's launch side and at 516.8 ps on a capture side, and at 538 ps
in sign-off's report at SS: the generated clock's latency up to its gate
mixes the corners. The project's load script with only one corner
loaded, the final database and the route stage's SPEF
(``analysis`` session, not a flow stage) read::

  ONE CORNER ss: hold worst -177.5 ps, setup worst 19.7 ps
  ONE CORNER ff: hold worst -96.2 ps, setup worst 169.2 ps

the same as sign-off, on the same paths (``scan_in`` to
``u_regs/ctx_data[4]``, and ``u_pfl/window_done`` to
``u_regs/pfl_busy``). So the flow's hold repair, in the tree and route
stages, never sees these misses.

A trial outside the flow repaired hold one corner a session on the tree
database (``9_cts.odb``, placement parasitics, scan enable and test
mode free as in the tree stage, ``-hold_margin 10 -max_utilization
70``)::

  BEFORE ss: hold -168.8 ps, TNS -9713.4 ps, setup -91.8 ps
  Inserted 530 hold buffers.
  AFTER ss: hold 5.6 ps, TNS 0.0 ps, setup -90.2 ps
  BEFORE ff: hold -67.6 ps, TNS -18986.5 ps, setup 142.4 ps
  Inserted 1960 hold buffers.
  AFTER ff: hold 9.2 ps, TNS 0.0 ps, setup 80.5 ps

and the slow corner then read setup -258.6 ps with the functional case
analysis in place, since the fast corner's session does not see the
slow corner's setup. With one corner loaded the tree database also reads
setup -91.8 ps at SS where the tree stage's two-corner report read
+6.8 ps; the routed database reads +19.7 ps with one corner. The fix
for the flow is not settled by this trial and is not made.

RTL freeze, measured
--------------------

The RTL frozen at 39710f4 (run 017), with the one change of 9bfa8b2
whose reason is in its commit, measures in this run:

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - routed cells
     - ``SKID_DEPTH``
     - area
     - utilization
   * - slice
     - 31,333 (4,308 flops)
     - 33,665
     - 2
     - die 132.62 x 93.96 um (12,461 um2), core 11,977 um2, 4,421 um2 of
       cells
     - 51.8% placed, 54.8% final
   * - top
     - 45,444 (16,435 flops)
     - 57,119
     - 2
     - L outline 282.96 x 434.16 um with a 141.48 x 217.08 um notch
       (92,138 um2; bounding box 122,850 um2), core 89,058 um2, 10,647
       um2 of own cells
     - 78.3% of the core, 50.7% outside the slices

Four slices and the top hold about 192,000 placed cells (4 x 33,665 +
57,119).
