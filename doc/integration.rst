Integration notes
=================

``rxe_top`` is delivered as one hard block that contains four placed
copies of the hardened ``rxe_slice``. Its outline is an L that leaves the
north-east quarter of its bounding box to the receive TCP offload engine
(TOE). It ships in two revisions, A0 and the metal-only respin A1, each as
a GDS, an abstract, timing views, a netlist, parasitics and constraints by
mode. The ports and registers are specified in the interface document, and
the floorplan and budgets are derived in the design plan.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - bounding box
     - 282.96 x 434.16 um
     - floorplan setting, run 020
   * - notch, north-east
     - 141.48 x 217.08 um, a quarter of the bounding box
     - run 020
   * - area of the L
     - 92,138 um2 (core 89,058 um2)
     - run 020
   * - slice outline
     - 132.62 x 93.96 um
     - floorplan setting, run 020

Slices 0 and 1 stand against the notch's west edge and slices 2 and 3
under its south edge, all in R0. The block routes signals on M1 to M7.
Its grid has rails on M1 and M2, straps on M5 and M6 every 5.4 um and on
M7 every 10.8 um. M8 and above are meant for the chip, but note the
abstract's obstructions under Open points.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - west edge of the south arm
     - M4
     - ``s_axil_*``, ``clk_core``, ``rst_core_n``, ``rst_cfg_n``,
       ``rst_dma_n``, ``cfg_phase``, ``scan_in``, ``scan_en``,
       ``test_mode``, ``scan_out``
     - 115
   * - notch, west edge
     - M4
     - ``pay0_*``, ``pay1_*``, each beside its slice's payload pins
     - 290
   * - notch, south edge
     - M5
     - ``pay2_*``, ``pay3_*``, stream 3 nearest the east
     - 290
   * - south edge of the south arm
     - M5 and M7, alternating
     - ``m_axi_*``, ``cpl_*``
     - 732

The west and notch pins stand at a pitch of 0.144 um. The abstract of
run 020 has these 1,427 pins, with the south pins at the same pitch on M5
alone. Since run 022 the floorplan spreads the south pins along the edge
on M5 and M7 tracks clear of the supply straps, and no top abstract has
been written since.

The supply pins are the M7 straps of ``VDD`` and ``VSS``, 0.288 um wide,
one pair every 10.8 um, and each runs the height of its arm (26 of each
net in run 020's abstract). Connect your M8 grid to every strap.

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The static IR-drop limit of 3% per rail is shared as 1.0% inside a slice
and 2.0% in the top, because the drops add. Sign-off feeds the top over
the whole length of its M7 pins. Run 020 read 0.17% in the slice and
1.07% (``VDD``) and 1.04% (``VSS``) in the top. No pitch of a chip-level
M8 grid was assumed, so a grid that meets the M7 straps only at sparse
points will see more drop than these figures, and that drop comes out of
the top's share.

Slice abstract
--------------

You need the slice's views only to time or rebuild the top, since the
top's GDS, netlist and SPEF already hold the four slices' places and its
GDS holds their layout.

.. list-table::
   :header-rows: 1

   * - item
     - slice
   * - signal pins
     - 478: the payload stream (145) on M4 on the east edge near the
       north-east corner, every other port on M5 on the south edge,
       0.192 um pitch
   * - supply pins
     - M5 straps of ``VDD`` and ``VSS``, 0.12 um wide, one pair every
       2.976 um over the whole core height (44 of each in run 020), joined
       to the top's M6 straps
   * - obstructions
     - M1 to M5 over the slice, so the top routes over a slice on M6 and
       M7 only
   * - timing views
     - ``rxe_slice_ss.lib``, ``_tt.lib`` and ``_ff.lib``, written from the
       routed slice with its extracted parasitics, one corner a session

The slice's timing views keep the scan enable and test mode free, so they
carry the shift arcs as well as the functional ones. They are written
without the inputs' driving cells, since the clock port's driver would
otherwise count into every arc. Each view carries the slice's clock
insertion delay as its ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs. The top's
own views are written the same way from the routed top.

Clocks and resets
-----------------

Drive ``clk_core`` at 1.0 GHz. It is the only clock input. The register
clock ``clk_cfg`` (500 MHz) is made inside the block by a clock gate on
``clk_core``, so you do not route it. The AXI4-Lite master must sample and
drive on the ``clk_core`` edges that end a cycle in which ``cfg_phase`` is
high. ``cfg_phase`` is a ``clk_core`` flop output with the output budget
of the completion stream.

In scan shift, run ``clk_core`` at 100 MHz with ``scan_en`` and
``test_mode`` high. ``test_mode`` opens the register clock gate, so every
flop shifts on ``clk_core``. The block has one chain, from ``scan_in``
through the top's flops and slices 0 to 3 to ``scan_out``.

``rst_core_n``, ``rst_cfg_n`` and ``rst_dma_n`` are asynchronous, active
low, and synchronized inside the block. Hold each for at least 8
``clk_core`` cycles with the clock running. At power-on, assert all three
together, and assert ``rst_dma_n`` together with the DMA's own reset. The
core leaves reset only after the AXI4 write channel has drained, so do not
time the first payload from the release of ``rst_core_n``. Wait for
``payN_ready`` instead. The interface document gives what each reset does
on its own.

Port budgets
------------

The budgets are the delays outside the block. They count from the mean
clock arrival at the block's registers, and sign-off holds every port
register within 50 ps of that mean on ``clk_core`` and 100 ps on
``clk_cfg``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``pay0_`` to ``pay3_``
     - ``clk_core``
     - 400 ps
     - 400 ps
   * - ``m_axi_``
     - ``clk_core``
     - 550 ps
     - 550 ps
   * - ``cpl_``, ``cfg_phase``
     - ``clk_core``
     - 500 ps
     - 500 ps
   * - ``s_axil_``
     - ``clk_cfg`` (sampled by the master on ``cfg_phase`` edges)
     - 900 ps
     - 900 ps
   * - ``scan_in``, ``scan_out`` in the functional mode
     - ``clk_core``
     - 500 ps
     - 500 ps
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out`` in shift
     - ``clk_core`` at 100 MHz
     - 5 ns
     - 5 ns

The functional ports keep their budgets in shift. The constraints drive
every input with ``BUFx4_ASAP7_75t_R`` and load every output with 10 fF,
so drive each input at least that strongly and load each output with at
most that. Each reset input has 1000 ps to its synchronizer and no hold
check.

Inside the top, a slice gives 550 ps to the logic outside its inputs
(600 ps outside its payload inputs) and 600 ps outside its outputs. These budgets matter only if you rebuild the
top around the slice views.

Revisions
---------

A1 is a metal-only respin of A0. No cell is added, moved or resized, and
every layer through V0 is the same in both, so that only the masks from M1
up are new. Each change connects spare cells that A0 already holds.

.. list-table::
   :header-rows: 1

   * - change
     - level
     - what you see at the ports
     - spare gates
   * - A
     - slice
     - ``payN_ready`` also drops for one cycle when the merge holds one
       skid entry for the slice and the current word crosses a host page
       edge, not only when the skid is full
     - 2 a slice (an OAI21 and an INV)
   * - B
     - top
     - bits 3:0 of ``STATUS`` (0x008) become sticky escape flags, one per
       slice, set when the slice skips a block's checks by an escape and
       cleared by the register reset or by writing 1 to the bit
     - 12 (4 AOI21, 4 NOR2, 4 INV)

In A0, ``STATUS`` reads 0 and writes to it change nothing at the ports.
The interface document specifies both revisions in full. Change A waits
for the DMA team's approval of page-split writes, and change B for a
driver's approval. Both revisions read ``ID`` as 0x52584500, so software
cannot tell them apart by that register.

Keep the views of one revision together. The A1 top holds A1 slices, and
its views are written with them. ``make xor`` compares the GDS of A1 with
A0's at each level, flat, on every layer through V0 (``well``, ``fin``,
``Gate``, ``GCut``, ``Active``, the select and threshold layers,
``LIG``, ``LISD``, ``SDT`` and ``V0``) and on every other layer of the
files outside the metal stack, markers included. It fails on any
difference or on a file that can't be read, and keeps its report in
``build/flow/xor/LEVEL.log``.

