Write channel timing and the top's first detailed routing pass
===============================================================

Run 016 left the top 55.1 ps short after global routing, with
``m_axi_wready`` reaching the skids' count and level registers through 6
logic cells, and with the W and AW port registers clocked up to 116 ps
after the mean. This run changed the RTL at the W channel and the top's
tree stage, and measured each step at the tree and at global routing.
The top was then routed in detail so that sign-off could list its
violations, but the run was stopped in its second pass, so the top has
no GDS or sign-off run yet. The slice's databases of run 016 were held
by ``-o`` throughout.

RTL
---

Commit e2701bb forms the merge's pops, loads and next choice in a kept
``rxe_late_select`` with ``m_axi_wready`` as its select, and loads the
skid's count, room, level and head registers straight from the skid's pop
select, with their resets folded into both of its inputs. Commit 39710f4
takes the W lane and strobe clock gate enables from the same select.
Neither changes a port in any cycle. A Yosys induction check
(``equiv_induct -seq 3``) matched the merge and its skids of each commit
against the one before. The check of e2701bb was also run on a copy with
a planted change, and failed there.

.. list-table::
   :header-rows: 1

   * - from ``m_axi_wready`` (synthesized netlist, SS, ideal clocks)
     - before e2701bb
     - e2701bb
   * - skid count, room and level
     - 5 logic cells, 235.8 ps
     - 3 logic cells, 337.3 ps
   * - skid head
     - 5 to 6, 234.1 ps
     - 3 to 4, 334.8 ps
   * - arbiter pointer
     - 7, 224.9 ps
     - 4, 333.3 ps

The top's size check went from 41,522 to 40,973 logic cells with
e2701bb and to 40,821 with 39710f4 (ceiling 42,000). On both commits the top's lock, design, bench (15 of 15) and
coverage checks pass, with ``block_cycles`` 256.98. The mutants caught
28 of 30 and 18 of 20, and the four survivors are those listed in the
verification guide.

Tree stage
----------

Four changes went into the top's stages (b28d806 and c045849):

* The buffers of ``m_axi_wready`` and ``m_axi_awready`` are moved beside
  their pins after global placement.
* Clock gates whose flops are mostly port registers are split into
  clones of at most 20 flops (ICGx4, SLVT) beside them, 42 gates in place
  of 7. After the tree is built, its buffers and dummy loads behind the
  clones are taken out, so that each clone drives its flops alone.
* Registers whose inputs still miss get clock buffers ahead of them while
  their outputs keep 50 ps. Late gates and late registers stop 40 ps after
  the mean clock arrival, inside the 50 ps window that sign-off gives the
  port registers.
* Each slice's clock pin gets a BUFx12 beside it.

.. list-table::
   :header-rows: 1

   * - tree stage (SS)
     - WNS (ps)
     - TNS (ps)
     - port registers from the mean, SS and FF (ps)
     - worst clock pin slew (ps)
     - cells
   * - run 016 (ecf443d)
     - -78.2
     - -3,460
     - 114.1, 65.7
     - 209.2 (``u_slice3/clk_core``)
     - 58,634
   * - e2701bb with b28d806
     - -46.1
     - -715
     - 45.9, 30.9
     - 137.7 (a skid flop)
     - 56,061
   * - the same with c045849
     - -22.0
     - -101
     - 33.3, 21.9
     - 137.7 (a skid flop)
     - 55,844

A first trial of these steps, without the 40 ps limit and the slice pin
buffers, reached -2.4 ps, but its port registers were still 97.2 ps from
the mean, since the late gates then clocked the W registers far behind
it. Its database was lost: ``flow/cts.tcl`` was edited while the stage
ran, and OpenROAD reads a script as it runs it. With b28d806 alone the
worst paths were the clone enables, whose clones the tree clocked about
125 ps ahead of the input delay's reference register to make up for a
buffer level behind them::

  m_axi_wready -> u_merge__39617__clone_6/ENA   -65.7 ps (probe at the tree stage)
    input buffer, select (AND2, AO21), INV, 2 buffers, NOR2 (79 ps slew), 3 buffers

c045849 takes that level out, so the clones can be clocked later, and
39710f4 takes the INV and NOR2 out of the enables.

Global route
------------

.. list-table::
   :header-rows: 1

   * - global route (SS)
     - WNS (ps)
     - TNS (ps)
     - hold SS, FF (ps)
     - port registers from the mean, SS and FF (ps)
     - cells
     - M2, M3 usage
   * - run 016 (ecf443d)
     - -55.1
     - -2,419
     - -37.5, -33.6
     - 116.4, 67.8
     - 59,691
     - 31.7%, 44.1%
   * - e2701bb with b28d806
     - -52.9
     - -1,082
     - +2.9, -7.5
     - 45.5, 31.2
     - 56,828
     - 27.4%, 40.1%
   * - e2701bb with c045849
     - -45.8
     - -791
     - +0.9, -9.6
     - 33.1, 24.5
     - 56,659
     - 27.5%, 39.9%

No global route had overflow. In both e2701bb runs the worst endpoints
are clone enables of the W and AW gates, 3 or 4 logic cells and 6 to 8
buffers from ``m_axi_wready``. With c045849 the slowest clock pin slew
rose from 140.8 to 153.7 ps at SS, at a W data flop that a clone now
drives alone. The b28d806 run::

  -52.9  3 logic  8 buffers  m_axi_wready -> u_merge__39617__clone_1/ENA
  -38.6  4 logic  6 buffers  m_axi_wready -> u_merge__39622__clone_3/ENA

