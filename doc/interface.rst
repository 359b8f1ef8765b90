====================
Iwerne-RMG interface
====================

Iwerne-RMG connects the AXI4 masters of one DSP cluster to eight peers. From outside, ``rmg_top`` is an
AXI4 slave and a register port on ``clk_core``, and eight link ports, each on the clock of its own PHY
(``clk_lnk0`` to ``clk_lnk7``). Each link port is served by one instance of the partition ``rmg_port``, whose
ports are also given here because the partition is hardened and verified on its own. This document states what
is seen at those ports and in the registers, closely enough for a testbench to check it.

Conventions
===========

A cycle is a ``clk_core`` cycle unless a link clock is named. A signal's value in cycle *c* is its value at the
rising edge that ends cycle *c*. A valid and ready pair transfers in the cycle in which both are high, and that
cycle is called its handshake cycle. Once a valid is high, it stays high and its payload stays unchanged until the
handshake, on every interface in this document.

Where this document says that an order or outcome is free, each of the outcomes it names is correct and a
testbench must accept all of them. Behavior after an input breaks a rule of this document or of the AXI4
protocol is not specified.

No output of ``rmg_top`` or ``rmg_port`` has a combinational path from an input.

Some rules are stated on events inside a port, such as a beat leaving the receive buffer or the port accepting a
row. A testbench of ``rmg_top`` works at the pins and must not reach inside the design, so each such rule also gives
the bound that holds at the pins. Where the design checks a rule on an inner event itself, the check is an
assertion in the RTL.

Ports of rmg_top
================

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 888.8 ps (1.125 GHz)
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``clk_lnkN``
     - in
     - 1
     -
     - link clock of port N, 1000 ps, asynchronous to ``clk_core`` and to the other link clocks
   * - ``rst_lnkN_n``
     - in
     - 1
     - asynchronous
     - link reset of port N, active low
   * - ``s_axi_awid``
     - in
     - 8
     - ``clk_core``
     - write ID
   * - ``s_axi_awaddr``
     - in
     - 40
     - ``clk_core``
     - write address
   * - ``s_axi_awlen``
     - in
     - 8
     - ``clk_core``
     - beats minus one
   * - ``s_axi_awsize``
     - in
     - 3
     - ``clk_core``
     - beat size
   * - ``s_axi_awburst``
     - in
     - 2
     - ``clk_core``
     - burst type
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``clk_core``
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 128
     - ``clk_core``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 16
     - ``clk_core``
     - byte strobes, bit i for bits 8i+7:8i of ``s_axi_wdata``
   * - ``s_axi_wlast``
     - in
     - 1
     - ``clk_core``
     - last beat of the burst
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``clk_core``
     - write data handshake
   * - ``s_axi_bid``
     - out
     - 8
     - ``clk_core``
     - ID of the write
   * - ``s_axi_bresp``
     - out
     - 2
     - ``clk_core``
     - write response
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``clk_core``
     - write response handshake
   * - ``s_axi_arid``
     - in
     - 8
     - ``clk_core``
     - read ID
   * - ``s_axi_araddr``
     - in
     - 40
     - ``clk_core``
     - read address
   * - ``s_axi_arlen``
     - in
     - 8
     - ``clk_core``
     - beats minus one
   * - ``s_axi_arsize``
     - in
     - 3
     - ``clk_core``
     - beat size
   * - ``s_axi_arburst``
     - in
     - 2
     - ``clk_core``
     - burst type
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``clk_core``
     - read address handshake
   * - ``s_axi_rid``
     - out
     - 8
     - ``clk_core``
     - ID of the read
   * - ``s_axi_rdata``
     - out
     - 128
     - ``clk_core``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``clk_core``
     - read response of the beat
   * - ``s_axi_rlast``
     - out
     - 1
     - ``clk_core``
     - last beat of the read
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``clk_core``
     - read data handshake
   * - ``reg_req``
     - in
     - 1
     - ``clk_core``
     - register request, a level held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - ``clk_core``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``clk_core``
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_core``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_core``
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_core``
     - read data in the ``reg_ack`` cycle, zero in every other cycle
   * - ``lnkN_tx_valid``
     - out
     - 1
     - ``clk_lnkN``
     - a flit is sent in this link cycle
   * - ``lnkN_tx_sop``
     - out
     - 1
     - ``clk_lnkN``
     - the flit is the first of a message
   * - ``lnkN_tx_data``
     - out
     - 64
     - ``clk_lnkN``
     - flit
   * - ``lnkN_tx_crc``
     - out
     - 16
     - ``clk_lnkN``
     - CRC-16 of the flit
   * - ``lnkN_tx_credit``
     - in
     - 1
     - ``clk_lnkN``
     - one credit for each cycle that it is high
   * - ``lnkN_rx_valid``
     - in
     - 1
     - ``clk_lnkN``
     - a flit arrives in this link cycle
   * - ``lnkN_rx_sop``
     - in
     - 1
     - ``clk_lnkN``
     - the flit is the first of a message
   * - ``lnkN_rx_data``
     - in
     - 64
     - ``clk_lnkN``
     - flit
   * - ``lnkN_rx_crc``
     - in
     - 16
     - ``clk_lnkN``
     - CRC-16 of the flit
   * - ``scan_en``
     - in
     - 1
     - every clock
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     - every clock
     - test enable of every clock gate, low in functional mode
   * - ``scan_in``
     - in
     - 52
     - see Modes and scan
     - scan chain inputs
   * - ``scan_out``
     - out
     - 52
     - see Modes and scan
     - scan chain outputs

N runs from 0 to 7, and every ``lnkN_`` port exists once for each link. The AXI4 slave has no AxLOCK, AxCACHE,
AxPROT, AxQOS, AxREGION or user signals. An exclusive access therefore arrives as a normal access, and EXOKAY is
never returned.

