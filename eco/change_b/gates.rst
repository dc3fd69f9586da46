Change B gate list
==================

Change B gives each slice a sticky escape flag in bits 3:0 of ``STATUS``
(0x008). A flag is set when its slice pulses ``esc_valid``, and it is
cleared by the register reset or by writing 1 to its bit. The interface
document has no convention for sticky bits, so the flags are
write-1-to-clear, and a write of 0 leaves a flag as it is. When an escape
and the clear of its flag fall in the same ``clk_cfg`` cycle, the escape
wins and the flag stays set.

The flags are kept the way the escape counters are kept. They are
``clk_core`` flops in ``u_regs`` that change only on core edges with
``cfg_phase`` low, and they take the counters' own events, ``esc_seen``
and its parked copy ``counter_parked[3:0]``. An escape is therefore never
lost between the clocks, and a read on ``clk_cfg`` always samples a
settled flag. The RTL change is ``rtl.patch`` and its testbench change is
``tb.patch``. Both apply with ``patch -p1`` to a copy of the tree.

What the A0 base carries
------------------------

The A0 RTL already holds every part of change B except the set term. On A0
nothing sets a flag, so ``STATUS`` reads 0 after the register reset and a
write to it changes nothing that you can see at the ports.

.. list-table::
   :header-rows: 1

   * - part
     - A0 netlist (top synthesis of the A0 RTL)
   * - four flags
     - ``u_regs/escape_flag[3:0]`` (``DFFHQNx1``), on the ``clk_core`` clock
       gate that is enabled with ``cfg_phase`` low and also clocks
       ``slice_enable`` and ``addr_hi``
   * - clear and register reset
     - the D logic of each flag, ``escape_flag & ~status_clear`` with
       ``cfg_reset``, where ``status_clear`` decodes a write of word
       address 0x002 with ``wstrb[0]``
   * - read select
     - ``u_regs/read_select[9]`` (``READ_STATUS``), loaded with the other
       selects when a read is taken
   * - read data
     - the AND-OR of ``read_select[9]`` and the flags into ``read_value[3:0]``

Yosys keeps these cells because the flags have no initial value. A flag
that is never set can still hold 1 before the register reset, so
synthesis can't replace it with a constant. The A0 netlist has all four
flags and ``read_select[9]``.

The table gives the cells of the top synthesis, counted as the size check
counts them (buffers and ties aside), before and after the A0 change.

.. list-table::
   :header-rows: 1

   * - netlist
     - ``u_regs`` cells (flops)
     - top cells
   * - RTL before the A0 change
     - 4,283 (1,008)
     - 41,579
   * - A0 RTL
     - 4,293 (1,013)
     - 41,901

The carry itself costs 10 cells in ``u_regs``. The other 312 come from
different ABC results in ``u_merge`` (+313), ``u_cpl`` (+36) and ``u_ctx``
(-37), whose RTL did not change. The size check allows 42,000.

ECO on the A0 database
----------------------

The ECO ORs the set term into the D pin of each flag. For slice *i* the
new D is ``D_A0 | ((esc_seen[i] | counter_parked[i]) & ~cfg_reset)``. The
flag's clock gate already restricts it to the counters' edges, so the set
term needs no ``cfg_phase``. Both event flops have only a QN output, and
the AOI21 takes those inverted outputs directly.

.. list-table::
   :header-rows: 1

   * - spare cell (each slice *i*)
     - inputs
     - output
   * - AOI21
     - A1 = QN of ``esc_seen[i]``, A2 = QN of ``counter_parked[i]``,
       B = ``cfg_reset``
     - ``set_i``, the set term with the reset applied
   * - NOR2
     - A = net that drove the flag's D pin in A0, B = ``set_i``
     - ``next_n_i``
   * - INV
     - ``next_n_i``
     - D pin of ``escape_flag[i]``, moved off its A0 net

Change B therefore takes 12 spare gates (4 AOI21, 4 NOR2 and 4 INV) and no
spare flop. It adds 12 nets and moves four D pins. Each slice uses one
AOI21, one NOR2 and one INV of one spare group. Every group holds exactly
one AOI21, so the four slices need four groups.

The A0 database has not been placed or routed yet, so the instance names
of the four groups beside the flags are not known. Timing of the new paths
has not been checked either. Each starts at an event flop on ``clk_core``
and ends at a flag flop on the gated ``clk_core``, through three gates.

ECO on the run 020 database
---------------------------

Run 020's routed top (``13_final.odb``) was built from the RTL before the
A0 change, in which ``STATUS`` has no read select. On that database change
B would need all of the following.

.. list-table::
   :header-rows: 1

   * - function
     - cells
     - flops
   * - flag logic per slice: set (NAND2), keep unless cleared (NAND2),
       AOI21, register reset (NOR2), hold on ``cfg_phase`` (AOI22), with the
       flop storing the inverted value
     - 20
     - 4
   * - clear strobe, word address 0x002 with ``wstrb[0]`` and ``write_now``,
       assuming a shared decode of address bits 9:2 exists in the netlist
     - 3 or more
     - 0
   * - read decode of word address 0x002
     - 2 or more
     - 0
   * - read select, a ``clk_core`` spare flop moved onto the clock gate of
       ``read_select`` (``u_regs/_4137_``), because no spare flop is on
       ``clk_cfg``
     - 0
     - 1
   * - OR of the select and the flags into ``read_value[3:0]``, ahead of
       the OR4 cells ``u_regs/_5190_``, ``_5170_``, ``_5149_`` and ``_5129_``
       (AOI21 and INV per bit)
     - 8
     - 0
   * - total
     - at least 33
     - 5

That is at least 38 spare cells, over the limit of 30, and it moves a
spare flop's clock pin onto a gated ``clk_cfg`` branch. The A0 change
brings it to 12.

Spare cells by ``u_regs``
-------------------------

Each spare group of the top (``flow/spares.py``) contains three NAND2,
three NOR2, three INV, one each of AOI21, OAI21, AOI22 and OAI22, two
BUFx2, one ``SDFHx1`` and a tie-low cell. In run 020 every spare flop is
clocked from a ``clk_core`` leaf. The 4,499 ``u_regs`` cells spread from
(2.4, 7.0) to (210.0, 258.4) um, with their median at (59.8, 147.4) um. The five groups
nearest to it are listed below.

.. list-table::
   :header-rows: 1

   * - group
     - centre (um)
     - distance (um)
     - flop clock
   * - ``spare_30``
     - 66.1, 166.1
     - 24.9
     - ``clknet_leaf_66_clk_core_regs``
   * - ``spare_25``
     - 40.8, 141.1
     - 25.4
     - ``clknet_leaf_10_clk_core_regs``
   * - ``spare_22``
     - 66.0, 115.6
     - 38.0
     - ``clknet_leaf_73_clk_core_regs``
   * - ``spare_29``
     - 40.6, 166.3
     - 38.1
     - ``clknet_leaf_69_clk_core_regs``
   * - ``spare_34``
     - 66.0, 191.5
     - 50.3
     - ``clknet_leaf_65_clk_core_regs``

In run 020 ``esc_seen[2]`` and ``esc_seen[3]`` sit at about (66, 121) um
and ``esc_seen[0]`` and ``esc_seen[1]`` at about (66, 216) and (66, 228)
um. The four ``counter_parked`` flops of the escape events sit between
(62, 122) and (65, 133) um. The ECO on A0 needs no spare flop, so it
needs no spare flop on ``clk_cfg`` and no change of the spare group.
