Top's long paths and size
=========================

Run 008 placed the top at WNS -86.6 ps with 80,950 synthesized cells, and
its 73,191 logic cells were far above the ceiling of 42,000. Its worst
paths ended in the completion unit and in the merge's level flops, and most
of its cells were the enable multiplexers that had replaced the data clock
gates. In this run the completion unit decides each release a cycle
earlier, synthesis puts the clock gates back, and the wide tables are read
through one-hot selects. The top was synthesized and placed three times
(A, B and C below) with the slice views of the same tree. Every placement
meets timing at the slow corner, and the last synthesis has 40,928 logic
cells.

Long paths
----------

The three worst paths of run 008 had one cause. ``rxe_done`` read its
oldest event from the 8-entry queue, compared the event's last beat with
the acknowledged beat count, and passed the result straight to the release
arbiter in ``rxe_cpl``. The arbiter's grant then chose the tag for
``update_read`` (-86.6 ps, 13 logic cells and 9 buffers), popped the queue,
and through the queue count raised ``done_hold`` into the merge's
``hw_skid_level`` (-79.7 ps). The third path (-72.1 ps) ran from the skid's
input word through ``beat_opened`` into the beat count and an 8-bit compare
before the queue write.

The fixes keep the behaviour at the ports:

* The queue moves its oldest event into a one-entry offer register as soon
  as all the event's beats have their responses. The arbiter sees only
  registers, and the event's status is final when it is offered. A
  completion leaves one cycle later than before, which the interface
  allows.
* ``done_hold`` counts the queue without this cycle's pop. The hold can
  start a cycle early but never late.
* The beat count with the new beat is formed beside the count without it,
  so that ``beat_opened`` only selects between two finished values.

Clock gates and size
--------------------

The Synthesis section of ``flow/settings/rxe_top.tcl`` names
``ICGx1_ASAP7_75t_R``, and ``flow/synth.tcl`` then runs ``clockgate``
before the flops are mapped, in every unit but ``rxe_clkrst``. The slice
sets no gate cell, and its synthesis with the new script gives the same
netlist, byte for byte. Each gate's test pin is tied low in Yosys and
joined to ``scan_en`` when ``flow/synth_db.tcl`` links the netlist, so that
the gated flops shift and still capture under their enables::

  Clock gates joined to scan_en: 403
  Synthesized cells 44389 (flops 16567, SLVT 14.3%), cell area 7807 um2

With the gates in, the largest items left were wide multiplexers on flops
that have only an inverted output (``DFFHQN`` and its scan twin). These
were changed one at a time, each with the benches run again:

* The first-error table, the register read data and the oldest done event
  are chosen by one-hot AND-OR from registered selects.
* The context answer of each slice is chosen by two registered bank
  selects.
* The W data and strobes and the merge's waiting words are held inverted,
  so that the flops' outputs drive the ports and the next flops directly.
* The context and page-frame data bytes, the W strobes and the AW register
  take their reset inside their load, so that their clocks are gated too.
* Each ``rxe_done`` registers the merge's burst report before writing its
  32 length entries (run C only, see Placement).

The table gives cells and, in parentheses, logic cells by module from
``synth_stat.txt`` of each synthesis. Logic cells leave out buffers and
ties, as the size check does.

.. list-table::
   :header-rows: 1

   * - module
     - run 008 RTL
     - run A
     - run B
     - run C
   * - ``rxe_merge``
     - 52,780 (47,675)
     - 29,306 (27,412)
     - 27,889 (25,978)
     - 28,315 (26,235)
   * - ``rxe_cpl``
     - 17,192 (15,649)
     - 12,356 (11,475)
     - 9,152 (8,425)
     - 9,123 (8,396)
   * - ``rxe_regs``
     - 7,328 (6,564)
     - 5,857 (5,411)
     - 4,681 (4,292)
     - 4,681 (4,292)
   * - ``rxe_ctx``
     - 3,271 (2,989)
     - 2,551 (2,345)
     - 1,911 (1,714)
     - 1,911 (1,714)
   * - ``rxe_pfl``
     - 333 (271)
     - 449 (369)
     - 315 (248)
     - 315 (248)
   * - top
     - 80,950 (73,191)
     - 50,563 (47,055)
     - 43,992 (40,700)
     - 44,389 (40,928)

