Both levels on the current sources, cut off in the top's detailed route
========================================================================

This run rebuilt both levels in an empty build folder from a checkout
of 3d38735 (RTL of 9bfa8b2, synthesis of 816df67), with ``make -j2
slice-hardened build/flow/rxe_top/8_stitch.odb THREADS=6``, the first
step of ``make signoff``. ``make signoff THREADS=10 SIGNOFF_JOBS=10``
then ran in the same build folder from a checkout of 2aa4f87, found
those stages' keys unchanged and went on with the slice's sign-off and
the top's back end. The machine was stopped while the top's detailed
route was in its first pass, and its build folder was lost with it, so
the figures below are the ones read off the logs while the run went on;
no report of this run is kept beyond them.

Slice
-----

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - figures
   * - synthesis
     -
     - 31,333 cells, 4,308 flops
   * - placement
     - +120.8
     - 51.8%
   * - clock tree
     - +94.8
     -
   * - global route
     - +71.5
     -
   * - detailed route
     -
     - 53.6 minutes at 6 threads, 0 violations
   * - final
     - +95.0
     - 33,665 cells, 54.8%; hold +31.5 ps (SS), +8.6 ps (FF); clock
       latency 173.8 to 184.7 ps at SS, port registers within 4.7 ps of
       the mean; clock slew 28.7 ps; 960 spares (2.75%)

The slice's stages took about 68 minutes in all. Its first sign-off in
``make signoff`` failed two checks: ``faults``, because six planted
faults of the finish stage no longer applied to the finish script
(brought up to date in 3c6c3db, and ``check_faults.sh`` now dry-runs
every patch first), and ``record``, because the setup slack had moved
from +116.5 ps (run 016) to +95.0 ps. ``signoff run
signoff/rxe_slice.toml --record`` at 3c6c3db, on this run's databases,
gave::

  SIGNOFF PASS rxe_slice: 29 passed

with planted faults 8 of 8, setup +95.0 ps, hold +8.6 ps, cell area
4,421 um2, 30.59 mW and 164,711 um of wire; those figures are in
``runs/signoff.csv`` (commit 180c328).

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold SS / FF (ps)
     - cells
     - other
   * - synthesis
     -
     -
     - 45,444
     - 16,435 flops
   * - placement
     - +13.7
     -
     - 47,836
     - 47.6% outside the slices
   * - clock tree (36.8 min)
     - +6.8
     - +8.9 / +4.6
     - 56,018
     - 2,360 hold buffers; latency 449.7 to 587.6 ps at SS; port
       registers 33.5 ps (SS) and 22.8 ps (FF) from the mean; clock
       slew 112.3 ps
   * - global route (11.7 min)
     - +16.4
     - +2.3 / -5.7 (TNS -41.1 ps)
     - 57,119
     - no overflow after six extra iterations; clock slew 105.6 ps;
       port registers 35.7 ps and 24.1 ps

The top's single detailed-route pass at 10 threads stood at 50% after
23 minutes with 11,201 violations, at 80% after 61 minutes with 17,315
and at 90% after 80 minutes with 18,830, using 27.9 GB, when the machine
was stopped. The stages after it, the top's sign-off and the own checks
did not run.

Trials on the clock tree
------------------------

Four trials on run 016's stitched top (slice of run 016) looked for a
tree that leaves the completion unit's register file less crowded; none
was adopted.

* Small gates (24 flops or fewer within 20 um, 41 gates) driven
  directly: clock slew 162 ps, 3,239 hold buffers against 3,128, the
  crowded spot unchanged.
* Gates moved to the centre of their flops: no change, since the tree
  stage already leaves each gate there.
* A BUFx4 clock root buffer: latency 522 to 760 ps, slew 142 ps, 3,563
  hold buffers.
* No root buffer behind gates with three branches or fewer (208 gates):
  the fullest 5 um bin in the crowded spot fell from 0.90 to 0.85 and
  BUFx12 count from 2,271 to 2,063, but hold buffers rose to 3,654.

The crowded spot (x 90 to 100 um, y 10 to 40 um) is the completion
unit's register file: 51 row gates of 24 flops each interleaved over
about 27 x 45 um, each gate and its BUFx12 root at the centre of its
flops. The tree there has 2,271 BUFx12, 401 BUFx8 and 1,155 dummy loads.

Timing sessions
---------------

The stage figures of this run come from sessions that load the slow and
the fast corner together. The top's also leave out hold between
``clk_core`` and ``clk_cfg`` (213655e), so its tree and global route
figures (+6.8 and +16.4 ps setup, +4.6 and -5.7 ps hold) are not what
sign-off would read on those databases. The slice's final figures equal
those of its sign-off. The runs table marks every stage figure.
