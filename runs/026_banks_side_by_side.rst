Run 026: the context banks side by side, a balanced top tree, and the top routed
=================================================================================

The machine was replaced again, so every stage ran from an empty build
folder. The slice was rebuilt at 28937d6 and the top at f8504b2, which
puts the context banks side by side under slice 1 and the page-frame list
against the west edge. The top's route was uncapped. Two changes to the
top's clock tree (806d60d, a548b17) were judged at global route beside it
and landed after the route had started, so the routed top below does not
have them.

Slice
-----

``make -j2 slice-hardened build/flow/rxe_top/8_stitch.odb THREADS=6`` took
48 minutes (detailed route 21.3 minutes, repair 15.3 minutes). The repair
met DRT-1231 on ``u_position.base_word[105]`` SE again and routed again
without that net's wires. Its router then kept 22 spacing violations
between two clock nets and the M1 and M2 rails through all of its passes.
Sign-off's routing check, which reads the database, passed all six items,
so these are the router's own reading of the wires it loaded, but the
cause is not settled.

``signoff run signoff/rxe_slice.toml -j 3 --record`` gave the same
figures as run 025 to 0.1 ps (WNS +83.5 ps, hold +8.3 ps at FF, 33,783
cells), so two machines of this kind rebuild the slice alike::

  SIGNOFF PASS rxe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Floorplan of the top
--------------------

With the banks stacked under slice 1 and the page-frame list west of
them, the SRAMs walled off the middle of the south-west quadrant from
y 55 to 227 um, and the write streams of slices 2 and 3 ran round them to
the merge in the west strip. The banks now stand side by side under
slice 1 (bank 0 mirrored, both facing a 10.8 um lane), and the
page-frame list stands against the west edge with the AXI4-Lite pins
below it. The quadrant under the banks is open for the merge and the
completion unit.

Both floorplans were placed from the same synthesis and routed globally
without a tree (placement at 4 threads, global route with the flow's
layer adjustments). The hot gcells are counted from the guides, against
the tracks of each layer in 5.4 um gcells.

.. list-table::
   :header-rows: 1

   * - figure
     - banks stacked (28937d6)
     - side by side (f8504b2)
   * - setup slack at placement
     - +22.2 ps
     - +46.4 ps
   * - global route wire
     - 933,675 um
     - 798,278 um
   * - setup slack on global route
     - +4.6 ps
     - +39.0 ps
   * - gcells at or over their tracks, M4 / M5 / M6
     - 73 / 50 / 29
     - 48 / 14 / 4

``scripts/check_floorplan.py`` passes on it (8 passed, the scan chain
skipped before stitching; widest channel 10.82 um). The scan chain's wire
fell from 136,318 um to 113,035 um.

Top to global route
-------------------

``make top-grt THREADS=8`` on f8504b2 took 13 minutes, the tree 3.4 of
them (24 to 42 minutes on earlier machines).

.. list-table::
   :header-rows: 1

   * - figure
     - run 025 (banks stacked)
     - this run (f8504b2)
   * - tree: WNS, hold at SS
     - +6.8 ps, -0.4 ps
     - +10.4 ps, +3.5 ps
   * - hold at FF after its session
     - not recorded
     - -6.0 ps (TNS -6.8 ps)
   * - global route: WNS, hold at SS
     - +32.5 ps, -2.4 ps
     - +28.9 ps, -3.4 ps
   * - cells after global route
     - 61,416
     - 57,223
   * - wire, overflow
     - not recorded, 0
     - 992,234 um, 0
   * - clock pin slew at SS
     - 84.1 ps
     - 95.7 ps
   * - port registers from the mean
     - 52.4 ps
     - 69.3 ps

Detailed route of the top
-------------------------

``make build/flow/rxe_top/11_route.odb THREADS=10`` started at 20:38 UTC
and ended with no violations after nine passes and 2 hours 42 minutes of
routing, 30.1 GB at its peak. This is the first detailed route of the top
to converge.

.. list-table::
   :header-rows: 1

   * - pass
     - violations left
     - time
   * - 1
     - 26,344
     - 28.8 min
   * - 2
     - 3,599
     - 42.0 min
   * - 3
     - 2,218
     - 32.4 min
   * - 4
     - 153
     - 22.0 min
   * - 5
     - 75
     - 13.1 min
   * - 6
     - 20
     - 15.4 min
   * - 7 to 9
     - 1, 1, 0
     - 8.4 min

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 17:38:05, elapsed time = 02:42:14, memory = 25494.86 (MB), peak = 30084.18 (MB)
  Detailed route: 0 nets without wires

On its own extraction at SS the routed top has WNS +34.7 ps and hold
-14.7 ps (TNS -987.5 ps), 73 slew, capacitance and fanout violations,
clock pin slew up to 78.5 ps, port registers within 62.8 ps of the mean
and clk_cfg 16.4 ps ahead of clk_core. These are for the repair after
routing.

The first pass left as many violations as with the banks stacked
(26,378 in run 025), although global route laid 15% less wire. The
router's first-pass violations at the top therefore follow the cells and
their pins more than the wire between them.

Clock tree
----------

Two changes to the top's tree were judged at global route, each from the
same scan-stitched top and routed slice views at 4 threads.

