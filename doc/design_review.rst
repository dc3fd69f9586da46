Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and a second set of cases was raised against
the plan later. Each row gives the failing case, its severity, the fix
that the plan now carries (or the reason for none) and the test or run
that covers it. Bench runs are named as ``bench:RUN`` for the top bench
and ``slice:RUN`` for the slice bench (see the verification document).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back-to-back PDUs of one connection. The next PDU reads its state
       before the previous PDU's carry, CRC and reference tag exist, so
       good data fails the checks. Stalling costs about 8 cycles a PDU.
     - high
     - End-state histories in the aligner and guard, keyed by connection;
       the SRAM serves only on a miss (plan, "Connection state").
     - ``slice:b2b``, ``bench:b2b``, history assertion in the RTL
   * - R2
     - Backpressure by payload ready alone loses about 10 words that are
       already in the pipeline when the skid fills.
     - high
     - The merge reports ``hw_skid_level``; the slice holds every stage
       while the level is above ``HW_HOLD_LEVEL``.
     - ``bench:stalls``, ``slice:hold``
   * - R3
     - ``SKID_DEPTH`` chosen by cell count alone can be 1, which gives 258
       cycles a 4104-byte block.
     - high
     - The usable range is 2 to 4; cell count chooses among those.
     - first-synthesis record in the runs log, ``bench:workload``
   * - R4
     - The latency goal locked at the top cannot be seen at the top ports.
     - high
     - The goal is the slice's, printed at the slice ports.
     - ``slice:latency``
   * - R5
     - ``block_cycles`` as a whole-run mean counts header and digest
       words.
     - medium
     - Measured between first words of blocks inside PDUs of at least 32
       blocks, worst slice, AXI always ready.
     - ``bench:workload``
   * - R6
     - A long burst started with two beats held keeps the W channel for
       about 248 cycles and starves the other slices.
     - medium
     - A burst is issued only when all its beats are held, at most
       ``SKID_DEPTH`` beats, never across 4 KiB.
     - burst assertion in every top bench run, ``bench:workload``
   * - R7
     - Both resets released together never reset the register flops,
       because the cfg synchronizer had no ``clk_cfg`` edge.
     - high
     - ``rst_cfg_n`` synchronized on ``clk_core`` outside every reset, and
       held until two ``clk_cfg`` edges have passed.
     - ``bench:reset_both``, four-state reset simulation
   * - R8
     - A core reset in mid-burst leaves the DMA expecting the old burst's
       beats, and stale B responses complete new commands.
     - high
     - Drain on core reset: offered transfers held, remaining beats with
       zero strobes, B responses taken; the core leaves reset after it.
     - ``bench:reset_core``
   * - R9
     - Type 3 with PRCHK bit 0 set completed as success or as a reference
       tag error.
     - high
     - Decoded at each PDU's start: status ``INVALID_PI``, nothing written.
     - ``bench:invalid``, ``slice:invalid``
   * - R10
     - Another command's PDU on a connection that holds a partial block
       could not be detected.
     - medium
     - The owning tag and a valid bit are kept with the partial block;
       the owner gets ``LOST`` in a done event of its own.
     - ``bench:b2b``, ``slice:b2b``
   * - R11
     - The locked ``cells`` settings are twice the planned sizes.
     - medium
     - None. The setting only catches runaway synthesis; the size target
       is the placed total against 110,000 cells, reported by the
       project's own count.
     - cell counts in the runs log

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A PDU of connection 1 ends inside a block, a three-word PDU of
       connection 2 follows, then connection 1 continues. The units'
       own registers then hold connection 2's state, and the SRAM is not
       yet written.
     - high
     - The histories hold several PDU ends, each marked with its
       connection; the newest match wins.
     - ``slice:b2b``, ``bench:b2b``
   * - S2
     - A PI error in a command's earlier PDU is lost when a later PDU of
       the command is clean, because errors were reported only at the
       command's end.
     - high
     - A done event with status for every PDU; the completion unit keeps
       the first error of each command.
     - ``bench:checks``
   * - S3
     - Two commands interleave at block boundaries on one connection. The
       connection's single reference tag and host position belong to the
       wrong command.
     - high
     - Block number and host position come from each PDU's DATAO by a
       constant division; the slice keeps no per-command position.
     - ``bench:b2b``, ``slice:b2b``
   * - S4
     - A register reset during the drain of a core reset cleared the
       burst and outstanding counters, and the core left reset with a
       beat owed to the DMA.
     - high
     - The write port's registers are reset by ``rst_dma_n`` alone.
     - ``bench:reset_core`` (third round)
   * - S5
     - A core reset withdrew an AW or W that was offered and not yet
       accepted.
     - high
     - Offered transfers are held unchanged until accepted; zero strobes
       only for beats not yet offered.
     - ``bench:reset_core``
   * - S6
     - Respin change A drops ready at a page edge while one skid entry is
       held, which can cost a cycle a block against the 257-cycle goal.
     - medium
     - Open. The cycle model of the revised plan confirms one lost
       cycle a page at depth 2 when beats wait in the skid. The merge
       therefore issues a granted beat straight from its assembler, so
       that the skid is empty in steady state; the workload must still be
       run with change A applied before RTL freeze.
     - open

