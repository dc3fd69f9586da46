Global placement of the top
===========================

With the slice's views fixed (run 004), the top placed at WNS -211.2 ps, but
the global placer stopped early in every run with the default settings::

  [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.166472, HPWL increase: 37.4868%.
  [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
  [WARNING GPL-0999] Revert to iter:  367 overflow: 0.192 HPWL: 658661887

Placement was repeated from the same power-grid database (top RTL of that
hour, 50,228 synthesized cells) with other settings of the global placer,
each on 4 threads in the build folder, to see whether the revert costs
timing.

.. list-table::
   :header-rows: 1

   * - global placement
     - end of global placement
     - WNS after it (ps)
     - WNS placed (ps)
     - TNS placed (ps)
   * - timing driven, density 0.60 (flow setting)
     - reverted at overflow 0.192
     - -377.1
     - -211.2
     - -427,378
   * - net weight at most 1.3, 5% of nets
     - reverted at overflow 0.195
     - -440.9
     - not run
     -
   * - no revert
     - stopped, GPL-0307
     -
     -
     -
   * - step coefficient at most 1.0
     - overflow 0.10 at iteration 1940
     - -870.5
     - not run
     -
   * - step coefficient at most 1.0, density 0.55, no revert
     - overflow 0.10 at iteration 1952
     - -1008.3
     - not run
     -
   * - density 0.70
     - overflow 0.10 at iteration 416
     - -417.5
     - -259.0
     - -574,821
   * - density 0.80
     - overflow 0.10 at iteration 412
     - -463.7
     - not run
     -
   * - not timing driven, density 0.65
     - reverted at overflow 0.238
     - -1531.1
     - not run
     -

Diagnosis
---------

The divergence is the placer's guard against a rising wire length, and
here the wire length rises because the completion unit and the merge
(42,000 of the top's 50,000 cells) spread from their pins over the south-west
quadrant. Every placement that spreads further times worse, since the worst
paths of the top are 10 to 22 cells deep (run 007). The snapshot at an
overflow of 0.19 is the most compact, and detailed placement legalizes it.

Decision
--------

The flow keeps timing-driven global placement at a density of 0.60 with the
placer's revert. The misses that remain come from the depth of the logic in
``rxe_cpl`` and ``rxe_merge``, which is for the RTL to shorten.