- Registers that hang on a trunk net, which the leaf move and split pass
  by, move to the nearest leaf buffer of the same source. Each gate, and
  each leaf buffer of the ungated trees, whose registers arrive more than
  15 ps ahead of their clock's mean at SS takes a clock buffer ahead of
  it, one a round, for at most 8 rounds and 6 buffers (806d60d). On the
  stacked floorplan this took the worst clock pin slew after the tree
  from 154.8 ps to 55.9 ps, the port registers after global route from
  53.7 ps to 23.3 ps from the mean, and the hold buffers from 6,099 to
  3,920 in total.
- On the new floorplan the worst clock pin was then a gate clone driving
  16 write-data registers strung 28 x 28 um along the south pin row. The
  clones now take at most 10 registers (a548b17).

.. list-table::
   :header-rows: 1

   * - after global route (side by side)
     - f8504b2
     - branch balance (806d60d)
     - and clones of 10 (a548b17)
   * - clock pin slew at SS
     - 95.7 ps
     - 91.1 ps
     - 54.7 ps
   * - port registers from the mean
     - 69.3 ps
     - 24.5 ps
     - 21.8 ps
   * - latency span at SS
     - 149.8 ps
     - 85.5 ps
     - 98.8 ps
   * - WNS, hold at SS
     - +28.9 ps, -3.4 ps
     - +36.6 ps, -4.1 ps
     - +36.4 ps, -0.1 ps
   * - cells
     - 57,223
     - 57,018
     - 57,288

Neither change has been through detailed route or sign-off.

Other checks
------------

``make check-sta-corners`` ran again with OpenROAD 26Q2 and still gives
the mixed figures, so the ``tool:`` row stays. CI (``.ci/run`` in a clean
clone with an empty HOME) passed on a548b17 with 13 passed and 0 failed.

Repair after routing
--------------------

``make -o build/flow/rxe_top/11_route.odb top-hardened THREADS=12`` started
the repair on the converged route at 23:25 UTC. The ``-o`` keeps make from
routing again for the tree changes of a548b17, which had landed by then,
so the repair runs on f8504b2's route with f8504b2's repair scripts. At
SS on the route's extraction it found 112 slew violations and 1,024
endpoints under its 8 ps hold margin, inserted 39 buffers and 555 hold
buffers, resized 22 cells and took the wires off 1,066 nets::

  Routed, ss: WNS 34.7 ps, hold -14.7 ps
  Repair touched 1066 nets

The router met DRT-1231 on a scan-enable pin in the merge at the start of
its first pass and ran again without that net's wires. That route left
5,040 violations after its first pass and 3,397 after its second, about
20 minutes a pass, and then met DRT-1231 again, on another scan-enable
pin, 40% into its third pass. The retry starts the route over, and it
left 8,471 violations after its first pass. The run was stopped there at
01:02 UTC, since it was not converging.

Every DRT-1231 so far (slice runs 023 to 026, the top here) has been on
the scan-enable pin of a scan flop whose net the repair did not touch. The
repair now takes the wires off every scan-enable net as well whenever it
routes again. From the slice's route of this run, in a scratch folder at
8 threads:

.. list-table::
   :header-rows: 1

   * - slice repair
     - make run (6 threads)
     - scan-enable nets routed again (8 threads)
   * - nets routed again
     - 4, then one more after DRT-1231
     - 4 and 106 scan-enable nets
   * - DRT-1231
     - once, route started over
     - none
   * - router violations at the end
     - 22 (clock nets to the rails)
     - 0
   * - stage time
     - 917 s
     - 598 s
   * - WNS at SS, hold at FF
     - +83.5 ps, +8.3 ps
     - +84.0 ps, +8.3 ps

It has not run on the top.

Global route had read hold at SS as -3.4 ps on its own parasitics, 11 ps
better than the route's extraction. Its hold repair runs on placement
parasitics with a 12 ps margin. Two settings were tried from the
hold-repaired top of a548b17's tree (3 threads each):

.. list-table::
   :header-rows: 1

   * - hold repair at global route
     - hold at SS after it
     - cells
     - slew, capacitance and fanout violations
     - time
   * - placement parasitics, 12 ps (a548b17)
     - -0.1 ps
     - 57,288
     - 15
     - not timed alone
   * - global route parasitics, 12 ps
     - +11.4 ps
     - 57,454
     - 52
     - 9.8 min
   * - placement parasitics, 30 ps
     - +18.1 ps
     - 57,714
     - 15
     - 8.7 min

The third is now the setting, so that the repair after routing should
find few hold endpoints. It has not been through a route yet.

Slice A1
--------

After the top's repair was stopped, ``make slice-a1 THREADS=4`` built
change A by its ECO script from this run's slice at 87aa148, and
``signoff run signoff/rxe_slice_a1.toml -j 4`` passed::

  Change A: 2 spare gates, 5 cuts, 5 joins, 6 nets to route, 214862 instances as before
  SIGNOFF PASS rxe_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

WNS is +84.0 ps and hold +8.3 ps at FF. ``make xor HANDOFF_LEVELS=rxe_slice``
found the A1 stream identical to A0's through V0 (33 layers). This is the
first build of A1 since the ECO scripts began to share code with the
final stages (41060ba).

Not run when this record was written: the end of the top's repair at SS,
the hold repair at FF after routing, GDS, views, the top's sign-off, flat
timing, the top's A1 and the own checks on the routed top. A first
``make slice-a1`` beside the repair was stopped when the machine had
3 GB of memory left, to keep the top's repair alive.
