Change A gate list
==================

Change A stops the slice's payload input for one cycle at a host page edge
while the merge holds one skid entry. In RTL it is the term ``edge_pause``
in ``rxe_slice`` (``rtl.patch`` beside this file)::

  edge_pause = level[4:2] == 3'd1 && edge_seen
  ready_next = ... && !edge_pause && ...

``level`` is the registered ``hw_skid_level``, and ``edge_seen`` is the
registered page edge of the word that leaves the compactor's first stage.
``hold_front_next`` holds ``ready_next`` low only above ``HW_HOLD_LEVEL``,
which is 12 at ``SKID_DEPTH`` 2, and level 12 has ``level[3]`` and
``level[2]`` set. The ECO must therefore decode ``level[4:2]`` in full,
because a gate on ``level[2]`` alone would drop ready at level 12 where
the RTL keeps it.

The A0 slice carries ``level[2:0]`` and ``edge_seen`` as kept flops, and
``level[3]`` and ``level[4]`` are flops of its own logic, so the ECO needs
four spare gates and no spare flop. The list for the database built before
the carried flops follows as a comparison, because it shows what they
save.

Spare groups
------------

``flow/spares.py`` places one group at each point of a grid over the core,
clear of the SRAMs, after global placement. The slice has 60 groups of 16
cells and a tie cell each (1,020 cells in the routed database). The grid
points depend only on the core and the SRAM halos, so a rebuilt slice gets
the same points. Every group contains:

.. list-table::
   :header-rows: 1

   * - cell
     - count
   * - ``NAND2x1_ASAP7_75t_R``
     - 3
   * - ``NOR2x1_ASAP7_75t_R``
     - 3
   * - ``INVx1_ASAP7_75t_R``
     - 3
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``, ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
   * - ``BUFx2_ASAP7_75t_R``
     - 2
   * - ``SDFHx1_ASAP7_75t_L`` (scan flop on the clock tree and the chain, no reset)
     - 1
   * - ``TIELOx1_ASAP7_75t_L`` (drives ``spare_N_low``, which ties every input)
     - 1

Locations in the routed database
--------------------------------

These are cell centres in run 020's routed slice
(``build/flow/rxe_slice/13_final.odb``, core 1.08 to 131.54 um by 1.08 to
92.88 um), read with ``openroad -python``.

.. list-table::
   :header-rows: 1

   * - object
     - instance
     - x, y (um)
   * - payload ready flop
     - ``pay_ready$_DFF_P_``
     - 92.47, 48.20
   * - AND of the ready terms, drives its D pin
     - ``_11560_`` (``AND5x1``)
     - 90.83, 47.92
   * - level bit 4 flop
     - ``level\[4\]$_SDFF_PN0_``
     - 86.75, 37.66
   * - level bit 3 flop
     - ``level\[3\]$_SDFF_PN0_``
     - 87.56, 14.45
   * - ``hw_skid_level[2]`` pin (no load, no flop samples it)
     - port
     - 66.53, 0.00
   * - compactor word flops
     - ``u_compactor/word\[0..7\]``
     - 30.8 to 35.7, 21.2 to 23.4
   * - nearest spare group to the ready AND
     - ``spare_29_*``
     - 86.8, 47.0 (5.0 um from the AND, 6.9 um from the flop)
   * - next groups
     - ``spare_30_*``, ``spare_38_*``
     - 99.8, 46.9 and 86.8, 60.1

The ready AND has five inputs: the inverted reset (``net1751``, a buffer
of the reset flop beside it), ``rst_core_n`` from its input buffer,
``swept``, the AND of ``!level[4]``, ``!level[3]`` and
``!input_hold_next``, and the enable term. The path through
``input_hold_next`` from the aligner is the slice's fifth worst at the
final stage (102.4 ps at SS, 15 logic levels), so the ECO must not add a
gate after the AND. It gates the inverted reset input instead, which
comes from a flop 0.4 um away.

Gate list on the changed base
-----------------------------

Net names are those of the RTL. The ready flop is reset through the kept
AND2 of ``u_ready_gate``, whose pin A carries ``reset_n`` (an inverter of
the QN of ``reset_n$_DFF_P_``) and pin B the other ready terms. Find the
AND by tracing the D pin of ``pay_ready$_DFF_P_``, and its reset pin by
tracing to ``reset_n$_DFF_P_``. The active-high ``reset`` is the input of
the inverter that drives that pin. The flops are ``SDFHx1`` cells with a
QN output only, which gives the inverted values that the gates take. G is
the spare group nearest the AND with a free ``NOR2``, ``NAND2``, ``INV``
and ``AOI21``: group 60 in the slice of run 031.

.. list-table::
   :header-rows: 1

   * - step
     - cell
     - connection
   * - cut
     - ready AND, pin A
     - off ``reset_n``
   * - cut
     - every input of ``spare_G_nor2_0``, ``spare_G_nand2_0``, ``spare_G_inv_0`` and ``spare_G_aoi21_0``
     - off ``spare_G_low``
   * - join
     - ``spare_G_nor2_0`` A, B
     - QN of ``level\[2\]$_SDFF_PN0_`` and of ``edge_seen$_SDFF_PN0_``
   * - join
     - ``spare_G_nand2_0`` A, B
     - QN of ``level\[4\]$_SDFF_PN0_`` and of ``level\[3\]$_SDFF_PN0_``
   * - join
     - ``spare_G_inv_0`` A
     - ``spare_G_nand2_0`` Y (``edge_pause_above``)
   * - join
     - ``spare_G_aoi21_0`` A1, A2, B
     - ``spare_G_nor2_0`` Y (``edge_pause_edge``), ``spare_G_inv_0`` Y (``edge_pause_below``), ``reset``
   * - join
     - ready AND, pin A
     - ``spare_G_aoi21_0`` Y (``edge_pause_or_reset_n``)

