Clock-gate enables of the merge
===============================

Run 012 left the top's clock tree with the merge's clock-gate enables
missing by up to 311 ps. In this run the skid writes its lanes, waiting
words and slot fields under enables that come from registers, and the W
data register is gated by lane. The top was synthesized and placed with
``make top THREADS=6`` (``6_views.done`` held with ``-o``), and the tree
was built by the repository's stages with ``make .../9_cts.odb`` on the
routed slice's views. The gate figures below come from the tree as the
stage builds it, before repair, timed again in a separate session with
the same constraints and the scan enable freed.

Cause
-----

Every gate of a skid lane, a waiting word or a slot field had an enable
that waited for the placement decision. The decision compares the
candidate word, taken from the waiting words or from the input register,
with the page and beat of the newest slot, and only then picks the target
slot. From ``wait_count`` to the gate this took about 900 ps at the slow
corner. With ideal clocks the worst of these enables had +19.6 ps (run
009), but on the tree each gate is clocked about 200 ps ahead of the mean
flop, because its own subtree follows it. The database of run 012 (RTL of
run 009 B) gave::

  Tree built: WNS -556.3 ps, hold -309.3 ps
  Worst gate enable slack -300.6 ps, failing enables 77
  u_merge/_39436_/ENA -300.6 flops 168 ... waiting_inverted[1] of slice 2, from u_skid.wait_count[1]
  u_merge/_39460_/ENA -264.5 flops 153 ... g_slot[0].g_lane[3].stored_data of slice 0, from u_skid.wait_count[2]

Of the 77 failing enables, 72 belonged to skid gates. Four were gates of
the W and AW registers behind ``m_axi_wready`` and ``m_axi_awready``, and
one was in ``rxe_done``. The worst path of the tree is the unbuffered scan
net into ``u_slice0/scan_in``, which the stage's repair buffers.

Fix
---

Storage that nothing reads can be written before it is known whether the
word belongs there. The skid now does this in three places:

* Each incoming word is written into the tail entry of the waiting words.
  Only a pushed word is counted, and the tail entry is free unless the
  queue is full, in which case the word is pushed anyway.
* The candidate word is written into its lane of the free slot whenever
  there is room, and into its lane of the open beat if that lane is still
  empty. The free slot is not read. A lane that the page compare does not
  give to the open beat stays unmarked in ``slot_lanes``, which masks its
  strobes in the merge. The page, beat and frame of the free slot are
  written in the same way.
* ``lookup_page`` is loaded whenever no lookup is open. The page is read
  only with ``lookup_valid``, which rises in the cycle of the load that it
  needs.

The enables then depend on registers and on the candidate's lane alone.
The free slot is kept as a one-hot register (``free_select``), which moves
only when a beat opens, because a pop moves the head and the count
together. The room for a new beat (``has_room``) and the flag for waiting
words (``wait_any``) are registers too, and the head pop selects between
two finished values of ``has_room``. The lane bits of the open beat still
take the page compare, but only as the data of one-bit registers, which
are no longer gated.

In the merge, the W data register is loaded only in the lanes that the
beat holds, so that each lane has a gate of its own.

The ports behave as before in every cycle, with one exception that cannot
arise. A lane that arrived twice in one open beat would now keep its first
word, but the slice closes the beat at the end of every PDU (``hw_end``).
The W data of a lane without strobes now keeps its previous value.

Results
-------

