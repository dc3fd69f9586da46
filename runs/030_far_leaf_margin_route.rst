Run 030: hold margin behind far clock leaves, and the top routed
==================================================================

The machine was replaced again, so the build folder started empty. The
RTL is that of run 029 (4008946). One flow change went in before the
rebuild (6bf701c):

- ``flow/far_leaves.tcl``, sourced by each hold repair on global route
  parasitics (``flow/grt_repair.tcl``), finds the leaf clock buffers
  that stand more than 100 um (Manhattan, ``grt_far_leaf_distance``)
  from their driver and sets the hold uncertainty of their flops' clock
  pins, through clock gates too, to the constraints' 8 ps plus 20 ps
  (``grt_far_leaf_hold``). SRAMs and slices, which have a clock buffer
  of their own at the pin, are left out.
- Why: run 027's ``u_ctx/pending_tag[0]`` lost 31 ps of FF hold between
  global route and the routed extraction behind a leaf 148 um from its
  driver, and run 028's only misses after the route sat behind it.
- OpenSTA's uncertainty on a pin replaces the clock's for the paths it
  captures; a six-cell case read the slack 20.0 ps lower with 28 ps on
  the capture flop's clock pin, and ``get_pins`` given the whole list of
  names matched only 2 of 13 escaped names, so the script sets them one
  by one and stops on a name it cannot find. On the slice's tree with
  an 18 um threshold the 12 pins behind 2 leaves read 20.0 ps less
  each.

Slice
-----

``make top-grt THREADS=12`` at 6bf701c (started 06:42 UTC) rebuilt the
slice in 39 minutes with the same figures as run 029 (``13_final.txt``)::

  Cells 33659 (SLVT 14.6%), cell area 4424 um2
  Slow corner: WNS 36.8 ps, TNS 0.0 ps; worst hold 8.2 ps
  Hold at ss: worst 31.8 ps, total 0.0 ps
  Hold at ff: worst 8.2 ps, total 0.0 ps
  Spare cells 976, 2.79% of 34957 instances

Beside the top's stages at 3 threads:

- ``signoff run signoff/rxe_slice.toml --record -j 3`` (19 minutes)::

    SIGNOFF PASS rxe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

  Its figures equal run 029's, so ``runs/signoff.csv`` is unchanged.
- ``make slice-a1 THREADS=3`` (22 minutes) and ``signoff run
  signoff/rxe_slice_a1.toml --record -j 3``::

    SIGNOFF PASS rxe_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- ``make xor HANDOFF_LEVELS=rxe_slice``: ``XOR PASS: 33 layers
  identical``.
- ``make check-flat FLAT_LEVEL=rxe_slice``: passed in both modes at SS
  and FF with run 029's figures (func SS setup +36.6 ps, hold +31.8 ps;
  func FF hold +8.2 ps; 13,331 check pins, none unchecked).

Top to global route
-------------------

The same make built the top from synthesis (07:21) to the end of its
global route sessions (08:04).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS
     - hold
     - cells
   * - placement
     - +26.2 ps
     - +30.4 ps (SS)
     - 46,676
   * - clock tree
     - +12.6 ps
     - +9.0 ps (SS)
     - 53,572
   * - hold sessions on placement parasitics
     - not read
     - +9.5 ps (func FF), +10.1 ps (shift SS), +9.9 ps (shift FF)
     - 63,242 instances
   * - global route sessions
     - +23.2 ps after the last
     - +23.4 ps (SS); func FF from -3.4 to +2.9 ps with the far-leaf
       uncertainty (2,631 cells added), shift FF from +7.0 to +9.6 ps
       (290)
     - 59,159 (SLVT 8.5%)

Each global route session listed the same 8 leaves over 100 um, 33
clock pins at 28 ps of hold uncertainty, the farthest
``clkbuf_leaf_89_clk_core_regs`` 138.8 um from ``wire11535``. The cells
grew by 94 against run 029. The first global route had no overflow
(31.0% of M2 used, 42.8% of M3). After the last session the clock tree's
latency at SS ran from 551.2 to 635.6 ps, the port registers lay within
22.3 ps of the mean, clk_cfg's mean 9.9 ps from clk_core's (budget
12 ps), the clock pin slew at most 54.8 ps, and the spares were 1,408
cells, 2.11% of 66,672 instances.

A func FF session on the final ``10_grt.odb`` with its own global route
(no far-leaf uncertainty) read the worst hold at +5.3 ps, on the
``wd_in[128]`` pins of context banks 0 and 1, with 2 endpoints under
10 ps, 93 under 15 ps and 9,968 under 20 ps (run 027: 254 under 10 ps,
769 under 12 ps).

Detailed route of the top
-------------------------

``make build/flow/rxe_top/11_route.odb THREADS=12`` started at 08:04
UTC, alone on the machine but for the slice's A1 and its sign-off at 3
threads until 08:16 and CI at 3 threads from 10:49 to 11:06. At 11:46,
3 hours 42 minutes in, it had run eight passes and was in its ninth with
12 violations left, 31.2 GB at its peak. The session's time ends
before the route, its repair, the final stages and the top's sign-off
can all run, so this record ends here and the next run routes again from
``10_grt.odb``:

