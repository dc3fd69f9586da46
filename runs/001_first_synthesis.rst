First synthesis of both levels
==============================

The first synthesis of the slice and of the top ran on the RTL as it first
elaborated, with ``SKID_DEPTH`` at 2, LVT, RVT and SLVT cells, no adder map
and the speed script of ABC at 1000 ps (``make slice-synth top-synth``). The
top was synthesized with ``rxe_slice`` as a black box. To see how the skid
moves the size, the top was also synthesized from a copy of the RTL with
``SKID_DEPTH`` at 3 and at 4 in the build folder.

The tool's lines::

  rxe_slice: Synthesized cells 30093 (flops 4212, SLVT 19.9%), cell area 3636 um2
  rxe_top:   Synthesized cells 51183 (flops 16258, SLVT 15.1%), cell area 8178 um2
  rxe_top, SKID_DEPTH 3: Synthesized cells 58153 (flops 18808, SLVT 14.4%), cell area 9409 um2
  rxe_top, SKID_DEPTH 4: Synthesized cells 63436 (flops 21368, SLVT 14.6%), cell area 10529 um2

.. list-table::
   :header-rows: 1

   * - SKID_DEPTH
     - slice cells
     - top cells
     - 4 x slice + top
   * - 2
     - 30,093
     - 51,183
     - 171,555
   * - 3
     - 30,093
     - 58,153
     - 178,525
   * - 4
     - 30,093
     - 63,436
     - 183,808

Every depth lies above the target of 110,000 placed cells, and the total
grows with the depth, so 2 is the nearest. The slice is 25% above its
planned 24,000 cells and the top 3.7 times its planned 14,000. In the top,
``rxe_merge`` has 30,729 cells and ``rxe_cpl`` 11,589, and 58% of the top's
area is flops. The slice count at depths 3 and 4 was not synthesized; the
slice reads the depth only for its hold level.
