Padauk-RXE verification
=======================

Reference model and vectors
---------------------------

The reference model in ``model/rxe_model.py`` computes, for a set of
payload streams, context entries, page-frame list entries and the
``ADDR_HI`` and ``CONTROL`` registers, everything that the benches compare:
the host-write words and done events at each slice's ports, the completion
stream, the counters and the final host memory image. It works at the level
of the ports in the interface document and has no notion of cycles. The
generator ``model/gen_cases.py`` builds the test cases from a fixed seed,
runs them through the model and writes them to ``tests/cases/<case>/``.
The vector files are committed with the generator. Regenerate them with

.. code-block:: sh

   python3 model/gen_cases.py

and run the model's own tests, which include a check that the committed
vectors equal a fresh generation byte for byte, with

.. code-block:: sh

   python3 -m pytest model/test_model.py

How the model works
~~~~~~~~~~~~~~~~~~~

Each slice regroups its payload words into PDUs and keeps, for every byte,
the line of ``payN.hex`` that carried it. A C2HData PDU is looked up in the
context table by ``CCCID[8:0]``. Its data, bytes PDO to PDO+DATAL-1, is
placed at DATAO in the command's stream of extended blocks.

The model keeps one partial block per connection: the owning tag, the
DATAO that continues it and the bytes received so far. A PDU that finishes
a block checks it there, so the guard always runs over the whole block.
The block stream is cut into aligned words of 16 bytes from each block
start, which leaves a last word of 8 bytes in 520 and 4104 byte blocks. A
PDU emits only the aligned words that it completes. The bytes of an
incomplete word at its end (the carry, at most 15) wait for the next PDU
of the connection. With ``strip`` set the metadata words are dropped, and
the host byte number of a data byte at offset *r* of block *q* is
``q * D + r``, with *D* the data size. Without ``strip`` it is the extended
offset itself.

The host bytes of one PDU form one run at positions
``p = page_offset + h``. The run is cut into 16-byte host words, and each
word gets ``hw_page = (page_ptr + p[31:12]) mod 2048`` and
``hw_word = p[11:4]``. ``hw_end`` is set on the word that holds the last
byte of the run and on every word with ``hw_word`` equal to 255. The
``src`` field of a host word is the line of the input word that completes
the newest aligned word that the host word draws from. An aligned word
leaves the aligner only when it is whole, so this is the earliest input
word after which the slice can emit the host word. ``src`` is therefore
one line later than the newest host byte when that byte's aligned word
straddles two input words, and it lies in the later PDU when the host word
holds only bytes carried from an earlier one.

The top collects the done events of each slice in order. A done event with
a status other than ``OK``, ``LOST`` and ``OTHER`` records the first error
of its tag, and a done
event with ``last`` set produces a completion with that status and the
event's ``success`` flag, and clears the tag. A case can name a stop line
in each stream (``stops.hex``), at which the bench writes the page frames
and context entries again. The model clears the first errors of the
case's tags at that point of each slice's events, so an event given out
before the write never marks the command that follows, however late its
writes are answered. The host image is built from
every host-write word through the page-frame list and ``ADDR_HI``. The
model assumes that every AXI4 write returns ``OKAY``, so it never reports
``WRITE``.

Rules for the corner cases
~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface document leaves the following cases open. The model, and
therefore every vector, follows these rules.

.. list-table::
   :header-rows: 1

   * - case
     - rule
   * - Order of the checks at a PDU start
     - The takeover of another command's partial block comes first. Then
       ``INVALID_CTX``, then ``INVALID_PI``, then ``OFFSET``. Each of the
       last three ends the PDU with that status.
   * - LAST_PDU with a partial block
     - The slice finds it from DATAO+DATAL in the header, so the PDU
       writes nothing, like every other ``OFFSET`` PDU.
   * - Flags of an ended PDU
     - A PDU that ends with ``OFFSET``, ``INVALID_CTX`` or ``INVALID_PI``
       reports its own LAST_PDU and SUCCESS flags in ``done_last`` and
       ``done_success``. Its command therefore still completes.
   * - Wrong DATAO of the owner
     - The PDU ends with ``OFFSET`` and its own partial block is dropped
       with it, without a separate done event.
   * - Takeover of a partial block
     - Any C2HData PDU with another tag ends the held block, also one whose
       context is invalid, and so does a PDU of the owner's tag with DATAO
       0. The owner's done event carries the owner's tag, ``LOST``,
       ``last`` 0 and ``success`` 0 and comes before the new PDU's done
       event. A command that goes on reports ``OFFSET`` through its next
       PDU, which finds no held block.
   * - PDU of another type
     - Its done event carries tag 0, ``OTHER``, ``last`` 0 and ``success``
       0. The completion unit ignores ``OTHER`` events, so they never mark
       command 0.
   * - Writes around a PI error
     - A guard, application tag or reference tag error changes no write.
       The PDU writes all its host bytes and keeps its partial block.
   * - Where a block is checked
     - A block is checked, and its escape counted, in the PDU that holds
       its last byte. This also holds for a 4160-byte block with the PI
       first, whose last 56 metadata bytes follow the PI.
   * - Error of a PDU
     - The PDU reports the error of its first failing block. Within a
       block the guard comes before the application tag and the
       application tag before the reference tag.
   * - Escapes
     - An escape is taken and counted whatever ``prchk`` holds, as the NVMe
       specification defines it. A command with ``pi_type`` 0 or one that
       ends with ``INVALID_PI`` counts no escape.
   * - Host words at a PDU end
     - The last host word of a PDU is emitted even when it is partial. The
       next PDU of the command starts a new host word at the same address,
       so the two writes carry disjoint strobes.
   * - PDU that completes no aligned word
     - It emits no host word, only its done event.

Case list
~~~~~~~~~

Every case programs ``CONTROL`` to 0xF. ``ADDR_HI`` is 0x0A5, and 0x1ABC in
``random``. Each command has a tag of its own and its own page frames, so
no two commands write the same host byte, except in ``given_up`` and
``given_up_late``, where a given-up command and the next command of its
tag share the tag, the
context entry and the host buffer. The counts below are summed over the
four slices.