Review of the revised plan
--------------------------

The plan was changed for the second review's cases (position from DATAO,
end-state histories, a done event per PDU, a separate reset for the write
port) and reviewed again by a reviewer who had no part in it. The
reviewer worked the cases below and checked the merge flow control with a
cycle model of four slices on one W channel.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A single hold that also stops the aligner deadlocks when the
       aligner stalls its own input, and a one-cycle context response can
       meet a held register and be lost.
     - high
     - An output hold to every stage and an input hold to the stages
       ahead of the aligner; response and SRAM registers always capture.
     - ``slice:ctx_slow``, ``slice:hold``, ``bench:workload``
   * - T2
     - Valid, owner and the continuing DATAO were not forwarded, so a
       back-to-back PDU of the same command read a stale invalid state
       and ended with ``OFFSET``.
     - high
     - The aligner's history entry holds them, and the aligner decides
       ownership and ``OFFSET``.
     - ``slice:b2b``
   * - T3
     - Bursts that wait for ``SKID_DEPTH`` beats push the level above
       ``HW_HOLD_LEVEL`` before every burst (289 cycles a block in the
       cycle model), and a page-frame lookup started at the page's first
       beat costs a cycle a page.
     - high
     - A granted slice's burst takes the beats it holds for one page, so
       a burst starts with one beat held; the lookup starts at the page's
       first word.
     - ``bench:workload``
   * - T4
     - The interface promised ``SLVERR`` on window accesses during a core
       reset, but the core reset stops ``clk_cfg``.
     - high
     - The interface now says that ``clk_cfg`` and ``cfg_phase`` stop and
       the slave takes nothing until the core leaves reset.
     - ``bench:reset_core``
   * - T5
     - The latency figure, counted from any input word to the output word
       with its last byte, is 14 cycles with PDO 24 and a page offset of
       12, because a host word can wait for a later input word.
     - medium
     - Latency is counted from the input word that carried the host
       word's newest byte.
     - ``slice:latency``
   * - T6
     - A command whose last PDU leaves a partial block kept it held, and
       a later reuse of the tag met a stale owner.
     - medium
     - LAST_PDU with a partial block ends with ``OFFSET`` and clears it;
       every owner error clears it; other PDU types leave it. A PDU at
       DATAO 0 ends a block of its own tag as ``LOST``, which no
       completion reports. A done event that waits for its writes while
       its tag's context is written leaves the tag's first error alone.
     - ``bench:invalid``, ``bench:given_up``, ``bench:write_error``
   * - T7
     - The done port has no ready, so completions held back by
       ``cpl_ready`` can overflow any queue.
     - medium
     - The top raises ``hw_skid_level`` while its completion queue is
       short of room, which holds the slice.
     - ``bench:stalls``
   * - T8
     - The reset latency was not stated, so words are taken for several
       cycles that the interface called reset.
     - medium
     - At most 6 cycles from the input falling to the ports' reset state.
     - ``bench:reset_core``
   * - T9
     - ``rst_dma_n`` had no outcome alone and no release order.
     - medium
     - It acts as a core reset without drain, and the core leaves reset
       after both inputs are released.
     - ``bench:reset_core`` (DMA rounds)
   * - T10
     - Order not stated for a write error against a later PDU error, a
       page-frame write against a lookup, and a register reset during a
       window write.
     - medium
     - Each is now stated in the interface document.
     - ``bench:checks``
   * - T11
     - The plan gave no floorplan, channel widths or port budgets.
     - medium
     - Added to the plan with the first placed floorplans.
     - floorplan check in CI
   * - T12
     - ``ERROR_COUNT`` counted PDUs of other types.
     - low
     - ``OTHER`` is left out of ``ERROR_COUNT``.
     - ``bench:invalid``

