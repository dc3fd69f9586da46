Padauk-RXE design plan
======================

Padauk-RXE is the receive engine of a four-port 100GbE NVMe/TCP initiator
NIC. The TCP offload engine (TOE) hands it C2HData PDUs on four 128-bit
streams. Each stream is served by one slice, which parses the PDUs,
aligns the extended blocks to words, checks their protection information,
strips the metadata and splits the data at 4 KiB host page edges. The top
merges the four slices onto one 512-bit AXI4 write master towards the
PCIe DMA and reports each command on a 64-bit completion stream. The
ports and registers are specified in the interface document. This
document gives the structure, the timing plan and the budgets. The kit is
ASAP7, and every figure is at SS, 0.63 V, 100 C unless stated.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - placed
     - cells, synthesized and routed
     - SRAMs
   * - slice
     - ``rxe_slice``
     - 4 times, ``u_slice0`` to ``u_slice3``
     - 31,333 and 33,665 each
     - ``fakeram_256x128`` carry, ``fakeram_256x64`` state
   * - top
     - ``rxe_top``
     - once
     - 45,444 and 57,119 own
     - 2 x ``fakeram7_256x256`` context, ``fakeram7_2048x39`` page frames

The cell counts are those of the frozen RTL in run 020, at ``SKID_DEPTH``
2, and the four slices and the top hold about 192,000 routed cells. The
first estimate was 24,000 cells a slice and 14,000 for the top, about
110,000 in all. It did not count the merge's four 512-bit beat
assemblers and their skid entries. In run 020's synthesis statistics the
merge takes 28,499 of the top's cells and the completion unit 9,784. In
the slice the aligner, with its 16-byte rotator and the four-entry
end-state history, takes 10,507. Nothing was cut or padded to bring the
counts nearer the estimate.

``SKID_DEPTH`` in ``rxe_pkg`` sets the host-write skid entries of each
slice in the merge. At 1 entry a slice loses a cycle at every page edge,
and each 4104-byte block puts 4096 bytes into the host and so crosses one
edge, which gives 258 cycles a block against the goal of 257. The usable
range is therefore 2 to 4. The value is chosen from the first synthesis
of both levels so that the placed total comes nearest 110,000 cells.

Throughput
----------

A slice takes one 16-byte word a cycle. Blocks leave the aligner starting
on a word, so a 4104-byte block takes 256 full words and one word of 8
bytes, 257 cycles. The input carries 256.5 words a block, so the aligner
drops ``pay_ready`` for one cycle every second block of 4104 bytes. The
512+8 format takes 33 cycles a block and the 4096+64 format 260.

A slice requests a header's context as it takes the header from its
port, whatever PDUs lie ahead of it. A PDU start loses no cycle when the
answer comes at most 4 cycles after the request, or at most 3 for a header
that waited for its request behind a PDU of two words. A later answer
costs the difference, inside the PDU's first block. Each context bank
serves one lookup a cycle and answers in the cycle after the grant, so
four slices that start PDUs together with tags in one bank get their
answers in time. Traffic that brings more than one lookup a cycle to one
bank for several cycles can miss the rule. When the four slices start
together, each with a PDU of two words right ahead of a long PDU and all
tags in one bank, eight lookups reach the bank in two cycles, and the
top bench's ``bank_rate`` case reads 257.032 and 257.065 cycles a
4104-byte block on two of the slices. With PDUs of three words one slice
reads 257.032, and three slices on PDUs of two words read 257.000. A
window command holds its bank for one cycle (two for a read), which
delays every waiting lookup by as much. With the four slices at full rate
the write channel has almost no free slot (256.5 beats in 257 cycles with
``strip`` off), so the few cycles in which the page-frame lookups of a
start are served one slice at a time leave a backlog that takes hundreds
of cycles to drain. The merge holds a slice only when its skid could run out of room
(``HW_HOLD_LEVEL`` is 4 x (``SKID_DEPTH`` + 1)), which lets each slice wait
for a second beat's slot, so that backlog is held without a lost input
cycle.

Slice pipeline
--------------