.. list-table::
   :header-rows: 1

   * - case
     - content
     - payload words
     - host writes
     - completions (with error)
     - size
   * - ``workload``
     - Four rounds of commands of 32 blocks of 4096+8 (Type 1, ``prchk``
       7), one PDU each, two a slice in rounds 0 to 2 and one in round 3.
       Round 0 starts the four streams in one cycle with ``strip`` off and
       the host buffers off page edges. Round 1 starts them together with
       all tags in context bank 0, ``strip`` on and off, the first buffers
       on page edges and both digests. Round 2 starts them 107 cycles
       apart with ``strip`` on, the header digest alone on slices 0 and 2
       and the data digest alone on slices 1 and 3. Round 3 starts them
       60 to 200 cycles apart with ``strip`` on and off and buffers on
       page edges and off them, each PDU right behind one or two PDUs of 2
       to 4 words (one of 2 words on slice 0, two of 2 words on slice 1,
       one of 3 words with the free cycle on slice 2, and one of 3 and one
       of 4 words on slice 3). These short PDUs close 512+8 blocks that
       their commands open at the end of round 2. All PI is correct, and
       ``blocksN.hex`` and ``starts.hex`` are written.
     - 230,097
     - 229,818
     - 34 (0)
     - 31.3 MB
   * - ``formats``
     - Sixteen commands cover 512+8, 4096+8 and 4096+64 with the PI first
       and last, each with Types 0 to 3, ``strip`` on and off, several
       application tag masks, both digests and PDO padding. 4096-byte
       formats come in PDUs of 1 to 3 blocks, 512+8 in PDUs of up to 9.
       All PI is correct.
     - 9,208
     - 9,070
     - 16 (0)
     - 1.2 MB
   * - ``checks``
     - Guard, application tag and reference tag errors, an application tag
       difference hidden by the mask, each check disabled in turn, the
       Type 1, Type 2 and Type 3 escapes, an escape with ``prchk`` 0, the
       Type 3 near miss, an error in the first PDU of a clean command, two
       failing blocks in one PDU, a block failing two checks, and failing
       blocks that span two PDUs. Each slice then takes an escaped block
       of each type in 512+8, 4096+8 and 4096+64 with the PI first and
       last, over a broken guard, some of them in PDUs that end between
       the PI and the block's end.
     - 12,162
     - 11,968
     - 35 (10)
     - 0.6 MB
   * - ``invalid``
     - Type 3 with ``prchk`` bit 0, a context entry with ``valid`` 0, the
       reserved format, two PDUs of another type passing through a partial
       block of command 0, a skipped DATAO, an unaligned first DATAO, a
       tag that starts again at DATAO 0 over its own partial block, a
       LAST_PDU that leaves a partial block, and an invalid context taking
       over a partial block.
     - 1,543
     - 572
     - 12 (8)
     - 0.1 MB
   * - ``b2b``
     - Each stream opens with four 512+8 blocks of four commands, sent in
       turn as 65 PDUs of 8 bytes (2 words) each on four connections, with
       every tag in context bank 0, so that the four slices' lookups queue
       at the bank. In each of the three formats, one connection then
       receives back-to-back PDUs that split blocks down to 1 byte, then
       the same with a 3-word PDU (24-byte header, 16 data bytes) of
       another connection between them. Slice 3 interleaves two commands
       at block boundaries (8, 8 and 8 blocks), takes over a partial
       block, and mixes 60 short PDUs of four connections.
     - 7,549
     - 5,649
     - 33 (1)
     - 0.8 MB
   * - ``pages``
     - Buffers that start 16, 4, 24 and 7 bytes before a page end, PDUs
       that end exactly on a page edge, 512+8 without ``strip`` across
       pages, ``page_ptr`` 2047, whose index wraps to 0, and 2044.
     - 3,429
     - 3,393
     - 10 (0)
     - 0.5 MB
   * - ``tails``
     - PDUs of 512+8 and 4096+8 blocks that end a block with 9 to 16 data
       bytes in their last data word, from header digests, PDO padding of
       1 to 8 bytes and data digests, each followed at once by a PDU of
       two to four block starts in 512+8, 4096+8 or 4096+64. Slice 3
       mixes them with short last words, a PDU that ends inside a block
       and a CapsuleResp. Then 19 PDUs of 9 to 160 data bytes close a
       held block of either format, with their data ending in input word
       3 to 12 and 9 to 16 data bytes there, PDO 24 to 36 and every mix
       of digests, each followed at once by a PDU of 32 blocks of 512+8
       or 4096+8. Four of them come just behind a 2- to 4-word PDU of
       another command, so that their header waits for its context while
       their last data word reaches the port. Last, 17 rows put C2HData
       PDUs of 2, 3 and 4 words (DATAL 1 to 40 at PDO 24 or 28, some with
       digests, some with the free cycle), alone and two, three or six in
       a row, right ahead of a PDU of 32 blocks (two of 4096+8, the rest
       512+8). Each short PDU closes a 512+8 block that its command opened
       earlier in the stream. All PI is correct.
     - 93,666
     - 92,862
     - 100 (0)
     - 12.7 MB
   * - ``bank_rate``
     - Four rounds, each starting the four streams in one cycle with one
       PDU of 32 blocks of 4096+8 a slice (Type 1, ``prchk`` 7). In round 0
       the long PDUs come alone with odd tags, and each stream then opens
       three 512+8 blocks. In rounds 1 to 3 a short PDU closes one of them
       right ahead of each long PDU, every tag even: 2 words on every slice
       in round 1, 2 words on slices 0 to 2 with slice 3's long PDU alone
       in bank 1 in round 2, and 3 words on every slice in round 3.
     - 131,757
     - 131,562
     - 27 (0)
     - 17.9 MB
   * - ``random``
     - Ten commands a slice with random formats, flags, masks, offsets,
       PDU cuts and framing, nonzero reserved context bits, interleaved by
       PDU over their own connections. Seven of each slice's ten commands
       carry one fault drawn from guard, application tag, reference tag,
       escape, invalid context, invalid PI, DATAO skip, partial last
       block, takeover and another PDU type.
     - 11,814
     - 9,410
     - 42 (21)
     - 1.4 MB
   * - ``connections``
     - Each slice receives six commands of three 512+8 blocks on three
       pairs of connections that differ in bit 7 alone, 24 connections in
       all, 0x00, 0x7F, 0x80 and 0xFF among them. Each block comes in two
       PDUs of 1 to 8 data bytes and a third that ends the block with the
       whole PI in its last word. The PDUs follow a fixed rotation over
       the six connections, so that every PDU start misses the four
       newest PDUs and reads the state SRAM while the other connection of
       its pair holds a partial block. Eleven PDUs of other types a slice,
       of 1, 2, 3, 4, 5, 8 and 10 words, pass between them.
     - 2,933
     - 2,393
     - 24 (0)
     - 0.35 MB
   * - ``errors``
     - Two commands in each of the 64 rows of eight tags that the
       completion unit keeps first errors in, so that every tag bit 2:0
       and every row is used. The first command of a row fails a guard,
       application tag or reference tag check in the first of its two
       PDUs, and a quarter of them fail another check in the last PDU.
       The second fails the same check with that check turned off in
       ``prchk``, and some fail the guard in their last PDU. Each stream
       sends the opening PDUs of its 32 commands first and then the closing
       PDUs in a shuffled order. PDO padding of up to 10 bytes, odd sizes
       included, moves the first data byte across the byte lanes, and the
       context entries carry random reserved bits.
     - 11,017
     - 10,554
     - 128 (85)
     - 1.5 MB
   * - ``errors_end``
     - The closing PDUs of ``errors`` alone, as they arrive after a core
       reset has dropped the stored first errors.
     - 4,474
     - 4,247
     - 128 (37)
     - 0.6 MB
   * - ``given_up``
     - On each slice a command of 512+8 without PI sends one PDU at DATAO
       0 of 300, 519, 1 or 200 bytes without LAST_PDU and is given up. A
       command of the same tag, context and host buffer then sends two
       PDUs of 520 bytes, on another connection while a third command
       takes over the held block (slices 0 and 2), or on the given-up
       command's own connection (slices 1 and 3). On slices 2 and 3 three
       or four PDUs of another connection come first, so that the held
       block is read from the state SRAM.
     - 649
     - 623
     - 8 (0)
     - 0.08 MB
   * - ``given_up_late``
     - On each of slices 0 to 2 a command of tag 0x1C0 to 0x1C2 (512+8,
       Type 1, ``prchk`` 4) sends one whole block at DATAO 0 without
       LAST_PDU and is given up. The blocks of slices 0 and 2 fail their
       guards. ``stops.hex`` stops the streams there. A command of the
       same tag, context and host buffer then sends two PDUs of 520 bytes
       with correct PI, on the same slice, or for tag 0x1C2 on slice 3.
     - 306
     - 300
     - 3 (0)
     - 0.04 MB

The workload's size follows from the 16-bit field of ``hw.hex`` that names
a host-write word's payload line, so a stream holds at most 65,536 lines.
A 32-block PDU of 4096+8 takes 8,210 words with or without digests, so
the seven PDUs of a stream take 57,470 lines and leave no room for
another round.

Vector format
~~~~~~~~~~~~~

Every file can be read with ``$readmemh``. Its first line is the comment
``// generated by model/gen_cases.py — do not edit``, and each further
line holds one value, fields listed from the most significant bit.

.. list-table::
   :header-rows: 1

   * - file
     - line
     - digits
   * - ``meta.hex``
     - 39 values in this order: payload lines of slices 0 to 3, host-write
       lines 0 to 3, done lines 0 to 3, completion lines 0 to 3, host image
       lines, ``ADDR_HI``, ``CONTROL``, ``ESC_COUNT[0..3]``,
       ``PDU_COUNT[0..3]``, ``OTHER_COUNT[0..3]``, ``ERROR_COUNT[0..3]``,
       block start lines 0 to 3
     - 8
   * - ``ctx.hex``
     - ``@<tag>`` followed by the 256-bit entry
     - 64
   * - ``pfl.hex``
     - ``@<index>`` followed by the 39-bit frame
     - 10
   * - ``payN.hex``
     - {first(1), last(1), bytes(5), conn(8), data(128)}
     - 36
   * - ``hwN.hex``
     - {src(16), end(1), page(11), word(8), strb(16), data(128)}, with
       unstrobed bytes 0
     - 45
   * - ``doneN.hex``
     - {tag(9), status(4), last(1), success(1)}
     - 4
   * - ``cplN.hex``
     - the 64-bit completion entry
     - 16
   * - ``host.hex``
     - {addr(64), strb(16), data(128)} for each 16-byte host word written
       at least once, with the union of its strobes and its final bytes
     - 52
   * - ``blocksN.hex``
     - line of the payload word that holds the first byte of each block in
       a PDU of at least 32 blocks (``workload`` only)
     - 8

Data bytes are little-endian by lane, byte 0 in bits 7 to 0. The slice
bench serves each listed context entry from its responder and the top
bench writes it through the context window. A bench checks each written
host byte against ``host.hex`` and that nothing outside it was written.

Model tests
~~~~~~~~~~~

``model/test_model.py`` checks the model against hand-worked cases and the
generated vectors against the plain transfer data.

.. list-table::
   :header-rows: 1

   * - group
     - what is checked
   * - guard
     - the CRC-16 T10-DIF check value 0xD0DB for ``123456789``, and a CRC
       continued across a split
   * - PI
     - PI first covering the data alone, PI last covering the 56 metadata
       bytes, 8-byte metadata, the application tag mask, reference tag
       wrap, the check order, ``prchk`` bits, the three escapes and the
       Type 3 near miss, ``pi_type`` 0, Type 3 with ``prchk`` bit 0
   * - host words
     - strip positions of a continuing PDU with carry, metadata kept, the
       8-byte block-end word, page edges and the ``page_ptr`` wrap,
       contiguous strobes and ``hw_end`` at word 255 in every case
   * - command rules
     - wrong DATAO, takeover, a given-up command's block and its late done
       events charged to no later command of its tag, LAST_PDU with a partial block, interleaving
       at block boundaries, connections holding their own blocks, a block
       reported by the PDU that completes it, invalid contexts that still
       complete, another PDU type next to command 0, PDUs of other types
       from 1 to 10 words passing a held block
   * - vectors
     - every written host byte equals the command's data, commands without
       ``OFFSET`` or an invalid status are written whole, nothing else is
       written, two generations and the committed files are identical,
       line widths and counts agree with ``meta.hex``, and every connection
       of ``connections`` starts PDUs while the connection that differs
       from it in bit 7 holds a partial block

A test of its own checks that in every row of the first-error table some
completion of ``errors`` carries an error that an earlier PDU found, and
so differs from the completion of the same tag in ``errors_end``. The host
image test takes the commands of ``errors_end`` as partly written, since
their opening PDUs are not sent.

With Python 3.11 and pytest 9, the 43 tests pass in about 16 seconds.

Project checks
--------------

Two scripts of the project cover targets that the ``signoff`` command does
not measure. Each prints one line for each item as it runs, closes with a
line of the form ``N passed, N failed``, and exits with a non-zero status
on any failure. A missing tool, file or setting, an unreadable database and
a time-out count as failures.

