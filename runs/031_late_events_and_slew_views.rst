Run 031: the last RTL mends, slew-table views, and both levels rebuilt
=====================================================================

The machine was kept, so the build folder held run 030's databases. The
RTL changed in five places before the rebuild, each with the bench run
that failed before it and passes after it (commit messages give the
runs):

- ``rxe_skid`` (4cd6afc, 6b4e712): the hold level is one beat higher,
  4 x (``SKID_DEPTH`` + 1) words, and each slice keeps five waiting
  words, so that four slices at full rate lose no input cycle at
  command starts (workload round 0: slice 3 read 257.048 before). The
  input register is now the newest entry of the waiting queue, which
  brought the top back under its cell ceiling.
- ``rxe_done`` and ``rxe_cpl`` (82aead3): a done event of a tag whose
  context entry has been written since it was given out is stale and
  leaves the tag's first error alone (``given_up_late``: B completed
  with ``GUARD`` or ``WRITE`` before).
- ``rxe_parser``, ``rxe_aligner`` and ``rxe_slice`` (86f9d17): a gap
  behind a PDU's long last data word takes the stall of its last PI, so
  that back-to-back PDUs with digests lose no cycle inside a span
  (workload with digests: 257.016 before).
- ``rxe_ready_gate`` (df23d20): the ready flop is reset through a gate
  of its own, since with the tail gap synthesis folded the reset into an
  OA21 and change A's ECO found no AND at the flop's D pin.

The top synthesizes to 41,440 cells with buffers and ties aside (16,912
flops), under the ceiling of 42,000. The first merge of the mends read
42,652.

Flow changes, from run 030's routed top (9365272, 88954e4, 49163ac):

- every spare more than 20 um from its group's tie cell takes a tie
  cell of its own (run 030: two NAND2 inputs at 428 ps);
- the swap stage after the route may give a launching flop a slower
  flavour for hold (a trial on run 030's route: func FF from -2.0 to
  +2.1 ps with 8 swaps);
- slew is repaired on global route parasitics at FF too, with a margin
  of 45 instead of 30;
- the slice's views give each input check as a table over the input
  slew (0 to 320 ps) with the derates' cost added, since the old views
  (one value at 0 ps, no derates) read 76.5 ps better than the flat
  check at ``u_slice3/pay_valid``;
- the tree builder's clone of the divider's gate, met once on this RTL
  before its last change, is replaced by a clock buffer.

Slice
-----

``make top-grt THREADS=12`` at df23d20 rebuilt the slice from synthesis
(17:23 to 17:56 UTC). ``13_final.txt``::

  Cells 33381 (SLVT 17.4%), cell area 4375 um2
  Slow corner: WNS 26.8 ps, TNS 0.0 ps; worst hold 8.7 ps
  Hold at ss: worst 32.1 ps, total 0.0 ps
  Hold at ff: worst 8.7 ps, total 0.0 ps
  Spare cells 976, 2.81% of 34679 instances

``signoff run signoff/rxe_slice.toml --record -j 3`` (18 minutes)::

  PASS  faults       8 of 8 items passed, 244 s
  SIGNOFF PASS rxe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Mutants read 29 of 30 and 19 of 20. Survivor 20 is new:
``rtl/rxe_aligner.sv:478``, ``!drop`` stuck at 0 in ``ends_block``,
which only the top bench's workload figure would see.

