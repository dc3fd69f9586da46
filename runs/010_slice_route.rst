Slice routed, streamed and signed off
=====================================

The placed slice of runs 007 and 008 (30,168 cells, WNS +131.8 ps) was
carried through the back-end stages with ``make slice-route THREADS=6``
and ``make slice-hardened THREADS=6``, then flushed with ``make
check-scan`` and judged with ``make slice-signoff``. Stages 7 to 15 took
about 90 minutes on 6 threads. Detailed routing took 52 minutes, and the
reroute in the repair stage another 27, although that stage touched only
6 nets.

While these stages ran, edits of ``flow/synth.tcl`` and
``flow/synth_db.tcl`` for the top's clock gates changed the keys of every
slice stage. They leave the slice's netlist and placement as they were
(the placed databases before and after hold the same cells in the same
places), so stages 14 and 15 and the sign-off were made with ``make -o``
on the databases of stages 1 to 13 instead of rebuilding them.

The tool's lines of the final stage::

  Die 132.19 x 93.96 um, core utilization 54.7% (54.7% outside hardened blocks)
  Cells 33440 (SLVT 15.7%), cell area 4390 um2
  Slow corner: WNS 79.1 ps, TNS 0.0 ps; worst hold 9.1 ps
  Slew, capacitance and fanout violations: 0
  Clock at ss: latency 169.9 to 186.2 ps, mean 179.3 ps; port registers within 6.0 ps of the mean
  Clock at ff: latency 100.9 to 112.1 ps, mean 107.5 ps; port registers within 3.9 ps of the mean
  Clock pin slew at the slow corner at most 29.2 ps (u_connstate/u_state.u_ram/clk)
  Spare cells 960, 2.76% of 34738 instances

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - slew, cap, fanout
     - DRC markers
     - cells
   * - 9, clock tree
     - +113.3
     - +29.9
     - +9.4
     - 0
     -
     - 33,210
   * - 10, global route
     - +91.8
     - +34.4
     - +11.6
     - 0
     - overflow 0
     - 33,437
   * - 11, detailed route
     - +79.3
     - +31.9
     - +6.8
     - 27
     - 0
     - 33,437
   * - 13, final
     - +79.1
     - +31.9
     - +9.1
     - 0
     - 0
     - 33,440

Detailed routing on M2 to M5 left 9,892 markers after its first pass,
7,190 of them on M2, and reached 0 in the sixth iteration. Extraction
then put 27 pins of one wide aligner net over the 320 ps slew limit
(346 ps at worst), which global route's estimate had kept under it. The
repair stage split that net with one buffer and added two hold buffers
at the fast corner.

Scan chain
----------

The stitch stage links all 4,372 scan flops, the 60 spare flops
included, from ``scan_in`` to ``scan_out``. Its last flop drives the
port through the port buffer (``BUFx2``, since the chain inverts an even
number of times). The project's floorplan check reports the chain as
ending on ``u_compactor/_0220_``, which is that last flop's output,
because its walk does not follow a buffer to the output port. The chain
itself is whole, as the flush shows::

  Shifting 4628 random bits into a chain of 4372 flops
  Chain filled after 4372 shifts, comparing scan_out
  PASS: 256 bits through a chain of 4372 flops

In a copy of the final netlist whose flop
``u_compactor/stage_rotated[21]`` had its scan input tied low, the same
flush fails::

  FAIL: 135 of 256 bits wrong through a chain of 4372 flops

Each flush takes about six minutes in Icarus, most of it in ``vvp``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - sign-off run
     - failed checks
     - cause
   * - first
     - structure, record
     - nine slice inputs are never read (``pay_bytes``,
       ``hw_skid_level[2:0]``, ``test_mode``), and ``runs/signoff.csv``
       had no row for the slice
   * - second, with ``--record``
     - none
     - ``SIGNOFF PASS rxe_slice: 28 passed``, the figures written to
       ``runs/signoff.csv``
   * - third, ``make slice-signoff``
     - none
     - ``SIGNOFF PASS rxe_slice: 29 passed``, the record check within 2%
       of the second run

The unread inputs are listed in the sign-off configuration with their
reasons. The parser takes each word's data bytes from the PDU header, the
hold reads only bits 4 and 3 of ``hw_skid_level`` because
``HW_HOLD_LEVEL`` is 7, and the slice has no test logic for
``test_mode``.

The second run's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, worst of both modes and corners
     - +79.1 ps (func, SS)
     - 0
   * - hold slack, worst
     - +9.1 ps (FF, both modes)
     - 0
   * - registers on port paths from the mean clock arrival
     - 6.0 ps
     - 30 ps
   * - clock skew, clock pin slew at TT
     - 16.4 ps, 15.2 ps
     - slew 60 ps
   * - static IR drop
     - 0.18%
     - 1.0%
   * - power on the latency run's activity
     - 30.65 mW (SRAMs 13.64 mW)
     -
   * - signal wire, vias
     - 164,352 um, 332,767
     -
   * - router and DRC markers
     - 0 and 0
     - 0
   * - mutants caught, all and control
     - 86.7%, 90%
     - 85%, 70%
   * - latency
     - 11 cycles
     - 12 cycles

What was not checked
--------------------

ASAP7 has no antenna rules, so the antenna check has nothing to judge.
DRC ran on 36 of the die's 140 windows, and 15,441 markers of 13 rules
that stock blocks also break were not judged. The SRAMs are black boxes
in DRC and LVS, and their paths are timed from a typical-only view.
IR drop was computed with ideal supplies on the M5 pins. The top has not
yet read the routed slice's views (``hardened/rxe_slice.lef`` and the
SS and FF Liberty), so boundary timing against them is not known.