Floorplan and scan targets
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` runs in the OpenROAD shell on one or more
databases. It finds the level from the database's top block and reads that
level's flow settings and locked limits. ``make check-floorplan`` runs it on
the placed slice, and on the placed top once its database exists. Otherwise
it prints ``rxe_top: not placed, skipped``. To check another stage or level,
call it directly:

.. code-block:: sh

   openroad -python -threads 2 scripts/check_floorplan.py build/flow/rxe_slice/3_scan.odb

Pass ``--settings`` and ``--limits`` once for each database to read other
files than ``flow/settings/LEVEL.tcl`` and ``signoff/LEVEL.limits.toml``.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - utilization
     - Standard cells, taps and macros over the core area lie within
       ``target_utilization``, give or take ``utilization_tolerance`` points
       (1 point where the settings set none). The top's figure is reported
       without a bound, because its target covers only its own logic.
   * - keep-outs
     - No row and no placed cell lies within ``macro_halo`` of a macro or
       hardened block. The flow makes the keep-out by cutting the rows.
   * - pin sides
     - In the slice, ``pay_`` pins sit on the east edge in its north half,
       and ``hw_``, ``ctx_``, ``done_`` and ``esc_`` pins on the south edge.
       In the top, ``pay0_`` and ``pay1_`` sit on the notch's west edge,
       ``pay2_`` and ``pay3_`` on the notch's south edge, ``m_axi_`` and
       ``cpl_`` on the south edge and ``s_axil_`` on the west edge. The
       notch is taken from the die outline in the database.
   * - macro orientation
     - The signal pins of each SRAM, read from its LEF through the placed
       orientation, sit on one side with more than two halos of clear space
       in front of them. Once cells are placed, most cells wired to those
       pins lie in front of that side.
   * - scan flops
     - Every flop is a scan flop (``SDFH``).
   * - scan chains
     - Each ``scan_in`` reaches its ``scan_out`` through every scan flop
       exactly once, passing buffers, inverters and hardened blocks. While no
       scan input is connected the item is skipped as "not stitched yet",
       unless the settings set ``scan_chains``.
   * - routing layer setting
     - ``top_routing_layer`` in the settings equals ``top_layer`` of the
       limits' ``[routing]`` table (M5 in the slice, M7 in the top).
   * - signal layers
     - No signal wire, via or pin lies above that layer.
   * - channels (top only)
     - Every channel is at most 12 um wide.

A channel is the clear distance between facing edges of two adjacent
blocks, or of a block and the die outline, with nothing between them. The
blocks are the SRAMs and the hardened slices. A strip 24 um or wider, or
shorter than it is wide, is taken as placement area of the top's own logic
and is not a channel. The item lists every channel with its width and
length, so that you can judge that rule on the floorplan at hand.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/xreset.sh`` (``make check-xreset``) turns the RTL of ``rxe_top``,
with the file list of its design file, into plain Verilog with yosys. Only
``proc`` runs after ``read_slang``, so no optimization can resolve an
unknown that the RTL keeps. Initial values are dropped and bitwise muxes
are mapped bit by bit. The kit SRAMs and the clock gate stay as instances
and are simulated with the models in ``tb/models``. Icarus
(``iverilog -g2012``) then runs the bench ``tb/rxe_xreset_tb.sv``. The
outputs go to ``build/checks/xreset``.

The bench starts with every flop and memory unknown and holds every input
at an idle value, with every ready low so that no handshake can clear an
unknown valid. It holds ``rst_core_n``, ``rst_cfg_n`` and ``rst_dma_n`` low
together for 16 cycles and releases them together. From 400 to 500 cycles
after the release, which is past the synchronizers, the drain and the
256-cycle state sweep, it checks on every clock edge that none of these
outputs is unknown or floating:

.. list-table::
   :header-rows: 1

   * - interface
     - outputs
   * - payload streams
     - ``pay0_ready`` to ``pay3_ready``
   * - AXI4 write master
     - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_wlast``, ``m_axi_bready``
   * - completion stream
     - ``cpl_valid``
   * - AXI4-Lite slave
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_bresp``, ``s_axil_arready``, ``s_axil_rvalid``,
       ``s_axil_rresp``
   * - phase and scan
     - ``cfg_phase``, ``scan_out``

The window counts only after the core has left reset, so the bench also
fails when ``cfg_phase`` never rises or a ``payN_ready`` never rises. It
prints each output's value at the end of the reset and after the sweep.
It also fails when any output of the table is unknown at the end of the
reset, except ``s_axil_bresp`` and ``s_axil_rresp``, which are read only
with their valid and have no specified value while a core reset stops
``clk_cfg``. That check takes one sample, on the last cycle of the hold,
so an output that is unknown earlier in the hold and known by its end
passes it; this is a known weakness of the bench.

Supply connections
~~~~~~~~~~~~~~~~~~

``flow/supply.tcl`` runs after each level's placement (``make slice`` and
``make top`` build ``5_supply.txt``) and stops the flow when a supply pin
of any instance is off its net or when ``check_power_grid`` fails on
``VDD`` or ``VSS``. ``check_power_grid`` alone looks only at the pins that
a supply net already has, so it passed a placed slice whose 1,400 repair
buffers had no supply pins connected.

Final databases
~~~~~~~~~~~~~~~

``scripts/check_final.py`` runs in the OpenROAD shell on the final
database of each level (``13_final.odb``) and reads the parasitics beside
it (``13_final.spef``). ``make check-final`` runs it on the slice and on
the top. A level whose final database does not exist fails with ``no
database``. To check another database, call it directly:

.. code-block:: sh

   openroad -python -threads 2 scripts/check_final.py build/flow/rxe_slice/13_final.odb

Pass ``--spef`` once for each database to read other parasitics, and
``--only`` with ``slvt``, ``spares``, ``floorplan`` or ``clock`` to run a
part of the items. The clock items run ``scripts/final_clock.tcl`` in a
session of its own for each corner, with the functional constraints and
propagated clocks.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - SLVT share
     - At most 25% of the standard cells are SLVT (``_SL``). Taps, fill
       and macros are not counted.
   * - spare share
     - Spare cells make up at least 2% of the instances, fill aside. They
       are found by the names that ``flow/spares.py`` gives them
       (``spare_N_KIND_M``), and their tie cells are not counted. Spare
       cells that already drive logic are listed.
   * - spare flops
     - Every spare flop is a scan flop, is clocked from ``clk_core``
       through at least one tree buffer, has a scan enable and lies on a
       chain walked from ``scan_in``.
   * - utilization
     - For the slice, the floorplan check's item on ``8_stitch.odb``
       beside the final database, where the spares are placed and no
       clock tree is built yet: 52% of the core within one point. The
       final database's figure is reported beside it. For the top, the
       floorplan check's item on the final database, reported only.
   * - channels (top only)
     - The floorplan check's item on the same database, taken over
       unchanged.
   * - parasitics
     - Extracted parasitics lie beside the database. Without them the
       clock figures below are placement estimates, and this item fails.
   * - insertion delay, per corner
     - A propagated clock reaches every register, macros aside. The
       earliest, latest and mean arrival of each clock are reported,
       and the worst offset of the port registers from their clock's
       mean.

The port registers are the registers in the fan-out of the inputs and in
the fan-in of the outputs, with ``scan_en`` and ``test_mode`` left out.
Each arrival is taken midway between early and late, as the constraints'
``at_mean_arrival`` takes it. Their offsets are reported and not judged
here, because sign-off's ``clocks`` check holds them within 50 ps of the
mean on ``clk_core`` and 100 ps on ``clk_cfg`` at every corner and in
both modes, at the slice as at the top. Each level's own timing counts
an offset against its own share of the port budget, since the budget is
taken from the mean and the path from the register's real arrival. The
slice's timing views carry its port registers' arrivals to the top, and
the flat timing sees both levels at once.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` times the whole hierarchy in OpenSTA. It reads
the top's final netlist and parasitics, and for each instance of a
hardened block (``u_slice0`` to ``u_slice3``) the block's final netlist in
place of its timing view and its parasitics with ``read_spef -path``. It
then reads the top's constraints of one mode, propagates the clocks and
reports setup and hold. Each session loads one corner. ``make check-flat``
runs the functional and scan shift modes at the slow and the fast corner.
To run one session by hand:

.. code-block:: sh

   make build/flow/gate_liberty/views.done
   FLOW=build/flow MODE=func CORNER=ss GATE_LIB_DIR=build/flow/gate_liberty \
     sta -no_init -exit scripts/flat_timing.tcl

The standard cells are read with the clock gates' SEQ views that
``flow/gate_liberty.py`` writes to ``build/flow/gate_liberty``, the views
that the top's hold, repair and swap sessions read through
``flow/gate_arcs.tcl``. With the kit's own views, a clock gate whose ``SE``
pin is held at 1 passes no rising edge. In scan shift, ``scan_en`` holds
the ``SE`` pin of every gate that synthesis made and ``test_mode`` that of
the divider's gate, so the flops behind them would have no check at all
while the worst slack still looks met. ``make check-flat`` writes the
views first. A session without ``GATE_LIB_DIR``, or with a view missing,
stops with an error and fails.

Slack cannot show a pin that no check reaches, so each session also
counts the pins that its checks must cover and prints the counts. The
pins checked are the register data pins (``D``, ``SI`` and ``SE``) and
every other cell input that ends a path, such as a clock gate's enable or
an SRAM input.

.. list-table::
   :header-rows: 1

   * - count
     - how it is found
     - fails the session
   * - register clock pins without a clock
     - each pin's clocks, and ``check_setup -verbose -no_clock``, whose
       report must parse line by line and agree with the pins
     - when not zero
   * - pins held constant
     - a constant value at the pin, as on ``SE`` in both modes and on the
       spare flops' tied inputs
     - never
   * - pins without a setup check, without a hold check
     - infinite slack on that side, and an unconstrained path end at the
       pin from ``find_timing_paths -unconstrained`` (data arrives and
       nothing checks it)
     - when not zero
   * - pins reached by no path
     - infinite slack and no path end on either side
     - when not zero
   * - pins reached on one side only
     - one side checked, no path end on the other, which only an
       exception or a constant can cause (the hold false path from the
       reset inputs is one)
     - never

A session fails when a level has no final netlist or parasitics, when a
loaded net has no parasitics, when setup or hold slack is negative, when
one of the counts above fails, or when it finds no register clock pin or
no checked pin. Nets without a load, such as the outputs of spare cells
and of the tree's dummy loads, are not counted. With ``OUT`` set, the
worst paths of each side and the pins of every count but the constant
one are written there. ``LEVEL``, ``STAGE`` and ``BLOCK_STAGE`` select
another level or stage, and ``SETTINGS_DIR`` and ``SDC`` another settings
folder and constraints file. ``make check-flat FLAT_LEVEL=rxe_slice``
times the slice alone. On the placed top with four slices a session took
about six minutes before the counts were added, and the counts have not
run on the top.

