Run 028: the top repaired before its one route, and threshold swaps after it
============================================================================

The machine kept its build folder from run 027. Run 027's repair after
routing could not end in a session: the router passes over the whole die
after any change, so 116 repaired nets cost the same two 28-minute passes
as a route from the guides, and DRT-1231 on an untouched pin then started
it over. This run reads run 027's routed top against its global route and
placement estimates, moves every repair that adds or moves a cell before
the detailed route, and leaves only threshold swaps after it (075effb).

Run 027's route read against its estimates
------------------------------------------

All figures in this section come from one-corner sessions on run 027's
databases (``10_grt.odb`` before its detailed route, ``11_route.odb`` and
``11_route.spef`` after it) and from sign-off's per-endpoint timing of
run 027's partial run (``timing/MODE/CORNER/sta.tsv``). The flow's own
extraction and sign-off's gave the same worst hold at FF (-24.258 ps).

Hold at FF, routed against global route parasitics, over the 31,686
endpoints that both list (routed minus global route):

.. list-table::
   :header-rows: 1

   * - quantile
     - func
     - shift
   * - 0.1%
     - -23.1 ps
     - -22.4 ps
   * - 1%
     - -12.9 ps
     - -12.1 ps
   * - 5%
     - -6.2 ps
     - -6.2 ps
   * - median
     - -0.4 ps
     - -0.4 ps

The largest losses are u_merge's slice 2 skid inputs (-36.3 ps) and
``u_ctx/pending_tag[0]`` (-30.9 ps, +6.7 ps on global route, -24.3 ps
routed). The latter's capture clock ends in a leaf buffer 148 um from
its driver on M5 (``net12734``, from ``wire12734`` at y 180 um to
``clkbuf_leaf_93_clk_core_regs`` at y 330 um), 80 ps at FF after the
route. Placement parasitics were further off: the same endpoint read
+10.6 ps, the completion unit's slice 3 inputs +11.6 ps (routed
-10.4 ps). Of run 027's endpoints, 254 lay under 10 ps at FF on global
route parasitics, 769 under 12 ps, 2,421 under 15 ps and 12,700 under
20 ps; three, two, one and one at or over these margins failed after the
route.

Slew at SS: the 113 pins over 320 ps after the route read 201 to 327 ps
on global route parasitics, a ratio of 1.00 to 1.79 (median 1.24). The
largest ratios are on long two-pin nets: placement buffers (BUFx2) that
drive 200 to 240 um, and the 95 um response lines from ``u_ctx``
(OAI22x1) to slice 1's ``ctx_rsp_data`` pins, which run side by side on
M5 and M7 over their whole length. Counted on global route parasitics at
SS, 933 pins lie over 256 ps, 2,370 over 224 ps, 9,759 over 200 ps and
21,666 over 176 ps.

Shift mode in the flow and in sign-off. Sign-off's shift sessions list
hold misses on the D pins of u_regs's flops (``s_axil_awaddr[8]`` to
``u_regs/write_address[6]``: -13.0 ps at FF), which no flow session saw.
A session with the flow's views said ``Path is unconstrained`` for that
D pin in shift mode, with or without the scan enable's case analysis,
with on-chip variation and with the gated-clock and recovery checks on.
Sign-off reads the kit's SEQ views with one line gone in each clock gate:
the ``when : "(ENA) + (!ENA * SE)"`` of its CLK-to-GCLK fall arc. The
same session with such views found the path and the -13.0 ps.
``flow/gate_liberty.py`` writes such views from the kit's and the top's
hold, repair and swap sessions read them (``flow/gate_arcs.tcl``).

The flow change (075effb)
-------------------------

- ``flow/grt_repair.tcl``, sessions of one corner and mode on global
  route parasitics after the global route stage: func SS (slew with a
  30% margin, hold 10 ps), func FF (hold 15 ps), shift FF (hold 15 ps),
  shift SS (hold 10 ps), and last func SS again (slew, setup with the
  40 ps margin, hold). Each routes globally afresh, repairs, legalizes
  and routes globally again for its figures.
- The resizer brings a changed net's parasitics up to date by routing it
  globally again. With 13,024 FF endpoints under a 20 ps margin the
  first attempt ran over 20 minutes without a first progress line. With
  ``est::set_parasitics_src placement`` after the global route's
  estimate, untouched nets keep their global route parasitics and new
  nets take placement estimates, and a trial of that repair ended in
  57 s (11,680 buffers, which is why the margin is 15 ps and not 20).
- ``flow/swap.tcl`` after the route: the cells of the kit's three
  threshold flavours share outline and pins (their LEF differs only in
  the implant layer), so a swap leaves every wire on its pins and the
  route's extraction valid. At func SS each driver of a slew violation
  takes faster flavours while its slew falls; the session also writes
  the setup slack at SS through every free cell. The hold sessions
  (func FF, shift FF, func TT, shift TT, shift SS) give cells on failing
  paths slower flavours while that slack, less three times the hold
  gained, stays over 15 ps. Clock-tree cells, flops, clock gates, spares
  and the slices are left alone.

Threshold swaps tried on run 027's route
----------------------------------------