Detailed routing
----------------

The detailed route of run 016's global route was started again at
896a26a with no pass limit. Its first pass took 68 minutes at 10 threads
and ended with 29,244 violations, the same count as in run 016. The second
pass was at 30% with 21,879 violations after 35 minutes, so the route
would not have ended within the session, and it was stopped.

The global route of e2701bb with b28d806 was then routed from a checkout
of 0773f3c with ``ROUTE_PASSES=1``, which was meant to end after one pass
and to hand the violations to sign-off. The first pass took 88 minutes at
10 threads (12.5 CPU hours, 27.9 GB peak) and left 28,556 violations::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    447      0    573      0     48      0     17      0
  EOL                  0   1107      0    294      0    248      0     51      0      6      0      4
  Metal Spacing      222    576      0   1605      0    861      0    602      0     64      0     36
  Recheck             28   3717      0   2743      0   1017      0    234      0     61      0     16
  Short                0   2170    140   1344     28    711     73    573      8     93      9     18
  eolKeepOut           0   6351      0   1034      0   1208      0    183      0     24      0     12

The router then started a second pass, because it counts the end
iteration that ``-droute_end_iter`` gives in. The run was stopped, and
no routed database was written, so the top has no GDS and no sign-off
run yet. Commit ede6ede passes one end iteration less. The counts by
layer and kind are close to those of run 016: half of the violations are
on M2, mostly end-of-line keep-out and checks left for the next pass.
Where they lie was not mapped, since no report was written. The global route that fed
this pass used 27.4% of M2 and 40.1% of M3, against 31.7% and 44.1% in
run 016, so the first pass did not get faster with the lower usage.

Last RTL, through global routing
--------------------------------

The RTL of 39710f4 was then taken from synthesis through the tree and
global routing with the stages of c045849. The enables of 30 W and AW
gate clones missed after the tree's repair, and all met after the late
gates step, 23 of them with one late buffer and 7 with two. The late
registers step found a single leaf::

  Gate u_merge__39864__clone_2: enable -13.2 to 10.2 ps with 1 clock buffers ahead, latest flop -16.8 ps from the mean
  Late registers, round 1: 1 leaves, WNS 7.3 ps

.. list-table::
   :header-rows: 1

   * - RTL of 39710f4
     - WNS (ps)
     - TNS (ps)
     - hold SS, FF (ps)
     - port registers from the mean, SS and FF (ps)
     - cells
   * - placement
     - +39.4
     - 0
     - +9.3
     -
     - 46,681
   * - clock tree
     - +9.4
     - 0
     - +9.7, +5.7
     - 46.3, 24.5
     - 55,152
   * - global route
     - +14.5
     - 0
     - -22.1, -16.7
     - 50.7, 27.4
     - 55,986

Global routing had no overflow and used 27.2% of M2 and 40.1% of M3.
Setup is met after it, and the worst paths now start at ``cpl_ready``
with 14.5 ps to spare. Hold (-22.1 ps at SS) is left to the repair after
detailed routing, as in the flow. The port registers reach 50.7 ps from
the mean at SS, just over the 50 ps window, and the slowest clock pin
slew is 173.2 ps at SS at a skid flop. The size check counts 40,821
logic cells. RTL freeze is declared at this commit, with the cells and
areas below.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - area and utilization
   * - slice (run 016)
     - 31,170 synthesized, 33,391 routed
     - 132.19 x 93.96 um, 4,390 um2 of cells, 51.7% placed and 54.7% final
   * - top (this run, global route)
     - 44,963 synthesized (40,821 logic cells), 55,986
     - L outline 282.96 x 434.16 um with a 141.48 x 217.08 um notch,
       10,537 um2 of own cells, 78.0% of the core and 50.2% outside the
       slices

``SKID_DEPTH`` stays at 2. The four slices and the top come to about
190,000 cells.

Timing sessions
---------------

The placement, tree and global route figures of this run come from
sessions that load the slow and the fast corner together and leave out
hold between ``clk_core`` and ``clk_cfg`` (213655e). Sign-off loads one
corner a session and checks those paths, so these are not sign-off
figures, and the runs table marks them.

Open after this run
-------------------

* The top has no routed database. The first pass of detailed routing
  takes about 90 minutes and leaves some 28,000 violations, and the
  passes after it are slower, so the route does not fit a session as the
  flow stands. The causes of the M2 end-of-line violations were not
  studied.
* Clock pin slew is over the limit at flops of the tree's leaves: 153.7
  ps at SS at a W data flop driven by a gate clone after global routing
  on c045849, and 256.2 ps at a skid flop after the tree on 39710f4,
  against 60 ps at the typical corner. On the tree of 39710f4, 272 of
  16,554 clock pins are over 60 ps at SS. The worst 20 hang on one BUFx12
  leaf behind a skid's waiting-word gate, whose 167 or so flops spread
  over about 120 x 100 um, so the leaf's wire is long. Splitting such
  gates by place, as the port register gates now are, or a smaller
  cluster diameter in the tree builder, are the next candidates.
* The port registers of 39710f4 lie 50.7 ps from the mean at SS after
  global routing, 0.7 ps over the window. The late gates step keeps
  gates 40 ps after the mean at the tree stage, and global routing adds
  the rest.
* Hold after global routing is -22.1 ps at SS and -16.7 ps at FF, for the
  repair after detailed routing, which no run of this top has reached.
* The slice was not rebuilt. Its stages changed only in steps that
  settings of the top turn on, and in the pass limit of the route and
  repair stages, which no slice run sets.