Review of the first full pass
-----------------------------

The repository was read again after the first ``make signoff`` from a
clean checkout (run 020), in which the slice was signed off and the top
went through sign-off after one routing pass. Every case below is open.
The fix column says what is planned, and the last column names the run
that is to cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The top's functional constraints drop hold between ``clk_core``
       and ``clk_cfg`` in every session with more than one corner
       loaded, and every flow stage loads two. On the routed top the
       flow read hold -3.1 ps where sign-off read -177.5 ps (325
       endpoints), so the flow's hold repair never saw these paths.
     - high
     - Done in the flow. The exception is removed. The two-corner
       figure is shown wrong on six cells (``tests/sta_corners``), which is
       a ``tool:`` row, and from the tree on each of the top's sessions
       loads one corner, with setup at SS repaired again in the global
       route stage after the FF and shift hold sessions.
     - run 022 (stages to global route); sign-off of a routed top not yet
       run
   * - L2
     - ``clk_cfg``'s tree starts at about 538 ps at SS, and its registers
       average 712.6 ps against 480.8 ps for ``clk_core``'s (run 020),
       because the tree stage
       removes the delay buffers around the divider gate and gives the
       gated branch no target. This skew causes the hold misses between
       the clocks and -105.0 ps of output hold on the AXI4-Lite
       handshakes.
     - high
     - Done in the flow. The plan derives the budget (12 ps at FF
       without hold buffers). The tree stage raises the divider gate up
       the core tree until clk_cfg's mean is within 12 ps of clk_core's
       at SS, and every stage reports the offset. Run 022 moved it from
       219.9 ps to 7.9 ps, and global route read 5.0 ps.
     - run 022; sign-off ``slack`` not yet run
   * - L3
     - Scan shift is neither timed nor repaired in the flow, which reads
       the functional constraints only and makes the slice's views from
       them alone. Shift hold is -212.1 ps at SS on 410 endpoints.
     - high
     - Partly done. The top's flow repairs shift hold at SS and FF in
       sessions of their own, and the slice's views keep the scan enable
       free so that they carry the shift arcs. The chain already crosses
       between the clocks only where the clk_cfg registers, which shift
       first, hand over to clk_core's; it was not reordered.
     - not yet run: sign-off ``slack`` in shift, flat timing in shift at
       both corners
   * - L4
     - The 4.32 um channel between slices 0 and 1 loses both 2.0 um
       halos and holds no rows, so slice 0's clock buffer is legalized
       68 um from its pin, with 79.6 ps of slew at TT against 60 ps.
     - medium
     - Done. The channel is 10.8 um and slice 0 stands half a channel
       from the core edge. Slice 0's clock buffer is 2.5 um from its pin
       (67.6 um in run 020). The top's clock pin slew is still over the
       limit elsewhere (run 022, 271 ps at SS in the completion unit).
     - run 022; sign-off ``clocks`` not yet run
   * - L5
     - About 740 AXI4 write and completion pins stand on M5 alone at
       0.144 um under the routing hot spot, the top's units have no
       regions, and the completion unit's 64 x 24 flop table with its
       64-to-1 select sits in the same place. One routing pass left
       26,934 violations, 87% of them south-west of the notch.
     - high
     - Open. The south pins now alternate over M5 and M7 along the whole
       edge of the quadrant, the placement is routability-driven with
       global route's layer adjustments, and the completion unit's cells
       take two more sites each side. No unit has a region. The first
       routing pass still left 28,215 violations, mostly M2 end-of-line
       keep-outs and rechecks at pin access, so these were not the cause.
       Run 024 left 26,245 after its first pass. Its router time follows
       the top's wire (1.17 m against the slice's 0.22 m), and the merge
       stands 110 to 170 um from the write pins of slices 2 and 3.
     - runs 022 and 024 (first pass only); the top's route to zero
       violations and sign-off ``routing``, ``drc`` and ``lvs`` not yet run
   * - L6
     - Change A cannot be built from what the base holds. No flop in the
       slice samples bits 2 to 0 of ``hw_skid_level``, and the page edge
       exists only in the compactor. S6 (change A's throughput) was not
       run before the RTL freeze.
     - high
     - Done. Change A's workload ran in run 021 (258.00 cycles a
       block on the frozen RTL). The skid level changed so that A1 meets
       257 with the change and A0 without it, and the slice carries the
       five level flops and ``edge_seen``. The gate list is two spare
       gates (``eco/change_a/gates.rst``), taken from run 020's routed
       slice. The skid change was reviewed again (R-A1 to R-A10 below).
       ``eco/change_a/eco.py`` applies it to the signed-off slice of
       run 024 (spare group 60), and the A1 slice is routed by
       ``flow/eco_route.tcl`` with placement and the layers through V0
       unchanged. A1's slice passed sign-off at 45bdf66.
     - runs 021 and 024
   * - L7
     - Change B needs a STATUS read select that does not exist, set and
       clear logic and four sticky flops, and every spare flop is on
       ``clk_core``. The escape path that it counts is thinly tested:
       mutant 105 survives, and slice 2's 4096+64 PI-first command has
       no escape.
     - high
     - Partly done. ``rxe_regs`` carries the STATUS read select and four
       write-1-to-clear escape flags that nothing sets in A0, so STATUS
       still reads 0 and change B is 12 spare gates and no flop
       (``eco/change_b/gates.rst``). The ``checks`` case adds an escaped
       block of each type on every slice in every format. Mutant 105 still
       survives: the history write that it moves changes no port, and
       the white-box history checker sees it only in some seeds.
     - benches and mutants of b8ea490; ``eco/change_b/eco.py`` has run on
       the unrouted top of run 023 (12 spare gates, equivalent to A1's
       netlist) but not on a routed top; a port-level kill of mutant 105
       is not done
   * - L8
     - Stage figures in the runs table and the README come from the
       two-corner sessions of L1 (setup +6.8 ps at the tree stage, where
       one corner reads -91.8 ps).
     - medium
     - Done. The runs table names the timing session of every row, and
       the records of runs 015 to 020 say which of their figures come
       from two-corner sessions. Run 022's figures come from sessions of
       one corner.
     - runs table, run 022
   * - L9
     - The placed total is about 192,000 cells against the estimate of
       110,000, and the plan still gave 24,000 and 14,000.
     - medium
     - Done in the plan, which gives the measured counts of run 020 with
       the reason (the merge's four 512-bit beat assemblers and skids),
       with no padding and no function cut.
     - not yet run: the plan's sizes against the cell counts of the next
       sign-off run

Review of the skid level change for change A
--------------------------------------------

Run 021 showed that change A, applied to the frozen RTL, costs a cycle at
every page edge (257.97 and 258.00 cycles a block), so the base's skid
now reports a beat that closes in a cycle as assembler words while the
level is at most ``HW_HOLD_LEVEL``, and the slice carries the flops that
the change reads. A reviewer with no part in the design read the
requirements, the plan and a description of this change, and nothing
else. The findings and what was done with them:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - #
     - finding
     - severity
     - disposition
     - covered by
   * - R-A1
     - At ``SKID_DEPTH`` 2 the reported level in a cycle where a beat
       closes is 0 to 3 or at least 8, so change A fires only after a
       gap in the output stream. A skid entry held by a W stall that
       starts as the sampled beat closes is read as none. Meeting 257
       this way rests on reading "holds one entry" as an entry that
       still waits a cycle after it closed.
     - high
     - Open. The reading needs the customer's and the DMA team's
       agreement, which this project cannot give. The interface
       document states the new level, and change A is written against
       it (``eco/change_a``).
     - run 021 (throughput only)
   * - R-A2
     - The new level must be tested on the full count, with the closing
       beat, before the 4 words come off, or a true 8 could read 4 and
       the hold be missed.
     - medium
     - Done that way in ``rxe_skid``: the condition reads the full
       count, and the saturated and forced 31 apply after the
       reduction. The white-box level check models the same rule.
     - ``make check-checkers`` (22 of 22 in run 021)
   * - R-A3
     - Every figure holds at ``SKID_DEPTH`` 2 only.
     - medium
     - ``SKID_DEPTH`` is 2 and frozen with the RTL.
     - run 001, run 021
   * - R-A4
     - Mutants of the carried flops, or of the level reduction, change
       no port of A0 and will survive.
     - medium
     - Open. The white-box level check sees the reduction; the carried
       flops are seen only by change A's directed runs.
     - not yet run
   * - R-A5
     - Moving the level flops beside the ready flop breaks the rule that
       a slice port is received by a flop at its edge.
     - low
     - The level flops stay at their pins; only ``edge_seen`` and a spare
       group stand beside the ready flop (``spare_anchors``).
     - not yet run
   * - R-A6
     - Two gates depend on the netlist's ready logic.
     - low
     - The gate list was taken from run 020's routed slice
       (``eco/change_a/gates.rst``). A trial ECO is still to run.
     - not yet run
   * - R-A7
     - A carried flop without a reset could start unknown.
     - low
     - Both carried flops take the synchronous core reset.
     - four-state reset bench
   * - R-A8
     - The reduction should come from the merge's registered state.
     - low
     - It reads the skid's own state (``placed``, ``candidate_closes``).
     - RTL
   * - R-A9
     - With four slices on one W channel a closed beat can wait up to
       three cycles for its grant.
     - low
     - The workload runs all four slices at once, with the host buffers
       aligned and not. Staggered starts are not run.
     - run 021
   * - R-A10
     - A0 is reopened and every level must be rebuilt and signed off.
     - low
     - Yes: the next whole ``make signoff`` builds both levels from this
       RTL.
     - not yet run

Review of the context-lookup change
-----------------------------------

The change that keeps up to ``CTX_OPEN`` (3) context requests open a
slice was reviewed against the requirements and the text of the plan and
the interface document alone. The findings and what was done with them:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - #
     - finding
     - severity
     - disposition
     - covered by
   * - R-C1
     - The four slices start together, each with a 2-word C2HData PDU
       followed at once by a PDU of 32 blocks of 4096+8, all tags in
       bank 0. Eight lookups reach the bank in two cycles and two slices
       get their answers 1 and 2 cycles late, inside block 0's span.
       Three slices on 2-word PDUs or four on 3-word PDUs into one bank
       can lose cycles too, and a window command taking the bank adds
       one.
     - high
     - Open. The plan now states the rule (an answer within 4 cycles of
       its request, 3 for a header that waited for its request, else the
       difference) and a bank's rate of one lookup a cycle, and names the
       traffic that exceeds it. The case fails at 257.032 and 257.065
       cycles a block on slices 1 and 2, and at 257.032 with 3-word
       PDUs. Three slices on 2-word PDUs read 257.000. The RTL is not
       changed.
     - ``make check-bank-rate`` (failing, open item ``bank_rate``)
   * - R-C2
     - The utilization behind ``CTX_OPEN`` 3 is not taken where the plan
       defines its 52% target, after the spares and before the clock
       tree.
     - high
     - Open. After the scan stitch the slice is at 53.3%, over the
       tolerance of 1 point. The plan's Floorplan table gives the figure
       and ``CTX_OPEN`` stays 3.
     - ``scripts/check_floorplan.py`` on ``8_stitch.odb``
   * - R-C3
     - The bank arbiter's policy is not stated, and a window command
       could be starved by newer lookups or keep busy past the
       interface's 16 ``clk_cfg`` cycles.
     - medium
     - Each bank grants round robin among the slices. A window command
       waits only for the lookups queued when it is taken, at most 12
       ``clk_core`` cycles, so busy clears within 10 ``clk_cfg`` cycles
       (plan, section Context lookups).
     - not checked, no bench offers a window command while lookups wait
   * - R-C4
     - The interface does not say what happens to a waiting window
       command at a register reset.
     - low
     - The register reset drops it: the entry is neither read nor
       written, and busy clears (interface, section What a reset does).
     - RTL, not run with lookups queued
   * - R-C5
     - The rule that a register write to an entry read by a slice in the
       same cycle is ordered after the read no longer holds with queued
       lookups.
     - low
     - Restated: a lookup requested by the cycle the window command is
       taken sees the old entry, and one requested later sees either.
     - RTL, not run with lookups queued
