First clock tree of the top
===========================

The top's back-end stages (``flow/top.mk``) were tried on a placed top
while the RTL was still changing. The database was the top synthesized and
placed at 08:21 from the RTL of run 009 as it then stood (46,453 placed
cells, WNS +11.4 ps, the same figures as run 009's run B), with the routed
slice's views of run 010. These runs judge the flow, not the final RTL.
None of them reached global routing.

Spares and scan
---------------

Pins, spares and stitching ran without a change to the slice's behaviour::

  Spare cells 1568 (2.76% of 56730 instances)
  Scan group of 458 flops behind u_clkrst/u_cfg_gate.u_icg ahead of the rest
  Scan chain scan_in to u_slice0/scan_in: 16659 flops in 66 bands, 43014 um between cells, end driven by INVx2_ASAP7_75t_R
  Chain walked: 16659 flops, 16660 inversions, a flush returns the pattern unchanged

A first stitch put a lockup latch (``DLLx1``) after the clk_cfg group. In
the functional mode the latch's output path to the next clk_core flop was
then a timed path between the two clocks through a latch (-965 ps), so the
latch was dropped. In shift both groups run on ``clk_core``, and the one
hop between the branches is left to hold repair in shift mode.

Clock tree
----------

The placed slice views give the slice's ``clk_core`` pin the load of its
unbuffered clock net (2,043 fF), and a tree built on them put 8 ns of
latency on the slices. From the clock tree on, the top therefore reads the
routed slice's views (5.6 fF, insertion delay 173 to 189 ps at SS).

Yosys infers 403 clock gates in the top. The tree builder treats them and
the slices as macros on a tree of their own and the ungated flops on
another, and balances the two by insertion delay. Three trees were built
without repair, with these arrivals at the slow corner:

.. list-table::
   :header-rows: 1

   * - options
     - flops (ps)
     - clk_cfg flops (ps)
     - WNS, tree only (ps)
   * - ``-sink_clustering_enable``
     - 453 to 594
     - 1,155 to 1,210
     - -965
   * - ``-no_insertion_delay``
     - 346 to 581
     - about 480
     - -490
   * - ``-sink_clustering_enable``, 21 delay buffers removed
     - 453 to 594
     - about 620
     - -554

With insertion delay on, the builder strung 21 delay buffers (about
470 ps) ahead of the divider's clock gate, which it balances as a macro of
no insertion delay. ``flow/cts.tcl`` now removes them
(``clock_unchain_gates``), which keeps the 141 ps spread of the first
tree and brings the clk_cfg flops to about 620 ps. The worst path of the
tree-only runs is the scan path from the top's last flop to
``u_slice0/scan_in``, a long unbuffered net that repair buffers.

The worst hold figure of these sessions (-310 ps at FF, into a clk_cfg
flop) is not a real miss. With both corners loaded, OpenSTA took the slow
corner's delays for the generated clock's path up to the divider gate
while the launching clock had the fast ones, which the sign-off, one
corner a session, does not do.

The clock gates' enables
------------------------

Behind the scan net, the worst setup paths of the last tree end on clock
gate enables of the merge::

  u_merge/_39436_/ENA (ICGx1_ASAP7_75t_R) 1140.7 1451.6 -310.9 (VIOLATED)
  u_merge/_39434_/ENA (ICGx1_ASAP7_75t_R) 1157.2 1453.2 -296.0 (VIOLATED)
  u_merge/_39460_/ENA (ICGx1_ASAP7_75t_R) 1212.3 1480.0 -267.7 (VIOLATED)

The gate of ``_39436_`` is clocked at 273 ps, on the macro tree, while the
skid's ``wait_count`` that starts the enable path is clocked at 534 ps, 13
levels down the register tree. The enable logic takes another 917 ps, and
the gate's setup 103 ps. Run 009 saw these enables at +19.6 ps with ideal
clocks. The clock tree stage on this tree began setup repair with 321
failing endpoints (WNS -300.6 ps, on a gate enable) and was stopped
before it ended. The stage on the ``-no_insertion_delay`` tree had ended
setup repair at -168.7 ps, on a skid level flop, and its hold repair began
with 20,240 failing endpoints, most of them scan inputs, before it was
stopped too.

A further tree-only run delayed each gate whose flops arrived earlier than
the mean of the ungated flops (509 ps), one 24 ps buffer a step. It added
21 buffers, narrowed the flops to 461 to 565 ps and moved the worst enable
only from -310.9 to -287.7 ps. The gates' flops were already near the
mean, so the miss lies in the enable logic itself, about 900 ps from the
skid's counters to the gate, against the gate's clock that comes a subtree
(about 150 ps) ahead of its own flops. That script was not kept.

What follows
------------

The skid lanes' enables must come from a register, or be computed a cycle
ahead, or those lanes must be left out of clock gating at some cost in
size. The top's back end stays open at the clock tree, and
the slice's is unchanged by these scripts apart from the names of the
settings it reads.
