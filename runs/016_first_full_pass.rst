First full pass of both levels
==============================

This run rebuilt both levels in an empty build folder with ``make -k -j3
THREADS=6 slice-hardened top-hardened``, started at commit 213655e. The
slice's back end and the top's stages from the clock tree on ran at 8
threads from a checkout of 47e8f17, whose flow files equal 213655e's
apart from the typical view that stage 15 now writes. The top's global
route was run again at 4584927 after the change described below, with the
slice's routed stages held by ``-o`` because that change leaves the
slice's path through ``flow/global_route.tcl`` as it was.

Slice
-----

The slice came out as in run 014, with 25 ps more setup slack after
detailed routing::

  Scan chain scan_in to scan_out: 4372 flops in 28 bands, 8170 um between cells
  Slow corner: WNS 116.5 ps, TNS 0.0 ps; worst hold 9.1 ps
  Clock at ss: latency 170.6 to 184.6 ps, mean 179.0 ps; port registers within 4.9 ps of the mean
  SIGNOFF PASS rxe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The first sign-off of this slice failed only ``record``, because the
setup slack had moved from +79.1 ps to +116.5 ps. ``signoff run
--only slack --record`` renewed the figures (commit 064e390), and the
whole run then passed at 064e390. ``make scan-flush`` passed through all
4,372 flops of the routed netlist.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold, worst of SS and FF (ps)
     - cells
     - utilization
   * - placement
     - +137.9
     - -6.7
     - 30,151
     - 51.7%
   * - clock tree
     - +123.9
     - +9.3
     - 33,199
     - 54.6%
   * - global route
     - +108.1
     - +12.0
     - 33,390
     - 54.7%
   * - detailed route
     - +116.4
     - +4.3
     - 33,390
     - 54.7%
   * - final
     - +116.5
     - +9.1
     - 33,391
     - 54.7%

Top through global route
------------------------

Synthesis gave 45,482 cells, and the sign-off's size check counts 41,522
logic cells against the ceiling of 42,000. The stitched chain runs
through 16,555 flops with 124,696 um between cells. The clock tree stage
added late clock buffers ahead of seven W and AW gates, and all but one
then met::

  Gate u_merge/_40763_: enable -106.3 to 10.1 ps with 5 clock buffers ahead, flop outputs 67.2 ps
  Gate u_merge/_40766_: enable -69.9 to -19.3 ps with 2 clock buffers ahead, flop outputs -13.7 ps

With the hold exceptions of 213655e, the tree stage repaired hold on
3,566 endpoints to +5.3 ps (SS) and +6.6 ps (FF). In global routing the
first attempt then stalled. Hold repair on global route parasitics found
1,410 failing endpoints and ran for 17 minutes without ending its first
pass. A stack sample showed the resizer waiting on the router, which
finds pin access again around each new buffer::

  drt::FlexPA::updateDirtyInsts()
  grt::GlobalRouter::updateDirtyRoutes(bool)
  est::EstimateParasitics::updateParasitics()
  rsz::RepairHold::repairEndHold(...)

Commit 4584927 lets a level's settings ask for placement parasitics in
that step, and the top does. The step then took a few minutes, found
2,078 endpoints (worst -49.3 ps) and inserted 3,651 hold buffers. After
the incremental route the hold left on global route parasitics is -18.6
ps at SS and -14.1 ps at FF, for the repair stage after detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - utilization, all and outside the slices
   * - placement
     - +15.9
     - 0
     - +7.4
     - 47,424
     - 76.7%, 47.2%
   * - clock tree
     - -78.2
     - -3,460
     - +5.3
     - 58,634
     - 78.2%, 50.7%
   * - global route
     - -74.6
     - -3,995
     - -18.6
     - 62,326
     - 78.5%, 51.4%

Global routing had no overflow. The worst setup paths after it are two
groups, both from port inputs that arrive late in the cycle::

  -74.6  3 logic 11 buffers  cpl_ready -> u_cpl/completion_offered[12]
  -65.7  6 logic  6 buffers  m_axi_wready -> u_merge/g_slice[3].u_skid.hw_skid_level[2]

The clock limits of the sign-off are missed by the tree as built. At SS
the port registers lie up to 116.9 ps from their mean (68.5 ps at FF),
against the 50 ps (5% of the period) that the slice's sign-off report
gives as its limit. The W data and AW
registers sit behind the gates that got late buffers, so they are clocked
late too. The slowest clock pin slew after the tree was 209.2 ps at
``u_slice3/clk_core`` (SS), and 122.2 ps after global routing at a skid
flop. The limit is 60 ps at the typical corner.

Not checked
-----------

Detailed routing of the top was still in its first iteration when this
record was written (40% after 26 minutes, 17,851 violations), so the
top has no routed database, GDS, views or sign-off run from this pass.
The project's flat timing and the top's scan flush on a routed netlist
could not run.