``flow/swap.tcl`` on a copy of run 027's route (2 threads a session):

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
     - swaps
   * - func SS (slew)
     - 113 slew violations, WNS +22.7 ps
     - 49 slew violations, WNS +22.7 ps
     - 87
   * - func FF
     - hold -24.3 ps (TNS -128.4 ps)
     - -21.4 ps (TNS -92.4 ps)
     - 26
   * - shift FF
     - -21.4 ps (TNS -601.3 ps)
     - -21.4 ps (TNS -597.9 ps)
     - 5
   * - func TT
     - +2.3 ps
     - +2.3 ps
     - 0
   * - shift TT
     - -17.2 ps (TNS -322.9 ps)
     - -17.2 ps
     - 4
   * - shift SS
     - -15.8 ps (TNS -144.7 ps)
     - -15.8 ps (TNS -144.2 ps)
     - 4

The swaps reach a few picoseconds: the worst hold paths already run
through slow cells (``u_regs``'s input buffers are RVT) or only through
flops and a hardened slice. The 49 slews left are on flop outputs and on
BUFx2 placement buffers that read 365 ps even as SLVT. What the route
leaves must therefore be small. In the first trial the session read WNS
-438.3 ps at FF after its swaps, where the same swaps made again in a
fresh session gave +177.0 ps, the figure before them; each session
therefore reads the extraction again before its closing figures.

Top to global route
-------------------

``make top-grt THREADS=12`` at 075effb (the hold sessions again for the
views of ``flow/gate_arcs.tcl``, then global route and the new
sessions):

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
     - cells added
   * - 9_hold func FF (placement)
     -
     - hold +8.9 ps
     -
   * - 9_hold shift SS (placement)
     -
     - hold +10.1 ps
     -
   * - 9_hold shift FF (placement)
     -
     - hold +10.0 ps
     -
   * - global route (as in run 027)
     -
     - WNS +36.1 ps, hold +19.2 ps (SS), 57,795 cells
     -
   * - func SS
     - hold +3.2 ps, WNS +30.1 ps
     - hold +11.4 ps, WNS +28.7 ps
     - 365 (305 slew violations under the margin)
   * - func FF
     - hold -18.4 ps
     - +9.2 ps
     - 2,377
   * - shift FF
     - +6.7 ps
     - +7.6 ps
     - 636
   * - shift SS
     - +16.3 ps
     - +16.3 ps
     - 0
   * - func SS, last
     - hold +18.9 ps, WNS +20.0 ps
     - hold +18.6 ps, WNS +28.7 ps
     - 32

The shift SS session at 9_hold now adds buffers for the paths that the
new views show (64,632 instances after it, 64,565 in run 027). The
global route at the end: WNS +28.7 ps, hold +18.6 ps at SS, 61,205
cells, 6 slew, capacitance and fanout violations, clock pin slew 55.2 ps,
port registers within 19.1 ps of the mean, clk_cfg 4.8 ps from clk_core's
mean (budget 12 ps), spare cells 2.05% of 68,718 instances.

Hold on the final global route, per mode and corner (one session each,
global route parasitics, the kit's views as ``flow/gate_arcs.tcl`` reads
them): func FF -8.3 ps (one endpoint under 0, an SRAM data pin of
``u_ctx``'s bank 1 from ``u_regs/ctx_data[101]``, behind a 50 ps
library hold time), shift FF -8.5 ps (one), func TT +20.3 ps, shift TT
+14.1 ps, shift SS +18.6 ps.

Detailed route of the top
-------------------------

``make build/flow/rxe_top/11_route.odb THREADS=12`` at b797934 started
at 09:13 UTC and ended with no violations after seven passes and 2 hours
44 minutes of routing, 32.1 GB at its peak (run 027: eight passes,
3 hours 2 minutes, 31.8 GB)::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 17:25:45, elapsed time = 02:44:11, memory = 28113.82 (MB), peak = 32090.21 (MB)

.. list-table::
   :header-rows: 1

   * - pass
     - violations left
     - time
   * - 1
     - 25,315
     - 25.2 min
   * - 2
     - 3,493
     - 38.4 min
   * - 3
     - 2,176
     - 27.4 min
   * - 4
     - 180
     - 20.6 min
   * - 5
     - 75
     - 13.5 min
   * - 6
     - 31
     - 31.0 min
   * - 7
     - 0
     - 8.1 min

On its own extraction at SS (``11_route.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 027 (e977e2b)
     - this run (b797934)
   * - WNS, hold at SS
     - +22.7 ps, +5.1 ps
     - +12.7 ps, -4.4 ps (TNS -4.4 ps)
   * - slew, capacitance and fanout violations
     - 113
     - 12
   * - clock pin slew at SS
     - 52.4 ps
     - 50.7 ps
   * - port registers from the mean
     - 26.8 ps
     - 33.6 ps
   * - clk_cfg's mean against clk_core's
     - -3.1 ps
     - -2.8 ps
   * - cells, spare share
     - 57,568
     - 61,205, spares 2.05% of 68,718 instances

Threshold swaps after the route
-------------------------------

``make build/flow/rxe_top/12_repair.odb THREADS=12`` (six sessions,
6 minutes in all; ``12_repair.txt``):

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
     - swaps
   * - func SS (slew, then hold)
     - hold -4.4 ps, WNS +12.7 ps, 12 slew violations
     - hold +7.2 ps, WNS +12.7 ps, no slew violation
     - 19 slew, 1 hold
   * - func FF
     - hold -7.5 ps (TNS -16.1 ps)
     - -4.3 ps (TNS -8.2 ps)
     - 3
   * - shift FF
     - -4.3 ps (TNS -8.2 ps)
     - -4.3 ps
     - 0
   * - func TT
     - +14.1 ps
     - +14.1 ps
     - 0
   * - shift TT
     - +14.1 ps
     - +14.1 ps
     - 0
   * - shift SS
     - +7.2 ps
     - +7.2 ps
     - 0

Two endpoints stay under 0 at FF, in both modes: ``u_ctx/pending_tag[0]``
(-4.3 ps, from ``u_slice0/ctx_req_tag[0]`` through a hold buffer and an
AO21, both RVT) and ``u_ctx/pending[0]`` (-3.9 ps, scan input from
``u_ctx/pending_tag[9]`` through two RVT hold buffers). Both capture
flops hang on ``clkbuf_leaf_93_clk_core_regs``, the leaf 148 um from its
driver that run 027 showed; no swap reaches them, and the cure is that
leaf's place in the tree, before the route.

Final stages and sign-off's partial run
---------------------------------------

``make top-hardened THREADS=12`` then wrote the final database, GDS and
views (``13_final.txt``: WNS +12.7 ps, hold +7.2 ps at SS, no slew,
capacitance or fanout violation, 61,205 cells, SLVT 9.0%, spare cells
2.05% of 68,718 instances), and ``make doc/rxe_top_layout.png`` drew
the final top from its GDS.

``signoff run`` on a copy of ``signoff/rxe_top.toml`` whose database is
``12_repair.odb`` (``--only routing,slack,clocks,electrical -j 3``)::

  PASS  routing      6 of 6 items passed, 449 s
  PASS  electrical   13 of 13 items passed, 465 s
  FAIL  slack        34 of 36 items passed, 465 s
          fail hold/func/FF: -0.004254 ns (at least 0), u_slice0/ctx_req_tag[0] to u_ctx/pending_tag[0]$_DFF_P_/D; 2 of 35024 endpoints miss, by 0.00816 ns in all
          fail hold/shift/FF: -0.004254 ns (at least 0), u_slice0/ctx_req_tag[0] to u_ctx/pending_tag[0]$_DFF_P_/D; 2 of 35024 endpoints miss, by 0.00816 ns in all

Sign-off's figures agree with the flow's swap sessions to 0.1 ps. The
worst path, as the flow's FF session reports it (``12_swap_func_ff_hold.rpt``,
clock buffers left out)::

  171.8  374.0 v u_slice0/ctx_req_tag[0] (rxe_slice)
   19.9  393.9 v u_ctx/hold16216/Y (BUFx2_ASAP7_75t_R)
   22.0  415.9 v u_ctx/_2504_/Y (AO21x1_ASAP7_75t_R)
    0.4  416.3 v u_ctx/pending_tag[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   20.5  331.9 ^ wire12734/Y (BUFx16f_ASAP7_75t_SL)
    0.1  410.8 ^ u_ctx/pending_tag[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         420.6   data required time
          -4.3   slack (VIOLATED)

The capture clock gains 79 ps between ``wire12734`` and the flop, most of
it on the 148 um leaf wire.

Whole sign-off of the final top
-------------------------------

``signoff run signoff/rxe_top.toml -j 12`` at 2bb20a8 on the final top
(``13_final.odb`` and its GDS), 21 minutes (DRC 1,252 s)::

  SIGNOFF FAIL rxe_top (not signed off): 24 passed; failed: routing, drc, lvs, clocks, electrical; open: slack, record; not applicable: frozen, antenna, rebuilt

Routing, DRC, LVS, clocks and electrical failed on one item each, the
same one: ``nothing fails under the pending row rxe_top:NAME: remove the
row``. Every check of those groups passed on the top for the first time
(run 020: 16,444 routing markers, 1,814 DRC markers, 1,077 LVS shorts).
The rows went, and the slack row now holds the two FF hold endpoints
above (-4.254 ps, 8.16 ps in all, the same in both modes). The figures
line::

  figures: ... die_area_um2=1.2285e+05 core_area_um2=1.1977e+05 cell_area_um2=10994 wire_length_um=8.6372e+05 power_mw=178.69 period_ns=1 setup_slack_ns=0.009882 hold_slack_ns=-0.004254 timed_endpoints=71454

What is open
------------

- Hold at FF, 2 endpoints, 4.3 ps: the clock leaf above, before the next
  route.
- Not run: flat timing, the top's A1, ``make xor`` and ``make handoff``
  on this top.
- ``flow/grt_repair.tcl`` repeats ``flow/hold.tcl``'s session preamble
  and legalization block; merging them changes the top's stage keys and
  waits for the next rebuild.
