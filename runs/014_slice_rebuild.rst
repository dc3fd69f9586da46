Slice rebuilt with the committed back-end scripts
=================================================

Run 010 made the routed slice with the scripts as they stood at 9c8ff28.
The top's stages then changed ``flow/stitch.py``, ``flow/cts.tcl`` and
the slice's settings (new keys that keep the slice's behaviour), so the
slice was rebuilt from its scan swap to its views with ``make
slice-hardened THREADS=6`` at commit 00b1d64 and signed off again with
``make slice-signoff THREADS=8``.

The first rebuild stopped at stitching, because the new chain walk took
one of the last flop's functional inverters for the next link. Commit
93e51d5 restored the walk's preference for the chain's own port buffer and
end driver, and the rebuild ran through::

  Scan chain scan_in to scan_out: 4372 flops in 28 bands, 8170 um between cells, end driven by BUFx2_ASAP7_75t_R
  Slow corner: WNS 91.1 ps, TNS 0.0 ps; worst hold 9.1 ps
  Hold at ss: worst 31.8 ps, total 0.0 ps
  SIGNOFF PASS rxe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - stage
     - run 010 WNS (ps)
     - this run WNS (ps)
     - hold FF, run 010 / this run (ps)
   * - clock tree
     - +113.3
     - +113.3
     - +9.4 / +9.4
   * - global route
     - +91.8
     - +91.8
     - +11.6 / +11.6
   * - detailed route
     - +79.3
     - +90.8
     - +6.8 / +7.0
   * - final
     - +79.1
     - +91.1
     - +9.1 / +9.1

Up to global route the two runs agree exactly. Detailed routing is not
repeatable run to run (it took 62 minutes here and 52 in run 010), and the
final slack moved by 12 ps, within the 2% of the period that the sign-off's
record check allows against ``runs/signoff.csv``. The final utilization is
54.8%.

The seven planted faults of the project's own checks were then added to
``signoff/rxe_slice.toml``. ``signoff run signoff/rxe_slice.toml --only
faults`` planted each in a copy and saw its check fail (7 of 7 passed,
739 s). The whole run above was made before they were added, so its
``faults`` check was not applicable.
