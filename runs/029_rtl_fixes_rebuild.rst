Run 029: both levels rebuilt after four RTL fixes
=================================================

The machine was replaced, so the build folder started empty. Four faults
seen at the top's ports were mended in the RTL before the rebuild, each
with a top bench run that fails on the RTL of c4cb1b9 and passes after
the fix:

.. list-table::
   :header-rows: 1

   * - fault
     - fix
     - failing run before the fix
   * - a ``CTX_COMMAND`` or ``PFL_COMMAND`` write held while a core or
       DMA reset stopped ``clk_cfg`` left busy set for ever
     - ``rxe_regs`` starts no command while ``core_restarted`` is set
       (549b01c)
     - ``reset_core``: "CTX_COMMAND reads 80000000, busy 40 cycles after
       the core left reset" (94 errors)
   * - a register reset that cut a window write wrote zeros to entry 0
     - the register reset also clears the pending access in ``rxe_ctx``
       and ``rxe_pfl`` (549b01c)
     - ``reset_cfg``: "context entry 0 reads 0000...0000" (4 errors)
   * - four slices starting PDUs together lost cycles at each start
       (worst slice 257.047 cycles a block)
     - the slice asks for its context as it takes the header from the
       port, ``rxe_ctx`` serves a lookup in the cycle it arrives and
       hands the bank's word straight on (37a9896); ``HW_HOLD_LEVEL``
       is 4 x ``SKID_DEPTH`` (0d43db0)
     - ``workload`` with the second commands started together: 256.984,
       257.000, 257.047, 256.984 on slices 0 to 3
   * - a given-up command's held block was charged to the next command
       of its tag
     - a PDU at DATAO 0 never continues a held block, and a lost block's
       done event carries ``LOST``, which no first error takes
       (9b28929)
     - ``invalid`` (its ``given_up`` part): "completion 1 of slice 0 is
       00000000000069d0, expected 00000000000009d0"

After the fixes every run of both benches passes at ``SKID_DEPTH`` 2
and 4, the worst slice reads 256.984 cycles a block (256.969 without a
lost cycle), and ``signoff run --only mutants,coverage`` on 4dace2a
catches 28 of 30 and 17 of 20 mutants of the top and 30 of 30 and 19 of
20 of the slice, with the survivors of earlier draws.

Slice
-----

``make top-grt THREADS=12`` at 4008946 built the slice from synthesis
through its repair after routing, and ``make slice-hardened THREADS=3``
wrote its GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS
     - hold
   * - global route
     - +21.6 ps
     - +34.1 ps (SS), +12.0 ps (FF)
   * - detailed route (24 minutes)
     - +36.7 ps
     - +31.9 ps (SS), +4.6 ps (FF)
   * - repair after routing (26 minutes)
     - +36.8 ps
     - +31.8 ps (SS), +8.2 ps (FF)

The repair added one hold buffer and routed 2 nets and 104 scan-enable
nets again. The final slice has 33,659 cells (SLVT 14.6%) and 54.8%
utilization.
Run 027's slice, of the RTL before the fixes, signed off at +84.0 ps and
+8.3 ps (FF).
The slack fell because the context request now starts at the payload
port: the worst paths run from ``pay_data[1]`` (550 ps outside budget)
through the header test into ``request_queue`` and ``ctx_req_tag``
(+21.6 ps at global route, six logic levels).

The first ``signoff run signoff/rxe_slice.toml --record -j 3`` passed 28
checks and failed ``faults``: the clean run of ``flat_slice_rvt`` failed,
because the new flat check counted ``u_guard/_4397_/A1``, an AO21 input
that a constant on a sibling input switches off, as a data pin without a
check. The check now keeps only path ends that a setup or hold arc of
their cell ends at (74b2858). ``make check-flat FLAT_LEVEL=rxe_slice``
then passed in both modes at both corners:

