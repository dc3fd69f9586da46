Slice placed
============

The slice was built by ``make slice THREADS=4`` from synthesis through
placement and its views, in 7.5 minutes, on the RTL of that hour (30,354
synthesized cells, 4,243 flops). The floorplan is sized from the
synthesized area, with every flop counted at its scan twin's size, at 52%
of a core 340 rows high. The carry SRAM stands in the north-west corner,
mirrored so that its pins face east, and the state SRAM in the south-east
corner. The payload pins are on the east edge from the north-east corner
down, and the host-write, context, done and escape pins on the south edge
between the SRAMs.

The tool's lines::

  Cells 3988 um2 with scan flops, SRAMs 2107 um2, core 127.87 x 91.80 um at 52%
  Slice die 130.03 x 93.96 um, 145 east pins, 333 south pins
  Scan flops 4243
  Global placement: WNS 90.4 ps
  Die 130.03 x 93.96 um, core utilization 51.8%
  Cells 29271 (SLVT 15.4%), cell area 3935 um2
  Slow corner: WNS 86.9 ps, TNS 0.0 ps; worst hold -10.5 ps
  Slew, capacitance and fanout violations: 0

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 130.03 x 93.96 um
   * - utilization (cells, taps and SRAMs over the core)
     - 51.8%
   * - placed cells, taps aside
     - 29,271
   * - SLVT share
     - 15.4%
   * - WNS, TNS at SS (ideal clock, 30 ps uncertainty, 5% derates)
     - +86.9 ps, 0
   * - worst hold (ideal clock, before the tree)
     - -10.5 ps

The worst path runs from the context response register ``response[2]``
through ``u_aligner`` (14 cells, two fanout trees of 34 and 20) into
``u_aligner/history[521]``. Hold is not repaired before the clock tree.

``signoff run signoff/rxe_slice.toml --early build/flow/rxe_slice/5_place.odb``
gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained
and sdc passed. It notes 4,243 open scan inputs, because the chain is not
stitched yet. Slack from the placed database rests on estimated wires and
on the SRAMs' typical-only models.
