Completion status of queued done events
=======================================

At d36cb86 the ``b2b`` part of the top bench's ``write_error`` run failed.
Commands 0x0A1 and 0x0A2 write only into frames that answer ``OKAY``, yet
they completed with ``WRITE``::

  ERROR at cycle 15781: completion 2 of slice 1 is 0000000000007aa1, expected 0000000000000aa1
  ERROR at cycle 15907: completion 2 of slice 2 is 0000000000007ca2, expected 0000000000000ca2

Cause
-----

``rxe_done`` kept a single span of failed beats for each slice
(``failed_from`` to ``failed_to``). The run holds ``cpl_ready`` low, so the
done events of 0x091, 0x0A1 and 0x092 wait in the queue together while
their writes are answered. The error response of 0x092 widened the span
that 0x091 had opened, and the clean beats of 0x0A1 between them were
counted as failed.

Fix
---

Every queue entry now carries its own flags beside its finish, and the
span is gone:

.. list-table::
   :header-rows: 1

   * - register
     - set
     - use
   * - ``entry_settled``
     - at the push when every beat of the event is answered, else by the
       response that reaches its finish
     - the oldest entry is released on it
   * - ``entry_failed``
     - by an error response that holds one of the entry's beats, including
       a response in the cycle of the push
     - ``WRITE`` when the event's own status is ``OK``
   * - ``entry_empty``
     - at the push, when no beat arrived since the previous event
     - keeps an event without beats from failing
   * - ``failed_ahead``
     - by an error response for beats after the newest queued event
     - taken by the next pushed event as ``failed_first``

An error response fails an entry that is neither settled nor empty and is
either the oldest entry or one whose predecessor the response goes past.
The oldest entry's predecessor has left the queue, so every beat before it
is answered.

One flag is enough for the beats after the newest queued event. A
response answers only beats that the queue has counted, and the next event
to be pushed finishes at or after the count, so it owns all of them and no
later event owns any. The merge counts a beat when its first word arrives,
before the beat's burst can be issued. An assertion in ``rxe_done`` checks
at every write response that ``response_finish`` does not pass
``received``, and it holds in all 12 top runs. Beat counts follow PDUs because
a done event comes before the next PDU's first host word, which
``rxe_compactor`` asserts in the slice.

The oldest entry was released when ``acked`` reached its finish. That
compare reads wrong once ``acked`` runs 129 to 255 beats past the finish
of an event that the completion stream holds back, which one PDU longer
than 8 KiB can do, and the event then waits until the count wraps, or for
good once the traffic stops. The settled flag has no such limit. Each
unsettled entry is compared for equality with the beats that the head
burst can answer (``acked`` + 1 to ``acked`` + ``SKID_DEPTH``), and the
burst lengths keep ``$clog2(SKID_DEPTH)`` bits.

The first version named the previous entry as ``EVENT_BITS'(index - 1)``.
That cast is signed, and Yosys read entries 0, 5, 6 and 7 as out of range,
so their predecessor's flag became unknown, while Verilator wrapped the
index. The bench passed, and the mutants check, which simulates the RTL as
Yosys reads it, failed ``write_error`` with no mutant on. The index is now
``(index + EVENTS - 1) % EVENTS``. The same first version compared by
subtraction from ``response_finish`` and synthesized to 41,790 logic cells
(``rxe_cpl`` 9,205).

Results
-------

The top was synthesized and placed with ``make top THREADS=6`` against the
slice views of the current build (``6_views.done`` held with ``-o``)::

  Synthesized cells 44782 (flops 16442, SLVT 14.2%), cell area 7803 um2
  Die 282.96 x 434.16 um, core utilization 76.7% (47.2% outside hardened blocks)
  Cells 47474 (SLVT 9.3%), cell area 9358 um2
  Slow corner: WNS 11.1 ps, TNS 0.0 ps; worst hold -14.3 ps
  Slew, capacitance and fanout violations: 55

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``write_error``
     - fails, 2 errors (d36cb86)
     - passes
   * - top runs passing
     - 11 of 12 (d36cb86)
     - 12 of 12, ``block_cycles`` 256.98
   * - mutants
     - not scored (d36cb86)
     - 28 of 30, 18 of 20 in control logic
   * - coverage, lines and branches
     - not run
     - 99.8%, 99.9%
   * - ``rxe_cpl`` logic cells
     - 8,396 (run 009 C)
     - 8,827
   * - ``rxe_merge`` logic cells
     - 26,235 (run 009 C)
     - 26,370
   * - top logic cells
     - 40,928 (run 009 C)
     - 41,494 (``signoff`` size check), ceiling 42,000
   * - placed WNS, TNS, worst hold
     - +10.3 ps, 0, -7.0 ps (run 009 C)
     - +11.1 ps, 0, -14.3 ps

The worst paths still start at ``m_axi_wready`` and end in the merge's
level and count flops. The worst path into a flop of ``rxe_done`` has
+92.6 ps (``head_ready`` of slice 1). The four mutant survivors lie outside
``rxe_done`` and survived in run 009 as well (``rxe_aligner`` line 417,
``rxe_skid`` line 242, ``rxe_compactor`` line 128, ``rxe_tagcheck`` line
197). Both mutants drawn in ``rxe_done`` were caught. The four-state reset simulation
and the slice bench pass.

A randomized testbench of ``rxe_done`` alone, kept outside the repository,
drives PDUs of 0 to 400 beats, done events up to 200 cycles late or in the
cycle of their last beat, error responses in bursts and release stalls of
up to 3,000 cycles, and compares every released code with one worked out
from beat ranges. It passes 24 seeds of 3,000 events, both on the RTL and
on the RTL as Yosys reads it. The RTL of d36cb86 fails both seeds tried, with
wrong codes and with eight events never released.

Not checked
-----------

Counters bound into ``rxe_done`` over the 12 top runs, outside the
repository, found two pushes of an event whose beats were all answered
(``checks`` and ``reset_core``), none in the cycle of an error response
and 3 error responses that failed an entry other than the oldest. A push in
the cycle of an error response, and the release of an event that waits
while more than 128 beats pass, are tested only by the testbench above. ``SKID_DEPTH`` other than 2 was not simulated. Gate-level
simulation, equivalence and the crossing check were not run. Hold is not
repaired before the clock tree.
