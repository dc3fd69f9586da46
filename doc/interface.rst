Padauk-RXE interface
====================

Padauk-RXE takes C2HData PDUs of NVMe/TCP on four payload streams, one per
100GbE port, checks the protection information (PI) of every extended
logical block, strips the metadata where the command asks for it, and
writes the data into host pages through one AXI4 write master. Each
command ends with one entry on the completion stream. This document gives
what you see at the ports of ``rxe_top`` and ``rxe_slice`` and in the
registers, fully enough to build a testbench from it.

All ports are sampled and driven on the rising edge of ``clk_core``,
except the AXI4-Lite slave, which runs on ``clk_cfg``. Multi-byte fields
in a data word are little-endian by byte lane: byte *i* of a word is bits
``8*i+7 : 8*i``, and byte 0 is the first byte of the stream. The PI fields
inside a block are big-endian, as the NVMe specification defines them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk_core``
     - in
     - 1.0 GHz core clock. In scan shift it runs at 100 MHz.
   * - ``rst_core_n``
     - in
     - Core reset, asynchronous assertion, active low. Resets the slices,
       the context arbiter, the page-frame list port, the merge (except the
       AXI4 write port, see below), the completion unit and the clock
       divider.
   * - ``rst_cfg_n``
     - in
     - Register reset, asynchronous assertion, active low. Resets the
       AXI4-Lite slave and every register to its default. Assert it
       together with the reset of the AXI4-Lite master.
   * - ``rst_dma_n``
     - in
     - Reset of the AXI4 write channel, asynchronous assertion, active low.
       Assert it together with the DMA's own reset (at power-on). It alone
       clears the write port's valid, payload, burst-beat and
       outstanding-write registers.
   * - ``cfg_phase``
     - out
     - High in the ``clk_core`` cycle that ends on a rising edge of
       ``clk_cfg``. Low while the core is in reset.

``clk_cfg`` is ``clk_core`` divided by two inside ``rxe_top`` by a clock
gate that passes every other edge. The AXI4-Lite master must use
``cfg_phase`` to find the edges on which the slave samples.

Every reset input is synchronized on ``clk_core`` and released
synchronously. Each reset must be held for at least 8 ``clk_core`` cycles.
A reset takes effect at the ports at most 6 ``clk_core`` cycles after its
input falls, and what is said below holds from then on.

What a reset does
~~~~~~~~~~~~~~~~~

Core reset alone
  The datapath stops. ``payN_ready`` and ``cpl_valid`` are low until the
  per-connection state sweep after the reset has ended (256 cycles after
  the release). On the AXI4 write channel no new burst starts. A burst
  whose first W beat was offered before the reset acted is still
  finished. Its AW is offered if it has not been, and its beats that have
  not been offered are sent with all strobes 0. An AW or W that is offered
  and not yet accepted stays offered, unchanged, until accepted. B
  responses are accepted until no write is outstanding. The core leaves
  reset only after that drain, so the release can come later than
  ``rst_core_n``. On an enabled slice ``payN_ready`` rises at most 262
  ``clk_core`` cycles after ``rst_core_n`` rises or the drain ends,
  whichever is later. Every PDU in flight, every held partial block, every
  pending completion and every stored first error is lost. After the
  reset, start each stream at the first word of a PDU. The clock
  divider is in the core domain, so ``clk_cfg`` stops and ``cfg_phase``
  stays low until the core leaves reset. The AXI4-Lite slave then takes
  no transfer, and a response that is pending is given after the reset.
  A window command that was pending is dropped and its busy bit clears.
  The registers keep their values. The context and page-frame memories
  keep their contents.

Register reset alone
  Every register returns to its default, an AXI4-Lite transfer in
  progress is abandoned (its response is not given), and the slave
  accepts nothing until the reset has ended and two ``clk_cfg`` edges have
  passed. ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
  ``s_axil_arready`` and ``s_axil_rvalid`` are low until then. The
  datapath runs on with the default ``CONTROL`` and ``ADDR_HI``. Bursts
  whose first W beat is offered from 6 ``clk_core`` cycles after
  ``rst_cfg_n`` falls go to the default high address bits. An earlier
  burst keeps the old bits, also when its AW is offered later. A window
  command that is still waiting for its memory, for example behind
  queued context lookups, is dropped: the entry is neither read nor
  written, and busy clears. A window write in progress leaves the entry
  with either its old or its new value. A window read in progress is
  lost, and the data registers read 0. The context and page-frame
  memories keep their contents.

