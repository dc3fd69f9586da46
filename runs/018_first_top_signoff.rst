The top's first routed database, GDS and sign-off
==================================================

The global route of run 017 (RTL of 39710f4, top stages of c045849) was
routed in detail with ``ROUTE_PASSES=1`` from a checkout of c727d8f and
carried on through the final stage, the GDS and the views, so that
sign-off could list every class of violation of the top. The slice's
databases of run 016 were held by ``-o`` throughout. The run found
several flow faults, fixed in 06d04c8, 4b04ba6, 13243a5 and a87032c. The
final stage and the views were run again with the fixes of 4b04ba6, and
the top's database of this run still carries the tree-stage fault that
13243a5 fixes.

Detailed route
--------------

The single pass took 104 minutes for the whole stage at 10 threads, 88
of them in the router, and left 30,201 violations::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    471      0    587      0     43      0     22      0
  EOL                  0   1211      0    343      0    240      0     59      0     14      0      1
  Metal Spacing      190    971      0   1753      0    957      0    623      0     77      0     38
  Recheck             25   3430      0   2455      0    928      0    251      0     78      0     16
  Short                0   2360    169   1493     42    790     86    544      9     97     14     18
  eolKeepOut           0   7077      0   1178      0   1287      0    201      0     45      0      6

A map of ``11_route_drc.rpt`` in 5 um bins puts 64% of them in the
logic west of the page-frame SRAM and 22% in the strip south of the
context banks. They follow the density of the logic rather than any
channel: the context lane, the channel east of the context banks and the
gaps between the slices hold 11% together. The densest bins lie at x 95
to 100 um, y 10 to 40 um, south-west of context bank 1, with 269 to 445
violations each. There the completion unit's clock gates stand side by
side, and the roots of their gated trees (26 clock buffers in one bin)
fill 5 x 5 um bins to 96 to 98% after global routing, where placement
had left every bin at 64% or less.

.. list-table::
   :header-rows: 1

   * - after the route pass (SS)
     - value
   * - WNS, TNS
     - +3.6 ps, 0
   * - hold SS, FF
     - -44.5 ps, -30.7 ps (no repair after routing in a first pass)
   * - port registers from the mean, SS and FF
     - 48.1 ps, 26.7 ps
   * - slowest clock pin slew
     - 146.7 ps at a skid waiting-word flop
   * - cells
     - 55,986

Flow faults found
-----------------

* The final stage stopped at ``invalid command name "rxe_slice"``: a loop
  over the hardened blocks reused the variable that held the database
  block. The slice has no hardened blocks and never met it (06d04c8).
* Each gate clone's output net had the clone's own name. The SPEF reader
  then took the net's nodes for pins of the instance (1,000 STA-1652
  warnings), and sign-off's Yosys read of the final netlist stopped at
  the first clone, so equiv, rtl, structure, crossings, power and ir
  could not run. The clones' nets are now named apart (06d04c8), and the
  final stage renames any net that carries an instance's name (4b04ba6);
  it renamed 35 here. The top's typical view also needed the slice's
  typical view beside the routed LEF (4b04ba6).
* The tree stage removes the delay buffers that the tree builder strings
  ahead of the clk_cfg gate, and moved only the gate upstream. One of
  them also clocked two context clock gates (``u_ctx/_2747_`` and
  ``_2750_``), whose CLK pins were then left undriven, so 11 context
  registers (``clear_tag`` and ``window_done``) had no clock. Sign-off
  found it in five checks, and the workload bench failed on the final
  netlist (``window command register 104 stays busy``). Every load of a
  removed buffer now moves to its input net (13243a5). A scan of every
  CLK pin finds these two without a driver in this run's tree database
  and none in the trial's below, which has the fix. This run's database
  keeps the fault.

Sign-off
--------

