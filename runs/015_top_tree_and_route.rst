Top clock tree and global route
===============================

Run 013 left the top's tree with seven gate enables behind
``m_axi_wready`` failing, and hold repair was never carried through. This
run took the top on the RTL of 06cad92 and the scripts of 0522188 through
the tree and global routing, on a scratch build whose slice abstract was
the routed LEF of run 014. Its decisions went into commits 898c1b4 to
213655e. The figures are from that scratch build, whose stage keys were
disturbed by hand, so they are trial figures and no committed database
stands behind them.

Late clocks for the W and AW gates
----------------------------------

The tree builder clocks every gate at about the same point, some 200 ps
ahead of its flops. After setup repair the W data, W strobe and AW gates
still missed, because ``m_axi_wready`` arrives 550 ps into the cycle. The
tree stage now sources ``flow/late_gates.tcl`` when the level's settings
give ``gate_delay_buffers``. For each gate whose enable still misses, it
puts clock buffers ahead of the gate, one at a time, while the gate's
enable misses and the paths of its flops keep ``gate_delay_reserve`` of
slack. On the trial, one to three buffers fixed each gate::

  _39771_ ENA -59.2 ps -> +11.9 ps
  _39772_ ENA -44.4 ps -> +27.1 ps

Chain order by clock gate
-------------------------

With the chain stitched by location alone, neighbouring flops on the chain
sat behind different gates, and hold repair at the tree started from
14,626 failing endpoints, most of them scan inputs. ``flow/stitch.py`` now
keeps the flops of each gate together (252 groups at the top, each placed
at its centroid). The chain grew from 42.7 mm to 122.6 mm of wire between
cells, and the failing hold endpoints after the tree fell to 2,926.

Skid level paths
----------------

After the tree, the slow corner's worst paths were 14 paths from
``m_axi_wready`` into the skid's level, count and room registers (worst
-52.7 ps). Commit 06cad92 computes the next values of those registers for
both cases of the head pop and selects them in ``rxe_late_select``, a kept
module, so that the pop only drives the select. The top's own logic grew
from 41,080 to 41,522 cells (ceiling 42,000), and the top bench passed 15
of 15 items with ``block_cycles`` 256.98.

Hold between the two clocks
---------------------------

With both corners loaded, the stage's hold repair stuck at -193 ps on
``u_regs`` paths from ``clk_core`` to ``clk_cfg``, and in global routing
it ran for over 20 minutes without progress. One session with the fast
corner alone read -41.4 ps on 19 endpoints of the tree's database, most of
them scan inputs. A second such session, with the exceptions loaded
differently, read -144.5 ps, and the difference was not resolved. OpenSTA gives the divided clock the slow corner's latency up to its gate
at the fast corner too, when both corners are loaded. Commit 213655e
false-paths hold between the two clocks only in sessions with more than
one corner loaded, so that sign-off and the flat timing, which load one
corner a session, still check them in full.

Global route
------------

With a quarter of each layer held back (``layer_adjustment`` 0.25),
global routing overflowed 185 times in the lane beside the context banks.
With 0.10 it had no overflow, and setup repair took the slow corner from
-57.7 ps to -51.7 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - trial
   * - placed cells, WNS
     - 46,693, +12.0 ps
   * - spare cells
     - 1,488 (2.24% of 66,374 instances after the tree)
   * - cells and utilization after the tree
     - 57,772, 78.1% (50.5% outside the slices)
   * - clock latency at SS
     - 463 to 612 ps, mean 524 ps
   * - port registers from their mean at SS
     - up to 69.1 ps
   * - slice clock pin slew at SS
     - 175 ps (``u_slice3/clk_core``)
   * - global route overflow, 0.25 and 0.10
     - 185, 0
   * - WNS at global route, before and after repair
     - -57.7 ps, -51.7 ps (old skid)

Timing sessions
---------------

Every stage figure of this run comes from a session that loads the slow
and the fast corner together, as every flow stage does, where sign-off
loads one corner a session. With both corners loaded, ``clk_cfg`` takes
the slow corner's latency up to the divider gate at the fast corner too,
and from 213655e on these sessions leave out hold between ``clk_core``
and ``clk_cfg``. The figures are therefore not those sign-off would
read, and the runs table marks them.

Not checked
-----------

The trial was not routed in detail. The port-register spread and the
slice clock pin slew fail the sign-off's clock limits (ASAP7: 60 ps of
clock pin slew at typical, and port registers near the mean) and were not
fixed in this run.