Both resets
  Both of the above. A register reset that falls inside a core reset, or
  is released with it, still resets the registers. The five AXI4-Lite
  handshake outputs go low although ``clk_cfg`` is stopped, so a response
  that the core reset left pending is withdrawn and never given.

DMA reset
  Acts as a core reset without the drain: the AXI4 write port is cleared
  at once, and the core stays in reset until both ``rst_dma_n`` and
  ``rst_core_n`` are released. Assert it together with the DMA's own
  reset.

Payload streams
---------------

``rxe_top`` has four payload streams, ``pay0_`` to ``pay3_``. Stream *N*
feeds slice *N*. Each slice has the same stream as ``pay_``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``payN_valid``
     - in
     - 1
     - A word is offered.
   * - ``payN_ready``
     - out
     - 1
     - The word is taken in a cycle with valid and ready both high.
   * - ``payN_data``
     - in
     - 128
     - Sixteen bytes of the PDU, byte 0 first.
   * - ``payN_conn``
     - in
     - 8
     - Connection number (0 to 255). Constant through a PDU.
   * - ``payN_first``
     - in
     - 1
     - First word of a PDU.
   * - ``payN_last``
     - in
     - 1
     - Last word of a PDU.
   * - ``payN_bytes``
     - in
     - 5
     - Valid bytes in the word, 1 to 16. Every word but the last carries
       16.

The TCP offload engine delivers each PDU whole and contiguous, with its
digests already checked. PDUs of different connections interleave only
at PDU boundaries. ``payN_valid`` may fall between words of a PDU. A word
must stay unchanged while it is offered and not taken.

PDU format
~~~~~~~~~~

The slice reads the common header and the C2HData header of the first 24
bytes:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - use
   * - 0
     - PDU-type
     - 0x07 is C2HData. Any other type is consumed whole and counted.
   * - 1
     - FLAGS
     - bit 0 HDGSTF, bit 1 DDGSTF, bit 2 LAST_PDU, bit 3 SUCCESS
   * - 2
     - HLEN
     - not used (24 for C2HData)
   * - 3
     - PDO
     - offset of the first data byte from the start of the PDU
   * - 4 to 7
     - PLEN
     - not used; the PDU ends at ``payN_last``
   * - 8 to 9
     - CCCID
     - bits 8 to 0 are the command tag (context entry); bits 15 to 9 are
       ignored
   * - 12 to 15
     - DATAO
     - offset of the first data byte within the command's transfer, in
       bytes of extended blocks (data and metadata)
   * - 16 to 19
     - DATAL
     - data bytes in this PDU, at least 1

The data occupies bytes PDO to PDO+DATAL-1 of the PDU. The header digest,
the padding before PDO and the data digest are skipped. A C2HData PDU
with HLEN, PDO, DATAL or PLEN inconsistent with the word count is not
detected, because the TOE has already checked the PDU.

Command rules
~~~~~~~~~~~~~

The data of one command arrives on one connection, in order of DATAO,
without gaps. A PDU may end anywhere inside a block. The slice then holds
the partial block of that connection (up to 15 bytes, its CRC state and
the owning command) until the next PDU of the connection.

* A PDU of the owning command continues the held block. Its DATAO must
  equal the position after the held bytes, else the PDU ends with status
  ``OFFSET``.
* A PDU of another command on a connection that holds a partial block
  ends the held block: the owning command gets status ``LOST`` in a
  done event of its own, and the new PDU is processed as if nothing were
  held. A PDU with DATAO 0 starts a command, so it ends a held block of
  its own tag in the same way.
* A PDU that finds no partial block held must start on a block boundary
  (DATAO a multiple of the extended block size), else it ends with status
  ``OFFSET``.

