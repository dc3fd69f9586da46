Slice placement with the scan enable held
=========================================

The first placement of the slice (``make slice``) read the functional
constraints as they stand, with ``scan_en`` and ``test_mode`` held at 0 by
case analysis. Setup closed with margin, but the electrical report of the
placed database showed every scan enable pin far beyond the slew limit::

  Slow corner: WNS 91.4 ps, TNS 0.0 ps; worst hold -10.7 ps
  in_conn[6]$_DFFE_PP_/SE               320.00 23693.26 -23373.26 (VIOLATED)
  u_parser/end_distance[33]$_SDFFCE_PP0P_/SE  320.00 23693.28 -23373.28 (VIOLATED)
  (4,213 violations)

Diagnosis
---------

The scan swap connects the enable of all 4,212 scan flops to ``scan_en``.
Under case analysis the net is a constant, so neither ``buffer_ports`` nor
``repair_design`` touches it, and one port drives 4,212 pins.

Fix
---

The placement stage now removes the case analysis on ``scan_en`` and
``test_mode`` after it reads the functional constraints. The sign-off modes
keep it. Both nets are then buffered like any other, and the flow also sees
the scan enable paths, which shift mode needs later for hold repair.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - slew, cap and fanout violations
     - cells
   * - held enable
     - 91.4
     - 0.0
     - 4,213
     - 29,006
   * - free enable (run 003)
     - 86.9
     - 0.0
     - 0
     - 29,271