The slice is one pipeline with two holds, both registered. The output
hold comes from the merge (``hw_skid_level`` above ``HW_HOLD_LEVEL``) and
stops every stage. The input hold comes from a PDU start that waits for
its context and from the aligner when its carry is full, and stops only
the stages ahead of the aligner. The aligner predicts its own stall one
cycle early from the carry count, so that it keeps emitting while its
input is held. A PDU of 512+8 or 4096+8 blocks that ends a block with more
than 8 data bytes in its last data word stalls the aligner for its last PI
after that word. The slice leaves one input cycle free behind that word,
and the stall takes that gap without an input hold, so that it costs no
cycle inside the next PDU. When such a word reaches the port before the
aligner has joined its PDU, whether the PDU ends a block is not known yet,
and the slice leaves the free cycle behind any last data word with more
than 8 data bytes. A hold of the input in the free cycle would close it, so
the input stays stopped until the free cycle has entered the input
register. The SRAM read and context response registers always
capture what arrives and only stop handing it on while held, so that no
word or response in flight is lost.

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - work
   * - 1
     - edge
     - input register, context request of a C2HData header
   * - 2 to 3
     - parser
     - header fields, data byte range of each word, connection table
       lookup, state SRAM read issued
   * - 4 to 6
     - position
     - DATAO and DATAO + DATAL divided by the block size
   * - 6
     - state, context
     - SRAM data captured, context joined (in time for an answer up to
       4 cycles after the request, 3 for a header that waited for its
       request)
   * - 7
     - aligner
     - carry merge, 16-byte rotation, block-aligned words
   * - 8 to 9
     - guard, tag check
     - CRC-16 over 16 bytes a cycle, PI compare, escapes; compactor
       rotation beside them
   * - 10
     - compactor, edge
     - spill merge, page split, block results and done events; output
       register

The latency of a host-write word is counted from the input word that
completed the newest aligned block word that it takes bytes from, because
an aligned word leaves the aligner only when it is whole. It is at most 12
cycles without contention: 10 normally, 11 after an aligner stall and 12
for a PDU's last partial word right after a stalled PI.

Context lookups
~~~~~~~~~~~~~~~

A slice sends one context request for each C2HData header, in the cycle
in which it takes the header from its port, and the request stays open
until the header joins at the aligner. Up to ``CTX_OPEN`` requests (3, in
``rxe_pkg``) are open at a time, so the header behind a PDU of two words
is requested before the header ahead joins. With the header at the port,
the six front registers (input, two parser and three position registers)
and the aligner's park register hold at most four headers, because a
C2HData PDU has at least two words. At most one header therefore waits
for its request, in a tag register of its own. The slice keeps the
responses in request order in three registers. A response is written
straight into its place and moves up at each join, so the aligner reads
its context from a register and the response port drives only those
registers.

A PDU right behind PDUs of two words loses no cycle when each answer
comes at most 3 cycles after its request, and a PDU behind longer PDUs
when it comes at most 4. Four open requests would also give 4 cycles
behind PDUs of two words, but their fourth response register adds 0.7
points of utilization at the floorplan. Note that with three the slice
is already over the 52% target's tolerance of 1 point where the target
is measured, after the spares are placed (see Floorplan).

``rxe_ctx`` serves each slice's lookups in request order. It keeps those
that are not yet granted in a queue of ``CTX_OPEN`` tags a slice and
offers only the oldest to its bank, so that a slice whose lookups go to
both banks still gets its answers in order. Each bank grants one lookup a
cycle, round robin among the slices that offer one to it. The pointer
moves past the slice just served, so an offered lookup waits for at most
three grants to other slices.

A window command counts each slice's queued lookups, in both banks, in
the cycle in which it is taken, and reaches its bank once that many have
been granted to every slice. Lookups requested later are not counted, so
a stream of new lookups cannot hold it back. At most 12 lookups are
counted and each is granted within 4 cycles of reaching the head of its
queue, so the wait is at most 12 ``clk_core`` cycles (6 ``clk_cfg``
cycles). With a ``clk_cfg`` cycle to take the command, one to align the
access to ``cfg_phase`` and one each to report it and clear busy, busy
clears within 10 ``clk_cfg`` cycles, inside the 16 that the interface
allows. No bench offers a window command while lookups are queued, so
neither the wait nor this bound is checked.

Position of a PDU
~~~~~~~~~~~~~~~~~

