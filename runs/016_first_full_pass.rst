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

Trial of a step for the clock limits
------------------------------------

A step after the late gates was tried on a scratch copy of this top's
tree stage, on slice views written from the slice's global route, with
one corner loaded a session. It put a BUFx12 beside each group of clock
pins whose slew at SS was over 40 ps, and then moved late port-register
groups higher in their branch, gave gates back late buffers where their
enables kept their slack, and delayed early groups.

.. list-table::
   :header-rows: 1

   * - figure
     - before the step
     - buffers for slew only
     - window rounds only
   * - slice clock pin slew at SS (slices 0, 2, 3)
     - 179.6, 50.1, 223.1 ps
     - 20.9, 18.0, 22.2 ps
     - not changed
   * - port registers from the mean at SS
     - -27.9 to +120.8 ps
     - -36.5 to +146.4 ps
     - -20.2 to +111.4 ps
   * - port registers from the mean at FF
     - -7.1 to +74.6 ps
     - -18.2 to +89.9 ps
     - -7.4 to +65.9 ps

The slew buffers fix the clock pin slew but add a level ahead of gated
leaves, and the rounds stalled after the first. The late registers are
the W data and strobes (+87 to +121 ps at SS) behind gates with five or
six late buffers, the AW register (+40 ps), and the completion registers
in the south-east corner (+50 ps), whose branch has a 140 um net that
costs 116 ps. Each W gate must be clocked about 26 ps ahead of the mean
for its enable, and the gate and one buffer level behind it add 96 ps, so
the late gates and the 50 ps window cannot both be met with this gate
structure. The step was not committed. The fix belongs where the W and AW
gates are clocked, or in their enables.

Diagnosis at global route
-------------------------

The global-route database was read again in separate sessions, and
edits were tried on scratch copies.

* The ``cpl_ready`` paths are over-repaired for hold. Of the 9 hold
  buffers on the worst path (301 ps of its 452 ps), 4 came from the tree
  stage and 5 from the global-route stage. That stage estimated the clock
  wires at the platform's 51 ohm/um, since ``flow/global_route.tcl`` did
  not repeat the tree stage's ``set_wire_rc -clock -layer M5``. The far
  registers then looked late. With the 16 buffers of that stage removed
  from these paths, setup was +80.1 ps and hold at FF +13.9 ps.
* The ``m_axi_wready`` paths are mostly wire. The pin is on the south
  edge at x 29.9 um, its input buffer was placed 124 um away, and the 72
  endpoints spread 15 to 207 um from it. Buffers and wire take 223 ps
  (61%) of the path and 6 logic cells 145 ps. Moving the input buffer to
  the pin gave +27 ps.
* The port-register spread comes from the W and AW gates. The W data
  registers (512) are clocked 94.5 to 116.9 ps after the mean at SS, the
  W strobes 77.9 to 93.1 ps and the AW registers 47.2 to 51.8 ps. All
  other port registers lie within -29.6 and +18 ps. The late clocks also
  cost 3,171 of the 8,919 hold buffers, in the fan-in of these registers.
  The enables travel about 220 um from the pin to the gates, and the
  gates need 67 to 79 ps of setup at SS.
* The guides of global route fill M2 and M3 in the south strip (W
  registers, their hold buffers and the AXI pins) and in the lane between
  the page-frame list and the context banks, where the 95th percentile of
  M3 guides over tracks is 1.14. A global route with 0.30 held back on M2
  and M3, 0.10 on M4 and M5 and 0.05 above had no overflow.

Commit ecf443d repeats the clock wire setting in the top's hold repair
at global route and sets those layer adjustments. The global route stage
was then run again on the same tree, at 12 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - 4584927
     - ecf443d
   * - overflow
     - 0
     - 0
   * - WNS before repair (ps)
     - -134.0
     - -90.0
   * - hold buffers of the stage
     - 3,651
     - 1,007
   * - WNS, TNS after the stage (ps)
     - -74.6, -3,995
     - -55.1, -2,419
   * - hold after the stage, SS and FF (ps)
     - -18.6, -14.1
     - -37.5, -33.6
   * - cells
     - 62,326
     - 59,691
   * - M2, M3 and M5 use
     - 29.1%, 41.0%, 24.4%
     - 31.7%, 44.1%, 30.4%

The ``cpl_ready`` paths left the worst list, and every path of the
first hundred now starts at ``m_axi_wready`` (-55.1 ps, 6 logic cells
and 7 buffers). With fewer hold buffers, the hold left for the repair
after detailed routing is larger. The W and AW gates and the
``m_axi_wready`` input need changes of the netlist or of placement, and
are left for the next run.

A scratch session on the tree's database (placement parasitics, clock
wires on M5) then moved the input buffers of ``m_axi_wready`` and
``m_axi_awready`` beside their pins, from (19.9, 114.8) um and (24.2,
5.1) um. The worst path, into a skid level register, went from -90.1 ps
to -66.0 ps. The same trial also put one or two clock buffers ahead of
registers whose inputs still missed, but its search for them found only
registers whose names have no brackets, so the skid registers were not
reached, and hold fell to -15.0 ps before repair. Neither step was
committed.

Timing sessions
---------------

The stage figures of both levels (placement, tree, global route and
detailed route) come from sessions that load the slow and the fast corner
together, where sign-off loads one corner a session. The top's sessions
also leave out hold between ``clk_core`` and ``clk_cfg`` (213655e), and
give ``clk_cfg`` the slow corner's latency up to its gate at the fast
corner too. Only the slice's sign-off row is a one-corner figure. The
runs table marks the others.

Not checked
-----------

Detailed routing of the first global route was stopped in its first
iteration after about 90 minutes (80% done, 26,099 violations, 26.5 GB
of memory), once the diagnosis above had changed the global route. The
top therefore has no routed database, GDS, views or sign-off run from
this pass. The project's flat timing and the top's scan flush on a routed
netlist could not run.

A detailed route on the global route of ecf443d was started at 10
threads. Its first iteration went faster and with fewer violations than
the first attempt's. The later iterations had not ended when this record
was written:

.. list-table::
   :header-rows: 1

   * - first iteration
     - global route of 4584927
     - global route of ecf443d
   * - 20% done
     - 10,716 violations, 9.97 min
     - 8,656 violations, 6.67 min
   * - 30% done
     - 10,900 violations, 16.8 min
     - 8,800 violations, 11.1 min
   * - end of the first iteration
     - not reached in 90 min (26,099 violations at 80%)
     - 29,244 violations, 53.3 min, 29.0 GB at its peak