::

  Flat rxe_slice func ss: setup WNS 36.6 ps, TNS 0.0 ps; hold WNS 31.8 ps, TNS 0.0 ps
  Flat rxe_slice func ff: setup WNS 193.8 ps, TNS 0.0 ps; hold WNS 8.2 ps, TNS 0.0 ps
  Flat rxe_slice shift ss: setup WNS 4827.6 ps, TNS 0.0 ps; hold WNS 31.8 ps, TNS 0.0 ps
  Flat rxe_slice shift ff: setup WNS 4898.8 ps, TNS 0.0 ps; hold WNS 8.2 ps, TNS 0.0 ps
  Timing check pins: 13331, 4441 constant, 0 without a setup check, 0 without a hold check, 0 reached by no path, 0 reached on one side only; 1 path ends on inputs without a check left out

Change A's ECO stopped on the new slice ("The D pin of pay_ready is not
driven by an AND"): placement had put a buffer between the AND of the
ready terms and the flop. The script now walks back through buffers
(74b2858) and took 2 spare gates of group 47, 5 cuts and 5 joins.

Top
---

The same ``make top-grt`` built the top from synthesis (02:46) to the end
of its global route sessions (04:19), at 12 threads beside the slice's
sign-off runs at 3.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS
     - hold
     - cells
   * - placement
     - +26.2 ps
     - +30.4 ps (SS)
     - 46,676
   * - clock tree
     - +12.6 ps
     - +9.0 ps (SS)
     - 53,572
   * - hold sessions on placement parasitics
     - not read
     - +9.5 ps (func FF), +9.9 ps (shift FF), +10.1 ps (shift SS)
     - 63,242 instances
   * - global route sessions
     - +22.6 ps after the last
     - +25.3 ps (SS); func FF from -3.4 to +6.9 ps (2,591 cells added),
       shift FF from +3.4 to +6.7 ps (245)
     - 59,065 (SLVT 8.5%)

The first global route had no overflow (31.0% of M2 used, 42.8% of M3).
After the last session the clock tree's latency at SS ran from 551.2 to
632.6 ps, the port registers lay within 21.6 ps of the mean, clk_cfg's
mean 8.9 ps from clk_core's (budget 12 ps), the clock pin slew at most
54.4 ps, and the spares were 1,408 cells, 2.11% of 66,578 instances.

The context unit's new paths are among the worst at global route but
met: slice 3's ``ctx_req_tag[0]`` to the address of context bank 0 has
+29.2 ps (8 logic cells and 13 buffers), behind ``m_axi_wready`` to a
merge clock gate's enable (+22.6 ps).

The detailed route started at 04:25 with ``make
build/flow/rxe_top/11_route.odb THREADS=12``. Its first pass took 57
minutes and left 17,395 violations (28.3 GB at its peak); the second pass
stood at 40% with 13,816 violations after 39 minutes. Run 028's whole
route took 2 hours 44 minutes, so this one could not be followed by the
repair, final stages and sign-off before the machine's session ended.

Leaf clock buffers far from their drivers
-----------------------------------------

Run 028's two hold misses at FF sat behind a leaf buffer 148 um from its
driver. In run 029's ``10_grt.odb``, 49 of the 499 leaf buffers stand
more than 50 um (Manhattan) from their driver and 8 more than 100 um,
the farthest 138.6 um (``wire11535`` to ``clkbuf_leaf_89_clk_core_regs``).
They are the first places to read after this top's route.

Slice A1
--------

``make slice-a1 THREADS=3`` at 74b2858 applied change A to the rebuilt
slice: spare group 47's OAI21 and inverter (2.9 and 3.4 um from the
AND), 5 cuts and 5 joins, 6 nets routed, 214,872 instances as before.
The ECO route took 40 minutes at 3 threads and ended with no violations.

::

  SIGNOFF PASS rxe_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its setup slack is +36.7 ps and hold +8.3 ps (FF). ``make xor
HANDOFF_LEVELS=rxe_slice`` compared its GDS with A0's: ``XOR PASS: 33
layers identical`` through V0.

The second ``signoff run signoff/rxe_slice.toml --record -j 3`` at
74b2858 passed:

::

  PASS  faults       8 of 8 items passed, 574 s
  SIGNOFF PASS rxe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures replace the slice's rows of ``runs/signoff.csv``: setup slack
+36.8 ps, hold +8.2 ps (FF), 31,354 synthesized cells, 30.7 mW, IR drop
0.17%.

CI (``.ci/run`` in a clean clone of 74b2858, empty HOME, ``THREADS=3``
beside the top's route) passed 15 of 15 steps.
