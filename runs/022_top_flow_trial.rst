The top's new back-end stages on the frozen RTL
===============================================

Run 020 left the top with five causes to fix before its next whole run:
the flow timed clk_cfg wrongly with two corners loaded and hid its hold
misses, clk_cfg's registers were clocked about 220 ps after clk_core's,
scan shift was never repaired, slice 0's clock buffer stood 68 um from its
pin, and the router left 26,934 violations around the completion unit
south-west of the notch. This run tried the flow's answers to all five on
run 020's RTL (e889030), so that the back end could be judged apart from
the RTL changes of run 021. It started from run 020's synthesized top and
its routed slice views, in a clone of main with its own build folder, and
ran each stage by hand at 8 threads (the slice's keys had changed with the
shared scripts and make would have rebuilt it).

What changed
------------

* Two-corner timing. ``tests/sta_corners`` shows the fault on six cells:
  with SS and FF loaded, clk_cfg's late latency at FF reads 73.4 ps, the
  SS value, against 40.4 ps with FF alone. The SDC's multi-corner hold
  exception is gone, and from the tree on every session of the top loads
  one corner: the tree, global route and repair at SS, and hold at FF and
  in shift at SS and FF in sessions of their own (``9_hold``).
* Divider gate. ``flow/clock_balance.tcl`` raises the divider gate up the
  core tree, or delays it, until clk_cfg's mean is within 12 ps of
  clk_core's at SS (the plan derives 12 ps at FF).
* Floorplan. The 732 AXI4 write and completion pins alternate between M5
  and M7 along the quadrant's south edge, clear of the straps (they were on
  M5 alone at 0.144 um). Slice 0 moved up by half a channel and the
  channel under it is 10.8 um, so that it holds rows.
* Placement is routability-driven with global route's layer adjustments,
  and the completion unit's cells take two extra sites each side.

Figures
-------

All timing here comes from sessions with one corner loaded, as sign-off
times. Run 020's stage figures came from two-corner sessions and are not
comparable; where run 020 is quoted, the figure was read again with one
corner (``Clock at ss`` of its tree database read 449.7 to 587.6 ps, mean
502.0 ps, with clk_cfg 237.8 ps after clk_core).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - hold (ps)
     - cells
     - time
   * - placement
     - +13.5 (global placement -178.2)
     - 
     - 48,210
     - 24 min
   * - clock tree, SS session
     - -20.5
     - SS -7.0 (2,393 hold buffers)
     - 56,655
     - 52 min
   * - hold, FF session
     - 
     - FF -39.6 to +9.0 (4,678 hold buffers, 5,080 endpoints)
     - 
     - 
   * - hold, shift SS and FF
     - 
     - shift SS +17.9 (none needed), shift FF -6.7 to +10.0 (191 buffers)
     - 
     - 3 min
   * - global route, SS session
     - -50.5 before repair, +20.0 after
     - SS -6.6
     - 61,626
     - 9 min, no overflow

From the stages' reports::

  Divided clock: clk_cfg 7.9 ps from clk_core's mean at ss, 219.9 ps before, divider gate 7 levels up, 0 delay buffers; budget 12 ps
  Clock at ss: latency 523.4 to 762.5 ps, mean 673.6 ps; port registers within 53.3 ps of the mean
  Divided clock at ss: clk_cfg mean 678.6 ps, 5.0 ps from clk_core's mean, budget 12 ps
  Clock pin slew at the slow corner at most 271.2 ps (u_cpl/g_slice[2].u_done.entry[3][8]$_DFFE_PP_/CLK)

Slice 0's clock buffer now stands 2.5 um from its pin (67.6 um in run
020). Global route used 40.4% of M2 and 54.8% of M3 against 36.8% and
50.2% in run 020, for 4,500 more cells, nearly all hold buffers.

What the run showed
-------------------

The divided clock and the corner sessions work: clk_cfg lands within 5 ps
of clk_core, and every hold figure is now one that sign-off would read.
They also show what run 020 hid. The functional hold misses at FF are
inside the merge unit (2,513 of 3,383 endpoints after the SS repair, D
pins from merge flops), in the completion unit (335) and at the context
banks' write data (245), not between the two clocks. The tree spreads
clk_core over 239 ps at SS, from gated trees of up to five levels, the
builder's delay buffers that balance them against the free branches, and
the late gates that the tree stage adds for the W enables. Hold repair
then takes about 7,300 buffers in all.

Two things came out worse than in run 020. The routability-driven placer
spread the completion unit's per-slice done queues along the channels
round slices 2 and 3, where a gated tree of 15 flops hung on one buffer
over 61 x 124 um (271 ps of clock slew at SS), and the mean clock arrival
rose from 502 to 674 ps, with port registers 53.3 ps from it (sign-off's
limit is 50 ps). ``flow/clock_split.tcl`` now splits such leaf nets; on
this tree it took the worst clock slew from 219.8 to 150.8 ps before the
tree's repairs, and it is not yet in a run.

Detailed route
--------------

The global route of this run went into detailed routing at 8 threads,
beside the slice of run 023 at 6 threads, and was stopped in its second
pass::

  Completing 100% with 20562 violations.
  elapsed time = 01:31:04, memory = 26805.83 (MB).
  [INFO DRT-0199]   Number of violations = 28215.
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 10% with 28215 violations.
      elapsed time = 00:28:41, memory = 27733.39 (MB).

Run 020's first pass ended with 26,934 violations in 82 minutes at 9
threads, and both passes tracked each other closely (8,222 against 8,252
at 30%, 17,449 against 17,248 at 70%). Two layers for the south pins,
the routability-driven placement and the padded completion unit did not
lower the first pass's count, while the 4,500 more hold buffers added to
the demand. In run 020's report of the same pass, 5,952 of the
violations are M2 end-of-line keep-outs and 3,859 M2 rechecks, and 2,077
involve VDD or VSS, that is pin access on M2 beside the rails rather than
a shortage of tracks on the upper layers, which global route did not
flag (M2 40.4%, M3 54.8% used, no overflow). The second pass, which
rips up and reroutes, took 29 minutes for its first tenth without
lowering the count, so it would have needed about five hours; it was
stopped. What the router needs at the top is not settled by this run.

Not run: the repair after routing, the final stage, GDS, views and the
top's sign-off.