* A PDU with LAST_PDU that leaves a partial block ends with ``OFFSET``.

A PDU that ends with ``OFFSET``, ``INVALID_PI`` or ``INVALID_CTX`` writes
nothing to the host and leaves no partial block held on its connection.
A PDU of another type leaves the held block as it is. Data written before
a PI error is found stays written. The completion reports the error. A
command that ends without a PDU with LAST_PDU can leave a partial block,
which the connection's next PDU then ends with a ``LOST`` done event for
the old tag. ``PDU_COUNT`` and ``ERROR_COUNT`` count it like every lost
block, but the completion unit keeps no first error for it, so the next
command of the tag is not charged with it. A command that is still
running when its block is lost fails through its own next PDU, whose
DATAO then finds no held block and gives ``OFFSET``. Writing a context
entry through the window clears the stored first error of that tag. A
done event of the tag that its slice gave out before the write (the
event is then counted in ``PDU_COUNT``) no longer changes that first
error, also when its writes are answered after the write. A given-up
command whose writes are still unanswered is therefore not charged to
the next command of its tag, and you can write the entry once
``PDU_COUNT`` of its slice has counted the given-up PDUs. A completion
that such an event still gives carries the status of that event alone.

Checks at a PDU's start are made in this order: the takeover of another
command's held block, then ``INVALID_CTX``, then ``INVALID_PI``, then
``OFFSET``. The rules in detail:

* A PDU that ends with ``OFFSET``, ``INVALID_CTX`` or ``INVALID_PI``
  reports its own LAST_PDU and SUCCESS flags, so that the command still
  completes.
* Any C2HData PDU with another tag, or with the owner's tag and DATAO 0,
  takes over a held block, even one whose context is not valid. The
  owner's done event is (owner tag, ``LOST``, last 0, success 0) and
  comes before the new PDU's.
* A wrong DATAO from the owning command gives a single ``OFFSET`` done
  event and drops the held block.
* A PDU with LAST_PDU that would leave a partial block is found from
  DATAO + DATAL in its header, so it writes nothing.
* PI errors change no writes: the PDU writes all its host bytes and keeps
  its partial block.
* A done event of another PDU type is (tag 0, ``OTHER``, last 0,
  success 0). The completion unit ignores it.
* The last host word of a PDU is emitted even when it is partial. The
  next PDU of the command starts a new word at the same address with the
  other strobes.
* A PDU that completes no aligned block word emits no host word, only
  its done event.

Protection information
~~~~~~~~~~~~~~~~~~~~~~

The extended block is 520 (512+8), 4104 (4096+8) or 4160 (4096+64)
bytes, as the command's format field says. The 8-byte PI is the first 8
bytes of the metadata, or the last 8 when ``pi_last`` is set. For 8-byte
metadata both are the same. The PI holds the guard (bytes 0 to 1), the
application tag (bytes 2 to 3) and the reference tag (bytes 4 to 7),
each big-endian.

* Guard: CRC-16 T10-DIF (polynomial 0x8BB7, seed 0, no reflection, no
  final XOR) over the logical block data, and also over the metadata bytes
  ahead of the PI when the PI sits last. The check value for the ASCII
  string ``123456789`` is 0xD0DB.
* Application tag: ``(tag ^ lbat) & lbatm`` must be 0.
* Reference tag: for Types 1 and 2 the expected tag of block *k* of the
  command is ``ilbrt + k`` (mod 2^32), where block 0 starts at DATAO 0.
  Type 3 compares no reference tag.
* ``prchk`` bit 2 enables the guard check, bit 1 the application tag
  check, bit 0 the reference tag check.
* Escape: for Types 1 and 2 an application tag of 0xFFFF disables every
  check of that block, whatever ``prchk`` holds. For Type 3 an application tag of 0xFFFF together
  with a reference tag of 0xFFFFFFFF does. Each escaped block pulses
  ``esc_valid`` of its slice.
* A Type 3 command with ``prchk`` bit 0 set is invalid: each of its PDUs
  ends with status ``INVALID_PI`` and writes nothing.