``make check-flat-gate`` (``tests/flat_gate/run.sh``) runs the script on
a netlist of two scan flops, the second behind an ``ICGx1_ASAP7_75t_R``
whose ``SE`` pin its shift constraints hold at 1, at FF, with views that
the tree's own ``flow/gate_liberty.py`` writes. It passes with every
pin checked (setup +4918.6 ps, hold +19.7 ps). The faults
``flat_gate_kit_views`` and ``flat_constraints_unread`` below run it on a
copy that reads the kit's views or no constraints. With the kit's views
the slack still reads met (hold +32.9 ps), and the session fails on the
``D`` and ``SI`` pins of the gated flop.

Scan flush
~~~~~~~~~~

``make scan-flush`` and ``make scan-flush-top`` shift a pseudo-random
pattern through the chain of each level's final netlist in a zero-delay
simulation and expect every bit back at ``scan_out``, not inverted, after
as many shifts as the chain has flops. ``scripts/scan_flush.tcl`` flattens
the netlist in Yosys with each cell modelled from its Liberty function.
The clock gate and the SRAMs keep the models in ``tb/models``. At the top,
each hardened slice is simulated by the slice's final netlist, so the
flush passes through the top's flops and then through the four slices.
``scripts/scan_flush.sh`` counts the expected length from the netlists
(the level's scan flops, plus each block's scan flops times its
instances), stops on any flop that is not a scan flop, and builds and runs
``scripts/scan_flush_tb.sv`` under Verilator. It shifts the length plus
256 bits at 100 MHz and compares the last 256.

