The current slice signed off, and the top's first uncapped route
================================================================

Run 023 left the slice of the current RTL routed but failing sign-off's
routing and LVS checks, because its repair stage wrote the database after
an extraction that drops the router's patches (fixed in b94b3be), and the
top's global route stopped at legalization with 27 hold and spare buffers
unplaced. This run built the slice again with make and signed it off, and
took the top from run 023's scan-stitched database through a new tree,
hold sessions and global route into an uncapped detailed route.

Slice
-----

``make slice-hardened THREADS=6`` ran in a clone of dc09dbd whose build
folder held run 023's slice. The keys of placement and every later stage
had changed with ``flow/load.tcl`` (865bc22), so make rebuilt the slice
from placement. Every stage repeated run 023's figures to 0.1 ps. The
repair after routing again met DRT-1231 on an untouched scan-enable net
and routed again without that net's wires, and it now writes the
database before the extraction. The clone then moved to 39bc021, whose new
abstract step (the obstructions follow the outline) rewrote the views,
and ``signoff run signoff/rxe_slice.toml -j 6`` took 26 minutes.

::

  SIGNOFF PASS rxe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - run 020 (RTL of 9bfa8b2)
     - this run (RTL of b8ea490)
   * - sign-off
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF PASS``, 30 checks, faults 8 of 8
   * - setup slack, func SS
     - +95.0 ps
     - +98.2 ps
   * - hold slack, SS / FF
     - +31.5 / +8.6 ps
     - +31.5 / +8.5 ps
   * - cells placed
     - 33,665
     - 33,726
   * - utilization after routing
     - 54.8%
     - 54.9%
   * - router violations, drc violations
     - 0, 0
     - 0, 0
   * - port skew, clock skew (SS)
     - 4.7 ps
     - 4.9 ps, 12.1 ps
   * - IR drop
     - 0.17%
     - 0.18% (1.2 mV)
   * - power at TT
     - 
     - 30.6 mW, 13.6 mW of it the SRAMs' Liberty figures

The worst setup path at the final stage is the payload ready term
(``u_aligner/slot[1]`` to ``pay_ready``, 14 logic levels, +98.2 ps at
SS), which change A gates ahead of its AND. The worst hold path is the
carry SRAM's write data at FF (``u_connstate/buffer_carry[110]`` into
``u_connstate/u_carry.u_ram``, +8.5 ps against the SRAM's 50 ps hold
time).

The stage times, with the machine shared with the top's route, were:
placement 4 minutes, tree 1.7, global route 4.8, detailed route 55
(10,170, 1,285, 764, 18, 1 and 0 violations in six passes), repair 51
(one more routing attempt round DRT-1231), and final, GDS and views 4.

Slice A1
--------

``make slice-a1 THREADS=4`` then built the respin from this slice in the
same clone at 45bdf66. ``eco/change_a/eco.py`` traced the D pin of
``pay_ready`` to its AND (``_11528_``), found the inverted reset on its
pin A and took spare group 60::

  Spare group 60: spare_60_oai21_0 1.8 um and spare_60_inv_0 2.3 um from the AND
  Change A: 2 spare gates, 5 cuts, 5 joins, 6 nets to route, 214926 instances as before

``flow/eco_route.tcl`` took the wires off the six nets, routed them in a
plain global route and then in detail, in 38 minutes at 4 threads
(64, 15, 14 and 0 violations in four passes)::

  ECO, ss: WNS 98.5 ps, TNS 0.0 ps, hold 31.3 ps, hold TNS 0.0 ps
  ECO, ff: WNS 228.7 ps, TNS 0.0 ps, hold 8.5 ps, hold TNS 0.0 ps
  ECO route: 0 violations, 6 nets changed

``scripts/gds_xor.py`` found A1's GDS equal to A0's on every layer
through V0 (``XOR PASS: 33 layers identical``, 103 s).
``signoff run signoff/rxe_slice_a1.toml -j 4 --record`` took 22 minutes
and wrote A1's figures to ``runs/signoff.csv``::

  SIGNOFF PASS rxe_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check, started from A0's final database, found no cell
added, removed, resized or moved, and 18 nets rerouted (the six of the
ECO and twelve neighbours that the router moved). Setup slack is
+98.3 ps and hold +8.5 ps (FF), against +98.2 ps and +8.5 ps in A0. ``equiv`` compares A1's layout
with A1's synthesis of ``rxe_slice`` beside A0's synthesis of its
unchanged units (``1_synth_merged.v``), and ``rtl`` with A1's RTL. The
A1 bench ran the slice's 11 runs, ``edge_pause`` among them, and gate
simulation 22 runs. A1 lists no planted faults of its own, since A0's
faults rebuild A0's stages.

Top
---

The top started from run 023's scan-stitched database (current RTL, run
023's placement with one free site beside each cell) and read the routed
slice views of run 020, whose ports and boundary timing match. It ran
outside make at 8 threads (10 in the killed route), with one change to
the flow of dc09dbd: no site is kept free beside each cell in
legalization (4cc3cf5).

Run 023's global route stopped at legalization because the gap applies
in every session, while the hold sessions had packed their buffers
without it, so that re-legalizing took room that the crowded merge area
did not have. Run 020's routed top gives no reason for the gap: the
router's violations per cell were the same with two free sites beside a
cell as with four or more.

