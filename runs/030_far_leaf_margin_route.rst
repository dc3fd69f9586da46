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

Not run
-------

The top's repair after the route, its final stages and views, its
sign-off, its flat timing in both modes, the top's A1 (change B's ECO)
and the hand-off did not run in this session.
