Run 034: the payload budget, the slice rebuilt on a new machine, the top routed, and open context lookups
=======================================================================================================

The machine was replaced, so every database was rebuilt from the
committed files. The layout of this run is of fc7d49a and 22a1014, whose
RTL is b9589b7's. The open context lookups (merged in b93cec3) came
later and are in no layout.

Payload budget
--------------

Run 033's partial route missed setup by 29.2 ps at ``pay3_data[0]``
into slice 3, where global route had read +12.1 ps. The slice decides a
header's context request from ``pay_data`` and ``pay_last`` in the cycle
it takes the header, so its payload pins lead into about 350 ps of
request logic (``pay_data[0]`` to ``request_queue[2][3]``, 9 cells, on
the placed slice of b9589b7), and the top's share of the path was the
port's buffer and 120 um of wire past slice 2.

fc7d49a gives the slice's payload inputs 600 ps outside in place of 550
(both modes' SDC and the slice's sign-off configurations), and moves
stream 3's input buffers beside their pins before repair. With 630 ps the
placed slice read -60 ps at ``pay_data[7]`` before repair; 600 ps was met
after it:

=================================  ==================  ==================
slice                              run 033 (550 ps)    run 034 (600 ps)
=================================  ==================  ==================
WNS after placement                +13.1 ps            +22.4 ps
WNS routed                         +23.2 ps            +27.5 ps
hold routed, FF                    +8.4 ps             +9.5 ps
cells routed                       33,427              33,502
=================================  ==================  ==================

At the top, the worst stream 3 input after global route is above +9.7
ps (it is not among the 20 worst endpoints of ``10_grt_paths.txt``),
against +5.7 ps in run 033.

Slice
-----

``make`` rebuilt the slice from synthesis (31,320 cells) at 9 threads;
its route ended with no violations after seven passes (9,199, 1,026, 578,
11, 2, 2, 0). ``13_final.txt``::

  Cells 33502 (SLVT 18.7%), cell area 4389 um2
  Slow corner: WNS 27.5 ps, TNS 0.0 ps; worst hold 9.5 ps
  Clock at ss: latency 172.0 to 185.9 ps, mean 179.0 ps; port registers within 5.3 ps of the mean
  Hold at ff: worst 9.5 ps, total 0.0 ps
  Spare cells 976, 2.80% of 34800 instances

``signoff run signoff/rxe_slice.toml --record -j 3``::

  PASS  faults       8 of 8 items passed, 271 s
  SIGNOFF PASS rxe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with setup +32.5 ps and hold +7.2 ps. The surviving mutant is again
``rtl/rxe_tagcheck.sv:133``. ``make check-flat FLAT_LEVEL=rxe_slice``::

  Flat rxe_slice func ss: setup WNS 32.3 ps, TNS 0.0 ps; hold WNS 29.3 ps, TNS 0.0 ps
  Flat rxe_slice func ff: setup WNS 180.0 ps, TNS 0.0 ps; hold WNS 7.2 ps, TNS 0.0 ps
  Flat rxe_slice shift ss: setup WNS 4823.9 ps, TNS 0.0 ps; hold WNS 29.3 ps, TNS 0.0 ps
  Flat rxe_slice shift ff: setup WNS 4897.8 ps, TNS 0.0 ps; hold WNS 7.2 ps, TNS 0.0 ps

``make slice-a1 THREADS=3``::

  Spare group 60: spare_60_nor2_0 1.2 um, spare_60_nand2_0 1.0 um, spare_60_inv_0 0.7 um, spare_60_aoi21_0 2.7 um from the AND
  Change A: 4 spare gates, 9 cuts, 9 joins, 11 nets to route, 215964 instances as before
  ECO, ss: WNS 27.5 ps, TNS 0.0 ps, hold 29.3 ps, hold TNS 0.0 ps
  ECO, ff: WNS 175.9 ps, TNS 0.0 ps, hold 9.5 ps, hold TNS 0.0 ps
  ECO route: 0 violations, 11 nets changed

``eco/change_a/check.py``: ``PASS u_ready_gate/_0_/A: 128 of 128 states
match the RTL``. ``signoff run signoff/rxe_slice_a1.toml --record -j 1``:
``SIGNOFF PASS rxe_slice_a1: 29 passed``. ``make xor
HANDOFF_LEVELS=rxe_slice``: ``XOR PASS: 33 layers identical``.

Top to global route
-------------------

The top's stages to global route took 65 minutes at 14 threads, beside
the slice's route. Stream 3's 144 input buffers were moved beside their
pins. Placement read WNS +33.5 ps (stream 3 from +122.6 ps on placement
parasitics), the tree +3.0 ps (``u_slice3/ctx_req_tag[0]`` into a context
bank), where run 033's tree read -20.7 ps at ``pay3_data[7]``.

=============  ========================================  ===========
session        after repair                              cells added
=============  ========================================  ===========
func SS        hold +11.3 ps, WNS +17.1 ps               1,746
func FF        hold +2.0 ps, WNS +165.9 ps               2,805
shift FF       hold +9.4 ps                              201
shift SS       hold +27.8 ps                             0
last (SS)      hold +17.7 ps, WNS -28.1 ps, TNS -41.5    111
=============  ========================================  ===========

