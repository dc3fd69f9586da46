Change A throughput and the A0 carry
====================================

Change A of the respin drops the slice's payload ready at a host page
edge while the merge holds one skid entry. The design review left its
throughput (S6) open until the workload had been run with the change
applied, and noted that A0 carried neither bit 2 of ``hw_skid_level``
nor a page edge near the ready flop. This run measured ``block_cycles``
with and without the change, for page-aligned and unaligned host
buffers, then changed the A0 skid level and made the slice carry the two
flops that the change reads. Every run starts from the RTL of e889030
with the changes named below.

How the runs were made
----------------------

Each top bench was built from the files of ``designs/rxe_top.json`` and
the memory models, with the options of ``tb/run_checkers.sh`` less the
white-box checkers, and run from the tree's root::

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --build-jobs 3 --top-module rxe_top_tb -o bench \
    <RTL files> tb/models/*.v tb/rxe_tb_payload.sv tb/rxe_tb_host.sv tb/rxe_tb_lite.sv tb/rxe_top_tb.sv
  obj_dir/bench +test=workload +period_ns=1.0

The committed workload starts the four host buffers at page offsets
0x1A4, 0x58C, 0x974 and 0xD5C, so it is the unaligned case. The case
generator had no aligned variant. ``eco/change_a/aligned_workload.patch``
adds ``--aligned`` to ``model/gen_cases.py``, which sets every offset to 0
and leaves the default output byte for byte as committed::

  python3 model/gen_cases.py workload --aligned --out ALIGNED/tests/cases

The aligned runs use the same bench binary, started in ``ALIGNED``. Each
4096+8 block then ends on a page edge, where the unaligned block crosses
one inside. Either way a block holds exactly one page edge.

Change A on the frozen RTL
--------------------------

The first form of the change added a ``page_edge`` output to
``rxe_compactor``, a flop ``edge_seen`` in ``rxe_slice`` and the term
``level[4:2] == 3'd1 && edge_seen`` in ``ready_next``. All four runs gave
BENCH PASS, and every page edge cost a cycle:

.. list-table::
   :header-rows: 1

   * - RTL
     - aligned
     - unaligned
   * - A0, e889030
     - 256.98
     - 256.98
   * - A0 with change A
     - 257.97
     - 258.00

From the unaligned run with change A::

  slice 1 PDU at word 8467: 33 blocks, 258.03 cycles a block
  slice 2 PDU at word 0: 33 blocks, 258.00 cycles a block
  FIGURE block_cycles 258.00

A trace of slice 0 showed why. The four slices share the W channel at 64
bytes a cycle, and each closed beat leaves the merge in the cycle after it
closes, so the level repeats 1, 2, 3, 4 in steady state. The word before a
page edge is always lane 3 of its beat, and the slice samples the level
while the previous beat has just closed, so ``edge_seen`` meets level 4 at
every edge. In the traced stretch no beat stayed in the skid for longer
than that one cycle.

Fix in the skid level
---------------------

``rxe_skid`` now shows a beat that closes in a cycle as assembler words,
not as a skid entry, while the level stays at or below ``HW_HOLD_LEVEL``.
It subtracts 4 in that case, so that the steady stream reads 1, 2, 3, 0.
A beat is a skid entry from the cycle after it closes. The hold compare
(``level > HW_HOLD_LEVEL``) reads the same in every cycle, because the
change moves only levels 4 to 7 to 0 to 3, so A0's behaviour at every
slice and top port is unchanged.

The white-box level check in ``tb/rxe_tb_checks.sv`` compares the level
with its own count of words, so it needs the same rule, keyed on the
skid's ``placed && candidate_closes`` of the previous cycle. With that
change, ``tb/run_checkers.sh`` passed 22
of 22 runs on the changed RTL. The committed check fails all 12 top runs
on the changed RTL (``hw_skid_level is 0, expected 4``), and the changed
check fails all 12 on the RTL of e889030::

  FAIL rxe_top test=workload: status 1, no verdict, [11262000] %Error: rxe_tb_checks.sv:153:
    Assertion failed in rxe_top_tb.dut.u_merge.g_slice[0].u_skid.u_level_check: hw_skid_level is 4, expected 0

The level row of the interface's slice port table must also say how a
beat that has just closed is counted.

A0 carry for the ECO
--------------------

``rxe_slice`` keeps all five ``level`` bits and the flop ``edge_seen``
(``!hold_back && page_edge``) with a keep attribute, and ``rxe_compactor``
gives its ``page_edge`` on a port. Change A on this base is then the term
in ``ready_next`` alone (``eco/change_a/rtl.patch``), and the ECO needs
two spare gates (``eco/change_a/gates.rst``).

Slice synthesis (``make build/flow/rxe_slice/1_synth.odb THREADS=1``, with
``build`` a link to an empty folder):

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - SLVT
     - cell area (um2)
   * - e889030
     - 31,333
     - 4,308
     - 20.7%
     - 3,798
   * - with the carried flops
     - 31,531
     - 4,312
     - 20.6%
     - 3,815

The four new flops (``level[2:0]`` and ``edge_seen``) stay in the netlist
and through scan insertion as ``SDFHx1`` cells. Each has a gate on its D
pin for the reset and an inverter on QN that drives the kept wire.
Yosys's per-module counts moved by -9 in ``rxe_slice``, +47 in
``rxe_compactor``, +73 in ``rxe_guard`` and +87 in ``rxe_connstate``. The
RTL of the guard and the state unit did not change, and the cause of
their difference was not investigated.

After both changes
------------------

.. list-table::
   :header-rows: 1

   * - RTL
     - aligned
     - unaligned
   * - A0 with the skid level and the carried flops
     - 256.98
     - 256.98
   * - the same with change A
     - 256.98
     - 256.98

All twelve top bench runs (``workload``, ``formats``, ``checks``,
``invalid``, ``b2b``, ``pages``, ``stalls``, ``reset_core``,
``reset_cfg``, ``reset_both``, ``random``, ``write_error``) and all ten
slice bench runs gave BENCH PASS on both RTLs, and the slice's
``latency_cycles`` stayed at 11.

A copy of the changed RTL with change A and a display at ``edge_seen`` and
at ``edge_pause`` showed that the change still acts where the skid fills:

.. list-table::
   :header-rows: 1

   * - top run
     - page edges seen
     - ready dropped by change A
   * - ``workload``
     - 264
     - 0
   * - ``stalls``
     - 264
     - 102
   * - ``random``
     - 38
     - 6
   * - ``pages``
     - 15
     - 1

The changed base was placed once (``make build/flow/rxe_slice/5_place.odb
THREADS=1``)::

  Cells 30483 (SLVT 15.9%), cell area 4074 um2
  Slow corner: WNS 69.1 ps, TNS 0.0 ps; worst hold -6.7 ps

Run 020's placement gave 30,327 cells and +120.8 ps. The worst path is
the same in both, from ``u_aligner/slot[0]`` to the D pin of
``pay_ready`` through ``input_hold_next``, but the placer moved the ready
flop from 92.47, 48.20 to 86.81, 78.44 and left the AND of the level bits
and ``input_hold_next`` at 85.64, 43.88, 34 um from the ready AND.

Not checked
-----------

- The sign-off command past its ``design`` check, which passed on both
  levels of the changed RTL. The carried logic is not seen at A0's ports,
  so mutants in ``edge_seen``, the compactor's ``page_edge`` port and the
  skid's levels 4 to 7 cannot be killed by the port-level benches.
- The top's synthesis with the changed skid, and any stage of either
  level past the slice's placement. The ready path lost 51.7 ps at
  placement, which the later stages may or may not recover.
- Equivalence of the ECO'd database with the patched RTL, and the timing
  of the two new ECO routes.
