Run 025: the design rebuilt on a new machine, and the top's route past its second pass
=======================================================================================

The machine was replaced, so every stage ran again from an empty build folder at 6125ebc.
``make -j2 slice-hardened build/flow/rxe_top/8_stitch.odb THREADS=6`` built the slice to its
GDS and views and the top to its scan chain, then ``make top-grt THREADS=8`` took the top
through its tree, hold sessions and global route, and ``make build/flow/rxe_top/11_route.odb
THREADS=10`` started the uncapped detailed route. The route was still running when this
record was written.

Slice
-----

``signoff run signoff/rxe_slice.toml -j 3 --record`` passed on the rebuilt slice::

  SIGNOFF PASS rxe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It wrote its figures to ``runs/signoff.csv`` in place of run 024's. Synthesis on this machine
gave 31,531 cells against 31,333 in run 024, with the same Yosys version string (0.69+post),
so a rebuild on another machine is not identical. Setup slack is +83.5 ps against +95.0 ps,
hold +8.3 ps at FF against +8.6 ps.

Top to global route
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - run 024
     - run 025
   * - tree, SS session
     - WNS +7.2 ps, 1,852 hold buffers, 25.5 min
     - WNS +6.8 ps, 2,141 hold buffers, 42 min (machine shared)
   * - global route
     - WNS +31.6 ps, 60,646 cells, no overflow
     - WNS +32.5 ps, 61,416 cells, no overflow, 10.7 min
   * - clock pin slew at SS after global route
     - 173.4 ps
     - 84.1 ps (u_ctx/response_valid[0])
   * - port registers from the mean
     - 52.7 ps
     - 52.4 ps

Global route used 38.8% of M2, 52.0% of M3, 30.4% of M4, 37.3% of M5, 15.3% of M6 and
9.5% of M7.

Detailed route
--------------

At 10 threads with nothing else of size running, the first pass took 48 minutes and the
second 81 minutes::

  [INFO DRT-0199]   Number of violations = 26378.
  [INFO DRT-0267] cpu time = 07:21:50, elapsed time = 00:47:59, memory = 26930.14 (MB), peak = 29570.71 (MB)
  [INFO DRT-0199]   Number of violations = 3285.
  [INFO DRT-0267] cpu time = 11:28:16, elapsed time = 01:21:01, memory = 28160.90 (MB), peak = 30872.40 (MB)

This is the first time a second pass at the top has ended. The later passes went on
converging::

  [INFO DRT-0199]   Number of violations = 2015.
  [INFO DRT-0267] cpu time = 06:44:34, elapsed time = 00:58:43, memory = 27974.59 (MB), peak = 31239.25 (MB)
  [INFO DRT-0199]   Number of violations = 61.
  [INFO DRT-0267] cpu time = 03:44:06, elapsed time = 00:37:14, memory = 27857.30 (MB), peak = 31239.25 (MB)
  [INFO DRT-0199]   Number of violations = 15.
  [INFO DRT-0267] cpu time = 00:37:49, elapsed time = 00:30:40, memory = 27857.30 (MB), peak = 31239.25 (MB)
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0267] cpu time = 00:14:06, elapsed time = 00:12:18, memory = 27857.34 (MB), peak = 31239.25 (MB)

Ten violations were left after the sixth pass, about 4 hours 35 minutes after the route
started, and the seventh pass was running when this record was written. The route had not ended, and no repair, GDS or
sign-off of the top has run. At this pace the route alone takes most of a session, so
one ``make signoff`` cannot fit a session until the top's route is shorter.

Trials on the side
------------------

Floorplan, judged at global route without a tree (placement at 4 threads, own global route
script). With the context banks side by side under slice 1, both facing the context lane,
and the page-frame list mirrored against the west edge with the west pin row below it,
global-route wire fell from 846,945 um to 722,093 um (-14.7%) with no overflow, M3 use from
42.2% to 35.7%, and setup at placement rose from +22.2 ps to +46.4 ps. The registers then
split between the pins and the banks (+17,600 um), and the count of M3 bins at or above 95%
rose from 49 to 64. ``make check-floorplan`` was not run on it, and the plan's floorplan
section would have to change with it. It is not in the repository.

Clock tree, judged after the tree stage only. The worst clock pin (155.9 ps at SS) hangs on
a trunk net that also drives buffers, which the leaf move and split skip. Moving such sinks
to the nearest leaf and balancing gated branches by whole buffers took the worst clock pin
slew to 76.5 ps, the latency span from 239 ps to 162 ps and the tree's hold buffers from
2,141 to 1,831, but made the merge's hold slightly worse. The hold sessions were not run on
it, and it is not in the repository.

Repair after routing. A version of the repair that routes the changed nets with a plain
global route, and lets the top's two repair sessions share one route, was tried on the
slice and dropped. On the slice's repair it left 22 spacing violations between clock nets
and the rails that 60 passes did not clear, and in a two-session test the second session
crashed in the router (checkConnectivity break, signal 11). The stopped pin of DRT-1231
(u_position.base_word[105] SE, on both tries) lies 34 um from the two new hold buffers, so
the cause of that stop is not a neighbouring cell. The committed repair is unchanged.

Not run: the top's repair after routing, GDS, views and sign-off, flat timing, the top's A1,
and the own checks.