DATAO counts bytes of extended blocks. The slice divides it by the block
size (520, 4104 or 4160) with a pipelined constant division, which gives
the block number *q* and the byte within the block *r*. The reference tag
of the PDU's first block is ``ilbrt + q``. The host position of the PDU's
first host byte is DATAO when the metadata is not stripped, and
``q * 512 + min(r, 512)`` or ``q * 4096 + min(r, 4096)`` when it is. The
slice keeps no per-command position, so PDUs of different commands may
interleave on a connection at block boundaries.

Connection state
~~~~~~~~~~~~~~~~

A connection's partial block is kept between PDUs in two SRAMs addressed
by the connection number.

.. list-table::
   :header-rows: 1

   * - SRAM
     - bits
     - field
   * - carry 256x128
     - 119:0
     - carry bytes, byte 0 first
   * -
     - 123:120
     - carry byte count (0 to 15)
   * - state 256x64
     - 15:0
     - CRC state of the partial block
   * -
     - 24:16
     - owning command tag
   * -
     - 25
     - valid (a partial block is held)
   * -
     - 57:26
     - DATAO that continues the held block
   * -
     - 60:58
     - check result of a block whose PI has passed but whose end has not
       (4096+64 with the PI first)

Both SRAMs are read when a PDU's first word is parsed and written by one
write-back buffer when the PDU's end leaves the guard. The buffer writes
in a cycle with no read, and reads come at most every other cycle because
a C2HData PDU has at least two words.

The state of a PDU's end exists only late: the carry at the aligner and
the CRC at the guard. A later PDU of the same connection can be read
before that state is written back, and other PDUs can pass between them.
The aligner and the guard therefore each keep a history of the end states
of the last four PDUs that passed them, each entry marked with its
connection. At most three PDU ends can be unwritten when a later PDU reads
the SRAM, and a fourth entry keeps each entry until its last reader.
An aligner entry holds the carry bytes and count, the valid bit, the
owning tag and the DATAO that continues the block, and the aligner decides
ownership and ``OFFSET`` from it. A guard entry holds the CRC state.
At a PDU's start each unit takes the newest entry of its connection, and
the SRAM data only when there is none. The history is deep enough to
cover every PDU end that can lie between a read and the write of the same
connection, derived from the stage numbers above and the two-word minimum
PDU, and a testbench assertion checks that a history miss never meets a
pending write of the same connection.

Compactor
~~~~~~~~~

Aligned words are either all data or all metadata, because data sizes are
multiples of 16 bytes and blocks start on a word. Stripping therefore
drops whole words. The compactor rotates the remaining bytes to the host
alignment, ``(page_offset + h) mod 16``, and keeps the bytes that spill
into the next host word. The rotation and the spill depend on the
previous word, so the byte network and this carry close in one cycle. A
host word is emitted when it is full, at the last word of a PDU and at a
page edge, with ``hw_end`` at the last two.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
   * - clocks and resets
     - ``rxe_clkrst``
     - divider gate, ``cfg_phase``, reset synchronizers, reset fan-out
   * - registers
     - ``rxe_regs``
     - AXI4-Lite slave on ``clk_cfg``, counters, context and page-frame
       windows
   * - command context
     - ``rxe_ctx``
     - two 256x256 banks by tag bit 0, slice lookups and register
       accesses
   * - page-frame list
     - ``rxe_pfl``
     - 2048x39 frame numbers, looked up by the merge at each new page
   * - merge
     - ``rxe_merge``
     - beat assembler and ``SKID_DEPTH`` entries a slice, round-robin onto
       the AXI4 write master, drain on core reset
   * - completion
     - ``rxe_cpl``
     - first error of each command, completion after the command's B
       responses

Clocks and resets
-----------------

``clk_core`` is the only clock input. ``clk_cfg`` is made by a clock gate
on ``clk_core`` that a toggle flop enables every other cycle, so the two
clocks are synchronous and share no synchronizer. In scan shift
``test_mode`` forces the gate open, so every flop shifts on ``clk_core``.

Every flop has a synchronous reset, because ASAP7 scan flops have none.
``rst_cfg_n`` is synchronized on ``clk_core`` by flops that no reset
touches, and the cfg-domain reset is held until two ``clk_cfg`` edges have
passed while the divider runs. The AXI4 write port's valid, payload,
beat and outstanding registers are reset by ``rst_dma_n`` alone, so a
register reset during the drain of a core reset cannot cut a burst.