Run A has the release fixes and gates on groups of four or more flops.
Run B adds the one-hot reads, the inverted registers, the resets inside the
loads and gates on groups of two. Taken as the difference between
successive syntheses, the gates alone took the top from 73,191 to 46,821
logic cells. Groups of two saved 605 more, the inverted W and waiting
registers 1,187, the one-hot table read 1,743, the one-hot register read
647, the one-hot queue head 673, the bank selects 559, and the resets
inside the loads 569 in ``rxe_regs`` and ``rxe_ctx``. The size check of
``signoff`` passes on the netlists of runs B and C (``logic_cells`` 40,700
and 40,928). It only reports that the pending row ``rxe_top:size`` has
nothing left under it.

Note that ``rxe_merge`` varies by up to 540 cells between syntheses of
the same RTL (25,978 in B and 26,235 in C), because the rest of the design
changes the names in the order that ABC reads. A registered one-hot select
for the W data, with the slot lanes held inverted to suit it, was also
tried and made the merge 270 to 1,400 cells larger, so both were taken
back.

Placement
---------

.. list-table::
   :header-rows: 1

   * - run
     - placed cells
     - cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - slew, cap, fanout
   * - 008
     - 83,085
     - 12,609
     - -86.6
     - -72,592
     - -17.6
     - 92
   * - A
     - 53,233
     - 9,711
     - +16.7
     - 0
     - -10.1
     - 43
   * - B
     - 46,453
     - 9,324
     - +11.4
     - 0
     - -10.6
     - 185
   * - C
     - 46,971
     - 9,388
     - +10.3
     - 0
     - -7.0
     - 61

The die of run C is 282.96 x 434.16 um, 25.92 um lower than in run 008,
at 76.7% core utilization (47.3% outside the slices). The worst paths of
all three runs start at ``m_axi_wready``, which arrives 550 ps into the
cycle, and end in the merge's level and count flops::

  slack (ps)  logic  buffers  startpoint -> endpoint
        10.3      7        5  m_axi_wready -> u_merge/g_slice[0].u_skid.hw_skid_level[4]$_SDFF_PP0_/D
        18.5     15        8  u_merge/g_slice[3].u_skid.wait_count[0]$_SDFF_PP0_/QN -> u_merge/select_valid$_SDFFE_PP0P_/D
        19.6     12        6  u_merge/g_slice[3].u_skid.wait_count[0]$_SDFF_PP0_/QN -> u_merge/_40341_/ENA

The gate enables are set-up checks at the gates. Their worst slack was
+68.3 ps in run A, on the gate of the AW spare register behind
``m_axi_wready``, and +73.5 ps in run B and +19.6 ps in run C, both on
gates of skid lanes (144 flops each, ``_40341_`` above).

In run B, 13 buffers that repair had put in the notch were moved up to
97 um to its edge before legalization. 128 of the 185 slew violations lay
on one of the nets they drove, which carried the merge's burst lengths to
the 128 length flops of the four ``rxe_done`` queues (up to 1.77 ns). Run
C registers that report once in each queue, and of its 61 violations 47
are on the long context nets of ``u_ctx`` (as in runs 007 and 008) and 12
on skid input words, behind 15 cells moved out of the notch.

The early sign-off of run C's database gave SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passed.

Benches and mutants
-------------------

Both benches pass on the RTL of run C under ``signoff run --only
lock,design,bench``, the top with ``block_cycles`` 256.98 and the slice with
``latency_cycles`` 11, and so does the four-state reset simulation. The
mutants check of the top passes with 27 of 30 and 18 of 20 caught, where
run 008's RTL gave 25 of 30. The survivors lie in ``rxe_aligner`` (line
417), ``rxe_done`` (line 171, ``queue_pop`` stuck at 1 in the failed span)
and ``rxe_skid`` (line 242, ``place_same`` stuck at 1 in the open-word
count, which only raises the reported level), and among the control
mutants in ``rxe_compactor`` (line 128) and ``rxe_tagcheck`` (line 197).
The two in the top's own units need a run with a write error while an
older event of the same slice still waits, and a check of the words
reported against the words held.

What was not checked
--------------------

The clocks are ideal at this stage. Once the tree is built, each gate's
clock pin sits ahead of its flops, and its enable loses about the depth of
the tree below the gate. The skid lane gates of run C have less margin
than that, so they need attention at the clock tree stage. Hold is not
repaired before the tree. The placements used the placement script
without the supply-pin step that was added afterwards, so the supply pins
of repair buffers were not checked. Gate-level simulation, equivalence
and the crossing check were not run on the gated netlist.
