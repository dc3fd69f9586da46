Change A gate list
==================

Change A stops the slice's payload input for one cycle at a host page edge
while the merge holds one skid entry. In RTL it is the term ``edge_pause``
in ``rxe_slice`` (``rtl.patch`` beside this file)::

  edge_pause = level[4:2] == 3'd1 && edge_seen
  ready_next = ... && !edge_pause && ...

``level`` is the registered ``hw_skid_level``, and ``edge_seen`` is the
registered page edge of the word that leaves the compactor's first stage.
A level with ``level[2]`` set and ``level[4]`` or ``level[3]`` set is
above ``HW_HOLD_LEVEL`` (8), where ``hold_front_next`` already holds
``ready_next`` low, so the ECO gates with ``level[2]`` alone and stays
equivalent to the patched RTL at the D pin of ``pay_ready``.

The A0 slice carries both inputs as kept flops (``level[2:0]`` and
``edge_seen``), so the ECO needs two spare gates and no spare flop. The
list for the database built before that change follows as a comparison,
because it shows what the base change saves.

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

Net names are those of the RTL. Find the AND by tracing the D pin of
``pay_ready$_DFF_P_``, and its inverted-reset input by tracing to
``reset_n$_DFF_P_``. Both carried flops are ``SDFHx1`` cells with a QN
output only, which gives the inverted values that the OAI wants. G is the
spare group nearest the AND: group 29 in run 020's database, group 47 in
the placed changed base.

.. list-table::
   :header-rows: 1

   * - step
     - cell
     - connection
   * - cut
     - ready AND, inverted-reset pin
     - off the inverted-reset net
   * - cut
     - ``spare_G_oai21_0`` A1, A2, B and ``spare_G_inv_0`` A
     - off ``spare_G_low``
   * - join
     - ``spare_G_oai21_0`` A1
     - QN of ``level\[2\]$_SDFF_PN0_`` (``!level[2]``)
   * - join
     - ``spare_G_oai21_0`` A2
     - QN of ``edge_seen$_SDFF_PN0_`` (``!edge_seen``)
   * - join
     - ``spare_G_oai21_0`` B
     - inverted-reset net
   * - join
     - ``spare_G_inv_0`` A
     - ``spare_G_oai21_0`` Y
   * - join
     - ready AND, inverted-reset pin
     - ``spare_G_inv_0`` Y

The new input of the AND is ``!reset && !(level[2] && edge_seen)``. The
ECO takes 2 spare gates, no spare flop, 5 cuts and 5 joins.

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
``OAI21x1`` and one ``INVx1``, and every group has both. Note that a group
has one ``OAI21x1`` and one ``AOI21x1`` only, so a second attempt in the
same group (after a failed timing check, for example) must use a
``NAND2``/``NOR2``/``INV`` form of three gates. On the database without the
carried flops, the missing pieces are a spare flop with a synchronous
reset and a second spare flop in the same group.

Group 29 stands 5.0 um from the ready AND in run 020's database, and
group 47 stands 5.2 um from it in the placed changed base, so either
build has a group close enough. The grid does not follow the logic,
though: between the two builds the ready flop moved from 92.47, 48.20 to
86.81, 78.44. To keep a group beside the ready logic on every build,
``flow/spares.py`` can add one point at the AND that drives the D pin of
``pay_ready$_DFF_P_``, found after global placement (86.1, 77.9 in the
changed base). The same step can move the flops ``level\[2\]`` and
``edge_seen`` beside it, since nothing else in A0 sets their place.
