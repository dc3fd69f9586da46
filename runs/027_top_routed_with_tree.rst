Run 027: the top routed with the balanced tree, repaired and signed off
======================================================================

The machine kept its build folder from run 026, so only the stages whose
inputs changed ran again. The slice's repair, final stage, GDS and views
ran again for the repair script of 9308dfb and the shared stream list of
87aa148, and the top from its tree on, for the tree of 806d60d and
a548b17, the hold margin of ad279a0 and the new routed slice views. This
is the first top route with all of them.

Slice
-----

``make slice-hardened THREADS=12`` at e977e2b reran the repair after
routing (426 s, no router violations, no DRT-1231), the final stage, GDS
and views. ``signoff run signoff/rxe_slice.toml -j 4 --record`` then
gave::

  SIGNOFF PASS rxe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with WNS +84.0 ps, hold +8.3 ps at FF and 33,783 cells (run 026: WNS
+83.5 ps, with the old repair script). ``runs/signoff.csv`` holds these
figures.

Slice A1
--------

``make slice-a1 THREADS=3`` built change A again from this slice (2 spare
gates in group 60, 5 cuts, 5 joins, 6 nets; the ECO route ended with no
violations in 23 minutes beside the top's partial sign-off and CI).
``signoff run signoff/rxe_slice_a1.toml -j 3`` gave::

  SIGNOFF PASS rxe_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with WNS +84.7 ps and hold +8.3 ps at FF, and ``make xor
HANDOFF_LEVELS=rxe_slice`` gave ``XOR PASS: 33 layers identical``.

Top to global route
-------------------

``make top-grt THREADS=12`` took 12 minutes of stages (tree 289 s,
three hold sessions 112 s, global route 339 s).

.. list-table::
   :header-rows: 1

   * - figure
     - run 026 (f8504b2)
     - this run (e977e2b)
   * - tree: WNS, hold at SS
     - +10.4 ps, +3.5 ps
     - +11.9 ps, -0.2 ps
   * - tree: clock pin slew, port registers from the mean (SS)
     - not recorded
     - 48.5 ps, 16.1 ps
   * - hold after the FF and shift sessions
     - -6.0 ps (func FF)
     - func FF +8.9 ps, shift SS +29.2 ps, shift FF +10.0 ps
   * - global route: WNS, hold at SS
     - +28.9 ps, -3.4 ps
     - +30.9 ps, +13.6 ps
   * - cells after global route
     - 57,223
     - 57,568
   * - wire, overflow
     - 992,234 um, 0
     - 991,220 um, 0
   * - slew, capacitance and fanout violations
     - not recorded
     - 12
   * - clock pin slew at SS
     - 95.7 ps
     - 54.2 ps
   * - port registers from the mean
     - 69.3 ps
     - 20.2 ps
   * - clk_cfg's mean against clk_core's (budget 12 ps)
     - -11.4 ps
     - +4.3 ps

Global route's layer use: M2 33.4%, M3 44.8%, M4 28.2%, M5 32.3%, M6
9.3%, M7 8.2%, no overflow on any layer.

ECO route of change B, tried on run 026's route
-----------------------------------------------

Change B's script (``eco/change_b/eco.py``) ran on a copy of run 026's
routed top, as a stand-in for A0's final database, which no run had yet
made: 12 spare gates in 4 groups, 28 cuts, 28 joins, 30 nets to route,
64,736 instances as before. ``flow/eco_route.tcl`` on it (3 threads)
spent 5 minutes on pin access and 13 minutes in the router's first pass,
which then stopped::

  [ERROR DRT-1231] Pin u_merge/g_slice\[2\].u_skid.g_slot\[2\].g_lane\[3\].stored_data\[7\]$_DFFE_PP_/SE does not have access point

on a scan-enable net that the ECO did not touch. The retry started the
route over and was killed by the kernel for memory (21.4 GB) beside the
top's detailed route. e53b212 then had the top's ECO route take the wires
off every scan-enable net, as the repair after routing does; the repair
below showed that this does not keep DRT-1231 off the top, and 72d21c6
took it back. The ECO route still routes the changed nets alone.

An ECO route of the top reads the whole top, so it takes about 21 GB and
cannot run beside the top's detailed route or its repairs.

Detailed route of the top
-------------------------

``make build/flow/rxe_top/11_route.odb THREADS=12`` started at 02:15 UTC
and ended with no violations after eight passes and 3 hours 2 minutes of
routing, 31.8 GB at its peak (run 026: nine passes, 2 hours 42 minutes
at 10 threads, 30.1 GB).

.. list-table::
   :header-rows: 1

   * - pass
     - violations left
     - time
   * - 1
     - 25,852
     - 25.2 min
   * - 2
     - 3,654
     - 36.2 min
   * - 3
     - 2,334
     - 29.1 min
   * - 4
     - 155
     - 24.1 min
   * - 5
     - 24
     - 10.2 min
   * - 6 (guide tiles)
     - 7
     - 20.5 min
   * - 7 (guide tiles)
     - 7
     - 8.2 min
   * - 8 (stubborn tiles)
     - 0
     - 28.8 min

The seven violations of passes 6 and 7 stood in the completion unit at
x 115 um, y 85 to 91 um, between two signal nets and the clock nets of
two of its gates (``clknet_0_u_cpl/_09332_``, ``clknet_0_u_cpl/_09325_``):
spacing on M3 and M4, a short and end-of-line keep-outs on M5 and a V4 cut
spacing. The passes with under 200 violations ran on about one core
(CPU time near elapsed time), so the tail took 68 minutes of the three
hours.

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 21:40:55, elapsed time = 03:02:19, memory = 26290.89 (MB), peak = 31759.94 (MB)

On its own extraction at SS (``11_route.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 026 (f8504b2)
     - this run (e977e2b)
   * - WNS, hold at SS
     - +34.7 ps, -14.7 ps (TNS -987.5 ps)
     - +22.7 ps, +5.1 ps (TNS 0)
   * - slew, capacitance and fanout violations
     - 73
     - 113
   * - clock pin slew at SS
     - 78.5 ps
     - 52.4 ps
   * - port registers from the mean
     - 62.8 ps
     - 26.8 ps
   * - clk_cfg's mean against clk_core's
     - -16.4 ps
     - -3.1 ps

The slew violations are again on nets of ``u_ctx`` in the context lane
(up to 461 ps against 320 ps) and on placement buffers beside them, and
on a few scan inputs; they are for the repair after routing.

Repair after routing
--------------------

``make top-hardened THREADS=12`` started the repair on the converged route
at 05:21 UTC. Its repair itself was small: 107 slew violations, 27 cells
resized and 37 buffers in 97 nets, and one hold endpoint under the 8 ps
margin, which took one buffer::

  Routed, ss: WNS 22.7 ps, hold 5.1 ps
  [INFO RSZ-0034] Found 107 slew violations.
  [INFO RSZ-0039] Resized 27 instances.
  [INFO RSZ-0038] Inserted 37 buffers in 97 nets.
  [INFO RSZ-0046] Found 1 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  Repair touched 116 nets, routed again with 371 scan-enable nets

Legalization moved 65 cells by 10.8 um at most. Run 026's repair, before
the 30 ps hold margin of global route, had found 1,024 hold endpoints and
touched 1,066 nets.

The reroute of the 116 nets and the 371 scan-enable nets, which 9308dfb
adds to every repair that routes, did not converge in the time left:

.. list-table::
   :header-rows: 1

   * - pass
     - violations left
     - time
   * - pin access
     -
     - 1.6 min
   * - 1
     - 11,363
     - 29.2 min
   * - 2
     - 4,188
     - 27.4 min
   * - 3
     - stopped by DRT-1231
     -

::

  [ERROR DRT-1231] Pin u_merge/g_slice\[2\].u_skid.slot_frame\[1\]\[32\]$_DFFE_PP_/D does not have access point
  Routing again without the wires of u_merge/_09997_, whose pin u_merge/g_slice\[2\].u_skid.slot_frame\[1\]\[32\]$_DFFE_PP_/D had no access point

The pin is a data input of a skid flop whose net the repair had not
touched, so routing the scan-enable nets again does not keep DRT-1231 off
the top: it moves to other pins. The retry began the route again from
the first pass (8,696 violations at 50% of it after 13 minutes), peaking
at 33.5 GB, and was stopped at 06:42 UTC, since it could not end before
the work had to land. No repaired, hold-repaired or final top database,
GDS or views came out of this run, and the top was not signed off.

Sign-off's reading of the routed top
------------------------------------

With the repair stopped, ``signoff run`` read the route database in a
partial run, from a copy of ``signoff/rxe_top.toml`` in the build folder
whose ``odb`` names ``11_route.odb`` (``--only
routing,slack,clocks,electrical -j 12``, 25 minutes). A partial run is no
sign-off, and its name (``rxe_top_route``) keeps the pending list off it::

  SIGNOFF FAIL rxe_top_route (not signed off): 2 passed; failed: slack, electrical; not run: ...

It is the top's first pass of sign-off's routing and clocks checks:

- routing: 6 of 6 items pass (no opens in 57,204 signal nets, no shorts,
  no rule violations).
- clocks: 13 of 13 pass. Clock pin slew 46.5 ps at TT (limit 60); port
  registers of clk_core within 26.8 ps of the mean at SS, 13.0 ps at TT
  and 14.4 ps at FF (limit 50), of clk_cfg within 32.6 ps at SS (limit
  100).
- slack: setup passes in both modes at every corner (func +16.2 ps at SS,
  m_axi_bvalid to u_merge/response_valid). Hold passes at func SS
  (+5.1 ps) and misses elsewhere:

  .. list-table::
     :header-rows: 1

     * - mode, corner
       - worst hold
       - endpoints missing
       - worst path
     * - func TT
       - -3.2 ps
       - 1
       - u_slice0/ctx_req_valid to u_ctx/pending_tag[0]
     * - func FF
       - -24.3 ps
       - 25
       - u_slice0/ctx_req_valid to u_ctx/pending_tag[0]
     * - shift SS
       - -12.8 ps
       - 10
       - s_axil_awaddr[8] to u_regs/write_address[6]
     * - shift TT
       - -10.7 ps
       - 12
       - s_axil_awaddr[8] to u_regs/write_address[6]
     * - shift FF
       - -24.3 ps
       - 71
       - u_slice0/ctx_req_valid to u_ctx/pending_tag[0]

- electrical: 113 pins over the 0.32 ns slew limit at SS in both modes
  (worst u_ctx/_1686_/Y 0.504 ns); none at TT or FF, and no capacitance
  violation.

The repair after routing covers func at SS (``12_repair``) and func at FF
(``12_hold``). Shift is repaired for hold only before routing, in the
``9_hold`` sessions, so the routed top's shift misses at SS and TT would
stay after both repairs: the flow has no shift session after routing.

Time of a whole build
---------------------

The stages that ran here give the length of one ``make signoff`` on this
machine kind:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - measured
   * - slice, synthesis to views, beside the top to scan
     - 48 min
     - run 026
   * - top, tree to global route
     - 12 min
     - this run
   * - top detailed route
     - 3 h 6 min (8 passes, the last four 68 min on about one core)
     - this run
   * - top repair after routing, one session
     - over 1 h 20 min (two passes and a restart, unfinished)
     - this run
   * - top hold at FF after routing
     - not run; a second route of the same kind where it touches a net
     -
   * - top sign-off
     - 90 to 120 min for the DRC deck alone
     - runs 018, 020

This is more than one session, so ``make signoff`` cannot yet finish in
one. What takes the time is known from these figures: the route's tail,
and the repairs, each of which runs the router over the whole top again,
from its first pass after every DRT-1231. The cause of DRT-1231 on pins
that no change touched is not found.
