Slice placed from its committed RTL
===================================

Once the slice's RTL was committed, ``make top THREADS=4`` rebuilt the
slice from synthesis (the top stages follow in run 006). The floorplan
sized itself from the new area, 1.3 um wider than in run 003.

The tool's lines::

  Synthesized cells 30838 (flops 4312, SLVT 21.6%), cell area 3743 um2
  Cells 4057 um2 with scan flops, SRAMs 2107 um2, core 129.17 x 91.80 um at 52%
  Scan flops 4312
  Die 131.33 x 93.96 um, core utilization 51.9%
  Cells 29850 (SLVT 17.2%), cell area 4006 um2
  Slow corner: WNS 123.3 ps, TNS 0.0 ps; worst hold -6.8 ps
  Slew, capacitance and fanout violations: 0

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - utilization
     - cells
     - WNS (ps)
     - TNS (ps)
   * - 003
     - 130.03 x 93.96
     - 51.8%
     - 29,271
     - +86.9
     - 0
   * - 005
     - 131.33 x 93.96
     - 51.9%
     - 29,850
     - +123.3
     - 0

The aligner's PDU-end write, the worst path of run 003, was moved off the
critical path in the RTL. Synthesis through placement and views took about
ten minutes on 4 threads. The clock is ideal and hold is not repaired
before the tree.
