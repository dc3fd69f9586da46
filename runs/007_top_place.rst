Top placed
==========

The top was placed three times as its RTL changed, each time with the
slice's views from the same flow. The last run was built from a clean copy
of the committed tree (``git archive``, then ``make top THREADS=8``), which
also rebuilt the slice with the same figures as before.

.. list-table::
   :header-rows: 1

   * - top RTL
     - synthesized cells
     - WNS (ps)
     - TNS (ps)
     - worst path (logic cells, buffers)
   * - first top (run 006)
     - 50,228
     - -211.2
     - -427,378
     - ``m_axi_wready`` to ``u_merge/g_slice[0].u_skid.hw_skid_level[2]`` (10, 6);
       ``u_cpl/g_slice[1].u_done.entry_head[0]`` to ``u_cpl/g_row[9].stored[4]`` (21, 14)
   * - wready off the merge's wide paths, first-error table pipelined
     - 51,701
     - -56.2
     - -1,596
     - ``m_axi_awready`` to ``u_merge/g_slice[0].u_skid.hw_skid_level[0]`` (10, 3)
   * - awready out of the beat load
     - 51,647
     - +7.1
     - 0
     - ``u_cpl/g_slice[1].u_done.entry_head[1]`` to ``u_merge/g_slice[0].u_skid.hw_skid_level[2]`` (15, 8)

The first top's misses were 1,584 completion rows, 512 write data
registers and 256 burst lengths, all behind 10 to 22 logic cells, and the
AXI4 ready inputs, which arrive 550 ps into the cycle and passed through 10
logic cells in the merge. Both were shortened in the RTL, and the flow was
left as it was.

The tool's lines of the last run::

  Synthesized cells 51647 (flops 16329, SLVT 11.5%), cell area 8235 um2
  Top logic and SRAMs 20132 um2, slices 132.19 x 93.96 um, L outline 282.96 x 438.48 um with a 141.48 x 219.24 um notch
  Top die 282.96 x 438.48 um (L), 115 west pins, 732 south pins
  Scan flops 16329
  [WARNING GPL-0999] Revert to iter:  371 overflow: 0.193 HPWL: 631689888
  Global placement: WNS -96.5 ps
  Die 282.96 x 438.48 um, core utilization 76.4% (47.3% outside hardened blocks)
  Cells 54394 (SLVT 6.9%), cell area 9810 um2
  Slow corner: WNS 7.1 ps, TNS 0.0 ps; worst hold -11.1 ps
  Slew, capacitance and fanout violations: 82

The outline is an L of 282.96 x 438.48 um around the north-east notch, whose
corner is at half the width and half the height. The four slices are
hardened blocks in R0, 4.32 um apart and 6.48 um from the notch and the
die edges. The context banks stand one channel (4.32 um) under slice 1 and
8.64 um from slices 2 and 3, and the page-frame list one lane (10.8 um)
west of the banks. Utilization is counted over the L core, and separately
over the part of it that the slices leave.

Both levels took 26 minutes on 8 threads from the clean copy, of which
the top's placement was 13. The slice came out as in run 005's flow with
the slice RTL of that hour: 132.19 x 93.96 um, 51.8%, 30,168 cells, WNS
+131.8 ps and TNS 0.

Open items
----------

The 82 slew misses lie on three nets of ``u_ctx`` that reach from the
context lane (x = 142 um) to gates that the placer put in the 4 um strip
east of slices 2 and 3 (x = 279 um), 137 um away, for the context
responses of those slices. ``repair_design`` leaves them at up to 473 ps
against a limit of 320 ps, also when it runs a second time after setup
repair. Hold is not repaired before the tree.

``signoff run signoff/rxe_top.toml --early build/flow/rxe_top/5_place.odb``
gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained
and sdc passed, after the top's configuration had gained budgets for
``cfg_phase`` and the idle scan ports in the functional mode and for the
functional ports in scan shift. The slice's run on its placed database also
gave SIGNOFF PARTIAL with the same five checks passed. Both runs note the
open scan inputs of the unstitched chains.