.. list-table::
   :header-rows: 1

   * - pass
     - violations left
     - time
     - run 028's pass
   * - 1
     - 25,192
     - 21.6 min
     - 25,315 in 25.2 min
   * - 2
     - 3,306
     - 35.4 min
     - 3,493 in 38.4 min
   * - 3
     - 2,132
     - 25.4 min
     - 2,176 in 27.4 min
   * - 4
     - 267
     - 23.3 min
     - 180 in 20.6 min
   * - 5
     - 86
     - 13.9 min
     - 75 in 13.5 min
   * - 6
     - 39
     - 44.0 min
     - 31 in 31.0 min
   * - 7
     - 22
     - 28.9 min
     - 0 in 8.1 min
   * - 8
     - 12
     - 24.2 min
     -

From the sixth pass on, each pass spent most of its time on a few
workers: at 90% of the sixth pass the machine's load average was 1.0,
one router thread busy. The first five passes took about the time that
run 028's did; the last few violations did not clear in one pass as
they did there. Where they lie has not been read, since the router
writes its violation report at the end.

CI
--

``.ci/run`` in a clean clone of 6bf701c, empty HOME, ``THREADS=3``
beside the top's route: 15 passed, 0 failed.

``make check-sta-corners`` on this machine's OpenROAD 26Q2 still gives
the mixed figures of the ``flow_two_corner_timing`` row (1 passed, the
expected mixed lines).

The end of the route
--------------------

The route ended with no violations at 12:31 after a ninth pass, 4 hours
23 minutes of router time in all::

   [INFO DRT-0195] Start 9th stubborn tiles iteration.
       Completing 100% with 0 violations.
   [INFO DRT-0267] cpu time = 23:46:24, elapsed time = 04:22:53, memory = 26309.82 (MB), peak = 31215.52 (MB)

The report of the fifth pass puts 35 of its 39 violations between
y = 80 and 110 um, most beside the clock nets of the completion unit's
gates near x = 111 um. The seventh and eighth passes ("guides tiles")
each spent 12 to 15 minutes between 30% and 50% of their workers.

The swaps (``12_repair``, 11 swaps), the final stages, the views and a
sign-off then ran on this route at 0a74b6f::

   SIGNOFF FAIL rxe_top: 28 passed; failed: electrical, record; open: slack

============================  ==========================================
check                         result
============================  ==========================================
setup (SS, func)              +6.0 ps, ``m_axi_wready`` to a skid level flop
hold (FF, func and shift)     -2.0 ps, 1 of 34,486 endpoints,
                              ``u_regs/counter_parked[15]`` to ``counter[15][0]``
slew (SS, TT, FF)             8, 4 and 25 pins over 320 ps: two spare NAND2s
                              260 um from their tie cell (428 ps), context
                              responses to slices 0 and 2 (up to 362 ps at SS),
                              a 108-load net in ``u_regs`` (337 ps at FF)
record                        the pending row ``rxe_top:record`` had nothing
                              left to hold
============================  ==========================================

``runs/signoff.csv`` was not kept from this run, since the top failed.

Flat timing of this routed top (``make check-flat``, the slices'
netlists and parasitics read with the top's):

=========  ==============  ==============  ======
session    setup WNS (ps)  hold WNS (ps)   result
=========  ==============  ==============  ======
func SS    -51.8           +2.1            FAIL
func FF    +160.6          -2.0            FAIL
shift SS   +931.3          +2.1            PASS
shift FF   +964.8          -2.0            FAIL
=========  ==============  ==============  ======

The ten setup misses at func SS all start at ``pay3_valid`` and end in
slice 3, where the hierarchical sign-off read +24.7 ps on the same path.
The slice's view had been written with 0 ps of input slew and without the
5% derates, while the top drove ``u_slice3/pay_valid`` at 254 ps over
about 140 um past slice 2 with no buffer: 65 ps of the 76.5 ps come from
the slew and 21 ps from the derates. The stream 3 pins stand on the
notch's south edge above slice 2, so its payload crosses slice 2 to reach
slice 3's east edge. The flat sessions also list three synchronizer
first stages as timed on one side only
(``u_clkrst/u_*_sync.first``), as every run has.

The fixes, all put into the flow for the next rebuild (9365272,
88954e4): a tie cell of its own for every spare more than 20 um from its
group's tie, flops swapped to a slower flavour for hold after the route
(a trial on this route: func FF -2.0 to +2.1 ps, 8 swaps), slew repair
on global route parasitics at FF too and with a margin of 45 (498 cells
in a trial on this global route), and slice views whose input checks are
tables over the input slew with the derates' cost added.

Not run
-------

The top's A1 (change B's ECO) and the hand-off did not run on this
route. Its figures are of an RTL that has since changed again, so they
stay in this record only.