The FF session again needed the wider legalization (DPL-0036), and 8 far
leaves put 29 clock pins at 38 ps of hold uncertainty, slice 0's among
them (134.8 um from its driver). ``10_grt.txt``::

  Cells 59815 (SLVT 8.7%), cell area 11308 um2
  Slow corner: WNS -28.1 ps, TNS -41.5 ps; worst hold 17.7 ps
  Slew, capacitance and fanout violations: 0
  Clock at ss: latency 550.1 to 638.4 ps, mean 579.7 ps; port registers within 26.1 ps of the mean
  Divided clock at ss: clk_cfg mean 577.0 ps, -2.7 ps from clk_core's mean, budget 12 ps
  Spare cells 1418, 2.11% of 67328 instances

The misses moved from stream 3 to stream 0. ``pay0_valid`` into slice 0
reads -28.1 ps, with three hold buffers of the FF session (about 160 ps
at SS) between the pin and slice 0, whose clock pin arrives 327 ps after
the edge; ``pay0_data[7]``, ``[6]`` and ``[4]`` read -6.3, -4.2 and -2.9
ps. The last session's setup repair does not take hold buffers out, and
these are the price of the 30 ps far-leaf margin at slice 0's clock pin,
which run 033's three route passes showed 19.6 ps above need at those
pins. The route was started on this database.

A trial of the sessions after func SS with ``grt_far_leaf_hold`` at 15 ps
in place of 30 (3 threads, in a work tree and build folder of its own,
beside the route) read:

==========================  ==========================  ==========================
figure                      margin 30 ps (as run)       margin 15 ps (trial)
==========================  ==========================  ==========================
FF session buffers          2,805                       2,566
WNS after the last session  -28.1 ps (``pay0_valid``)   +5.4 ps (``m_axi_wready``)
SS hold                     +17.7 ps                    +17.2 ps
cells                       59,815                      59,582
==========================  ==========================  ==========================

Its hold at FF after a route is not known, so the setting is unchanged.

Top detailed route
------------------

``make build/flow/rxe_top/11_route.odb THREADS=14`` started on that
database at 23:57 UTC. Its passes, from the route log (elapsed time of
each, 34.5 GB at the peak):

=====  ===============  ========  ===============================
pass   violations left  time      run 033's pass (three passes)
=====  ===============  ========  ===============================
1      27,290           23.7 min  25,251 in 27.3 min
2      4,681            44.7 min  4,357 in 38.8 min
3      3,692            32.2 min  2,820 in 28.2 min
4      543              36.7 min
5      327              24.9 min
6      285              26.1 min
7      257              21.6 min
8      158              21.2 min
=====  ===============  ========  ===============================

The ninth pass stood at 70% with 100 markers at 04:08 UTC, after 4 hours
11 minutes, when this record was written, most of the late markers
metal spacing and end-of-line keep-outs on M3 and M4. Run 032's route of
the earlier RTL ended after eight passes. No routed timing of this top
is quoted, since the route had not ended. The swaps, the final stage
without the timing ECO, the timing items of the sign-off and flat timing
were queued to follow it.

Context lookups (RTL after the layout)
--------------------------------------

A slice kept one context request open until its header joined, so the
header behind a PDU of two input words waited for its context inside its
span. Since adfda0a a slice keeps up to three requests open and
``rxe_ctx`` answers each slice in request order. Benches (f4a0627,
9cceb39, 5d13fea) hold PDUs of 2 to 4 words right ahead of 32-block PDUs:

=====================  ===============================  ===============================
RTL                    slice bench ``latency``          top ``workload``
=====================  ===============================  ===============================
abcd94d (before)       32 errors, 257.097 and 33.290    257.065
60f7a5f (after)        BENCH PASS, 257.000 and 33.000   257.000 (``SKID_DEPTH`` 2 and 4)
=====================  ===============================  ===============================

The change was reviewed against the requirements and the plan alone
(review table, R-C1 to R-C5). Two findings stand open:

- A bank serves one lookup a cycle. Four slices started together, each
  on a PDU of 2 words ahead of a 32-block PDU with every tag in one
  bank, read 257.032 and 257.065 (``make check-bank-rate``, listed in
  ``signoff/pending``).
- With three open requests the slice is at 53.3% of its core after the
  spares (``scripts/check_floorplan.py`` on ``8_stitch.odb``), over the
  plan's 52% within 1 point; ``make check-floorplan`` reads the placed
  database (52.4%) and passes.

The slice synthesizes to 32,028 cells with the change (31,320 before).

Flow
----

22a1014 makes the timing ECO keep the routed database when no net
changed, since its route step otherwise passes over the whole top.
``make check-sta-corners`` still shows OpenSTA's mixed corners on the new
machine (``1 passed``, the expected figures being the wrong ones), so the
``tool:`` row stays.

Not run
-------

- The end of the top's route (it was in its ninth pass), its swaps,
  timing ECO, final stages, GDS, views, sign-off and flat timing, and the
  top's A1.
- A route of the trial with the smaller far-leaf margin.
- The slice and top of the current RTL (b93cec3), with the open context
  lookups, in any layout stage beyond the slice's placement and stitch.

CI in a clean clone with an empty HOME on b93cec3 (``THREADS=2``, beside
the top's route): ``ci: 15 passed, 0 failed``.
