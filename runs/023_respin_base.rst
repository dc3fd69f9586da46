The base of the respin through the back end
===========================================

The RTL of b8ea490 changes the skid level and carries the respin's flops
and select (run 021), so both levels have to be built and signed off
again. This run built them from that RTL with the flow of 8f62a04 to
2b6f8b9 in a clone of main, the slice with ``make slice-hardened
THREADS=6`` from an empty build folder, and the top from its placement
on by hand at 4 threads. The top's tree and global route read the routed
slice views of run 020, because the new slice was not yet hardened; its
ports and boundary timing are the same but for a few picoseconds.

Outlines
--------

The first floorplan of the slice came out 133.06 um wide, since the
floorplan sized the core from the netlist's area and the new netlist has
about 200 more cells (31,531 against 31,333; the carried flops are 9 of
them and the rest is a different ABC result in units whose RTL did not
change). That broke the outline goal (12,502 um2 against 12,470), so the
run was stopped there. Both floorplans now take the outline of RTL freeze
from their settings: the slice's core is 130.464 um wide, 52.1% of it at
the floorplan, and the top's L is 434.16 um high.

Slice
-----

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - hold SS / FF (ps)
     - cells
     - utilization
     - time
   * - placement
     - +105.1
     - 
     - 30,471
     - 51.9%
     - 
   * - spares
     - 
     - 
     - 976 spares, 2.98%
     - 
     - 6 s
   * - clock tree
     - +84.1
     - +9.1 (FF)
     - 33,552
     - 54.8%
     - 2.3 min
   * - global route
     - +61.4
     - +11.6 (FF)
     - 33,723
     - 54.9%
     - 7.4 min
   * - detailed route
     - +98.3
     - +31.4 / +7.2
     - 33,723
     - 54.9%
     - 52.3 min at 6 threads, 0 violations

The spare group beside the payload ready flop was placed with the carried
page-edge flop::

  Moved edge_seen$_SDFF_PN0_ beside pay_ready$_SDFF_PN0_
  Spare group 60 beside pay_ready$_SDFF_PN0_
  Spare cells 976 (2.98% of 32806 instances)

The slice's sessions load both corners, which is safe at this level, as
it has no generated clock; its routed figures match sign-off's within
0.1 ps in runs 019 and 020.

The repair after routing stopped twice in its ECO route with DRT-1231
(``Pin u_position.base_word\[88\]$_DFFE_PN_/SE does not have access
point``), on a net that the repair had not touched. The repair now reads
the router's messages and routes again without that net's wires, and
the third attempt (repair.tcl of 4f10e99) finished::

  Repair touched 6 nets
  Routing again without the wires of net2098, whose pin u_position.base_word\[88\]$_DFFE_PN_/SE had no access point
  Repaired, ss: WNS 98.2 ps, TNS 0.0 ps, hold 31.5 ps, hold TNS 0.0 ps
  Repaired, ff: WNS 228.6 ps, TNS 0.0 ps, hold 8.5 ps, hold TNS 0.0 ps

The final stage read 33,726 cells, 54.9% utilization, port registers
within 4.9 ps of the mean at SS and clock pin slew at most 29.3 ps, and
the GDS was written. The slice's sign-off (``signoff run
signoff/rxe_slice.toml -j 6``) was still running when this record was
written. Of the checks that had ended, slack, clocks, electrical,
corners, equiv, structure, crossings, gatesim, ir, power, coverage and
bench passed, and two failed::

  FAIL  lvs          6 of 7 items passed, 214 s
          fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 10.143 um, ...
  FAIL  routing      5 of 14 items passed, 706 s
          fail rules/Corner_Spacing/M3: 2249 in .../routing/violations.txt: ...

The repair of 1362bbe extracted parasitics before it wrote its database,
and the route stage's own note says that extraction drops the router's
patches; 273, 2,249 and 199 corner-spacing markers on M2 to M4 and the
missing M2 shapes fit that. Commit b94b3be writes the database first.
The slice has to be repaired and signed off again from its routed
database.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - hold (ps)
     - cells
     - time
   * - placement
     - +8.2
     - 
     - 48,316
     - 27 min
   * - clock tree, SS session
     - +8.8
     - SS -0.2
     - 56,204
     - 25.5 min
   * - hold, FF session
     - 
     - FF -49.7 to +0.6
     - 
     - 3.3 min
   * - hold, shift SS and FF
     - 
     - shift SS +27.9, shift FF +2.3 to +10.0 (147 buffers)
     - 
     - 3 min

From the tree stage::

  Divided clock: clk_cfg -5.6 ps from clk_core's mean at ss, 119.5 ps before, divider gate 4 levels up, 0 delay buffers; budget 12 ps
  Clock at ss: latency 493.5 to 733.0 ps, mean 577.0 ps; port registers within 45.5 ps of the mean
  Clock pin slew at the slow corner at most 133.7 ps (u_ctx/response_valid[0]$_SDFF_PP0_/CLK)

With the leaf split (``flow/clock_split.tcl``), the worst clock pin slew
after the tree is 133.7 ps against 271.2 ps in run 022, the mean arrival
577.0 ps against 673.6 ps, and the port registers lie within sign-off's
50 ps. The first shift session at FF stopped when legalization found no
place for 15 of its 147 buffers (DPL-0036); the hold sessions now give
their new buffers no placement gap.

The top's global route stage did not finish. Global route read WNS
-400.0 ps and hold -53.3 ps before repair; the setup repair left -22.9 ps
on five of slice 1's payload inputs (``u_slice1/pay_data[68]``), and the
legalization after the hold repair found no place for 27 cells, hold
buffers and spare buffers among them::

  Global route: WNS -400.0 ps, hold -53.3 ps
  Total Placement Failures:         27
  [ERROR DPL-0036] Detailed placement failed.

Run 022, with the same flow on run 020's RTL, read -50.5 ps there and
legalized. Where the 27 cells were meant to go was not looked into; the
payload inputs of slices 0 and 1 pass through the 4.3 um strip between
the slices and the notch's west edge, which is one candidate. Not run:
the top's detailed route and everything after it, and the slice's
sign-off.
