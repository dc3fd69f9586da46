Integration notes
=================

``rxe_top`` is delivered as one hard block with four placed copies of the
hardened ``rxe_slice`` inside. Its outline is an L that leaves the north-east
quarter of the bounding box to the receive TCP offload engine (TOE). This
document lists what you must provide around the block and what you can
expect from it. The ports and registers are specified in the interface
document.

Clocks
------

Drive ``clk_core`` at 1.0 GHz. It is the only clock input. The register
clock ``clk_cfg`` (500 MHz) is made inside the block by a clock gate on
``clk_core``, so you do not route it. The AXI4-Lite master must sample and
drive on the ``clk_core`` edges that end a cycle in which ``cfg_phase`` is
high. ``cfg_phase`` is a ``clk_core`` flop output with the output budget
of the AXI4-Lite port.

In scan shift, run ``clk_core`` at 100 MHz with ``scan_en`` and
``test_mode`` high. ``test_mode`` opens the register clock gate, so every
flop shifts on ``clk_core``.

Resets
------

``rst_core_n``, ``rst_cfg_n`` and ``rst_dma_n`` are asynchronous, active
low, and synchronized inside the block. Hold each for at least 8
``clk_core`` cycles with the clock running. At power-on, assert all three
together, and assert ``rst_dma_n`` together with the DMA's own reset. The
core leaves reset only after the AXI4 write channel has drained, so do not
time the first payload from the release of ``rst_core_n``: wait for
``payN_ready``.

Port timing
-----------

The budgets below are the delays outside the block, from the mean clock
arrival at the block's port registers.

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
   * - ``cpl_``
     - ``clk_core``
     - 500 ps
     - 500 ps
   * - ``s_axil_``
     - ``clk_cfg`` (sampled by the master on ``cfg_phase`` edges)
     - 900 ps
     - 900 ps
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``clk_core`` in shift
     - 5 ns
     - 5 ns

Every port is driven by a cell no stronger than ``BUFx4`` and sees a load
of 10 fF in the constraints.

Pins and floorplan
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - notch, west edge
     - ``pay0_``, ``pay1_``
   * - notch, south edge
     - ``pay2_``, ``pay3_``
   * - south
     - ``m_axi_``, ``cpl_``
   * - west
     - ``s_axil_``, clock, resets, ``cfg_phase``, scan

The block routes signals on M1 to M7 and has its supply straps on M6 and
M7. M7 straps are the supply pins. Leave M8 and above for the chip grid.

Power
-----

The static IR-drop limit is shared between the levels: 1.0% inside a
slice and 2.0% in the top. The top's figure assumes that the chip's M8
grid meets the block's M7 straps at feed points of its own pitch, which
the sign-off configuration states; a sparser chip grid takes drop from
the top's share.

Memories
--------

The block holds eleven SRAM macros of the kit: per slice a 256x128 carry
and a 256x64 state memory, and at the top two 256x256 context banks and a
2048x39 page-frame list. None needs a repair or test interface beyond
scan of the logic around it.