* ``pi_type`` 0 means no PI: nothing is checked, no escape is taken.

The first error of a block is reported in the order guard, application
tag, reference tag. A PDU reports the error of its first failing block.
A block is checked, and its escape counted, in the PDU that holds its
last byte, also where metadata follows a PI that sits first.

Host writes
~~~~~~~~~~~

When ``strip`` is set the host gets the logical block data alone, 512 or
4096 bytes a block. Otherwise it gets the whole extended block. Host byte
*h* of a command (counted from 0 over the bytes that go to the host) is
written at position ``p = page_offset + h``. Its address is

``{ADDR_HI[12:0], PFL[(page_ptr + p[31:12]) mod 2048][38:0], p[11:0]}``

where ``PFL`` is the page-frame list and ``ADDR_HI`` a register. A frame
may be rewritten while PDUs use it. Each write then goes to the old or the
new frame, and PDUs that start after the busy bit of ``PFL_COMMAND`` has
cleared use the new one.

Command context
---------------

The context holds 512 entries of 256 bits, one for each command tag.
Entries with an even tag are in bank 0 and those with an odd tag in
bank 1. Software writes an entry before the command's first PDU can
arrive and must not write it while PDUs of the command can arrive. A
window command is taken in the first ``clk_core`` cycle after the
command write. A context lookup that a slice has requested by that cycle
is served before the window access and sees the old entry. A lookup
requested later can be served before or after the access, so it sees
either the old or the new entry.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 0
     - ``valid``
     - 0: every PDU of this tag ends with status ``INVALID_CTX``
   * - 1
     - ``strip``
     - 1: the host gets the data without metadata
   * - 3:2
     - ``format``
     - 0: 512+8, 1: 4096+8, 2: 4096+64, 3: reserved (``INVALID_CTX``)
   * - 4
     - ``pi_last``
     - PI in the last 8 bytes of the metadata
   * - 6:5
     - ``pi_type``
     - 0: no PI, 1: Type 1, 2: Type 2, 3: Type 3
   * - 9:7
     - ``prchk``
     - bit 9 guard, bit 8 application tag, bit 7 reference tag
   * - 31:16
     - ``lbat``
     - expected application tag
   * - 47:32
     - ``lbatm``
     - application tag mask (1: compared)
   * - 79:48
     - ``ilbrt``
     - reference tag of block 0
   * - 90:80
     - ``page_ptr``
     - page-frame list index of the page that holds host byte 0
   * - 107:96
     - ``page_offset``
     - position of host byte 0 within its page
   * - 255:108 and others
     - reserved
     - stored and read back, not used