The NOR gives ``level[2] && edge_seen``, the inverted NAND gives
``!level[4] && !level[3]``, and the AOI gives the new pin A::

  !(level[2] && edge_seen && !level[4] && !level[3] || reset)
    = reset_n && !edge_pause

The ECO takes 4 spare gates, no spare flop, 9 cuts and 9 joins, and 11
nets are routed again. ``check.py`` beside this file reads an ECO database
and compares pin A with the RTL term over every value of ``level[4:0]``,
``edge_seen`` and ``reset_n``. With the QN outputs alone no exact form has
fewer than four gates of a group. Three would do (two ``NOR2`` and the
``AOI21``) if the true ``level[3]`` and ``level[4]`` were taken from
inverters of the synthesized logic, whose names the next synthesis
changes.

The changed base has been placed once (``5_place.odb`` of run 021, not
routed). The carried flops have no load in A0, so the placer leaves them
by their drivers, and the ready logic moved as well:

.. list-table::
   :header-rows: 1

   * - object
     - x, y (um)
   * - ``pay_ready$_DFF_P_``
     - 86.81, 78.44
   * - ready AND (``_11528_``, ``AND5x1``)
     - 86.13, 77.89
   * - ``edge_seen$_SDFF_PN0_``
     - 87.34, 26.86
   * - ``level\[2\]$_SDFF_PN0_``, beside the ``hw_skid_level`` pins
     - 69.53, 1.75
   * - nearest grid point of run 020's spare grid (group 47)
     - 86.7, 73.3, 5.2 um from the AND

The two new routes to the OAI are then about 51 um (``edge_seen``) and
93 um (``level[2]``) long. A spare ``BUFx2`` on the way can repeat either
of them if the timing of the ECO asks for it. Both routes become short
if the flow places the two carried flops beside the ready AND.

Gate list on the database without the carried flops
---------------------------------------------------

In run 020's database, no flop holds ``level[2]`` and the page edge is
folded into the compactor's page and end logic. The ECO would then need
two spare flops from two groups, a reset gate for each (the spare flops
have no reset), and a page edge taken from the compactor's own nets.

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
     - note
   * - ``level[2]`` flop with its reset
     - ``spare_21_sdfh_0``, ``spare_21_inv_0``, ``spare_21_nor2_0``
     - group 21 at 86.7, 33.8; D from the pin, about 54 um
   * - page edge flop with its reset
     - ``spare_9_sdfh_0``, ``spare_9_inv_0``, ``spare_9_nor2_0``
     - group 9 at 34.5, 20.4, by the word flops
   * - ready term
     - ``spare_29_oai21_0``, ``spare_29_inv_0``
     - as on the changed base; QN of the page edge flop routed about 79 um

The page edge input is the open point of this list. The compactor net
``u_compactor/_1803_`` (``AND2x2`` at 28.9, 21.7) depends on exactly the
flops of ``page_edge && !hold_back`` (``word[7:0]``, ``align[3]``,
``hold_back`` and bits 140 to 142, 145 and 146 of the guard's beat), and
``u_compactor/_1794_`` (``OR2x2`` at 32.4, 22.0) on ``word[7:0]`` alone.
Their functions were found by their support only and are not proved. If
``_1803_`` is the page edge, the ECO takes 2 flops and 6 gates. If the
edge must be rebuilt from ``_1794_`` and the beat bits, about 6 more gates
are needed. Either count is below 30, but the list then depends on nets
that the next synthesis renames or restructures, and it uses 2 of the 60
spare flops.

Spare cell types and placement
------------------------------

No cell type is missing for the ECO on the changed base: it needs one
``NOR2x1``, one ``NAND2x1``, one ``INVx1`` and one ``AOI21x1``, and every
group has them. Note that a group has one ``AOI21x1`` only, so a second
attempt in the same group (after a failed timing check, for example) must
use the ``OAI22x1`` form, with ``reset`` on A1 and B1, ``edge_pause_edge``
on A2 and ``edge_pause_below`` on B2. On the
database without the carried flops, the missing pieces are a spare flop
with a synchronous reset and a second spare flop in the same group.

Group 29 stands 5.0 um from the ready AND in run 020's database, and
group 47 stands 5.2 um from it in the placed changed base, so either
build has a group close enough. The grid does not follow the logic,
though: between the two builds the ready flop moved from 92.47, 48.20 to
86.81, 78.44. To keep a group beside the ready logic on every build,
``flow/spares.py`` can add one point at the AND that drives the D pin of
``pay_ready$_DFF_P_``, found after global placement (86.1, 77.9 in the
changed base). The same step can move the flops ``level\[2\]`` and
``edge_seen`` beside it, since nothing else in A0 sets their place.