``signoff run signoff/rxe_top.toml`` was run in three parts on this
database, since a whole run would not have ended in the session: the
checks on the database and netlists (``top_A``, 39 minutes at ``-j 5``),
``drc,lvs`` (``top_B``, ``-j 3``) and ``gatesim`` (``top_C``). The
bench, coverage and mutant checks of the same RTL ran separately with
``--only lock,design,bench,mutants,coverage`` and passed. Every part is
a partial run and no sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, design, size, grid, placement, macros, parasitics, corners,
       sdc, exceptions, levels, faults
     - pass
     -
   * - structure
     - 71 constant outputs and 5 unread inputs unlisted, one undriven
       clock pin
     - the interface fixes those ports (now listed under ``[[allow]]``
       with reasons); the clock pin is the tree-stage bug
   * - crossings
     - 11 registers without a clock; the shift-mode reset entry matched
       nothing
     - tree-stage bug; sign-off does not search the shift mode, so the
       entry is removed
   * - equiv
     - 11 registers' clocks; slice 0's scan input differs
     - tree-stage bug; scan stitching puts the top's chain ahead of
       slice 0, so that pin is now held under ``[[inserted]]``
   * - rtl
     - 364 registers' next states differ, as above
     - Yosys widened ``entry_finish`` and ``counter`` into wider words,
       and the check paired entry 1 with the word of entries 4 to 7;
       a proof with the words mapped back passed, and synthesis now maps
       arrays without widening
   * - power, ir
     - could not run
     - the workload bench fails on the final netlist (tree-stage bug)
   * - slack
     - setup -2.3 ps (6 endpoints from ``m_axi_wready``); hold -53.0 ps
       (func SS), -119.2 ps (shift SS), 700 to 1,433 endpoints
     - no repair after a first routing pass
   * - clocks
     - clock pin slew 144.0 ps at TT (212 of 16,536 pins over 60 ps);
       port skew passes
     - leaf buffers far from their flops (see below)
   * - electrical
     - 55 pins over the slew limit at SS (0.51 ns at a context cell),
       spare NAND2 inputs at 0.42 ns at TT and FF
     - no repair after routing
   * - constrained
     - 11 clock pins without a clock, 26 unconstrained endpoints
     - tree-stage bug
   * - routing
     - 37 of 41 rule items fail (the router's 30,201 violations)
     - one routing pass
   * - lvs
     - 1,195 shorts
     - one routing pass
   * - drc
     - 19 of 22 rule items fail on the 256 of 1,276 windows that the deck
       ran (117 minutes at ``-j 3``), mostly M4 bends and spacing
     - one routing pass
   * - gatesim
     - 0 of 24 runs pass: every top run fails from random starts at an
       RTL assertion of ``rxe_connstate`` before the reset has acted
     - assertions guarded by a reset flop that itself starts random;
       the register slave's handshake outputs also hold their power-up
       values through the reset (fixed in the RTL at 9bfa8b2)
   * - goals, record
     - not measured in a partial run
     - ``block_cycles`` comes from the bench check, and the top has no
       row in ``runs/signoff.csv`` yet

The own checks on the same databases: ``check-final`` passes the SLVT
share, spares, the top's utilization (78.0% of the core, 50.2% beside
the slices) and channels (widest 10.80 um), and fails the slice's
utilization (54.7%, listed) and the top's port registers against the
project's 10 ps (45.9 ps at SS on clk_core, 50.6 ps on clk_cfg); its
clock arrival check also lists 10 of the registers without a clock.
Flat timing (``make check-flat``, both netlists with their SPEF in
``sta``, one mode and corner a session) gave:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, SS
     - -7.1
     - -53.0
   * - func, FF
     - +144.7
     - -41.5
   * - shift, SS
     - +932.4
     - +25.3
   * - shift, FF
     - +965.2
     - -13.0

The top's scan flush first stopped in Yosys at the first gate clone,
whose SLVT clock gate had no model; a87032c adds it. The flush then kept
all 34,035 flops of the top and its four slices, and 122 of 256 bits
came out wrong, every bit printed reading 1 where 0 was due. That fits a
chain held at one flop, such as the context registers without a clock,
but the chain was not traced to confirm it.

Trials for the next route
-------------------------

Three changes were tried from the held databases of this run, each
judged at the tree or at placement.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - layer adjustments M2 0.55, M3 0.45, M4 0.25, M5 0.15, M6 and M7
       0.05 (global route only)
     - no overflow; M2 demand 168,696 against 221,736 and M3 360,091
       against 440,502, moved to M5 to M7; WNS +13.0 ps, hold -16.9 and
       -11.0 ps
   * - tree builder's sink clusters at 20 um and 12 sinks
     - worst clock pin slew unchanged at 256.2 ps (SS, after the tree);
       dropped
   * - leaf buffers moved beside their flops (13243a5)
     - 65 leaves moved; worst clock pin slew after the tree 92.2 ps at SS
       (256.2 before); WNS +9.4 ps, hold +9.7 and +5.7 ps, port registers
       46.3 and 24.4 ps
   * - placement density 0.55 and one free site beside each cell in
       legalization
     - placed WNS +16.5 ps (39.4 before), densest 5 um bin 64% as before,
       99th percentile 54% (61%), pins 11.2 per um2 at the 99th percentile
       (12.6)