The first trial had the skid change alone, on the RTL of bbd5d52 with the
``rxe_done`` of that commit. The second is the delivered RTL, 2e9c0f9 with
the skid change and the W lanes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 012 database
     - skid only
     - skid and W lanes
   * - synthesized cells
     - 43,992
     - 44,549
     - 44,719
   * - top logic cells (size check)
     - 40,700
     - not run
     - 41,080 (ceiling 42,000)
   * - clock gates
     - 403
     - 392
     - 294
   * - placed cells
     - 46,453
     - 47,001
     - 46,712
   * - placed WNS, worst hold (ps)
     - +11.4, -10.6
     - +20.3, -9.2
     - +11.3, -9.1
   * - tree built, WNS and hold (ps)
     - -556.3, -309.3
     - -387.3, -256.6
     - -593.4, -224.3
   * - tree built, TNS (ps)
     - -15,768
     - not taken
     - -3,060
   * - worst gate enable (ps)
     - -300.6
     - -224.0 (W data)
     - -229.6 (W data, lane 2)
   * - worst skid gate enable (ps)
     - -300.6
     - -40.5
     - +1.5
   * - failing gate enables
     - 77
     - 16
     - 7
   * - setup repair of the stage, start and end (ps)
     - -300.6 on 321 endpoints, stopped
     - -230.5 on 133, ended at -129.5 on 21
     - -220.4 on 57, ended at -56.0 on 18

The 101 gates fewer in ``rxe_cpl`` come with the ``rxe_done`` of run 011,
which also brings its own gates from -52.3 ps to +52.7 ps. In the first
trial the 11 skid gates that still failed started at ``slot_count``,
through the free slot's index (head plus count, modulo 3) and the room
compare. The one-hot free slot and the registered room removed them. The
skid gate enables now start at ``wait_head`` and ``wait_any``, through the
candidate's lane::

  u_merge/g_slice[0] ... g_slot[0].g_lane[2].stored_data gate   +1.5 ps, from u_skid.wait_head[0]
  u_merge/g_slice[1] ... g_slot[2].g_lane[1].stored_data gate  +34.8 ps, from u_skid.wait_head[1]

All seven enables that still fail start at ``m_axi_wready``, which arrives
550 ps into the cycle. They belong to the four W data lanes (-229.6 to
-160.1 ps), the W strobes (-152.6 ps), the AW register (-137.4 ps) and the AW
spare (-102.7 ps). Their gates are clocked at about 340 ps,
against 561 ps for the mean flop::

  1111.1 v input external delay
  1175.5 v input7/Y (BUFx4f_ASAP7_75t_SL)
  1226.3 ^ u_merge/_25434_/Y (OAI21x1_ASAP7_75t_SL)
  1296.0 ^ u_merge/place10275/Y (BUFx2_ASAP7_75t_L)
  1433.9 v u_merge/_39671_/Y (NOR2x1_ASAP7_75t_R)
  1456.2 v u_merge/_39772_/ENA (ICGx1_ASAP7_75t_R)
  1309.7 ^ u_merge/_39772_/CLK, after uncertainty
  -229.6   slack (VIOLATED)

Note that the lane split did not bring the W gates' clocks any later. The
tree builder clocks every gate at about the same point, whatever the size
of its group. Setup repair in the stage took the W gates from -220.4 to
-56.0 ps, against -129.5 ps for the single W gate of the first trial, but
the two trials differ in ``rxe_done`` and in placement, so the share of the
split is not known. Even with one cell between the port and the gate, the
budget left after the 550 ps input delay and the early gate clock is about
140 ps. The W and AW enables therefore need either ungated W and AW
registers (about 700 more cells, against 920 left under the ceiling), a
later clock for these gates in the tree, or a smaller input delay on
``m_axi_wready``. None of these was tried.

Benches
-------

On 2e9c0f9 with both changes, ``signoff run signoff/rxe_top.toml --only
lock,design,bench`` passes all 15 items with ``block_cycles`` 256.98, and
the slice's passes with ``latency_cycles`` 11. The four-state reset
simulation passes 23 of 23. ``--only mutants`` of the top passes with 28 of
30 caught and 18 of 20 in control logic. The survivors are those of run
011, and the one in ``rxe_skid`` is now at line 260 (``place_same`` stuck
at 1 in the open-word count).

Not checked
-----------

The clock tree stage was stopped in hold repair in both trials (13,627 and
14,626 failing hold endpoints at the start, most of them scan inputs), so
neither trial has a ``9_cts.odb`` or a timing report after repair. Global
routing was not reached. The first trial's netlist was not put through the
size check. Gate-level simulation, equivalence and the crossing check were
not run on either netlist.
