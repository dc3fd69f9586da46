Run 032: the top of the current RTL routed, and a timing ECO after the route
===========================================================================

The machine was kept, so the build folder held run 031's top of 998cf0f
at global route (``10_grt.odb``, flow of 49163ac). Later commits up to
e788674 changed only change A's ECO scripts and the documents, so the
route started from that database.

Detailed route
--------------

``make build/flow/rxe_top/11_route.odb THREADS=14`` (21:31 to 00:50 UTC)
ended with no violations after eight passes, in 3 hours 19 minutes
(``Stage took 11934.81 s``), 34.0 GB at its peak::

   [INFO DRT-0195] Start 7th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 23:35:39, elapsed time = 03:14:49, memory = 28187.71 (MB), peak = 34035.93 (MB)
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - pass
     - violations left
     - time
     - run 030's pass (earlier RTL, 12 threads)
   * - 1
     - 24,541
     - 32.0 min
     - 25,192 in 21.6 min
   * - 2
     - 3,422
     - 46.6 min
     - 3,306 in 35.4 min
   * - 3
     - 2,089
     - 32.7 min
     - 2,132 in 25.4 min
   * - 4
     - 331
     - 27.5 min
     - 267 in 23.3 min
   * - 5
     - 129
     - 19.3 min
     - 86 in 13.9 min
   * - 6
     - 113
     - 14.5 min
     - 39 in 44.0 min
   * - 7
     - 16
     - 12.5 min
     - 22 in 28.9 min
   * - 8
     - 0
     - 9.7 min
     - 12 in 24.2 min

The first five passes each took longer than run 030's at 12 threads;
the last three ended sooner, and the route as a whole took an hour less.

``11_route.txt`` against global route (``10_grt.txt``, run 031), at SS::

  Slow corner: WNS -35.5 ps, TNS -83.8 ps; worst hold 15.7 ps       (grt: WNS -1.3 ps, hold 28.7 ps)
  Slew, capacitance and fanout violations: 3                         (grt: 0)
  Clock at ss: latency 536.9 to 659.3 ps, mean 579.3 ps; port registers within 26.0 ps of the mean
                                                                     (grt: 595.6 to 699.8, mean 618.2, 13.1 ps)
  Divided clock at ss: clk_cfg mean 578.1 ps, -1.2 ps from clk_core's mean, budget 12 ps   (grt: 9.2 ps)
  Clock pin slew at the slow corner at most 53.6 ps                  (grt: 50.3 ps)

The swaps (``12_repair``, 62 swaps in six sessions)::

  Before swaps, func ss: hold 15.7 ps, hold TNS 0.0 ps, WNS -35.5 ps, TNS -83.8 ps
  After swaps, func ss: hold 15.7 ps, hold TNS 0.0 ps, WNS -35.5 ps, TNS -83.8 ps, 2 swaps
  Before swaps, func ff: hold -26.8 ps, hold TNS -1484.4 ps, WNS 159.4 ps, TNS 0.0 ps
  After swaps, func ff: hold -22.2 ps, hold TNS -1413.6 ps, WNS 159.4 ps, TNS 0.0 ps, 60 swaps
  After swaps, shift ff: hold -22.2 ps, hold TNS -1413.6 ps, WNS 962.0 ps, TNS 0.0 ps, 0 swaps
  After swaps, func tt: hold 8.9 ps, hold TNS 0.0 ps, WNS 99.7 ps, TNS 0.0 ps, 0 swaps
  After swaps, shift ss: hold 15.7 ps, hold TNS 0.0 ps, WNS 926.6 ps, TNS 0.0 ps, 0 swaps

Two classes of miss, both from wires that the detailed route made
slower than global route's estimate:

- FF hold at slice 0's payload pins (``pay0_data[*]``, ``pay0_last``:
  -22.2 ps worst after the swaps). Slice 0's clock input hangs behind
  ``clkbuf_leaf_12_clk_core`` at (40.2, 223.6) um, whose net runs 147 um
  (104 um of it on M7) to ``clkbuf_u_slice013510`` beside the slice's
  clock pin at (69.7, 333.5) um: 35.3 fF of wire, 74.8 ps for the leaf
  and 74.9 ps for the buffer behind it at FF. The port's input delay
  follows the merge's skid flops, whose clock arrives 35 ps later than
  slice 0's, so the input reaches the slice 22 ps too early. The setup
  slack at the same pins is +325 ps at FF.
- SS setup at five of slice 3's payload pins (``pay3_data[3]`` -35.5 ps,
  then ``[5]``, ``[1]``, ``[0]``, ``[2]``). Stream 3's pins stand on the
  notch's south edge above slice 2; each input buffer
  (``input514``, BUFx12f SLVT, at (234.4, 212.8) um) drives 166 um of
  wire, 114 um of it on M5 down the channel east of slice 2, to the pin
  at (276.2, 98.8) um: 37.4 fF, 65.3 ps of wire and a 197.9 ps slew at the
  pin, whose setup the slice view prices by that slew.

Neither can be mended by a threshold swap, which keeps every outline.

