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
a status other than ``OK`` and ``OTHER`` records the first error of its
tag, and a done
event with ``last`` set produces a completion with that status and the
event's ``success`` flag, and clears the tag. The host image is built from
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
       context is invalid. The owner's done event carries the owner's tag,
       ``OFFSET``, ``last`` 0 and ``success`` 0 and comes before the new
       PDU's done event. The owner's command reports ``OFFSET`` when its
       last PDU arrives.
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
no two commands write the same host byte. The counts below are summed over
the four slices.

.. list-table::
   :header-rows: 1

   * - case
     - content
     - payload words
     - host writes
     - completions (with error)
     - size
   * - ``workload``
     - Each slice receives one command of 64 blocks of 4096+8 (Type 1,
       ``prchk`` 7, ``strip``) in two PDUs of 32 blocks with both digests.
       The page offsets are 0x1A4, 0x58C, 0x974 and 0xD5C. All PI is
       correct, and ``blocksN.hex`` is written.
     - 65,680
     - 65,544
     - 4 (0)
     - 8.9 MB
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
       blocks that span two PDUs.
     - 4,186
     - 4,108
     - 19 (10)
     - 0.6 MB
   * - ``invalid``
     - Type 3 with ``prchk`` bit 0, a context entry with ``valid`` 0, the
       reserved format, two PDUs of another type passing through a partial
       block of command 0, a skipped DATAO, an unaligned first DATAO, a
       restart at DATAO 0, a LAST_PDU that leaves a partial block, and an
       invalid context taking over a partial block.
     - 1,543
     - 508
     - 12 (9)
     - 0.1 MB
   * - ``b2b``
     - In each of the three formats, one connection receives back-to-back
       PDUs that split blocks down to 1 byte, then the same with a 3-word
       PDU (24-byte header, 16 data bytes) of another connection between
       them. Slice 3 interleaves two commands at block boundaries (8, 8
       and 8 blocks), takes over a partial block, and mixes 60 short PDUs
       of four connections.
     - 5,473
     - 4,870
     - 17 (1)
     - 0.7 MB
   * - ``pages``
     - Buffers that start 16, 4, 24 and 7 bytes before a page end, PDUs
       that end exactly on a page edge, 512+8 without ``strip`` across
       pages, ``page_ptr`` 2047, whose index wraps to 0, and 2044.
     - 3,429
     - 3,393
     - 10 (0)
     - 0.5 MB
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

The workload's size follows from the case itself. Eight PDUs of 32 blocks
carry 1.05 MB of payload, and each byte appears in hex in the payload
file, the host-write file and the host image.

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
     - wrong DATAO, takeover, LAST_PDU with a partial block, interleaving
       at block boundaries, connections holding their own blocks, a block
       reported by the PDU that completes it, invalid contexts that still
       complete, another PDU type next to command 0
   * - vectors
     - every written host byte equals the command's data, commands without
       ``OFFSET`` or an invalid status are written whole, nothing else is
       written, two generations and the committed files are identical, and
       line widths and counts agree with ``meta.hex``

With Python 3.11 and pytest 9, the 32 tests pass in about 16 seconds.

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

Deliberate faults
~~~~~~~~~~~~~~~~~

``make check-faults`` (``scripts/check_faults.sh``) shows that each check
can fail. For each patch in ``tests/faults`` it copies the sources to
``build/checks/faults/NAME/tree``, applies the patch there, runs the check
on the copy and expects it to fail with its message.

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
     - ``FAIL cpl_valid unknown``

``check-floorplan`` takes a few seconds for each level once the database is
built. ``check-xreset`` takes about 25 seconds, most of it in yosys and the
Icarus compile, and ``check-faults`` about 30 seconds.