.. list-table::
   :header-rows: 1

   * - master
     - cells with 2 free sites
     - violations a cell
     - cells with 4 or more
     - violations a cell
   * - ``OA33x2``
     - 548
     - 1.48
     - 756
     - 1.45
   * - ``AO221x1``
     - 206
     - 1.58
     - 242
     - 1.74
   * - ``OA22x2``
     - 826
     - 0.46
     - 1,268
     - 0.43
   * - ``SDFHx1``
     - 6,830
     - 0.23
     - 8,535
     - 0.23

(M1, M2 and V1 markers of run 020's route report over each cell, from
run 020's routed database.)

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - hold (ps)
     - cells
     - time
   * - clock tree, SS session
     - +7.2
     - SS -0.2 (1,852 hold buffers)
     - 56,229
     - 25.5 min
   * - hold, func FF
     - 
     - FF -49.8 to -0.7 (3,176 hold buffers)
     - 
     - 3 min
   * - hold, shift SS and FF
     - 
     - shift SS +27.9 (none needed), shift FF +2.3 to +10.0 (136 buffers)
     - 
     - 2 min
   * - global route, SS session
     - -57.6 before repair, +31.6 after
     - SS -3.6
     - 60,646
     - 12 min, no overflow

::

  Clock at ss: latency 495.7 to 741.0 ps, mean 584.0 ps; port registers within 52.7 ps of the mean
  Divided clock at ss: clk_cfg mean 575.2 ps, -8.7 ps from clk_core's mean, budget 12 ps
  Clock pin slew at the slow corner at most 173.4 ps (u_cpl/g_slice[2].u_done.entry[2][0]$_DFFE_PP_/CLK)

Global route used 39.0% of M2, 52.1% of M3, 31.3% of M4 and 37.0% of M5
(1.17 m of wire, 1.22 m in run 022). The worst setup paths after its
repair run from ``m_axi_wready`` to the merge's gate clones (+31.6 ps).
Port registers stand 52.7 ps from the mean, over sign-off's 50 ps, and
the worst clock pin slew is on the completion unit's done queue of slice
2, which the placer spread along the east arm's channel.

Two trials on the side changed nothing and were dropped. With the
platform's HB delay cells freed for hold repair alone, the FF hold
session on run 023's tree inserted the same 2,959 buffers, every one a
``BUFx2_ASAP7_75t_R``, so the repair does not pick the delay cells. The
tree built with ``-balance_levels`` warned that the option is obsolete
(CTS-0132) and gave the same tree and the same 1,852 hold buffers.

Detailed route
~~~~~~~~~~~~~~

The first route at 10 threads was killed by the kernel's out-of-memory
handler 28 minutes in, at 23.5 GB, while the slice's repair and an ECO
route of the slice (about 12 GB each) ran beside it. It was started
again at 8 threads once the slice's repair had ended, without a pass
limit::

  Completing 50% with 11484 violations.
  elapsed time = 00:31:05, memory = 21881.06 (MB).
  Completing 80% with 16339 violations.
  elapsed time = 01:12:26, memory = 25395.91 (MB).
  [INFO DRT-0199]   Number of violations = 26245.
  [INFO DRT-0267] cpu time = 11:10:51, elapsed time = 01:32:25, memory = 25858.47 (MB), peak = 27849.71 (MB)

The second pass had reached 50% when this record was written::

  Completing 10% with 26245 violations.
  elapsed time = 00:23:30, memory = 27924.08 (MB).
  Completing 20% with 20017 violations.
  elapsed time = 00:33:43, memory = 27745.82 (MB).
  Completing 30% with 19366 violations.
  elapsed time = 00:47:26, memory = 28520.29 (MB).
  Completing 50% with 14381 violations.
  elapsed time = 01:04:05, memory = 27234.14 (MB).

Run 022's second pass was stopped at 10% after 29 minutes, where this one
stood at 23.5 minutes, so this is the first view of a second pass at the
top. It fell by 6,879 violations over its first 30%, about as fast in
proportion as the slice's second pass at that point (10,170 to 7,512),
and to 14,381 at 50% (the slice's stood at 7,512 there). At this pace
the pass alone takes about two hours, and
the session's end stops it before the later passes can show whether the
route converges.

The first pass took as long as run 022's (91 minutes at 8 threads) and
left 26,245 violations against 28,215. The router's time follows the
wire it has to lay. Global route has 1.17 m of wire at the top against
0.22 m in the slice, whose first pass took 13 minutes at 6 threads in
run 023, and the top's nets average 20 um against the slice's 7 um.
Half-perimeter
wire on run 022's global route is 21% inside the merge, 19% between the
merge and top-level buffers, 11% inside the completion unit and 10%
between the slices' pins and the top's buffers. The merge stands in the
west strip of the south-west quadrant (x 8 to 72 um), under the hardened
write pins of slices 0 and 1 but 110 to 170 um from those of slices 2
and 3, with the context banks and the page-frame list between them.

Where a cell's own pins are hard to reach, the router's first pass
leaves more behind: in run 020's report, ``OA33x2`` (1,364 cells, 1.9%
of the cell area) carried 18.4% of the M1, M2 and V1 markers over cells,
``AO221x1`` 7.1% from 0.7% of the area, and ``AO222x2``, ``OA222x2`` and
``AO32x1`` five to seven times their share of the area. The top's
netlist draws them from the merge's selects, and the slice has few.