The eight partitions are instanced in ``rmg_top`` as ``u_port0`` to ``u_port7``, written out one by one, so that
the flow and sign-off can name port N as ``u_portN``.

AXI4 slave
==========

Accepted bursts
---------------

A burst is accepted for transfer when all of these hold:

* AxBURST is INCR (``2'b01``),
* AxSIZE is 4 (16-byte beats),
* AxLEN is 0 to 3,
* the burst stays inside one 64-byte line, so ``addr[5:4] + AxLEN <= 3``.

Address bits 3:0 are ignored. Beat *b* of an accepted burst covers the 16 local bytes at ``{addr[39:4] + b,
4'h0}``. Writes use WSTRB for the bytes within a beat, and reads return whole beats. Byte i of a beat is bits
8i+7:8i of WDATA or RDATA.

Responses
---------

Each request is checked in this order, and the first row that applies gives its outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - condition
     - response
     - note
   * - the burst is not an accepted burst
     - SLVERR
     - whatever the address
   * - no enabled window maps ``addr[39:12]``
     - DECERR
     - see Address windows
   * - the window's destination has its link down when the request reaches the destination check
     - SLVERR
     - a refused write counts in ``DISCARDS_p``. A write is checked at its first W beat, and checked again while it
       waits for room in a full bank.
   * - otherwise, a write
     - OKAY
     - sent when the write is committed
   * - otherwise, a read
     - OKAY or SLVERR
     - SLVERR when the remote returns an error, the read times out, or the link goes down before its data has
       arrived

An error write drains its W beats up to WLAST and then gets one B with the error. An error read returns exactly
AxLEN + 1 beats (up to 256), each with the error in RRESP, RDATA zero and RLAST on the last beat.

Every beat of one read carries the same RRESP, with one exception. When a link goes down while a read's beats are
still to be returned from its port, its remaining beats may turn to SLVERR, even if its data had arrived. A beat
never returns to OKAY after an error beat of the same read. A response that has fully arrived is never replaced by
a timeout.

RDATA of beat *b* of an OKAY read is the 16 bytes that the remote returned for remote address ``remote + 16b``,
where ``remote`` is the translated address of the first beat. BID and RID echo the request's ID.

An OKAY write response means that the write is committed to the gateway's posted-write bank of its destination. It
does not mean that the remote has performed it. A committed write is lost if its link goes down before the write is
sent. Writes discarded from the bank are counted in ``DISCARDS_p``. Writes already handed to the port are dropped
without a count, up to the length of its transmit path and including a record whose control row was already on its
way to the port. The remote may or may not have performed those that it received. The link has no retry, so a WRITE
that the remote receives with a bad CRC is lost too, and only the remote can count it.

Order of responses
------------------

B responses are returned in the order of the AW handshakes. R beats are returned in the order of the AR handshakes
across all IDs (issue order), and the beats of one read are consecutive. Error responses take their places in
these orders like any other.

Order at the remote
-------------------

The destination of a request is the DEST field of its window, and it names the port (0 to 7) that carries it. A
write is accepted in the later of its AW handshake cycle and its last W handshake cycle. Writes are committed in
the order of their AW handshakes.

* Writes to one destination reach its remote in AW order. Where two writes cover the same byte, the remote ends up
  with the byte of the later AW.
* Reads to one destination reach its remote in AR order.
* A read is ordered behind every write to its destination that was accepted in a cycle before the read's AR
  handshake cycle (N = 1). The remote performs such a write before the read, and the read returns its data.
* It follows that a read is ordered behind every write whose BVALID was high in the read's AR handshake cycle or
  earlier, because BVALID is never high in the cycle in which its write is accepted.
* A write accepted in the read's AR handshake cycle or later may be performed before or after the read. The order
  is free, and the read returns the data from before or after that write.
* Requests to different destinations go to different peers and have no order between them at the remotes.

Flow control
------------

* AWREADY never waits for WVALID. WREADY never waits for AWVALID while the W buffer has room.
* Up to 8 W beats are accepted before the AW of their write. W beats belong to writes in AW order.
* ARREADY is low while 64 reads are in flight. A read is in flight from its AR handshake until the R handshake of
  its last beat, and ARREADY can rise in the cycle after that handshake at the earliest. An error read occupies one
  place, whatever its length.
* Any ready can also fall while a buffer is full.
* BREADY held low holds the B channel, and AWREADY falls once the B queue is full. It never stops AR or R.
* RREADY held low holds the R channel, and ARREADY falls once 64 reads are in flight. It never stops AW, W or B.

With TIMEOUT non-zero, and BREADY and RREADY high often enough, every request gets its response whatever the
remotes send or withhold. One remote that stops answering or returning credits is taken down by a timeout (see
Link port) and then holds up no other destination.

Address windows
===============

The window table has 16 entries. Each maps a range of 4 KB granules of the local address space (address bits 39:12)
onto one destination and a translated range there.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - field
     - width
     - meaning
   * - BASE
     - 28
     - first granule, compared with ``addr[39:12]``
   * - LIMIT
     - 28
     - last granule, inclusive
   * - XLATE
     - 28
     - granule at the remote that BASE maps to
   * - DEST
     - 3
     - destination port
   * - ENABLE
     - 1
     - the entry takes part in lookups

Entry w matches when ENABLE is set and ``BASE <= addr[39:12] <= LIMIT``. The lowest matching entry wins. The remote
address is ``remote[39:12] = addr[39:12] - BASE + XLATE`` (modulo 2^28), ``remote[11:4] = addr[11:4]`` and
``remote[3:0] = 0``. An accepted burst never leaves its 64-byte line, so one lookup of its first address serves the
whole burst. Every entry is disabled after a core reset.

AW and AR each have their own two-stage lookup. A lookup samples the table in its first stage, which is in the AW
or AR handshake cycle or later. A register write to the table takes effect in the cycle after its ``reg_ack``. A
lookup whose first stage is in that cycle or later sees the new value, and an earlier one sees the old value. Seen
from the ports, an AW or AR whose handshake is in the cycle after ``reg_ack`` or later sees the new value, and one
whose handshake is earlier may see either.

Each 32-bit register is written at once, but an entry spans four registers. A lookup between two register writes
sees a mix of old and new fields, so software must clear ENABLE before it changes BASE, LIMIT or XLATE, and set it
again afterwards.

Register port
=============

Transfers
---------

The register master and the gateway keep these rules:

* The master holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable from 4 cycles before ``reg_req`` rises
  until the cycle after ``reg_ack``. The gateway's decode is a 4-cycle multicycle path from these inputs, so a
  testbench asserts this rule.
* The master holds ``reg_req`` high until it sees ``reg_ack``, lowers it in the next cycle and keeps it low for at
  least one cycle before the next request.
* ``reg_ack`` is high for exactly one cycle, 2 to 6 cycles after the first cycle in which ``reg_req`` is high.
* ``reg_rdata`` carries the read data in the ``reg_ack`` cycle and is zero in every other cycle. A write's
  acknowledge carries zero.
* A write takes effect in the cycle after its ``reg_ack``, and so does the set of a semaphore read.

Requests are served one at a time, in the order they are made. While the core is in reset, ``reg_ack`` stays low
and requests are ignored. A request still held high when the register port leaves reset is served from then on as
if it had just been raised.

Register map
------------

Unused bits read as zero and ignore writes. In the table, p is a port number (0 to 7), w a window (0 to 15) and s a
semaphore (0 to 31).

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 12 42

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x0000
     - ID
     - RO
     - 0x524D4701
     - identification
   * - 0x0004
     - TIMEOUT
     - RW [15:0]
     - 0x0040
     - read timeout in units of 16 core cycles, and credit timeout in units of 16 link cycles. Zero disables both.
   * - 0x0008
     - LINK_UP
     - RO [7:0]
     - 0
     - bit p is ``stat_link_up`` of port p
   * - 0x0100 + 16p
     - CRC_ERRORS_p
     - RO [15:0], write clears
     - 0
     - flits of port p received with a bad CRC
   * - 0x0104 + 16p
     - TIMEOUTS_p
     - RO [15:0], write clears
     - 0
     - reads of port p that timed out
   * - 0x0108 + 16p
     - STALE_p
     - RO [15:0], write clears
     - 0
     - messages of port p dropped as stale
   * - 0x010C + 16p
     - DISCARDS_p
     - RO [15:0], write clears
     - 0
     - writes discarded from bank p at link down, and writes to p refused with SLVERR
   * - 0x0200 + 16w
     - WIN_BASE_w
     - RW [27:0]
     - 0
     - BASE of window w
   * - 0x0204 + 16w
     - WIN_LIMIT_w
     - RW [27:0]
     - 0
     - LIMIT of window w
   * - 0x0208 + 16w
     - WIN_XLATE_w
     - RW [27:0]
     - 0
     - XLATE of window w
   * - 0x020C + 16w
     - WIN_CTRL_w
     - RW [6:4], [0]
     - 0
     - bit 0 ENABLE, bits 6:4 DEST
   * - 0x0400 + 4s
     - SEM_s
     - RW [0]
     - 0
     - a read returns the old value in bit 0 and sets the semaphore. A write stores ``reg_wdata[0]``.
   * - any other
     -
     -
     -
     - reads zero, writes are ignored, and both are acknowledged

The four counters of each port are 16 bits wide and saturate at 0xFFFF. A write of any data clears a counter. An
event counted within one cycle of the clear's effect may land before or after it (the order is free). At the pins,
each event is counted within 16 cycles of its cause (for example a bad flit at the link pins), so an event whose
cause is within 16 cycles of the clear may land on either side. The link side detects CRC errors and most stale
messages, and passes them to the core clock through a synchronizer. Two or more such events within 4 core cycles of
each other may be counted as one, and events further apart are each counted. Timeouts and discards are counted
exactly. Nothing is counted while the core is in reset.

TIMEOUT reaches each port's link side without a handshake, so the link side can see a mix of old and new bits for
a few cycles after a write. Software must write TIMEOUT only while the links are down or idle, for example before
it enables the windows. A TIMEOUT of zero disables both timeouts, and then a lost response or a remote that
withholds credits stops its destination and, through the ordering rules, every other one too. Zero is meant for
testing only.

Semaphores
----------

Each semaphore is one bit. A read of ``SEM_s`` returns ``{31'b0, old}`` and sets the bit, so the master that reads 0
owns it. A write stores ``reg_wdata[0]``, so writing 0 releases it and writing 1 sets it. Register requests are
served one at a time, so two reads of a clear semaphore return 0 and then 1 in request order.

Link ports
==========

Each link port sends and receives one 64-bit flit per link cycle. A flit is present when ``lnkN_tx_valid`` (or
``lnkN_rx_valid``) is high, ``sop`` marks the first flit of a message, and ``crc`` covers the flit. The signals of
port N are all on ``clk_lnkN``, and there is no ready signal in either direction. The port's transmitter is paced
by credits from the remote. The port's receiver can always take a flit, because every read that it has sent owns a
receive-buffer entry.

The flits of one message are sent in order, with no flit of another message between them. Link cycles with valid
low may come between them, in both directions.

Header flit
-----------

Every message starts with a header flit. Bits that a kind does not use are zero.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - used by
   * - 63:60
     - kind
     - every message
   * - 59:58
     - len, beats minus one
     - WRITE, READ, READ_RSP
   * - 57:53
     - entry
     - READ, READ_RSP (zero in WRITE)
   * - 52:51
     - gen
     - READ, READ_RSP (zero in WRITE)
   * - 50
     - error
     - READ_RSP
   * - 49:48
     - zero
     -
   * - 47:40
     - sequence number
     - INIT, INIT_ACK, SYNC, SYNC_ACK
   * - 39:0
     - remote address of the first beat, bits 3:0 zero
     - WRITE, READ

Messages
--------

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - kind
     - name
     - direction
     - flits
   * - 4'h1
     - WRITE
     - port to remote
     - header, strobe flit, then two flits per beat (bits 63:0 of the beat, then bits 127:64), 4 to 10 flits.
       The beats go to consecutive 16-byte addresses from the header's address.
   * - 4'h2
     - READ
     - port to remote
     - header only
   * - 4'h3
     - INIT
     - port to remote
     - header only, needs no credit
   * - 4'h4
     - SYNC
     - port to remote
     - header only
   * - 4'h8
     - READ_RSP
     - remote to port
     - header with the request's len, entry and gen and the error bit, then two flits per beat for len + 1 beats.
       The data flits are sent even with error set, and are then ignored.
   * - 4'h9
     - INIT_ACK
     - remote to port
     - header with the INIT's sequence number
   * - 4'hA
     - SYNC_ACK
     - remote to port
     - header with the SYNC's sequence number

The strobe flit of a WRITE holds the 16 strobes of beat *b* in bits 16b+15:16b, with zero for beats beyond len.
A data byte whose strobe is zero is sent as zero. The remote writes exactly the bytes whose strobes are set.

CRC
---

The CRC is CRC-16 with polynomial 0x1021 and initial value 0xFFFF, without reflection or final XOR. Each flit is
covered on its own, over 65 bits fed most significant first: ``sop``, then ``data[63]`` down to ``data[0]``. These
values can be used to check a CRC model.

.. list-table::
   :header-rows: 1
   :widths: 50 8 26 16

   * - flit
     - sop
     - data
     - crc
   * - all zero
     - 0
     - 0x0000000000000000
     - 0x627C
   * - all zero
     - 1
     - 0x0000000000000000
     - 0x895F
   * - INIT, sequence number 1
     - 1
     - 0x3000010000000000
     - 0x8A23
   * - READ, len 3, entry 5, gen 2, address 0x1234567840
     - 1
     - 0x2CB0001234567840
     - 0x926F
   * - READ_RSP, len 3, entry 5, gen 2, no error
     - 1
     - 0x8CB0000000000000
     - 0x971D
   * - data
     - 0
     - 0x0123456789ABCDEF
     - 0xCB29

Credits
-------

The port may send a flit only when it holds a credit, and each flit sent uses one. INIT flits need no credit. Each
link cycle in which ``lnkN_tx_credit`` is high gives one credit. The port's count is 8 bits, is zero whenever the
link is down, and counts only pulses from the link cycle after the matching INIT_ACK's flit onwards. The remote
must never give more than 255 credits ahead.

Link up
-------

After every link down the port sends INIT with a new sequence number, and sends INIT again with a new number every
2048 link cycles until it receives an INIT_ACK whose number equals that of its latest INIT. The link comes up on
that INIT_ACK. Any other INIT_ACK is dropped as stale. Each INIT's number is the previous INIT's number plus one,
modulo 256. The count is not reset by either reset and goes on across resets, so that an INIT_ACK still on its way
from before a reset cannot match the first INIT after it. After power-up it starts from any value. In four-state
simulation it starts unknown, so the number, data and CRC of INIT flits are unknown from the first INIT on, while
``lnkN_tx_valid`` and ``lnkN_tx_sop`` are known.

``stat_link_up`` (and its bit in LINK_UP) rises within 16 core cycles after the link cycle in which the matching
INIT_ACK's last flit is on the pins. It falls within 16 core cycles after the event that takes the link down, and
stays low for at least one core cycle for every link down. That event is the reset pin, the end of a credit
timeout, or the cycle in which the last tracker entry becomes held (section Read timeout).

Link down
---------

The link goes down on any of these events:

* a reset of either clock domain of the port,
* all TRACKER_DEPTH tracker entries held after timeouts,
* a credit timeout, when the credit count has been zero with a flit waiting for more than TIMEOUT x 16 link cycles
  (never when TIMEOUT is zero).

At link down the port flushes its transmit path and its receiver, completes every outstanding read with an error in
order, frees its held entries and zeroes its credit count. After the flush the receiver drops every flit until the
next flit with a good CRC and ``sop`` set, because the link may be in the middle of a message. It then starts the
INIT handshake again. A message cut short by the link down is not completed, and the INIT that follows marks its end
to the remote.

The credit timeout is exact at the pins. Take the flit that uses the port's last credit while another flit waits,
and let it be on the pins in link cycle p. If the next credit pulse is on the pins in cycle p + 16 x TIMEOUT - 4 or
earlier, the port sends a flit with it and the wait starts again. With a pulse in cycle p + 16 x TIMEOUT - 3 the
port sends one more flit and the link goes down. A pulse in cycle p + 16 x TIMEOUT - 2 or later comes after the
link went down and is not counted, so the next flit on the pins is INIT.

The top sees ``stat_link_up`` low and then discards every record and read still queued for that destination. It
discards records only at record boundaries, so a record whose control row is already on its way to the port is
finished to the port, which drops it. It then sets the destination's sent count to its committed count, so the
queued reads complete with SLVERR in their places in issue order. Each discarded record counts in ``DISCARDS_p``.
Until the link is up again, every new request to the destination completes with SLVERR.

Receiver
--------

* A flit with a bad CRC is dropped and counted (``stat_crc_error``). The receiver then drops every flit until the
  next flit with a good CRC and ``sop`` set. Each bad flit is counted, including those that arrive while the
  receiver is skipping, and good flits that are skipped are not counted.
* A message cut short, by a good flit with ``sop`` or by a link down, is dropped without a count. After a good flit
  with ``sop`` the new message starts.
* A READ_RSP whose entry is not awaiting a response, or whose gen differs from the entry's, is dropped as stale
  (``stat_stale``). So is every READ_RSP while the link is not up.
* An INIT_ACK that arrives while the link is up, or that does not carry the number of the latest INIT, is dropped
  as stale. So is a SYNC_ACK that arrives while no SYNC is outstanding, or that does not carry the number of the
  latest SYNC, and a message of any kind other than READ_RSP, INIT_ACK or SYNC_ACK.
* The remote must echo the request's len in a READ_RSP. The receiver frames the message by that len.

A READ_RSP with error set completes its read with an error. One with error clear gives the read's data.

Read timeout
------------

A read times out when its response has not completed TIMEOUT x 16 core cycles after the port accepted its read row.
The port measures the time in units of 16 cycles, so a read times out no earlier than (TIMEOUT - 1) x 16 and no later
than TIMEOUT x 16 + 8 core cycles after that row. A response that completes in the same cycle as the timeout wins,
and the read returns its data. At the pins this gives a margin on each side. A read whose response has fully arrived
at the link pins by (TIMEOUT - 1) x 16 - 16 core cycles after its AR handshake never times out. One whose response is
still incomplete at the pins TIMEOUT x 16 + 8 core cycles after its READ flit was sent always does. A timed-out read
completes with an error in its turn (``stat_timeout``). Reads that complete because of a link down are not counted
as timeouts.

The entry of a timed-out read whose READ has entered the transmit FIFO becomes held in the cycle in which the read's
last error beat is first valid on ``rsp_*``. When the beats of earlier reads go first, that can be long after the
timeout. If the late response has already been dropped by then, the entry is free instead. A held entry is not
given to a new read until its late response has arrived and been dropped as stale, a SYNC_ACK frees it, or the link
goes down. A read that times out before its READ enters the transmit FIFO is never sent, and its entry is free from
the cycle in which its last error beat is first valid on ``rsp_*``, with no SYNC.

The timeout counts in steps of 16 core cycles, which end in cycles 16k + 15 of the port's core side. Cycle 0 is the
first cycle in which the port sees its ``rst_core_n`` high. A read whose row is accepted in cycle a times out at the
end of the TIMEOUT-th step that ends in cycle a or later. If the responder has nothing else to forward and
``rsp_ready`` is high, the read's first error beat is valid on ``rsp_*`` three cycles after the last cycle of that
step. For example, with TIMEOUT 2 a read accepted in cycle 25 meets the steps that end in cycles 31 and 47, and its
first error beat is on ``rsp_*`` in cycle 50. There is one exception. With TIMEOUT 1, a read accepted in the last
cycle of a step (a = 16k + 15) has its first error beat four cycles after a, one cycle later than the rule gives,
because the tracker first compares a new read's age two cycles after accepting it. A read accepted in cycle 47 then
has its first error beat in cycle 51.

At the pins of ``rmg_top``, take as cycle 0 the cycle that ends with the first rising edge of ``clk_core`` at which
``rst_core_n`` is high. The pin's two synchronizer flops and the register to the ports make each port's cycle 0 the
pins' cycle 3. If the gateway has nothing else to return and RREADY is high, a single-beat read that times out has its R
beat in a cycle 16k + 11, or 16k + 12 in the exception above, six cycles after the port's error beat (section
Throughput and latency). A pin that rises close to the clock edge may be taken one cycle later, and the phase then
moves by one.

The port takes ``cfg_timeout`` on its core clock, so a change applies cleanly to every read from the next cycle. A
read's age counts steps modulo 65,536, except that the oldest read that has not completed stops at 65,535 steps.
When TIMEOUT is raised from zero after the oldest read has waited 65,535 steps or more, that read therefore times
out at once, and its first error beat is on ``rsp_*`` within 8 cycles of the change. At the top, software writes
TIMEOUT only while the links are down or idle (section Register map), so this is seen only at the port.

The read timeout counts core cycles and the credit timeout counts link cycles, from the same TIMEOUT value. The
read timeout is therefore the shorter, and a read whose READ is queued behind withheld credits can time out before
the credit timeout takes the link down. Such a read gets SLVERR either way, and whether it counts in
``TIMEOUTS_p`` is free.

SYNC
----

Whenever one or more entries are held and no SYNC is outstanding, the port sends SYNC with a new sequence number.
It uses a credit like any other flit and goes out after the messages already queued, whose writes it never
discards. When the SYNC_ACK with the latest number arrives, the port frees every entry that was held when that
SYNC was sent. A SYNC without a matching SYNC_ACK after 2048 link cycles is sent again with a new number. SYNC
numbers go up by one from each SYNC to the next on a count of their own, which gives a SYNC its number two link
cycles before it is on the pins. Like the INIT count, it is not reset and goes on across resets, and its value after
power-up is not specified. Unlike an INIT, a SYNC that a reset clears on its way to the pins keeps its number, so
the SYNC numbers on the link can skip one at a reset.

The repeat is exact at the pins. Let the SYNC be on the pins in link cycle s. Without a SYNC_ACK the port sends it
again, on the pins in cycle s + 2049 at the earliest (later if it waits for a credit or for the end of a message). A
matching SYNC_ACK on the receive pins in cycle s + 2045 or earlier is taken, and the SYNC is not sent again. This
holds for s + 2045 too, the cycle in which the port would start the repeat. A SYNC_ACK in cycle s + 2046 or later
meets the repeated SYNC, carries the old number and is dropped as stale, and the repeat is answered in its turn.
Either way no SYNC is left outstanding that no held entry needs, so a later SYNC_ACK frees only the entries that
were held when its own SYNC was sent.

Obligations of the remote
-------------------------

The remote, and the testbench's model of it, must:

* process the requests in order, and answer READ and SYNC in request order,
* return one credit for each flit that it consumes, including a flit that it drops for a bad CRC,
* drop a message in which it finds a bad CRC, and skip to the next good flit with ``sop`` set,
* on INIT, finish its responses to earlier requests, then send INIT_ACK with the INIT's number, then give its
  buffer size in credits, and give no credit for an earlier INIT after it has sent INIT_ACK for a later one,
* never send a READ_RSP for a request that it received before the last INIT,
* discard a message that is cut short by an INIT.

Its responses may be delayed by any amount.

Ports of rmg_port
=================

``rmg_port`` has one parameter, ``TRACKER_DEPTH``. Its default is 10, the value that ``rmg_top`` is built with, and
values from 8 to 24 are legal. The entry number is 5 bits on the link whatever the depth.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - core reset, active low and synchronous, from a register of the top
   * - ``clk_lnk``
     - in
     - 1
     -
     - link clock
   * - ``rst_lnk_n``
     - in
     - 1
     - asynchronous
     - link reset, active low
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - ``clk_core``
     - request row handshake, ``req_ready`` from a register
   * - ``req_kind``
     - in
     - 2
     - ``clk_core``
     - 0 write control row, 1 write data row, 2 read row, 3 dropped (see Request rows)
   * - ``req_last``
     - in
     - 1
     - ``clk_core``
     - last row of a record, always 1 for a read row
   * - ``req_data``
     - in
     - 128
     - ``clk_core``
     - row
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1
     - ``clk_core``
     - response beat handshake, ``rsp_valid`` from the output register
   * - ``rsp_tag``
     - out
     - 6
     - ``clk_core``
     - reorder-buffer tag of the read
   * - ``rsp_beat``
     - out
     - 2
     - ``clk_core``
     - beat number, 0 to len
   * - ``rsp_error``
     - out
     - 1
     - ``clk_core``
     - the read completed with an error
   * - ``rsp_data``
     - out
     - 128
     - ``clk_core``
     - beat data, zero with ``rsp_error``
   * - ``cfg_timeout``
     - in
     - 16
     - ``clk_core``
     - TIMEOUT register, quasi-static
   * - ``stat_link_up``
     - out
     - 1
     - ``clk_core``
     - the link is up, a level
   * - ``stat_crc_error``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse for each bad-CRC flit
   * - ``stat_timeout``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse for each read timeout
   * - ``stat_stale``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse for each stale message
   * - ``lnk_tx_valid``, ``lnk_tx_sop``, ``lnk_tx_data``, ``lnk_tx_crc``
     - out
     - 1, 1, 64, 16
     - ``clk_lnk``
     - transmitted flit, as ``lnkN_tx_*`` of the top
   * - ``lnk_tx_credit``
     - in
     - 1
     - ``clk_lnk``
     - credit pulse
   * - ``lnk_rx_valid``, ``lnk_rx_sop``, ``lnk_rx_data``, ``lnk_rx_crc``
     - in
     - 1, 1, 64, 16
     - ``clk_lnk``
     - received flit, as ``lnkN_rx_*`` of the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - every clock
     - as at the top
   * - ``scan_in_core``, ``scan_out_core``
     - in, out
     - 2
     - ``clk_core``
     - two core-clock chains
   * - ``scan_in_lnk``, ``scan_out_lnk``
     - in, out
     - 4
     - ``clk_lnk``
     - four link-clock chains

The stat pulses are at most one a cycle. The link-side events reach them through a synchronizer, with the
merging that Register map describes.

Request rows
------------

The top sends a write as one record, a control row followed by one data row per beat, and a read as a single read
row. The rows of a record are sent back to back in order, and a read row never comes between them. ``req_last`` is
set on a record's last data row and on every read row.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - row
     - ``req_data``
   * - write control (0)
     - bits 63:0 are the WRITE header flit built by the top (kind, len and remote address, with entry and gen zero),
       and bits 127:64 are the strobe flit
   * - write data (1)
     - one 128-bit beat as stored in the bank. The port zeroes unstrobed bytes using the strobe flit, then sends
       bits 63:0 and then bits 127:64.
   * - read (2)
     - bits 39:0 remote address (bits 3:0 zero), 41:40 len, 47:42 reorder-buffer tag, and zero above

The port turns a read row into a READ header with its own entry number and that entry's gen. Each entry's gen is
incremented on each allocation. ``req_ready`` is low whenever no tracker entry is free, for rows of every kind,
and it may also fall while the transmit path is full.

While its link is down the port still accepts rows. It drops the writes and completes each read with error beats,
after every earlier read of the port and in order. The port judges a row by ``stat_link_up`` one cycle after the
row's handshake, so a row taken in the cycle at whose end ``stat_link_up`` rises is handled as taken with the link
up. Its write is sent, and its read returns data.

The top never sends a row of kind 3. If one comes, the port accepts it like any other row and drops it, wherever it
comes, even between the rows of a record. Nothing is sent for it, and the rows around it are handled as if it had
not been there.

Response beats
--------------

For every read row that it accepts, the port returns exactly len + 1 beats, in the order in which it accepted the
reads, with the beats of each read in order and consecutive. This holds across timeouts, link downs and link
resets. Only a core reset of the port ends it, and the top is then in reset too. Every beat of one read has the
same ``rsp_error``, except that the remaining beats of a read may turn to errors at a link down (see Responses).

Resets
======

``rst_core_n`` and each ``rst_lnkN_n`` are asynchronous pins, each synchronized by two flops on its own clock. The
clocks run during every reset. The top passes its synchronized core reset to each port's ``rst_core_n`` through one
register. A reset must last at least the lengths below, counted in cycles of each clock that it must clear. The
derivation is in the specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - reset
     - minimum length
     - at the nominal periods
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles and 16 cycles of every ``clk_lnkN``
     - 16 ns (18 ``clk_core`` cycles)
   * - ``rst_lnkN_n``
     - 16 ``clk_lnkN`` cycles and 16 ``clk_core`` cycles
     - 16 ns
   * - ``rst_core_n`` of ``rmg_port``
     - 16 ``clk_core`` cycles and 16 ``clk_lnk`` cycles
     - 16 ns

A reset of one domain alone is carried into the other side of every crossing of the affected ports. Both sides of
each crossing are held in reset until each has seen the other's reset end, and the link goes down.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - during the reset
     - after the reset
   * - core alone
     - AWREADY, WREADY, ARREADY, BVALID, RVALID and ``reg_ack`` are low at the third rising edge of ``clk_core``
       after the pin falls and at every edge after it while the reset lasts, and ``reg_rdata`` is zero. The third
       edge is the first at which the logic behind them is in reset. Every ``lnkN_tx_valid`` is low, and received
       flits and credits are ignored. All requests, posted writes, reads in flight and register requests are lost
       without a response, so the AXI4 and register masters must be reset with ``rst_core_n``.
     - The ready signals and the register port come up within 8 cycles after the pin rises. An access presented in
       the first cycle after the pin rises is accepted when its ready rises. All windows are disabled, so it gets
       DECERR. Registers hold their reset values. Every port sends INIT, and each LINK_UP bit rises when its link
       comes up. A mapped request to a destination whose link is not yet up gets SLVERR. Responses to reads sent
       before the reset are dropped as stale.
   * - link N alone
     - ``lnkN_tx_valid`` is low, and flits and credits received on link N are ignored. LINK_UP bit N is low. A
       request to destination N gets SLVERR, and a refused write counts in ``DISCARDS_N``. Reads already handed
       to port N complete as at any link down, with SLVERR in order, and records and reads queued for N are
       discarded. The AXI4 side, the registers and the other links carry on.
     - Port N sends INIT and its link comes up on the matching INIT_ACK. Requests to destination N get SLVERR
       until LINK_UP bit N is set, and are carried normally after.
   * - core and links
     - as for the core alone, and every ``lnkN_tx_valid`` stays low until its own reset has ended too
     - as for the core alone, once the last of the resets has ended. The resets may start and end in any order,
       provided each lasts its own minimum length.

During a reset of ``rmg_port``'s core side, ``req_ready``, ``rsp_valid`` and the stat outputs are low from the
second core cycle of the reset. ``lnk_tx_valid`` falls low at most 4 link cycles after the reset reaches the port.
That is the time the reset notice takes to cross to the link side, through sampling, two synchronizer flops and the
link-side reset register (the specification, section Minimum lengths). The first flit after the reset is INIT.

During a reset of the port's link side alone, ``lnk_tx_valid`` and ``stat_link_up`` are low, and the port still
accepts rows as for a link down. Its tracker and responder go on returning the error beats of the reads that it
holds.

Modes and scan
==============

The design has two modes. In functional mode ``scan_en`` and ``test_mode`` are low. In shift mode both are high and
the test controller drives ``clk_core`` and every link clock pin at 100 MHz. ``test_mode`` enables every clock gate,
and ``scan_en`` holds the SRAM read and write enables off, so the SRAMs keep their contents through a shift.

Each chain lies inside one clock domain of one level. ``scan_in`` and ``scan_out`` of ``rmg_top`` are split as
below, and each chain runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - bits
     - clock
     - chains
   * - 3:0
     - ``clk_core``
     - the top's own four chains
   * - 4 + 6p + 1 : 4 + 6p
     - ``clk_core``
     - port p's ``scan_in_core[1:0]`` and ``scan_out_core[1:0]``
   * - 4 + 6p + 5 : 4 + 6p + 2
     - ``clk_lnkp``
     - port p's ``scan_in_lnk[3:0]`` and ``scan_out_lnk[3:0]``

For port 0 these are bits 5:4 and 9:6, and for port 7 bits 47:46 and 51:48. The value of ``scan_out`` in
functional mode is not specified.

Where requests meet
===================

This table collects the cases in which two requests, or a request and a change of state, meet on one address or
resource, with the outcome of each.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - Write then read to one destination, AR handshake N = 1 cycle after the write is accepted
     - The read is ordered behind the write and returns its data.
   * - Write then read to one destination, AR handshake in the cycle in which the write is accepted (N - 1)
     - Free. The read returns the data from before or after the write.
   * - AW and AR handshakes in one cycle, same address
     - Free as above, even if every W beat came earlier. B and R are returned independently.
   * - W beats before their AW
     - The beats wait in the W buffer (see Flow control). The write is accepted in its AW handshake cycle, and a
       read whose AR handshake is in a later cycle is ordered behind it.
   * - Read after a write that waits for a full bank before it can commit (design review, S1)
     - The read waits at its fence until every write accepted before its AR has committed, and then returns the
       new data. Later reads may wait behind it, and ARREADY may fall meanwhile. If the bank belongs to a link that
       goes down, the bank is emptied and the waiting write completes with SLVERR, so nothing waits forever.
   * - Two writes to one address
     - The remote ends up with the bytes of the later AW where the strobes overlap. B follows AW order.
   * - Two reads to one address
     - Returned in AR order, each with the data at the time the remote performed it.
   * - Window registers written while lookups run
     - An AW or AR with its handshake in the cycle after ``reg_ack`` or later uses the new value, and an earlier
       one either value. Software clears ENABLE around a change, because a lookup between two register writes sees
       a mix of fields.
   * - A window's DEST changed between a write and a read of one local address
     - The two go to different destinations and have no order between them.
   * - Two reads of one semaphore
     - Served in request order. The first returns the old value and sets it, the second returns 1.
   * - Semaphore read and write
     - Served in request order. A write of 0 after a read releases it, and a read after it returns 0.
   * - Counter cleared while its event occurs
     - Free within one cycle of the clear's effect. The event is counted before the clear or after it.
   * - Full reorder buffer
     - With 64 reads in flight ARREADY is low. It can rise in the cycle after the R handshake of the oldest read's
       last beat.
   * - Full tracker
     - The port's ``req_ready`` is low for every kind of row, and the destination's records and reads wait in
       order at the top. Up to five of its reads wait in its bank (four in the read queue and one in the request
       register to the port). The next read to it waits at the fence stage, which every read passes in AR order,
       so every later read, to any destination, waits behind it until the tracker has an entry free again. Those
       later reads would return after it anyway, because R is in issue order. Writes to other destinations go on
       until the destination's bank is full, and then stop as under Zero credits. If every entry is held after
       timeouts, the link goes down.
   * - Zero credits
     - The port sends no flit while its link is up and its count is zero. The credit timeout then takes the link
       down, and the destination's queued work completes as at any link down. A read already accepted by the port
       may time out with SLVERR first (see Read timeout). With TIMEOUT zero the port waits forever, the bank fills,
       and writes to every destination stop, because they share one write pipeline.
   * - Timeout against a late response
     - At the port, a response completing in the same cycle as the timeout wins, and a later one is dropped as
       stale and frees the held entry. From the AXI4 side, a read whose response arrives close to its timeout
       returns either the data with OKAY or SLVERR with zero data. A response is never returned for another read.
   * - Link down with records and reads queued
     - Queued records are discarded and counted, although their writes already had OKAY. Queued reads and reads
       handed to the port complete with SLVERR in issue order. Writes in the port's transmit path are lost without
       a count.
   * - Reads handed to a port whose link goes down (design review, S2)
     - The port returns exactly len + 1 beats for each read, in order. A read whose data had not fully arrived
       returns error beats. One whose data had arrived returns it, or turns to error beats from some beat on (see
       Responses). This holds for a link reset too.
   * - Lost INIT or INIT_ACK (design review, S3)
     - The port repeats INIT with a new number (see Link up) until the INIT_ACK of its latest INIT arrives. An
       older INIT_ACK is dropped as stale, and credits that come before the matching INIT_ACK are ignored.
   * - Responses lost to CRC errors (design review, S4)
     - The read times out with SLVERR and its entry is held. The port sends SYNC, and the SYNC_ACK, which the remote
       sends after every earlier response, frees the entry. A lost SYNC or SYNC_ACK leads to a new SYNC (see SYNC).
       If all entries become held first, the link goes down.
   * - A request near a change of its destination's link state
     - A request whose handshake is more than 16 cycles after ``stat_link_up`` of its port changes follows the new
       state. One whose handshake is earlier may still be waiting for its destination check, and may be refused
       with SLVERR or carried (free). A write carried just before a link down is then discarded and counted.
       At the pins, the change of ``stat_link_up`` itself comes within the 16 cycles given in Link up.
   * - Any reset, alone or together
     - See Resets.

Throughput and latency
======================

The testbench measures the figures below in its workload run. They are goals of the design.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - figure
     - goal
     - measured as
   * - ``write_beats_per_kcycle``
     - 1000 or more
     - W beats accepted per 1000 core cycles, in a steady-state window of a phase of 4-beat writes and 4-beat
       reads to the eight destinations in turn, with BREADY and RREADY high
   * - ``read_beats_per_kcycle``
     - 1000 or more
     - R beats returned per 1000 core cycles, in the same window
   * - ``link_flits_per_kcycle``
     - 1000 or more
     - flits sent per 1000 link cycles, the lowest port over eight phases that each send writes to one
       destination only while its remote returns a credit every cycle

A beat that is next in issue order must reach R within 9 cycles. Take the cycle in which a beat leaves its port's
receive buffer as cycle 0, so that it is first valid at the port's ``rsp_*`` outputs in cycle 1. If every beat of
every earlier read has had its R handshake by cycle 0, and RREADY is high from cycle 0 on, RVALID must be high with
the beat in cycle 9 or earlier. The design holds itself to this rule with an assertion in ``rmg_rob``, which
requires RVALID within 8 cycles of the beat's handshake at the port.

At the pins, take a response whose last flit is on the link pins in link cycle t. If the responder has nothing
else to forward and ``rsp_ready`` is high, beat *b* of the read is valid on the port's ``rsp_*`` within 3 link
cycles and 6 + *b* core cycles after t. At the top, with the R handshake of every earlier beat done by then and
RREADY high from then on, beat *b* must be on R within 3 link cycles and 12 + *b* core cycles after t. The
testbench checks this bound on every such beat.

Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - interface
     - budget
     - counted from
   * - AXI4
     - 400 ps in and out
     - the mean arrival of ``clk_core`` at the registers of ``rmg_top`` itself
   * - register port
     - 450 ps in and out
     - the mean arrival of ``clk_core`` at the registers of ``rmg_top`` itself, with a 4-cycle path from ``reg_write``,
       ``reg_addr`` and ``reg_wdata``
   * - PHY of link N
     - 350 ps in and out
     - ``clk_lnkN`` at the pin, because the PHY abuts the partition and uses the clock that it sends

The mean for AXI4 and the register port is taken over every ``clk_core`` register of the top, not over the
interface registers alone, and leaves out the partitions' registers. The interface registers are kept within
44.4 ps of it (5% of the period).