Timing ECO after the swaps
--------------------------

``flow/timing_eco.tcl`` (stage ``12_eco``, 4a497fa) runs in three
one-corner sessions and a Python step:

- at SS, it lists the setup misses at a slice input on a two-pin net (5);
- ``flow/timing_eco_midpoints.py`` follows each net's routed wire from
  its driver and places a repeater (BUFx12f SLVT) half-way, or at the
  nearest point along the wire clear of the slices by 1 um;
- at FF, it inserts those repeaters, then BUFx2 RVT delay buffers at each
  hold miss's endpoint, one a round for up to six rounds, where the
  endpoint's FF setup slack is over 150 ps, and legalizes the new cells
  with every routed cell locked;
- at SS, it takes the wires off each changed net, routes them in a
  plain global route and a detailed route, and extracts.

Its first attempt stopped in legalization (DPL-0036: no site for 11 of
287 buffers beside slice 0's pins within the default search window);
the window is now 80 um each way. The second listing crashed in
OpenSTA (signal 11 in ``sta::Path::vertex``) because it read slacks
while it held path objects; it now keeps only their pins, as the swap
stage does. The third named the new nets by the names it gave, which the
insertion numbers; it now reads each new net from the load pin. Then::

  Repeater on net514 (-35.5 ps at u_slice3/pay_data[3]): wire 166.3 um, at 0.50 of it, 281.82 176.64 um
  Repeater on net536 (-15.3 ps at u_slice3/pay_data[5]): wire 163.3 um, at 0.50 of it, 279.44 177.10 um
  Repeater on net492 (-13.5 ps at u_slice3/pay_data[1]): wire 159.5 um, at 0.50 of it, 277.84 177.54 um
  Repeater on net453 (-10.9 ps at u_slice3/pay_data[0]): wire 163.7 um, at 0.50 of it, 280.08 177.65 um
  Repeater on net503 (-8.5 ps at u_slice3/pay_data[2]): wire 156.7 um, at 0.30 of it, 277.20 207.92 um
  Before insert, func ff: hold -22.2 ps, hold TNS -1413.6 ps, WNS 159.4 ps, TNS 0.0 ps
  Repeaters inserted: 5
  Hold buffers inserted: 287
  Nets to route again: 444
  After insert, before the route, func ff: hold 5.3 ps, hold TNS 0.0 ps, WNS 159.4 ps, TNS 0.0 ps

The figures after the insertion leave the new wires out; the route
step extracts them.

The ECO route of those 444 nets (14 threads) met DRT-1231 on an
untouched scan-enable pin in its first pass
(``u_merge/g_slice[0].u_skid.g_slot[2].g_lane[0].stored_data[27]$_DFFE_PP_/SE``);
``flow/route_retry.tcl`` took that net's wires off and started again.
The retry's first pass covered the whole die in 28.5 minutes and left
3,706 violations, the second 3,383 in 25.1 minutes (32.9 GB and 34.9 GB
at their peaks). That pace would not end inside the session, and it was
stopped. A count on the inserted database found 291 M2 pieces of 90
nets that the ECO did not touch lying over the 292 new cells.
``flow/timing_eco_clear.py`` now adds those nets to the ones routed
again::

  Nets whose M1 or M2 wires cross the 292 new cells: 90, 291 pieces; nets to route again: 534

The second attempt (``make build/flow/rxe_top/12_eco.odb THREADS=14``) met the same DRT-1231 and retried; half-way through its first pass it read 2,162 violations and at 60% 2,220, where the first attempt read 2,203 and 2,254, so the crossing nets are not the main cause of the violations, whose cause is not found. It was stopped there. No final database, GDS, views or sign-off of the ECO top exist.

Picture
-------

``doc/rxe_top_route.png`` is drawn from this run's ``11_route.odb`` by the
commands of ``make doc/rxe_top_route.png``, run by hand since make would
have rebuilt ``13_final`` from the new ECO stage first.
``doc/rxe_top_layout.png`` is still run 028's final top.

Also in this run
----------------

- The top's ``15_views`` stage, run for the first time on this flow,
  stopped at ``view_clock_slew``, which only the slice's settings held.
  The top's settings have a Views section now, and the view keys of the
  top's A0 and A1 read it. The slice A1's view key still does not read
  the slice's Views section, although the slice A0's does.
- ``make top-a1-synth THREADS=1`` synthesized the top of A1's RTL, and
  change B's script (``eco/change_b/eco.py``) ran on a copy of run 031's
  ``10_grt.odb``: 12 spare gates in 4 groups, 28 cuts, 28 joins, 30 nets
  to route, 67,426 instances as before.
- ``make check-sta-corners`` on this machine's OpenROAD 26Q2 still gives
  the mixed figures of the ``flow_two_corner_timing`` row (1 passed).

Not run in this session
-----------------------

The top's final stages, GDS, views and sign-off after the ECO, the top's
flat timing, the top's A1 and a whole ``make signoff``.

CI
--

``.ci/run`` in a clean clone of 4a497fa, empty HOME, ``THREADS=3``: 15
passed, 0 failed (about 17 minutes).