Floorplan
---------

Slice
~~~~~

The slice is a rectangle whose height is set by the 84 um carry SRAM and
a band of rows below it (340 rows of 0.27 um, a 91.80 um core). Its
width follows from the 52% utilization target, counted as standard
cells with the spares and taps, and the SRAMs, over the core. The figure
is taken after the spares are placed and before the clock tree
(``8_stitch.odb``). The tree, hold repair and routing repair add cells
later, and the final figure is reported beside it but not held to 52%.
The carry SRAM stands against the west edge and the state SRAM beside it, both with their pins facing the
logic. The payload pins are on the east edge near the north-east corner,
and the ``hw_``, ``ctx_``, ``done_`` and ``esc_`` pins are on the south
edge, towards the merge. The slice routes on M1 to M5. M1 and M2 carry
the rails and M5 carries straps at a 2.976 um pitch, which are also the
slice's supply pins.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - outline at RTL freeze
     - 132.62 x 93.96 um, 12,461 um2 (core 11,977 um2)
     - run 020
   * - utilization with the spares, before the tree
     - 53.3% (cells and taps 4,275 um2, SRAMs 2,107 um2), over the
       target's tolerance of 1 point
     - RTL of 60f7a5f
   * - utilization placed, without the spares
     - 52.4%
     - RTL of 60f7a5f
   * - utilization final
     - 54.8%
     - run 020
   * - cells placed and routed
     - 30,327 and 33,665
     - run 020

Top
~~~

The top's outline is an L whose north-east notch is exactly a quarter of
its bounding box (W/2 x H/2). Slices 0 and 1 stand against the notch's
west edge and slices 2 and 3 under its south edge, all in R0, 4.32 um
from each other and from the core edge. The payload pins of slices 0 and
1 are on the notch's west edge and those of slices 2 and 3 on its south
edge, each beside its slice's own payload pins. The two context banks
stand side by side under slice 1, bank 0 mirrored, so that both face a
10.8 um lane for the context arbiter. The page-frame list stands against
the west edge with its pins facing east. This leaves the quadrant below
the banks open for the merge and the completion unit, between the write
pins of all four slices and the AXI4 write pins. The AXI4-Lite, clock,
reset and scan pins are on the west edge below the page-frame list, and
the AXI4 write and completion pins on the south edge.

The width is the smallest that holds one slice and its channels in each
arm. The height then grows in steps of 1.08 um until the area left for
the top's own logic and SRAMs, at 55% utilization, holds them. Only the
height grows, so that the channel between the context banks and slices 2
and 3 stays within 12 um. The rows that this adds to the east arm are
shared among the gaps above, between and below slices 2 and 3, so that
each stays a channel of at most 12 um. The top routes on M1 to M7 and carries
payload and slice outputs over the slices on M6 and M7. Its grid has
rails on M1 and M2, straps on M5 and M6 at 5.4 um and on M7 at 10.8 um,
and the M7 straps are its supply pins.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - outline at RTL freeze
     - L in a 282.96 x 434.16 um bounding box, notch 141.48 x 217.08 um,
       92,138 um2 (core 89,058 um2)
     - run 020
   * - top logic and SRAMs, routed
     - 19,872 um2 (cells and taps 10,898 um2, SRAMs 8,974 um2)
     - run 020
   * - utilization outside the slices, routed
     - 50.7%
     - run 020

Budgets
-------

Timing
~~~~~~

Every path is timed at the slow corner with a 1000 ps ``clk_core``
period, 5% OCV, 30 ps of setup uncertainty and 8 ps of hold uncertainty,
and hold is also met at the fast corner. ``clk_cfg`` has a 2000 ps
period, and scan shift runs at 100 MHz. The top's port budgets are the
requirements' external delays, counted from the mean clock arrival at
the port registers.

.. list-table::
   :header-rows: 1

   * - interface
     - outside
     - left inside
   * - payload (``pay*``)
     - 400 ps each way
     - 600 ps
   * - AXI4 write (``m_axi_*``)
     - 550 ps each way
     - 450 ps
   * - completions (``cpl_*``)
     - 500 ps each way
     - 500 ps
   * - AXI4-Lite (``s_axil_*``), on ``clk_cfg``
     - 900 ps each way
     - 1100 ps