The four changes together (the placement and legalization settings,
the layer adjustments, and the tree stage of 13243a5) were then taken
from placement through the tree and global routing.

.. list-table::
   :header-rows: 1

   * - all four (SS unless noted)
     - placement
     - tree
     - global route
   * - WNS (ps)
     - +16.5
     - +5.9
     - +13.2
   * - hold SS, FF (ps)
     - +7.0
     - +12.7, +8.2
     - -0.5, -8.3
   * - port registers from the mean, SS and FF (ps)
     -
     - 51.6, 50.5
     - 50.9, 50.4
   * - slowest clock pin slew (ps)
     -
     - 146.9
     - 111.7
   * - cells
     - 46,873
     - 55,693
     - 56,687

Global routing had no overflow, with M2 at 39.4% and M3 at 49.1% of the
resources that the adjustments leave (194,428 and 399,137 against
221,736 and 440,502 in run 017) and 1,108,935 um of wire against
1,030,221. The port registers at FF moved from 27.4 to 50.4 ps, over the
50 ps window, and were not studied.

A first routing pass of this trial (``ROUTE_PASSES=1``, 8 threads) took
89 minutes (11.1 CPU hours, 27.6 GB peak) and left 24,237 violations,
20% fewer than the 30,201 above::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    303      0    783      0     68      0     32      0
  EOL                  0    678      0    134      0    201      0     74      0     10      0      2
  Metal Spacing      164    676      0   1070      0    758      0    744      0    101      0     35
  Recheck             35   3737      0   2518      0   1102      0    326      0     62      0      9
  Short                0   1275     69    695     43    568    111    643     17    187      8     13
  eolKeepOut           0   5106      0    537      0   1007      0    261      0     66      0      9

M2 fell from 15,049 to 11,472 and M3 from 7,222 to 4,954, while M5 and
the V4 cuts rose. The map is much the same: 61% west of the page-frame
SRAM, 22% south of the context banks, and the densest bins again at x
95 to 100 um, y 15 to 35 um (339 at most), where the completion unit's
gated-tree roots stand. The spreading settings do not reach those
buffers, which the tree stage places after legalization would have kept
them apart, so the next step is to spread the roots of the gated trees
there.

Sources after this run
----------------------

Commit 9bfa8b2 changed the RTL after the freeze, for the random-start
failures above, and 816df67 changed synthesis. On the sources of 99039d1
the sign-off ``size`` check counts 41,579 logic cells at the top (ceiling
42,000; 40,821 before) with 16,435 registers, and 28,870 in the slice
with 4,308 registers. CI's build of 99039d1 places the slice on a
132.62 x 93.96 um die (132.19 before) at 51.8%, with WNS +120.8 ps, and
its early run of the top's constraints matched the new two-cycle path
of the register slave's handshake mask to real paths. The top of these
sources, placed beside the held slice of run 016, reached WNS +19.1 ps
with 47,836 cells (47.4% outside the slices). After its tree stage
(24 delay buffers taken from around the clk_cfg gate, 39 leaf buffers
moved) every CLK pin has a driver, and it reached WNS +0.6 ps, hold
+18.6 and +5.7 ps, port registers within 35.1 and 28.6 ps of the mean
and a slowest clock pin slew of 108.2 ps at SS, with 56,732 cells. Its
global route was running when this record was written.

Timing sessions
---------------

The stage figures of this run (the route, final, placement, tree and
global route rows of the runs table) come from sessions that load the
slow and the fast corner together and leave out hold between
``clk_core`` and ``clk_cfg`` (213655e). The final stage read hold as
-44.5 ps where sign-off read -119.2 ps on the same database. Only the
sign-off row is a one-corner figure, and the runs table marks the others.

Open after this run
-------------------

* The top's database of this run has the tree-stage bug and one routing
  pass, so it fails hold, routing, LVS and DRC and cannot be signed off.
  A new run from the tree stage with 13243a5 is needed.
* Detailed routing of the top still does not fit a session with sign-off.
  With 99039d1's settings the first pass left 24,237 violations in 89
  minutes, and the later passes have not been measured.
* The top's clock pin slew (144.0 ps at TT) and the own port register
  check (45.9 ps against 10 ps) fail.
* No ``make signoff`` from a clean checkout has run.
