Top placed after the data clock gates became enables
=====================================================

The top's RTL then replaced its data clock gates by enables and wrote the
context data and first-error rows by constant lanes. Synthesis of that
commit grew the top by 57%, and the L outline grew 21.6 um in height to
keep the top's own area at 55%::

  Synthesized cells 80950 (flops 16390, SLVT 14.7%), cell area 10926 um2
  Top logic and SRAMs 22827 um2, slices 132.19 x 93.96 um, L outline 282.96 x 460.08 um with a 141.48 x 230.04 um notch

.. list-table::
   :header-rows: 1

   * - module
     - cells before
     - cells after
   * - ``rxe_merge``
     - 30,729
     - 52,780
   * - ``rxe_cpl``
     - 11,589
     - 17,192
   * - ``rxe_regs``
     - 5,948
     - 7,328
   * - ``rxe_ctx``
     - 2,623
     - 3,273

Two legalization failures
-------------------------

The first build of this RTL also blocked the rows between the slices and
the die edges, because three context nets of run 007 ran 137 um into the
strip east of slices 2 and 3. Detailed placement then failed::

  [INFO DPL-0034] Detailed placement failed on the following 2 instances:
  [INFO DPL-0035]  input582
  [INFO DPL-0035]  input583
  [ERROR DPL-0036] Detailed placement failed.

``input582`` and ``input583`` buffer ``pay3_last`` and ``pay3_valid``,
which belong beside slice 3's payload pins on its east edge. The floorplan
now finds the lowest payload pin of the slice's abstract and leaves the
rows beside the payload pins open. The next build stopped on one flop that
global placement had left in the notch, 26 um from the nearest row::

  [INFO DPL-0035]  u_cpl/g_slice\[1\].u_done.entry\[0\]\[18\]$_DFFE_PP_
  [ERROR DPL-0036] Detailed placement failed.

Setup repair had reached WNS -20.7 ps before it. Doubling the reach of
detailed placement did not serve: this version takes the distance in
microns, and with it every cell was placed, but check_placement then found
1,013 taps and end caps in the blocked strips outside usable rows::

  [WARNING DPL-0004] Placed in rows check failed (1013).
  [ERROR DPL-0033] detailed placement checks failed.

The placement stage now moves each cell that global placement left inside
a placement blockage to the blockage's nearest edge inside the die before
legalization (76 cells in that run), and the strip blockages were dropped,
so that the notch's own blockage is the only one.

Result
------

Both levels were rebuilt from a clean copy of the tree with ``make top
THREADS=8``. The slice came out unchanged (132.19 x 93.96 um, 51.8%,
30,168 cells, WNS +131.8 ps). Before legalization, 106 cells of the top
were moved out of the notch. The top's lines::

  [WARNING GPL-0999] Revert to iter:  375 overflow: 0.191 HPWL: 807131159
  Global placement: WNS -264.9 ps
  Die 282.96 x 460.08 um, core utilization 75.7% (48.8% outside hardened blocks)
  Cells 83085 (SLVT 9.0%), cell area 12609 um2
  Slow corner: WNS -86.6 ps, TNS -72592.3 ps; worst hold -17.6 ps
  Slew, capacitance and fanout violations: 92

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - logic cells
     - buffers
     - startpoint
     - endpoint
   * - -86.6
     - 13
     - 9
     - ``u_cpl/_31240_``
     - ``u_cpl/update_read[3]``
   * - -79.7
     - 15
     - 6
     - ``u_cpl/_31240_``
     - ``u_merge/g_slice[0].u_skid.hw_skid_level[3]``
   * - -72.1
     - 17
     - 4
     - ``u_merge/g_slice[2].u_skid.incoming[18]``
     - ``u_cpl/g_slice[2].u_done.entry[0][0]``

The same flow placed the RTL before the enables at +7.1 ps (run 007), so
the 57% of added cells cost the top about 94 ps at placement. 88 of the 92
slew misses are again on long context nets of ``u_ctx``. The early sign-off
of this database gave SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passed. The whole build took 41 minutes on
8 threads, of which the top's placement was 31.