The inside share is what is left of the period for the path between the
port and its register, before setup, uncertainty and OCV.

Every slice port is driven or received by a flop at the slice edge. The
slice's first boundary budget gives 550 ps outside to its inputs and
600 ps outside to its outputs, so a top wire between a slice and the
merge or the context banks has at least 400 ps after the clock-to-output
delay. The context answer is the exception on the top's side: it leaves
the bank without a register, so its select and wire have the 550 ps less
the bank's clock-to-output of 218 ps (240 ps with the 10% derate). A
lookup's tag passes the bank arbiter on its way to the bank's address
pins within the 600 ps share. These budgets are refined from the placed
top.

The payload inputs are the exception inside the slice. A header's context
request is decided from ``pay_data`` and ``pay_last`` in the cycle in
which the header is taken, so those inputs pass the request logic before
a flop. Stream 3's wires also pass slice 2 on their way to slice 3's
pins, and run 033's partial route missed setup there by 29.2 ps. The
payload inputs therefore have 600 ps outside since run 034, and the
slice's request logic met that budget after placement repair.

A port register clocked away from the mean takes its offset out of its
own level's share, because the budget counts from the mean and the
level's timing counts the path from the register's real arrival. The
slice's timing views carry its port registers' arrivals to the top. The
specification's sign-off bounds the offset at every level and corner
(50 ps on ``clk_core``, 100 ps on ``clk_cfg``), and the project sets no
tighter bound of its own.

Clock skew between clk_core and clk_cfg
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_cfg`` rises with every other ``clk_core`` edge, so a path between
the two clocks is checked for hold on the shared edge and for setup over
one 1000 ps ``clk_core`` period, in both directions. Skew here is the
capture register's clock arrival minus the launch register's, as the
timer reports them with the derates applied. The shortest path between
the clocks is one flop driving another directly, and every flop of the
design is ``SDFHx1_ASAP7_75t_L``. From its Liberty tables, at clock and
data slews of 10 to 20 ps and the smallest load (0.72 fF):

.. list-table::
   :header-rows: 1

   * - figure
     - FF
     - SS
   * - clock to QN, least
     - 27.9 ps
     - 53.5 ps
   * - the same with the 0.95 early derate
     - 26.5 ps
     - 50.8 ps
   * - hold time on D, worst
     - 6.4 ps
     - 5.2 ps
   * - largest skew with hold met, less the 8 ps uncertainty
     - 12.1 ps
     - 37.6 ps

The fast corner binds, so the registers of either clock must be clocked
within 12 ps of the registers of the other clock that they exchange data
with, in both directions, if no hold buffer is to stand between them.
The divider's clock gate sits on the ``clk_cfg`` branch only, so the tree
must carry the same delay on the ``clk_core`` branches that serve those
registers. A larger skew needs hold buffers on every short crossing path,
about 2 ps at SS for each picosecond missing at FF (the ratio of the
flop's clock-to-output delay at the two corners).

On the setup side a crossing path at SS has the 1000 ps period less the
30 ps uncertainty, a setup time of at most 26.4 ps and a late-derated
clock to QN of 66.3 ps (20 ps slew, 1.44 fF), which leaves 877 ps for
logic and wire. A skew of 12 ps against the path costs 12 ps of that, so setup
does not limit the budget. In run 020 the ``clk_cfg`` registers were
clocked at 669.3 to 805.5 ps and the ``clk_core`` registers at 412.0 to
552.7 ps at SS (means 712.6 and 480.8 ps), and at 387.5 to 462.3 ps and
245.2 to 359.4 ps at FF, far outside this budget.

Power and area
~~~~~~~~~~~~~~

The static IR-drop limit of 3% per rail is shared as 1.0% inside the
slice and 2.0% at the top. The SRAMs count as 5 mW per 256x128, 3 mW
per 256x64, 9 mW per 256x256 and 7 mW for the 2048x39. SLVT cells may
make up at most 25% of each level's cells, and spare cells at least 2%
of each level's instances, counted on the final database.