An earlier attempt of the same sign-off failed its faults check with
"the command fails without the fault": the build folder then held 9.1 GB
of run 030's top databases, and the copies the check makes leave out
built files over 1 MB once the project is over 3 GB. Run 030's routed
top was deleted (its figures stay in run 030's record), and the check
passed.

``make check-flat FLAT_LEVEL=rxe_slice`` on the routed slice passed in
both modes at both corners::

  Flat rxe_slice func ss: setup WNS 26.8 ps, TNS 0.0 ps; hold WNS 32.1 ps, TNS 0.0 ps
  Flat rxe_slice func ff: setup WNS 199.1 ps, TNS 0.0 ps; hold WNS 8.7 ps, TNS 0.0 ps
  Flat rxe_slice shift ss: setup WNS 4800.8 ps, TNS 0.0 ps; hold WNS 32.1 ps, TNS 0.0 ps
  Flat rxe_slice shift ff: setup WNS 4887.0 ps, TNS 0.0 ps; hold WNS 8.7 ps, TNS 0.0 ps

Slice A1
--------

``make slice-a1 THREADS=3`` found the ready gate and built A1 (18:14 to
19:00 UTC)::

  Ready AND u_ready_gate/_0_ (AND2x2_ASAP7_75t_SL) at 97.52, 80.06 um
  Spare group 60: spare_60_oai21_0 2.2 um and spare_60_inv_0 1.9 um from the AND
  Change A: 2 spare gates, 5 cuts, 5 joins, 6 nets to route, 216230 instances as before
  ECO, ss: WNS 26.5 ps, TNS 0.0 ps, hold 32.2 ps, hold TNS 0.0 ps
  ECO, ff: WNS 199.3 ps, TNS 0.0 ps, hold 8.7 ps, hold TNS 0.0 ps
  ECO route: 10 violations, 6 nets changed

Its sign-off failed::

  FAIL  equiv        5 of 6 items passed, 110 s
        fail registers: 1 of 4373 registers' next states differ from the synthesised netlist: pay_ready
  FAIL  rtl          5 of 6 items passed, 824 s
        fail registers: 2 of 4328 registers' next states differ from the RTL: pay_ready, u_aligner.beat[132]
  SIGNOFF FAIL rxe_slice_a1 (not signed off): 27 passed; failed: equiv, rtl; not applicable: antenna, rebuilt, levels, faults, record

The ECO gates ready with ``level[2]`` and ``edge_seen`` alone, which
equals change A's ``level[4:2] == 1`` only while every level with
``level[2]`` and a higher bit set is above the hold level. With the hold
level at 12, level 12 is not. The 10 violations of the ECO route are
metal spacing between the clock tree's nets and VDD or signal nets on
M1 and M2, none of them on the ECO's six nets; the router kept all 10
through its passes. The ECO now decodes ``level[4:2] == 1`` in full with four spares of
group 60 (5a7cb01), and ``eco/change_a/check.py`` compares the ready
AND's reset input with the RTL over every value of ``level[4:0]``,
``edge_seen`` and ``reset_n``: ``FAIL u_ready_gate/_0_/A: 116 of 128
states match the RTL`` on the first ECO, ``PASS ... 128 of 128`` on the
new one. ``make slice-a1 THREADS=10`` at 639444f (22 minutes)::

  Spare group 60: spare_60_nor2_0 1.6 um, spare_60_nand2_0 1.0 um, spare_60_inv_0 1.9 um, spare_60_aoi21_0 1.9 um from the AND
  Change A: 4 spare gates, 9 cuts, 9 joins, 11 nets to route, 216230 instances as before
  ECO, ss: WNS 26.5 ps, TNS 0.0 ps, hold 32.2 ps, hold TNS 0.0 ps
  ECO, ff: WNS 199.3 ps, TNS 0.0 ps, hold 8.7 ps, hold TNS 0.0 ps
  ECO route: 11 violations, 11 nets changed

``signoff run signoff/rxe_slice_a1.toml --record -j 10``::

  PASS  equiv        6 of 6 items passed, 81 s
  PASS  rtl          7 of 7 items passed, 465 s
  SIGNOFF PASS rxe_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The router's 11 markers stay as the first ECO's did, beside clock nets;
the sign-off's DRC and routing checks pass. ``u_aligner.beat[132]``
cleared with ``pay_ready``. ``make xor HANDOFF_LEVELS=rxe_slice``:
``XOR PASS: 33 layers identical``. ``runs/signoff.csv`` holds both
slice rows.

Top to global route
-------------------

The same make built the top of 998cf0f from synthesis (18:01) to the
end of its global route sessions (18:59). Synthesis: 45,017 cells,
16,912 flops, 41,440 with buffers and ties aside. ``10_grt.txt``::

  Die 282.96 x 434.16 um, core utilization 79.0% (52.4% outside hardened blocks)
  Cells 59913 (SLVT 8.6%), cell area 11349 um2
  Slow corner: WNS -1.3 ps, TNS -1.3 ps; worst hold 28.7 ps
  Slew, capacitance and fanout violations: 0
  Clock at ss: latency 595.6 to 699.8 ps, mean 618.2 ps; port registers within 13.1 ps of the mean
  Divided clock at ss: clk_cfg mean 627.4 ps, 9.2 ps from clk_core's mean, budget 12 ps
  Clock pin slew at the slow corner at most 50.3 ps (u_cpl/g_row[59].stored[19]$_DFFE_PP_/CLK)
  Spare cells 1418, 2.10% of 67426 instances

=============  ==================================  ===========
session        after repair                        cells added
=============  ==================================  ===========
func SS        hold +13.6 ps, WNS -15.7 ps          1,915
func FF        hold +7.6 ps, WNS +169.5 ps          2,480
shift FF       hold +4.1 ps                         188
shift SS       hold +13.5 ps                        0
last (SS)      hold +28.7 ps, WNS -1.3 ps           93
=============  ==================================  ===========

The slew repair of the func SS session found 1,276 violations with the
margin of 45 and inserted 1,914 buffers in 1,083 nets (17 minutes for the
session). The first global route had no overflow. The worst setup paths
after the last session run from the stream 3 payload pins into slice 3
(``pay3_data[3]`` -1.3 ps, one buffer), then ``m_axi_wready`` into the
merge (+5.6 ps). At the tree (``9_cts``) the same stream 3 paths read
-61.2 ps: the new views price the slew that the long nets over slice 2
give the pins. Two leaf buffers stood over 100 um from their drivers
(12 flops at 28 ps of hold uncertainty). The spare step tied 10 spares to
tie cells of their own; the farthest spare input is 8.4 um from its tie.
The tree builder made no clone of the divider's gate on this RTL.

Not run in this session
-----------------------

The top's detailed route, its repair, final stages, sign-off and flat
timing, the top's A1 and a whole `make signoff`.

CI
--

``.ci/run`` in a clean clone of a6d8d17, empty HOME, ``THREADS=3``: 15
passed, 0 failed (about 24 minutes).