.. list-table::
   :header-rows: 1

   * - target
     - netlists (variables)
     - chain
     - run time
   * - ``scan-flush``
     - ``SCAN_NETLIST`` (the slice's ``13_final.v``)
     - 4,372 flops
     - about 2 minutes
   * - ``scan-flush-top``
     - ``SCAN_TOP_NETLIST`` (the top's ``13_final.v``) and ``SCAN_NETLIST``
     - 34,043 flops (16,555 at the top)
     - about 5.5 minutes

A missing netlist or tool, a crash, a time-out, a lost flop or a missing
``PASS`` line fails the flush. ``scripts/scan_flush_cut.sh`` copies a
netlist with the scan input of its middle scan flop left open. On the
top's stitched netlist such a cut failed the flush with 134 of 256 bits
wrong, and a cut in the slice netlist under the top with 122 of 256.
Verilator has no unknown state, so an open scan input reads as 0, which
the random pattern shows as wrong bits and not as an unknown.

Done queue testbench
~~~~~~~~~~~~~~~~~~~~

``make check-done`` (``scripts/check_done.sh``) builds the unit
testbench ``tb/rxe_done_tb.sv`` under Verilator and runs it. A reference
model in the bench follows each done event's beats, counted from the
previous event to the event's push cycle, and the write responses that
answer them. The bench checks the released tag, code, last and success
flags, the release order, that no event leaves before its beats are
answered, and ``done_hold`` and ``issue_room``. Directed cases place a
push in the same cycle as an error response (96 cases), write the
context of an event's tag while the event waits in the queue, is pushed,
sits in the head register or is still on the slice port (4 cases), and
hold an event while 129 to 600 beats pass (21 cases). The bench checks
that every event whose tag's context was written from its push cycle on
is released stale. Four random seeds of 3,000 events each follow, with a
context write about every 150 cycles. The bench ends with ``PASS rxe_done`` or ``FAIL rxe_done`` and
takes under a minute with its build.

Shared context bank
~~~~~~~~~~~~~~~~~~~

``make check-bank-rate`` (``tests/bank_rate/run.sh``) builds the top
bench as the sign-off bench check does and runs it with
``+test=bank_rate``, which plays the ``bank_rate`` case in its rounds
with the write channel always ready. The run checks every write and
completion as the other runs do, prints each slice's cycles a block for
each round over its 31 block intervals, and fails when any of them is
over 257. It stands outside the top bench's list in
``designs/rxe_top.json``, which already holds the twelve runs that
sign-off allows, and outside ``make ci``. On the RTL of 60f7a5f it fails:

.. list-table::
   :header-rows: 1

   * - round
     - slice 0
     - slice 1
     - slice 2
     - slice 3
   * - 0, long PDUs alone
     - 257.000
     - 257.000
     - 257.000
     - 257.000
   * - 1, 2 words on four slices
     - 257.000
     - 257.032
     - 257.065
     - 257.000
   * - 2, 2 words on three slices
     - 257.000
     - 257.000
     - 257.000
     - 257.000
   * - 3, 3 words on four slices
     - 257.000
     - 257.000
     - 257.032
     - 257.000

Sign-off run
~~~~~~~~~~~~

``make signoff`` builds the slice through its GDS and views
(``slice-hardened``), runs ``signoff run signoff/rxe_slice.toml``, builds
the top's back end, runs ``signoff run signoff/rxe_top.toml`` and then
``make own-checks``. Each sign-off run writes to its own folder under
``build/flow/signoff/``. A sign-off step passes only on ``SIGNOFF PASS``.
Every step runs even when an earlier one fails, and
``build/flow/signoff/summary.txt`` gives the result of each. The top's
build step runs ``make top-hardened``, which routes the top, streams it
with the routed slice's GDS and writes its views.

``make own-checks`` runs the project's own checks on what is built and
rebuilds no stage: the scan flush, the four-state reset simulation, the
floorplan check, the final database check and flat timing. The logs and
``summary.txt`` are written to ``build/flow/signoff/own``.

Deliberate faults
~~~~~~~~~~~~~~~~~

``make check-faults`` (``scripts/check_faults.sh``) shows that each check
can fail. For each patch in ``tests/faults`` it copies the sources to
``build/checks/faults/NAME/tree``, applies the patch there, runs the check
on the copy and expects it to fail with its message. It first checks that
every patch in ``tests/faults`` still applies to the current sources,
those that only sign-off plants included, since six of them had gone stale
after the finish stage changed and showed only in sign-off's ``faults``
check (run 019).

.. list-table::
   :header-rows: 1

   * - patch
     - what it breaks
     - check run on the copy
     - expected message
   * - ``payload_pins_west``
     - the slice's payload pins move to the west edge
     - slice floorplan and scan swap from the built synthesis database,
       then ``check_floorplan.py`` on the new ``3_scan.odb``
     - ``pins not on the east edge``
   * - ``cpl_valid_unreset``
     - ``cpl_valid`` loses its reset
     - ``scripts/xreset.sh``
     - ``FAIL cpl_valid unknown 400 cycles after the release`` (the
       window check's line; the end-of-reset line fires too, and the
       ``handshake_unmasked`` fault shows that line alone)
   * - ``handshake_unmasked``
     - the five AXI4-Lite handshake outputs lose the mask that holds them
       low through the reset
     - ``scripts/xreset.sh``
     - ``FAIL s_axil_awready unknown at the end of the reset``
   * - ``vss_pattern``
     - the ground connection's pin pattern matches no pin
     - slice power grid from the built scan database, then
       ``flow/supply.tcl`` on the new ``4_pdn.odb``
     - ``Supply check FAIL``
   * - ``done_settle_by_count``
     - the done queue releases its oldest event by the answered beat count
       instead of its settled flag
     - ``scripts/check_done.sh``
     - ``answered but not released``
   * - ``flat_gate_kit_views``
     - flat timing reads the kit's SEQ views in place of the clock-gate
       views
     - ``tests/flat_gate/run.sh``
     - ``FAIL flat gated_pair shift ff: 2 register data pins without a
       setup check`` (and 2 without a hold check)
   * - ``flat_constraints_unread``
     - flat timing reads no constraints, so slack is infinite everywhere
     - ``tests/flat_gate/run.sh``
     - ``FAIL flat gated_pair shift ff: 2 register clock pins without a
       clock``

The faults of the final-database checks and ``flat_slice_rvt`` patch the
finish stage, or the spare settings before the spare and stitch stages
are run again, so they need a routed slice and are not part of
``check-faults``. ``signoff/rxe_slice.toml`` lists them, with the
floorplan and supply faults, as ``[[fault]]`` entries, and the sign-off's
``faults`` check plants each in a copy (7 of 7 in run 014, before the
scan link cut was added).
``signoff/rxe_top.toml`` lists the two four-state reset faults. Each was planted in a copy of the routed slice
(``11_route.odb`` standing in for ``12_repair.odb``), the finish stage was
run again and the check failed as listed below, while the same copy
without the patch passed.

.. list-table::
   :header-rows: 1

   * - patch
     - check run on the copy
     - expected message
   * - ``final_slvt_swap``
     - ``check_final.py --only slvt``
     - ``FAIL SLVT share`` (75.8%)
   * - ``final_spares_removed``
     - ``check_final.py --only spares``
     - ``FAIL spare share`` (0.88%)
   * - ``final_spare_flops_unclocked``
     - ``check_final.py --only spares``
     - ``FAIL spare flops`` (0 of 60)
   * - ``final_spares_oversized``
     - ``check_final.py --only floorplan``, after the spare and stitch
       stages are run again on the copy
     - ``FAIL utilization``
   * - ``flat_slice_rvt``
     - ``make check-flat FLAT_LEVEL=rxe_slice``
     - ``FAIL flat rxe_slice func ss`` (-109.3 ps)
   * - ``final_scan_link_cut``
     - ``make scan-flush``
     - ``bits wrong through a chain`` (134 of 256)

``check-floorplan`` takes a few seconds for each level once the database is
built. ``check-xreset`` takes about 25 seconds, most of it in yosys and the
Icarus compile, and ``check-faults`` about a minute and a half.
``check-flat-gate`` takes about 18 seconds, most of it reading the
Liberty files, and adds as much to ``check-faults`` for each of its two
faults.

Testbenches
-----------

Two self-checking testbenches run the RTL under Verilator. The top bench
(``tb/rxe_top_tb.sv``) drives ``rxe_top`` with all four payload streams
loaded at once, and the slice bench (``tb/rxe_slice_tb.sv``) drives one
``rxe_slice`` at its own ports. Both read a case from ``tests/cases/`` and
compare everything that the interface specification makes visible at their
ports. Each run is chosen by ``+test=NAME``, reports its progress as it
runs, and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run
that stops making progress.

Building and running
~~~~~~~~~~~~~~~~~~~~

Build from the repository root. ``RTL`` stands for the RTL files in the
order of ``designs/rxe_top.json`` (``rtl/rxe_pkg.sv`` and
``rtl/rxe_slice_pkg.sv`` first).

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --x-initial unique --x-assign unique -j 4 \
     -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
     --Mdir build/tb/top --top-module rxe_top_tb -o bench $RTL tb/models/*.v \
     tb/rxe_tb_payload.sv tb/rxe_tb_host.sv tb/rxe_tb_lite.sv tb/rxe_top_tb.sv
   build/tb/top/bench +test=workload

The slice bench builds the same way with ``--top-module rxe_slice_tb``, the
slice's RTL files, and ``tb/rxe_tb_payload.sv tb/rxe_tb_context.sv
tb/rxe_tb_merge.sv tb/rxe_slice_tb.sv``. Add ``+seed=N`` to draw other
gaps and stalls. The top build takes about 30 seconds and the slice build
about 15.

``tb/models/`` holds behavioural models of the four kit SRAM macros and of
the clock gate cell for these local runs. A write there replaces the
addressed word, where the kit's model ORs it into the old one, and a
disabled macro returns an unknown word. Sign-off brings its own models, so
the bench's file list in ``designs/*.json`` leaves ``tb/models/`` out.

Top bench
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - file
     - behaviour
   * - payload drivers
     - ``tb/rxe_tb_payload.sv``
     - one for each stream; offers the words of ``payN.hex`` in order,
       holds a word until it is taken, and leaves random gaps of 1 to 3
       cycles and now and then of 20 to 200 cycles
   * - host memory
     - ``tb/rxe_tb_host.sv``
     - AXI4 write slave with random ``awready`` and ``wready``, long
       stalls of up to 400 cycles, and B responses after a random delay,
       in order within an ID and in random order across IDs; answers
       ``SLVERR`` to bursts into a chosen set of page frames; merges every
       beat into a memory of 16-byte words; acts as the DMA, so
       ``rst_dma_n`` also resets it, and it then drops every open burst
       and unanswered write and takes nothing until the reset ends
   * - register master
     - ``tb/rxe_tb_lite.sv``
     - AXI4-Lite master that finds the ``clk_cfg`` edges from
       ``cfg_phase`` and drives on the falling ``clk_core`` edge after one;
       one process runs the bench's accesses in order
   * - bench
     - ``tb/rxe_top_tb.sv``
     - writes ``ADDR_HI``, ``CONTROL``, the context entries and the page
       frames through the windows, runs the case and checks the outcome

Every context entry that a PDU names and the case leaves out is written as
0, because the context memory starts unknown. The following checks run in
every top run:

* AW and W offers stay unchanged until they are taken. Every burst has
  ``awsize`` 6, INCR, a 64-byte aligned address, at most ``SKID_DEPTH``
  beats, no 4 KiB crossing, and ``wlast`` on its last beat alone.
* Completions are compared in order for each slice with ``cplN.hex`` and
  are held until ``cpl_ready``.
* ``payN_ready`` and ``cpl_valid`` stay low from 6 cycles after
  ``rst_core_n`` or ``rst_dma_n`` falls until 252 cycles after
  ``cfg_phase`` resumes, which allows for the two cycles between the
  core's release and its first ``cfg_phase``.
* ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` stay low from
  6 cycles after ``rst_dma_n`` falls until it rises.
* The AXI4-Lite slave gives a response only for an accepted request and
  holds it until it is taken. Its outputs change only on ``clk_cfg``
  edges, and it accepts nothing before two ``clk_cfg`` edges have passed
  after a register reset.
* ``s_axil_awready``, ``wready``, ``bvalid``, ``arready`` and ``rvalid``
  stay low from 6 cycles after ``rst_cfg_n`` falls until it rises, also
  while a core reset has stopped ``clk_cfg``.
* At the end of a case every strobed host byte is compared with
  ``host.hex``, and a write outside it fails. The counters are read
  through AXI4-Lite and compared with ``meta.hex``, counted from their
  values before the case.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - stimulus
     - checks beyond those above
   * - ``workload``
     - ``workload``
     - no payload gaps, write channel and completions always ready; four
       rounds of two 32-block commands a slice (one in the last round),
       each started once the previous round is written and the write
       channel has been idle for 100 cycles: streams started in one cycle
       with ``strip`` off, in one cycle with all tags in one context bank,
       107 cycles apart with ``strip`` on, and 60, 200 and 130 cycles apart
       with host buffers on page edges and off them
     - prints ``FIGURE block_cycles`` and the write channel's beats,
       partial beats and bursts
   * - ``formats``, ``invalid``, ``pages``
     - same name, and ``connections`` and ``given_up`` after ``invalid``
     - gaps, 70% ready on AW, W and completions, stalls up to 100 cycles,
       B delay up to 40 cycles
     - ``formats`` and ``pages`` read every context entry and page frame
       back through the windows
   * - ``checks``
     - ``checks``, then ``errors``
     - as ``formats``
     - every context entry and page frame of ``errors`` read back through
       the windows, and a first error kept in each row of the completion
       unit's table
   * - ``b2b``
     - ``b2b``
     - as ``formats``, and four times ``CONTROL`` written to 0 while one
       slice (0 to 3 in turn) has at least 40 words of a PDU left, then
       to 0xF again 4,000 cycles later
     - each disabled slice takes the rest of the PDU it is in and no first
       word of another PDU from 16 cycles after the write response
   * - ``stalls``
     - ``workload``
     - 60% ready, stalls up to 400 cycles, B delay up to 120 cycles,
       completions 50% ready
     - every host byte under long write backpressure
   * - ``reset_core``
     - ``formats``, then ``errors`` and ``errors_end``
     - three core resets with B responses held and a register write in
       flight; the first stops W after the first beat of a two-beat
       burst, takes later addresses, then holds AW; the second slows W and
       holds both channels as a burst ends, so that the next burst of two
       beats waits untaken; the third repeats the first with a register
       reset asserted and released while the drain still owes a beat and
       its responses; each reset comes with ``awready`` and ``wready`` low
       and is released while the responses are still held; a fourth
       reset comes after the opening PDUs of ``errors`` have been written
       and answered
     - no new AW and only zero-strobe beats that were not offered before
       the reset (at least one after the second reset), ``cfg_phase`` low
       until every response is taken, a read from the first ``clk_cfg``
       edge, ``ADDR_HI`` and ``CONTROL`` kept, the register write
       answered (registers at their defaults after the third), then the
       whole case against the context and page frames written before the
       reset; after the fourth, ``errors_end`` with the contexts left as
       they are, so that each command completes with the status of its
       closing PDU alone
   * - ``reset_core``, DMA rounds
     - ``formats``
     - six DMA resets with B responses held and W stopped after the first
       beat of a two-beat burst or before it with the address taken;
       ``rst_dma_n`` alone, released ahead of a core reset, and released
       after one; a write of 2 to ``CTX_COMMAND`` or ``PFL_COMMAND`` is
       offered two cycles after ``rst_dma_n`` falls
     - the write port cleared, the core out of reset within 16 cycles of
       the last release although the dropped writes are never answered, a
       read accepted at the end of the first ``clk_cfg`` cycle, both busy
       bits clear 40 cycles after the core left reset, the command
       answered, every RW register and counter kept, the entry old or new,
       a later window write read back, then the whole case
   * - ``reset_core``, window rounds
     - none
     - 48 window commands (read and write, both windows, ``rst_core_n``
       and ``rst_dma_n``), the reset falling from 3 cycles before the
       master's offer to 2 cycles after
     - busy clear 40 cycles after the core left reset, the data registers
       written or loaded from the entry, the entry old or new, and a later
       window write read back
   * - ``reset_cfg``
     - ``formats``
     - register reset at a third of the payload, cutting a register write,
       with a read offered through it
     - the read accepted after the reset, every register at its default,
       writes in flight with the default high address bits, all traffic
       correct; a second pass checks the counters exactly
   * - ``reset_cfg``, window rounds
     - none
     - 18 window writes to context entry 198 and page frame 1252, with
       ``rst_cfg_n`` falling from 3 cycles before the master's offer to 5
       cycles after
     - entry 0 of each window unchanged, the written entry old or new, and
       a later window write read back
   * - ``reset_both``
     - ``formats``
     - the data registers written in increasing and in decreasing address
       order and then with partial strobes; register reset inside a core
       reset, released ahead of it, and released with it, each after other
       values were written; then a write whose response is held by
       ``bready`` low, a core reset, and a register reset 8 cycles into it
     - every data register reads back its own written bytes after each
       pass; defaults after each reset, counters at 0, a read from the
       first ``clk_cfg`` edge, then the whole case; the held response
       stays offered through the core reset alone and is never given
       after the register reset
   * - ``random``
     - ``random``
     - gaps, 60% ready, stalls up to 200 cycles, B delay up to 60 cycles
     - every check with ``+seed`` drawing the timing
   * - ``write_error``
     - ``formats``, then ``b2b`` and ``given_up_late``
     - as ``formats``, with ``SLVERR`` on every write into the first page
       frame of each slice's first command. Then ``b2b`` with ``SLVERR``
       on every page frame of commands 0x090 to 0x092 and ``cpl_ready``
       held low until words, beats and responses have stopped for 500
       cycles. Then ``given_up_late`` as below
     - the commands with failing writes complete with ``WRITE`` and every
       other completion is unchanged
   * - ``given_up``
     - ``given_up``
     - as ``formats``; the whole case, then the case again with each
       stream stopped after its first PDU until every write has its
       response and the streams have been quiet for 400 cycles, the
       given-up tags' context entries written again, and the rest sent
     - the new command of each given-up tag completes with ``OK`` and is
       written whole
   * - ``given_up_late``
     - ``given_up_late``
     - as ``formats``, with every B response held back and ``SLVERR`` on
       the writes of slices 1 and 2; the streams stop at their stop lines
       until every beat is written, the page frames and context entries
       are written again, and only then are the responses given and the
       rest sent
     - the next command of each given-up tag completes with ``OK``,
       although the given-up block failed its guard or its writes failed

``designs/rxe_top.json`` already lists twelve runs, the most that
sign-off takes, so the ``invalid`` run ends with the second part of
``given_up``, the one with the context write, and the ``write_error`` run
ends with ``given_up_late``. Name ``+test=given_up`` to run both parts of
``given_up`` alone, and ``+test=given_up_late`` for ``given_up_late``
alone. ``given_up_late`` is never played whole, because without the
context write its given-up errors are the next commands' first errors.

The first ``reset_core`` round prints a note when the design never takes
an address ahead of its data or never offers AW while W is stopped,
because that reset then meets fewer offers. The second round leaves a
burst unoffered whatever the merge does.

The fourth ``reset_core`` reset tests the sweep of the first-error table.
A core reset loses every pending completion, so a command whose first
error was stored before the reset completes with the status of the PDUs
that arrive after it. The bench stops each stream of ``errors`` at its
first PDU with LAST_PDU and resets the core once every write has its
response and the streams have been quiet for 400 cycles. It then plays
``errors_end`` without writing the context entries, because a window
write clears the stored first error of its tag and would hide a row that
the sweep missed.

The DMA and window rounds run inside ``reset_core`` and ``reset_cfg``,
because the sign-off takes at most twelve bench runs. The window rounds
step the reset's fall one cycle at a time, so that the slave takes the
command before, on and after the last ``clk_cfg`` edge that the reset
lets through. The DMA rounds offer the command where it is taken on that
last edge.

In ``b2b``, commands 0x090 to 0x092 send their PDUs alternately with
the short PDUs of commands 0x0A0 to 0x0A2 on slices 0 to 2, and each
command has page frames of its own. The ``write_error`` run fails every
write of the first group and holds the completion stream, so that the
slices queue done events of failing and clean commands together and every
write response arrives before the first of them is released. The short
commands must still complete with ``OK``, because none of their writes
failed. The frames of a command are found from its ``page_ptr`` as the
run of listed page-frame entries that follows it, since the generator
leaves one entry unused between commands.

The interface document gives no delay for a ``CONTROL`` write to reach
the slices. The ``b2b`` run allows 16 cycles after the write response
before a disabled slice must refuse a PDU's first word, and 4,000 cycles
for every slice to finish the PDU that it is in.

Slice bench
~~~~~~~~~~~

The slice bench runs each of a case's four streams through the slice in
turn, with a core reset and its sweep between them. Its parts are the
payload driver of the top bench, a context responder
(``tb/rxe_tb_context.sv``) that answers each request from ``ctx.hex``, in
request order, 3 cycles after it by default, and a merge model
(``tb/rxe_tb_merge.sv``). The merge model takes each host-write word into an input register and then into
64-byte lines, drains a whole line at a time at a random rate with random
stalls, reports the words held on ``hw_skid_level``, and now and then
reports more than it holds.

Every slice run checks the host-write words in order (``hw_end``, page,
word, strobes and the strobed bytes), the done events in order, and the
number of ``esc_valid`` pulses against ``ESC_COUNT`` of the stream. Each
PDU's done event must come no earlier than its last host-write word and
before the next PDU's first one. Done events that are not a PDU's own are
taken as ownership losses and must carry ``LOST``, and a done event with
``LOST`` is never a PDU's own. The merge model fails
a run when it holds more than ``HW_ROOM`` words, or when the slice gives
more than ``HW_IN_FLIGHT`` - 1 words while the level it shows stays above
``HW_HOLD_LEVEL``. The slice may have at most ``CTX_OPEN`` (3) context
requests without a response. ``pay_ready`` must stay low during a reset
and for 256 cycles after its release, and no output may be valid during a
reset.

The ``latency`` run also holds the slice to the input pace of the
specification, one 16-byte word a cycle, which is 33 cycles a 512+8 block,
257 a 4104-byte block and 260 a 4160-byte block. For each C2HData PDU with
a usable context the bench finds the input words that carry the first
byte of each block. From the first of these words that is taken after the
PDU's context response to the last one, at most *N* block times and one
cycle may pass, where *N* is the number of blocks between them. The extra
cycle allows for block starts that lie anywhere in their words. The PDU's
own wait for its context is left out, because a PDU start may wait for
it. The run prints the number of spans checked and the largest excess
over *N* block times. An aligner that holds its input for a second cycle
at each PI stall (the mutant of ``rxe_aligner`` line 294 below) fails the
check.

The ``latency`` run ends with the ``tails`` case. Its PDUs of 512+8 and
4096+8 blocks end a block with 9 to 16 data bytes in their last data word,
and each is followed at once by a PDU of several block starts. The slice
leaves one input cycle free behind such a word (plan, section Slice
pipeline), so that the stall of the last PI costs no cycle inside the next
PDU. Each stream of the case runs twice, first with 40 idle cycles ahead of
every PDU and then back to back, and every PDU must take each of its block
starts as many cycles after its first one in both passes. The run prints
the number of PDUs compared and fails if there are none. Without the free
cycle (the mutant of ``rxe_aligner`` line 478 below) each PDU behind such a
word takes one cycle more between its first two block starts, which the
pace check allows. In the back-to-back pass every PDU of at least 32 blocks
must also take no more cycles between its first and last block starts than
the input words of its blocks rounded up (33 a block for 512+8, 257 for
4096+8), and the run prints how many it held to that and their slowest pace
in cycles a block interval for each block size. The short PDUs that close
a block ahead of such a PDU reach their last data word at the port before
the aligner has joined them, and some do so in the cycle in which their
header starts to wait for its context, which holds the input. The last
rows of the case put PDUs of 2 to 4 words, alone and up to six in a row,
right ahead of PDUs of 32 blocks. The slice requests each header's context
as it takes the header (plan, section Context lookups), so with answers 3
cycles after the request these PDUs cost the PDU behind them no cycle. A
slice that requests the next context only when the aligner joins the
header ahead fails the run, because a PDU of 2 words ahead then costs the
PDU behind it 3 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - stimulus
   * - ``latency``
     - ``formats``, ``pages`` and ``b2b``, then ``tails`` twice a stream
     - no gaps, ``hw_skid_level`` 0, context 3 cycles after the request;
       prints ``FIGURE latency_cycles`` and checks the input pace. In the
       first pass of ``tails`` 40 idle cycles go ahead of every PDU
   * - ``formats``, ``checks``, ``invalid``, ``b2b``, ``pages``
     - same name, and ``given_up`` after ``invalid``
     - gaps, merge draining at 70% with stalls up to 100 cycles
   * - ``hold``
     - ``formats``, then ``connections`` and ``checks``
     - merge draining at 35% with stalls up to 100 cycles and the level
       raised above the words held; prints the most words held. Then the
       level raised for 3 cycles at a time on about 40% of the cycles,
       the merge draining at 90% and context delays up to 12 cycles, so
       that holds meet PDU ends, PDU starts that wait for their context
       and PDU ends whose block result is still pending
   * - ``ctx_slow``
     - ``b2b``, then ``connections``
     - context responses 3 to 40 cycles after the request
   * - ``reset``
     - ``formats``
     - core reset in mid-stream on streams 0 and 2, then the stream again
       from its first word; prints when ``pay_ready`` rose
   * - ``random``
     - ``random``
     - gaps, context delays up to 20 cycles, merge stalls and raised levels

Revision A1
~~~~~~~~~~~

``make test-a1`` copies the RTL, benches, model and design files into
``build/a1/src``, applies the respin's RTL and bench patches
(``eco/change_a`` and ``eco/change_b``), writes A1's cases with
``REVISION=A1``, and runs every run of both benches on the copy, then the
workload with the first commands' host buffers on a page edge. The
commands started together keep their offsets in that run, because
``eco/change_a/aligned_workload.patch`` moves only the first ones. It
fails on any failed run
and on a ``block_cycles`` over 257 for either workload. The benches read
their cases from ``CASE_ROOT``, which A1's design files set to A1's cases,
so that ``signoff run signoff/rxe_top_a1.toml`` and
``signoff/rxe_slice_a1.toml`` simulate the same runs.

The slice gains the run ``edge_pause``. It checks ``pay_ready`` at every
page edge that the slice emits, with skid levels from 0 to 7 and, in a
third pass, levels up to 15 that hold the output, and it checks that each
stream is delayed by exactly the number of pauses. The top keeps its 12
runs and checks change B from its ports. Every case ends with a read of
``STATUS`` against the model's flags, a write of 0, a write without the
byte-0 strobe and a clear. ``random`` runs its case again to show the
flags through a core reset and their clear by the register reset, and
``checks`` runs its case eight times while it clears and reads ``STATUS``
and ``ESC_COUNT`` continuously, so that escapes meet clears in one
``clk_cfg`` cycle.

On the A0 RTL the A1 runs fail, for example::

  ERROR at cycle 18790: STATUS reads 00000000 after the case, expected 0000000f
  ERROR at cycle 1176: page edge of page 19: pay_ready high in cycle 1176, hw_skid_level 4 two cycles before

On the A1 RTL of 9a142e6 ``make test-a1`` passed 26 of 26 with
``block_cycles`` 256.98 for both workloads. The same-cycle meeting of an
escape and a clear is checked from the ports, so a read is not pinned to
the cycle of each escape, and how often an escape meets a clear depends
on the seed (17 times in eight passes of ``checks`` with seed 1, none in
the first pass). Coverage, mutants and gate simulation of A1 have not been
run on their own.

Figures
~~~~~~~

``block_cycles`` comes from the top's ``workload`` run. For every PDU of
at least 32 blocks it takes the cycles between the acceptance of the input
words that carry the first bytes of the PDU's first and last blocks
(``blocksN.hex``), and divides them by the number of blocks between. Each
slice's spans and block counts are summed over each of the case's rounds
(``starts.hex``), and the worst slice and round is reported with three
decimals. A cycle lost at a PDU start lies inside the PDU's span, because
the aligner needs all of its 257 cycles a block and cannot make it up.
The workload's PDUs hold 32 blocks of 4096+8, and a span
without a lost cycle reads 257.000 (7,967 cycles for 31 intervals), so a
single lost cycle shows. In the last round every PDU follows at once one
or two PDUs of 2 to 4 words, so a cycle that they cost the PDU behind them
shows as well.

``latency_cycles`` comes from the slice's ``latency`` run. A host-write
word's latency is the cycle in which it leaves the slice less the cycle in
which the slice accepted its ``src`` input word, and the figure is the
largest over the ``formats`` and ``pages`` streams. The ``b2b`` and
``tails`` streams are run after them, and the largest latency over all
four cases is printed beside the figure but is not part of it.

Results
~~~~~~~

The bench figures in this section, and the coverage and mutant figures
below, come from two sign-off runs on the RTL of commit 60f7a5f with the
short PDUs of ``tails``, ``b2b`` and ``workload`` in place: ``signoff run
signoff/rxe_slice.toml --only lock,design,bench,mutants,coverage`` and the
same for ``signoff/rxe_top.toml``. Both end with ``SIGNOFF PARTIAL``,
because the other checks were left out, and every check that ran passed.
A failing run stays in the benches and is listed with its cause in
``signoff/pending``, which holds no bench row. The CPU time is Verilator's
own count for one run.

.. list-table::
   :header-rows: 1

   * - bench
     - run
     - result
     - CPU (s)
     - figure
   * - top
     - ``workload``
     - pass
     - 1.80
     - ``block_cycles`` 257.000; 57,477 beats in 57,104 bursts, 54 of
       them partial
   * - top
     - ``stalls``, ``reset_core``
     - pass
     - 3.07, 1.36
     -
   * - top
     - ``checks``
     - pass
     - 0.60
     -
   * - top
     - ``write_error``
     - pass (failed on bbd5d52, see below)
     - 0.23
     - 112, 536 and 15 bursts answered ``SLVERR`` in its three parts
   * - top
     - ``formats``, ``invalid``, ``b2b``, ``pages``, ``reset_cfg``,
       ``reset_both``, ``random``
     - pass
     - 0.05 to 0.20
     -
   * - slice
     - ``latency``
     - pass
     - 1.06
     - ``latency_cycles`` 11; 12 with the ``b2b`` and ``tails`` streams
       included; 143 PDU spans within their block times; 36 PDUs of 32
       blocks back to back at 33.000 cycles a 520-byte block and 257.000
       a 4104-byte block
   * - slice
     - the other nine runs
     - pass
     - 0.02 to 0.15
     -

The top runs take 8.0 seconds of CPU time together and the slice runs
1.6 seconds. On commit 213655e ``make check-done`` passed with 121 cases
and 12,105 released events, and ``make check-xreset`` passed 23 of 23.
Neither unit bench is an extra bench of a sign-off configuration, so the
done queue testbench counts for neither coverage nor mutants.

Design fault in the completion status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``b2b`` part of ``write_error`` failed on the RTL of bbd5d52. Commands 0x0A1 on
slice 1 and 0x0A2 on slice 2 write only into frames that answer
``OKAY``, yet they complete with ``WRITE``:

.. code-block:: text

   ERROR at cycle 15781: completion 2 of slice 1 is 0000000000007aa1, expected 0000000000000aa1
   ERROR at cycle 15907: completion 2 of slice 2 is 0000000000007ca2, expected 0000000000000ca2

The commands around them, 0x091 and 0x092, complete with ``WRITE`` as
they must, and the host image matches. ``rxe_done`` kept a single span
of failed beats for each slice. When a second error response arrives
while a done event that the span reaches is still queued, the span is
widened from its first failed beat to the new one, so the clean beats of
the short commands between them counted as failed. The queue waits like
this whenever the completion stream holds a command end back. Run 011
gives each queued event its own failed flag, and the run now passes.

Coverage
~~~~~~~~

All runs of a bench together must reach 90% of the RTL's lines and of its
branches. Both levels pass with a wide margin.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - not reached
   * - slice
     - 1,008 of 1,015 (99.3%)
     - 438 of 442 (99.1%)
     - ``rxe_compactor`` lines 320 to 339, its done queue holding an
       event
   * - top
     - 1,793 of 1,800 (99.6%)
     - 788 of 791 (99.6%)
     - ``rxe_compactor`` lines 337 to 342, the done queue holding two
       events; ``rxe_ctx`` line 149, a third lookup of one slice waiting
       at its bank, and line 168, a window command waiting for a slice's
       queued lookups

Seven points of the slice and three of the top lie in constant functions
or in code that parameters switch off, and are not counted. No exclusion
is used.

Mutants
~~~~~~~

The benches must catch 26 of the 30 mutants drawn over all modules and 14
of the 20 drawn in control logic. A run that hangs counts as caught.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - proved equivalent and replaced
   * - slice
     - 30 of 30
     - 19 of 20
     - 1
   * - top
     - 28 of 30
     - 16 of 20
     - 2

The figures come from the sign-off runs named under Results. The slice's
one survivor is the mutant of ``rxe_tagcheck`` line 133, described at the
end of this section. Five of the top's six survivors are described below:
``rxe_aligner`` line 421 (``second_seen``, line 417 in the list),
``rxe_late_select`` line 12, ``rxe_compactor`` line 129, ``rxe_tagcheck``
line 197, and ``rxe_skid`` line 270, which is the mutant of line 299 in
the list. The sixth, ``rxe_skid`` line 267 (the upper bound of
``level_popped`` stuck at 1 where ``shown_popped`` is formed for slice 1),
has not been analysed.
The mutant of ``rxe_aligner`` line 478 (``!drop`` stuck at 0 where
``ends_block`` is formed) keeps the flag low, so that the slice leaves no
free cycle behind a long last data word. It fails the ``latency`` run's
comparison of ``tails``. The draw of the top moved with each change
of ``rxe_late_select`` and its users. At commit 213655e the top caught 27
of 30 and 18 of 20, run 011 caught 28 of 30 and 18 of 20, and the draws
of commits e2701bb and 39710f4 caught 28 of 30 and 18 of 20 with four
survivors.

On the RTL of bbd5d52, the mutant of ``rxe_done`` line 171 (``queue_pop``
of slice 1 stuck at 1 where ``kept_from`` was formed) survived a bench
whose ``write_error`` failed writes on slice 0 alone. The run now answers
``SLVERR`` in the first page frame of every slice's first command, and run
011 replaced that logic.

The four survivors of the top on the RTL of 39710f4 are below, with a
fifth from the draw on the RTL of run 021, which caught 28 of 30 and 17
of 20 (one equivalent and two hung runs counted as the sign-off counts
them). A reading
of the RTL, which is not a proof, finds no behaviour at the top's ports
that they change, and the check's proofs did not show them equivalent.
Each now has a white-box checker, which is described after the list.
The survivor of ``rxe_skid`` line 261 at commit 213655e is not in
the new draw, and its note is kept for that commit.

* ``rxe_aligner`` line 417, ``second_seen`` of slice 1 set in every cycle.
  The flag is read only at a PDU's last word, and every C2HData PDU has
  passed its second word by then.
* ``rxe_skid`` line 261 at commit 213655e (260 before ``rxe_late_select``), the word count
  of slice 2's open beat counting on while the beat waits for its next
  word. It only raises the level that holds slice 2, and the raised level
  matters only while a closed beat or a waiting word is also held, that is
  while the write channel is slower than the slice. With the channel always
  ready, the ``workload`` run ends in the same cycle and ``block_cycles``
  stays at 256.98. Under backpressure the cases take longer (``stalls``
  66,122 cycles against 63,714, ``random`` 9,067 against 8,495, measured
  on an earlier commit), but the interface document bounds no throughput
  there, and the data and completions stay the same. The count can also
  wrap and report too little, but with ``HW_HOLD_LEVEL`` 7 at that commit
  a true level above it needs at least two closed beats or waiting words,
  which alone report 8, so the merge never overfills.
* ``rxe_late_select`` line 12, bit 1 of the level that slice 3's skid
  reports after a pop, inverted. The slice holds its output while the
  level is above ``HW_HOLD_LEVEL`` 8, so the inverted bit changes the
  hold only where a reported level of 8 reads 10 or one of 10 reads 8.
  The first adds a hold cycle. The second leaves out one, at a level
  where every word still in flight finds a slot or a waiting entry
  (interface document, section Slice ports), and the skid's
  assertion that no word finds the waiting entries full did not fire in
  the draw's runs. Data, completions and counters stay the same, and the
  white-box level check fails on it.
* ``rxe_compactor`` line 129, ``page_edge`` of slice 2 stuck at 0, which
  drops ``hw_end`` from word 255 of a page. In the top, ``hw_end`` only
  closes the open beat of the slice's skid, and word 255 sits in lane 3,
  which closes the beat anyway. The slice bench compares ``hw_end`` at the
  slice's own ports.
* ``rxe_skid`` line 299 (RTL of run 021), bit 3 of the saturated level
  inverted, so that a held or full skid reports 23 instead of 31. Both
  are above ``HW_HOLD_LEVEL``, and bits 4 and 3 were all that A0's slice
  read at that RTL, so the hold is the same in every cycle. Change A's rule reads
  bits 4 to 2, which are 101 and 111, so it does not fire for either.
  The white-box level check compares the level with its own count and
  would see the difference; it was not run with this mutant.
* ``rxe_tagcheck`` line 197, the result history of slice 2 written while
  the stage is held. The value written then is the one that the next
  active cycle writes, because every input of it is held as well. The
  escape cases added to ``checks`` on every slice and format did not
  change this: the draw's bench passes 12 of 12 runs with the mutant in.
  The white-box history checker sees it in the slice bench's ``hold`` run,
  and in the top bench only with some seeds (2, 11 and 12 of 1 to 12).

A testbench that reaches inside the design fails the sign-off design
check (``bench/inside``), so the checkers are kept in
``tb/rxe_tb_checks.sv``, which neither bench's file list names. Each
checker is bound into the module that holds the signal and compares the
signal with its meaning in the design documents.

.. list-table::
   :header-rows: 1

   * - checker
     - bound to
     - requires
     - survivor
   * - ``rxe_tb_second_check``
     - ``rxe_aligner``
     - ``second_seen`` is clear from a PDU's head until a data word marked
       as the PDU's second is taken
     - ``rxe_aligner`` line 417
   * - ``rxe_tb_level_check``
     - ``rxe_skid``
     - ``hw_skid_level`` is 4 words for each closed beat and waiting word
       plus the words of the open beat, at most 31, 31 under the
       completion hold and 0 after a core reset
     - ``rxe_late_select`` line 12
   * - ``rxe_tb_page_end_check``
     - ``rxe_slice``, ports only
     - every host-write word 255 of a page carries ``hw_end``
     - ``rxe_compactor`` line 129
   * - ``rxe_tb_history_check``
     - ``rxe_tagcheck``
     - a result history entry changes only at a PDU's tail in a cycle
       without the output hold, with the tail staged from the incoming
       beat
     - ``rxe_tagcheck`` lines 197 and 133

Run ``make check-checkers``, which CI also runs. It calls
``tb/run_checkers.sh``, which builds both benches with the checkers and
the models of ``tb/models/`` and runs every run that ``designs/*.json``
lists. The planted fault ``aligner_second_always`` of ``make
check-faults`` sets the flag in every cycle of every slice and expects
the checker's message. ``CHECKERS_DIR`` sets its output folder (``build/checks/checkers``
by default), ``CHECKERS_RTL`` another RTL folder and ``THREADS`` the build
jobs. It passed all 22 runs on the RTL of 39710f4. With each mutant
written into a copy of the RTL, for the mutant's own instance, it failed
as follows.

.. list-table::
   :header-rows: 1

   * - mutant
     - failed runs
     - first failure
   * - ``rxe_aligner`` line 417
     - all 12 top runs
     - the cycle after the reset, since the flag is set with no PDU
   * - ``rxe_late_select`` line 12
     - all 12 top runs
     - the first pop of slice 3's skid (level 1 where 3 is due in
       ``workload``)
   * - ``rxe_compactor`` line 129
     - all 12 top runs
     - word 255 of slice 2's first page edge
   * - ``rxe_tagcheck`` line 133 (slice)
     - slice ``checks``, ``hold`` and ``random``
     - a PI beat that writes its result ahead of the PDU's tail
       (``REFTAG`` of tag 0x025 on stream 1 of ``checks``)
   * - ``rxe_tagcheck`` line 197
     - none
     - see below

Every result that slice 2 writes into its history in the top's cases
is 0, because its only 4096+64 command with the PI first (tag 0x11E of
``formats``) has no failed check or escape. A write under the hold then
leaves the entry as it was, and the checker cannot fail in the top. The
slice bench's ``hold`` run now ends with the ``checks`` case under the
same level pulses, so that holds meet PDU ends whose block result is
still pending. With the history written under the hold in the slice, the
``hold`` run failed with seeds 1, 5 and 6 of 1 to 8, each time at the
tail of tag 0x055 on stream 3, whose PI check fails before its block
ends.

The checkers are not part of any sign-off run, and the mutant check
simulates a flattened copy of the mutated RTL, in which a bind to a
submodule finds nothing. These five mutants therefore still count as
survivors. With the ``checks`` part of the slice's ``hold`` run in place,
``signoff run signoff/rxe_top.toml --only
lock,design,bench,mutants,coverage`` and the same run of
``signoff/rxe_slice.toml`` on the RTL of 39710f4 ended with ``SIGNOFF
PARTIAL`` and every check that ran passing. They gave the figures of the
table above again, with the same survivors. The top kept ``block_cycles``
at 256.98 and covered 1,709 of 1,712 lines and 742 of 743 branches, and
the slice covered 968 of 975 lines and 418 of 422 branches.

Started from random flop values, as the gate-level check starts it, the
top bench failed on the RTL of 39710f4 for two reasons, and both are now
mended. The assertions in ``rxe_connstate``, ``rxe_compactor``,
``rxe_aligner``, ``rxe_slice`` and ``rxe_done`` fired at the first clock
edge, because their reset guard reads a reset flop that itself starts
random. Each of these modules now arms its checks after its reset has been
high for eight cycles. The register block resets on ``clk_cfg``, which is
stopped in a core reset, so the five AXI4-Lite handshake outputs kept
their power-up values through the whole reset. A ``clk_core`` flop in
``rxe_regs`` (``handshake_off``) now holds them low from the register
reset on. Its paths to the ports have a two-cycle multicycle in the
functional constraints, and an assertion in ``rxe_regs`` checks that a
core edge with ``cfg_phase`` low follows every change of the flop. In a
scratch copy that updates the flop on the wrong edges the assertion
failed at cycle 27 of ``workload``.

The bench now checks the handshake outputs through every register reset,
and ``reset_both`` ends with a held write response. In scratch copies with
``handshake_off`` stuck at 0, or not updated in a core reset,
``reset_both`` failed from a start of zeros. The table gives the top
bench's twelve runs from zeros, from random starts with seeds 1 to 3 and
from all ones, built by Verilator with ``--x-initial unique``.

.. list-table::
   :header-rows: 1

   * - RTL
     - zeros
     - seeds 1 to 3
     - all ones
   * - 39710f4
     - 10 of 12 (``reset_core`` and ``reset_both`` fail the new check)
     - 0 of 36 (RTL assertion at the first edge)
     - 10 of 12
   * - with the fix
     - 12 of 12
     - 36 of 36
     - 12 of 12

With the fix, seeds 4 to 13 of ``reset_both``, ``reset_cfg``,
``reset_core``, ``workload``, ``formats`` and ``random`` passed 60 of 60.
``signoff run signoff/rxe_top.toml --only
lock,design,bench,mutants,coverage`` and the same run of
``signoff/rxe_slice.toml`` on the fixed RTL ended with ``SIGNOFF
PARTIAL`` and every check that ran passing. The top kept ``block_cycles``
at 256.98, caught 28 of 30 and 18 of 20 mutants with the same four
survivors, and covered 1,739 of 1,742 lines and 756 of 757 branches. The
slice kept ``latency_cycles`` at 11, caught 30 of 30 and 19 of 20, and
covered 984 of 991 lines and 426 of 430 branches. ``make check-xreset``
passed 23 of 23, ``make check-checkers`` 22 of 22, and ``make
check-done`` passed with 121 cases and 12,105 released events.
Gate-level simulation has not been run, because there is no netlist of
the fixed RTL yet.

At commit c5be62a the slice had six survivors, four over all modules and
two in control logic. Five now fail a run of the bench, and the sixth is
not visible at the slice's ports.

.. list-table::
   :header-rows: 1

   * - module and line
     - change
     - reading
     - caught by
   * - ``rxe_sram_state`` line 12
     - address bit 7 of the state SRAM stuck at 1
     - Connections *c* and *c* + 128 share one state entry, and no slice
       case used a connection above 127. In ``connections`` a PDU start on
       one connection of a pair finds the partial block of the other, so
       that done events carry ``LOST`` where the commands have none.
     - ``hold`` and ``ctx_slow``, done events
   * - ``rxe_aligner`` line 110
     - ``last`` inverted in ``other_now``
     - The ``OTHER`` beat is given at every word of a PDU of another type
       but its last. A two-word PDU, the only length in the earlier cases,
       gives it one word early, which no check sees. The one-word PDUs of
       ``connections`` give no done event and the longer ones give several.
     - ``hold`` and ``ctx_slow``, done events
   * - ``rxe_aligner`` line 417
     - ``pdu_active`` written while the output hold stops the aligner
     - The flag changes under a hold in two cases. A header that waits for
       its context gets it, which sets the flag early and changes nothing
       else. A PDU whose last word left the whole PI in the carry ends at
       the stall beat that follows, and the flag then falls while that
       beat is still owed, so the PI chunk and the PDU's done event are
       lost. The hold must start in the cycle after the last word. The
       ``hold`` run now raises the level in pulses of 3 cycles over the 72
       such PDU ends of ``connections``.
     - ``hold``, host-write words and done events
   * - ``rxe_aligner`` line 294
     - the predicted stall kept for a cycle with no data word
     - The input hold of each PI stall lasts two cycles, so 512+8 and
       4104-byte blocks take half a cycle more each than the
       specification's 33 and 257. Data, order and latency stay the same.
       The ``latency`` run now checks the input pace.
     - ``latency``, input pace
   * - ``rxe_aligner`` line 113
     - ``park_join`` taken while the output hold stops the aligner
     - The header behind one that waits for its context reads its state
       SRAM entry as soon as the context arrives, even under a hold, and
       overwrites the SRAM copy of the waiting header before it joins. It
       needs a two-word PDU that waits for its context with the next
       C2HData header right behind it, both missing the four newest PDUs
       and reading partial blocks from the SRAM, and a hold when the
       context arrives. ``connections`` has such PDUs throughout, and the
       ``hold`` run raises the level in pulses with context delays of up
       to 12 cycles.
     - ``hold``, host-write data
   * - ``rxe_tagcheck`` line 133
     - ``check_tail`` stuck at 1, so that each beat writes the result
       history of its slot, not only a PDU's tail
     - A reading of the RTL, which is not a proof, finds no change at the
       ports. A slot's entry is read only at the head of a later PDU of the
       same connection whose lookup found the slot. Between the owner's
       tail and that head the only beats that carry the slot number are
       those of PDUs of other types, and they write the result that the
       tail left. A PDU that takes the slot over is pushed after every PDU
       that can still find the old owner, so its own head reads the entry
       before its beats write it. The extra writes are never read, and no
       test can show them. The check's proof did not show it equivalent.
     - survives at the ports; ``rxe_tb_history_check`` fails
       ``checks``, ``hold`` and ``random``

The two mutants of line 417 and line 113 need a hold to meet an event
inside the aligner. In a local Verilator build with each mutant written
into the RTL, the ``hold`` run failed with each of the seeds 1 to 12, every
time in the first stream of ``connections``.

Gate-level simulation of these runs has not been done yet.