Hand-off folder
---------------

``make handoff`` copies the views into ``build/handoff/REVISION/LEVEL/``,
with ``A0`` and ``A1`` as revisions and ``rxe_slice`` and ``rxe_top`` as
levels. It stops when any A0 view is missing, copies A1 as far as it is
built, and lists the A1 views that are not. Each level's folder holds a
``SHA256SUMS`` of its files.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made by
   * - ``LEVEL.gds``
     - layout, streamed from the final DEF with the cells' layouts (the
       top's stream holds the slices')
     - GDS stage (``14_gds``)
   * - ``LEVEL.lef``
     - abstract
     - views stage (``15_views``)
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model at SS, TT and FF
     - views stage (``15_views``)
   * - ``LEVEL.v``
     - netlist of the level, the slices and SRAMs as instances
     - final stage (``13_final``)
   * - ``LEVEL.spef``
     - parasitics of the level's own nets
     - final stage (``13_final``)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and the scan shift mode
     - constraints stage (``16_sdc``)

The constraints in the repository measure the clock tree through a procedure
of the sign-off tools, so the constraints stage reads them on the final
database, with propagated clocks and the parasitics, and writes them back
with every object resolved. Port delays then refer to the clock pin of
the register whose arrival lies nearest the mean at SS. Times are in ps
and capacitances in fF, the units of the ASAP7 libraries, which you must
read before the constraints. The stage is keyed on the final database, so
it never rebuilds the flow. Read back on run 020's final databases, the
written constraints gave the same worst setup and hold slack at SS as the
repository's, in both modes at both levels.

The netlists leave out the fill and tap cells, which are in the GDS, and
have no supply ports.

Estimates
---------

The SRAMs are the kit's ``fakeram`` macros. They have a single typical
timing view, used at every corner with 10% added either way, and no
layout. The GDS holds an empty cell of each SRAM's name, and the XOR sees
nothing of them. Every timing figure of a path through an SRAM is
therefore an estimate, as are the IR-drop figures, which take 5 mW for
each 256x128, 3 mW for each 256x64, 9 mW for each 256x256 and 7 mW for
the 2048x39. The top is timed against the slices' timing models, not
their netlists, except in the flat timing check.

Open points
-----------

These were not checked or are known to be wrong in the current views:

* The top's abstract of run 020 obstructs every layer from the well to
  M9 and ``Pad`` over the whole bounding box, the notch included. As it
  stands it keeps the TOE out of the notch and your M8 grid off the
  block.
* The top has not passed sign-off. The last whole sign-off (run 020)
  failed on routing, DRC, LVS, hold, clock slew and slew, and the top of
  the current RTL has not been routed. The slice of the current RTL is
  placed but not routed, and the last slice signed off is that of run
  033, one RTL change earlier.
* ``make xor`` has not been run between real A0 and A1 layouts, and A1
  has no sign-off yet.
* The supply was checked with the block fed over whole M7 straps, not
  from a chip grid.