Status codes
------------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ``OK``
     - no error
   * - 1
     - ``GUARD``
     - guard check failed
   * - 2
     - ``APPTAG``
     - application tag check failed
   * - 3
     - ``REFTAG``
     - reference tag check failed
   * - 4
     - ``INVALID_PI``
     - Type 3 with ``prchk`` bit 0 set
   * - 5
     - ``INVALID_CTX``
     - context entry not valid, or reserved format
   * - 6
     - ``OFFSET``
     - DATAO does not continue the command
   * - 7
     - ``WRITE``
     - an AXI4 write of the command returned SLVERR or DECERR
   * - 8
     - ``LOST``
     - a partial block of the command was ended by another PDU (slice
       done events only, never a completion's status)
   * - 15
     - ``OTHER``
     - a PDU that is not C2HData (slice done events only)

AXI4 write master
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1
     - address handshake
   * - ``m_axi_awid``
     - out
     - 2
     - slice number
   * - ``m_axi_awaddr``
     - out
     - 64
     - 64-byte aligned start address
   * - ``m_axi_awlen``
     - out
     - 8
     - beats minus 1, at most ``SKID_DEPTH`` - 1
   * - ``m_axi_awsize``
     - out
     - 3
     - always 6 (64 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1
     - data handshake
   * - ``m_axi_wdata``
     - out
     - 512
     - beat data
   * - ``m_axi_wstrb``
     - out
     - 64
     - byte strobes
   * - ``m_axi_wlast``
     - out
     - 1
     - last beat of a burst
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1
     - response handshake
   * - ``m_axi_bid``
     - in
     - 2
     - slice number
   * - ``m_axi_bresp``
     - in
     - 2
     - 0 OKAY, 2 SLVERR, 3 DECERR

A burst holds the beats of one slice, is at most ``SKID_DEPTH`` beats
long, never crosses a 4 KiB boundary and is issued only when all its
beats are held. The merge grants the slices round robin, and a granted
slice's burst takes every beat that it holds for one page, so that a
burst starts as soon as one beat is held. W data follows AW order. B responses of one ID return in
order. The order of writes of different slices is free. Two writes to the
same 64 bytes can occur where a PDU ends inside a beat; their strobes do
not overlap.

Completion stream
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1
     - handshake
   * - ``cpl_data``
     - out
     - 64
     - completion entry

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - command tag
   * - 10:9
     - slice
   * - 11
     - SUCCESS flag of the command's last PDU
   * - 15:12
     - status: the first error of the command's PDUs, or ``WRITE`` if one
       of its writes failed. When a command has both a PDU error and a
       ``WRITE`` error, its completion carries either.
   * - 63:16
     - reserved, 0

A command completes after its PDU with LAST_PDU has been processed and
every AXI4 write of the command has its B response. Completions of
different slices are in any order; those of one slice are in the order of
their last PDUs.

AXI4-Lite slave
---------------

``s_axil_awvalid``, ``awready``, ``awaddr[11:0]``, ``wvalid``, ``wready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``,
``arvalid``, ``arready``, ``araddr[11:0]``, ``rvalid``, ``rready``,
``rdata[31:0]``, ``rresp[1:0]``, all on ``clk_cfg``. One read and one
write can be in progress at once. Addresses are byte addresses of 32-bit
registers, and the two low address bits are ignored. A write with
``wstrb`` other than 0xF writes only the strobed bytes. Bits outside a
register's fields read 0, and writes to them have no effect. An unmapped
address reads 0. A write to a read-only or unmapped address changes
nothing. Every response is ``OKAY``. A write acts no later than one
``clk_core`` cycle after its response is raised.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - default
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x52584500
     - block identity and stepping (bits 7:0, 0 for A0)
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000000F
     - bits 3:0 enable slices 0 to 3 (a disabled slice holds
       ``payN_ready`` low at the next PDU boundary, from at most 16
       ``clk_core`` cycles after the write response)
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bits 3:0 reserved, read 0 (escape flags in A1, see Revision A1)
   * - 0x00C
     - ``ADDR_HI``
     - RW
     - 0
     - bits 12:0 are AXI address bits 63:51. A burst keeps the value that
       it started with, taken when its first W beat is offered.
   * - 0x010 + 4N
     - ``ESC_COUNT[N]``
     - RO
     - 0
     - escaped blocks of slice N, wraps
   * - 0x020 + 4N
     - ``PDU_COUNT[N]``
     - RO
     - 0
     - done events of slice N other than ``OTHER`` (one for each C2HData
       PDU and one for each lost partial block), wraps
   * - 0x030 + 4N
     - ``OTHER_COUNT[N]``
     - RO
     - 0
     - PDUs of other types of slice N, wraps
   * - 0x040 + 4N
     - ``ERROR_COUNT[N]``
     - RO
     - 0
     - done events of slice N with a status other than ``OK`` and
       ``OTHER``, wraps
   * - 0x100
     - ``CTX_INDEX``
     - RW
     - 0
     - bits 8:0 context entry for the window
   * - 0x104
     - ``CTX_COMMAND``
     - RW
     - 0
     - write 1 to bits 7:0 to read the entry into ``CTX_DATA``, or 2 to
       write ``CTX_DATA`` into the entry. Bits 7:0 read 0, bit 31 reads
       busy.
   * - 0x120 + 4K
     - ``CTX_DATA[K]``
     - RW
     - 0
     - bits ``32K+31 : 32K`` of the entry, K = 0 to 7
   * - 0x200
     - ``PFL_INDEX``
     - RW
     - 0
     - bits 10:0 page-frame list index
   * - 0x204
     - ``PFL_COMMAND``
     - RW
     - 0
     - write 1 to bits 7:0 to read the frame into the data registers, or
       2 to write them into the frame. Bits 7:0 read 0, bit 31 reads busy.
   * - 0x208
     - ``PFL_DATA_LO``
     - RW
     - 0
     - frame bits 31:0
   * - 0x20C
     - ``PFL_DATA_HI``
     - RW
     - 0
     - frame bits 38:32 in bits 6:0

Counters are cleared by the register reset and count on through a core
reset. A command write while busy does nothing, and neither do other
command values and a command write without ``wstrb`` bit 0. Do not write
a window's index or data registers while it is busy, because the pending
command reads them when it reaches the memory. Busy clears at most 16
``clk_cfg`` cycles after the command, or when the core leaves reset.

Slice ports
-----------

``rxe_slice`` is hardened once and placed four times. Every slice port is
driven or received by a flop at the slice edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - clock; registered synchronous core reset from the top, active low
   * - ``pay_*``
     - 
     - 
     - payload stream, as ``payN_*`` above
   * - ``ctx_req_valid``
     - out
     - 1
     - context lookup, one cycle; at most ``CTX_OPEN`` (3) without a
       response
   * - ``ctx_req_tag``
     - out
     - 9
     - command tag
   * - ``ctx_rsp_valid``
     - in
     - 1
     - response, one cycle, in the order of the requests
   * - ``ctx_rsp_data``
     - in
     - 128
     - bits 127:0 of the entry
   * - ``hw_valid``
     - out
     - 1
     - host-write word
   * - ``hw_data``
     - out
     - 128
     - bytes of the 16-byte aligned host word
   * - ``hw_strb``
     - out
     - 16
     - byte strobes
   * - ``hw_page``
     - out
     - 11
     - page-frame list index
   * - ``hw_word``
     - out
     - 8
     - word within the page (address bits 11:4)
   * - ``hw_end``
     - out
     - 1
     - last word of a PDU, or the last word before a page edge
   * - ``hw_skid_level``
     - in
     - 5
     - words held for this slice in the merge (4 per skid entry plus the
       words in the beat assembler). A beat that closes in a cycle still
       counts as assembler words in that cycle while the level is at most
       4 x ``SKID_DEPTH``, since it can leave in the next one
   * - ``done_valid``
     - out
     - 1
     - end of a PDU, or the loss of a partial block
   * - ``done_tag``
     - out
     - 9
     - command tag
   * - ``done_status``
     - out
     - 4
     - status code
   * - ``done_last``
     - out
     - 1
     - the PDU had LAST_PDU: the command ends
   * - ``done_success``
     - out
     - 1
     - the PDU had SUCCESS
   * - ``esc_valid``
     - out
     - 1
     - one block's checks were skipped by an escape
   * - ``cfg_enable``
     - in
     - 1
     - slice enable from ``CONTROL``
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - in, in, in, out
     - 1
     - scan

A done event is given in the same cycle as the PDU's last host-write
word, or later, and before the first host-write word of the next PDU.
The done port has no ready. The top raises ``hw_skid_level`` above
``HW_HOLD_LEVEL`` while its completion queue for the slice has less room
than the done events that can still arrive, and so holds the slice.

A page-frame write in the same cycle as a lookup of the same index is
ordered after the lookup.

The slice emits no host-write word while ``hw_skid_level`` is above
``HW_HOLD_LEVEL`` (``rxe_pkg``), and the merge always has room for the
words that the slice emits under that rule. ``HW_HOLD_LEVEL`` is 4 x
(``SKID_DEPTH`` + 1), 12 in this design. The merge keeps ``SKID_DEPTH`` + 1
beat slots and ``HW_IN_FLIGHT`` waiting words for each slice, and a level
of at most 12 means that at most ``SKID_DEPTH`` + 1 of them are taken, so
each of the ``HW_IN_FLIGHT`` words that can still arrive finds one.

Revision A1
-----------

A1 is a metal-only respin of A0. It changes two things that you can see:
a slice's payload ready at a host page edge (change A), and escape flags
in ``STATUS`` (change B). Everything else in this document holds for A1
as written. ``ID`` reads 0x52584500 in A1 as in A0, because neither change
touches it, so the stepping field does not tell the two apart.

Payload ready at a page edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In A1 a slice also drops ``pay_ready`` (``payN_ready`` at the top) for one
cycle at each host page edge that it emits while the merge holds one skid
entry for it. Two terms are used:

* A page edge is a host-write word that completes a page: ``hw_word`` 255
  with bit 15 of ``hw_strb`` set. A word at word 255 that ends a PDU short
  of lane 15 is not a page edge. The word of the next PDU that fills the
  rest of it is.
* The merge holds one skid entry while ``hw_skid_level`` reads 4 to 7
  (bits 4:2 equal to 1). A beat that closes in a cycle counts as
  assembler words in that cycle, as the slice port table says, so the
  level reads one entry only when a closed beat has waited at least one
  cycle for the write channel.

When the slice presents a page edge on ``hw_valid`` in cycle *c*, and
``hw_skid_level`` read 4 to 7 in cycle *c* - 2, ``pay_ready`` is low in
cycle *c*. Otherwise the slice gives ``pay_ready`` as in A0. A dropped
cycle delays the words behind it by exactly one cycle. Note that a stall
of the aligner close to the pause can then fall on a neighbouring word,
so the delay is exact over a PDU, not word by word.

The rule above assumes that the output was not held in the two cycles
before the page edge, that is, ``hw_skid_level`` was at most
``HW_HOLD_LEVEL`` in cycles *c* - 4 and *c* - 3. A hold delays the word
but not the pause. In general, let *k* be the last cycle before *c* - 3
in which ``hw_skid_level`` was at most ``HW_HOLD_LEVEL``. Then
``pay_ready`` is low in cycle *k* + 4 if ``hw_skid_level`` read 4 to 7 in
cycle *k* + 2. Without a hold *k* is *c* - 4, which gives the rule above.

At the ports of ``rxe_top`` the level is not visible. You see single low
cycles of ``payN_ready`` while a beat of slice *N* waits in the merge, for
example behind a stall of ``m_axi_wready`` or another slice's burst.

Escape flags in STATUS
~~~~~~~~~~~~~~~~~~~~~~

In A1 ``STATUS`` (0x008) holds a sticky escape flag for each slice. In A0
the register reads 0 and a write to it changes nothing.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - description
   * - 3:0
     - ``ESCAPED``
     - RW1C
     - 0
     - bit *N* is set when slice *N* takes an escape
   * - 31:4
     - reserved
     - RO
     - 0
     - read 0

A flag is set by every pulse of its slice's ``esc_valid``, at the same
``clk_core`` edge at which ``ESC_COUNT[N]`` counts that escape. Writing 1
to bit *N* with ``wstrb`` bit 0 set clears the flag. Writing 0, or writing
without ``wstrb`` bit 0, leaves it as it is. The register reset clears
all four flags and drops any escape taken while it is in effect, as it
does for the counters. A core reset leaves the flags as they are.

When an escape and a write that clears its flag act in the same
``clk_cfg`` cycle, the flag stays set, so no escape is lost to a clear.
A ``clk_cfg`` cycle spans two ``clk_core`` cycles, from one rising edge
of ``clk_cfg`` to the next, and ``cfg_phase`` is high in the second. Each
event acts in the ``clk_cfg`` cycle given below.

.. list-table::
   :header-rows: 1

   * - event
     - ``clk_cfg`` cycle in which it acts
   * - escape, ``esc_valid`` of slice *N* high in ``clk_core`` cycle *e*
     - the cycle that begins at the first rising edge of ``clk_cfg`` at or
       after the end of cycle *e*
   * - write to ``STATUS``
     - the cycle that ends with the edge at which ``s_axil_bvalid`` is
       raised
   * - read of ``STATUS``
     - returns the flags after the escapes and clears of the cycle that
       ends with the edge at which ``s_axil_rvalid`` is raised
