Top placement against the slice's clock tree estimate
=====================================================

The first placement of the top (``make top``) read timing views of the
placed slice written by ``write_timing_model``. Every path into and out of
the four slices missed by about 2 ns::

  Slow corner: WNS -2127.9 ps, TNS -2936323.2 ps; worst hold -2383.4 ps

  Startpoint: pay3_valid (input port clocked by clk_core)
  Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk_core)
                       970.0 ^ u_slice3/clk_core (rxe_slice)
                     -2433.7 -1463.7   macro clock tree delay
                      -164.9 -1628.6   library setup time

Diagnosis
---------

The slice has no clock tree before CTS, so its ``clk_core`` port drives all
4,243 flops through one net with 2 pF of pin load. The timing model takes
the estimate of that net as the slice's clock tree delay (2,434 ps early,
3,233 ps late) and the top, whose clock is ideal at placement, adds it to
every boundary path. The global placer then weighted the boundary nets of
all four slices and reverted after diverging (GPL-0999 at an overflow of
0.195).

Fix
---

``flow/views.tcl`` writes the clock tree delay of the placed slice as 0, so
that both levels are timed with ideal clocks until the slice has its tree,
whose real latency the next views will carry. The stages of the top are now
keyed on the content of the slice's LEF and Liberty, not on the key of the
step that wrote them. The figures after the fix are in run 005.
