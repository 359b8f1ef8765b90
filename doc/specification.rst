========================
Iwerne-RMG specification
========================

Iwerne-RMG is the remote memory gateway of one DSP cluster. The cluster's AXI4 masters read and write eight peer
clusters and sockets through address windows, and each peer sits behind a link port of its own. The design is one
top, ``rmg_top``, with eight copies of one hardened partition, ``rmg_port``, built in ASAP7 at 1.125 GHz (SS,
0.63 V, 100 C). The top holds the AXI4 slave, the window table, the semaphores, the posted-write buffer and the
read reorder buffer, all on ``clk_core``. Each port packs requests into 64-bit flits, tracks its outstanding reads,
checks the link CRC, runs credit flow control and crosses to the clock of its PHY.

What is seen at the ports and registers, with every rule that the testbench checks, is specified in the interface
document. This document explains how the design meets it.

Data flow
=========

Writes
------

A write arrives on AW and W. AW goes through a skid buffer and the burst check, and then through the AW window
lookup, which gives its destination and remote address. W beats go to a W buffer, which can take 8 beats ahead of
their AW. All writes, good or bad, pass through one write pipeline in AW order.

A good write becomes a record in the posted-write bank of its destination. A record is one control row followed by
one data row per beat. Each row is 128 bits. The data rows are written as the beats arrive, through the SRAM's
bit mask (eight mask bits per strobe). The control row holds the WRITE header flit in its low half and the strobe
flit in its high half, so it is complete only after the last beat. At the last beat it enters a two-entry commit
queue in ``rmg_wbuf`` that all eight banks share. The head of the queue is written into the row reserved for it in
the first cycle in which its bank has no data row to write, and that write commits the record. One queue in AW
order keeps the commits in AW order. B responses are queued at commit and returned in AW order.

A bank takes a new record only while at least ten of its rows are free. A record needs at most five, and the room
flag is registered, so it can miss one reservation made in the cycle before.

A write's destination check is made at its first beat, and made again in every cycle in which the write waits for
room in a full bank. A write that waits on a full bank whose link goes down therefore completes with SLVERR. A bad
write (unsupported burst, no window, or link down) reserves no row. It drains its W beats to WLAST and passes
through the commit queue in its turn, so B order is kept.

Each bank drains its records to its port in commit order, one row per cycle, reading the control row first. The
port zeroes unstrobed bytes and sends the header, the strobe flit and two flits per beat.

Reads
-----

A read arrives on AR, goes through a skid buffer and takes a reorder-buffer tag in its AR handshake cycle. Tags are
taken and freed in order, so the allocator is a pointer, and ARREADY falls while all 64 are in use. The AR window
lookup then gives the read's destination. A bad read goes straight to the reorder buffer's error port, which
returns AxLEN + 1 error beats in the read's turn without storing data.

A good read then passes its fence stage (see Ordering) and enters the read queue of its destination's bank. The
drain sends it to the port as one read row when the destination's sent count has reached the read's fence. The
port gives the read a tracker entry and sends a READ header with the entry number and its generation. The remote's
READ_RSP lands in the entry's slot of the receive buffer on the link clock. When the response is complete, a flag
crosses to the core clock, and the responder forwards the entry's beats in this port's issue order, one beat a
cycle, through the port's output register. Each port's beats enter a lane of the reorder buffer and are written
into its SRAMs. A fetch cursor walks the tags in issue order, reads each beat as soon as it is stored, and passes
it through a two-beat skid buffer into the R register. The retire pointer moves on the R handshake of each read's
last beat.

Ordering
--------

The interface document states the rule (section Order at the remote). With N = 1, a read is ordered
behind every write to its destination that was accepted in a cycle before the read's AR handshake cycle. We
implement it with three counts.

* A global count of accepted writes (8 bits) is incremented when a write is accepted. The value registered before
  the AR handshake cycle is sampled with the read, so writes accepted in that cycle are not included.
* A global count of committed writes (8 bits) is incremented at each commit, good or bad, in AW order.
* Each destination keeps a count of records committed and a count of records sent.

A read waits at its fence stage until the global committed count has reached its sample. At that point every write
that must precede it has committed, and the read takes its destination's committed count as its fence. It leaves
for the port when the destination's sent count reaches the fence. Because the port and the remote keep order, the
write is performed before the read.

The wait on the global count is what makes the rule hold when an earlier write is stuck before commit behind a full
bank (design review, S1). Without it the read would take the destination's committed count too early and
pass the write. The fence stage is in order, so later reads wait behind the stuck one.

The counts are compared modulo 256, which gives the right answer only while the two counts differ by less than
128. In a bank this always holds. A bank holds fewer than 64 records, the drain takes a read ahead of the next record
once its fence is met, and a link down sets the sent count to the committed count, so a bank's sent count and the
fences of its queued reads stay within 64 of each other however long a read waits.

The global counts need more care, because a read can wait in the AR queue for any length of time while writes to
other destinations commit (for example behind a read to a destination whose read queue is full). When a read is
queued its sample and the committed count differ by less than 64, since the write pipeline holds fewer than 64
accepted writes that have not committed. So each AR queue slot keeps its read's sample and a fence flag, compares
the two counts in every cycle from the push, and sets the flag in the cycle in which the committed count reaches
the sample. The count moves one step at a time, so it cannot pass the sample unseen, and the flag stays set until
the read leaves. The fence stage reads the flag of the head slot.

Link down at the top
--------------------

When a port's ``stat_link_up`` falls, the top discards every record in that destination's bank and counts each in
``DISCARDS_p``. It does so only at a record boundary. A record whose control row is already in the bank's request
register finishes to the port, which drops it without a count because its link is down. The bank then sets the
destination's sent count to its committed count, so every read in the destination's read queue passes its fence
at once and completes with SLVERR in its turn. Requests that reach the destination check while the link is down
complete with SLVERR, and so does a write that is waiting there for room. One dead link therefore never stops the
others.

Top units
=========

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - unit
     - module
     - function
   * - AXI4 slave
     - ``rmg_axi_slave``, ``rmg_axi_fifo``
     - AW, W, AR and B channels: input registers, burst checks, W buffer of 8 beats, AW and AR queues (the AW queue's
       head is a register of its own, and the head of the AR queue is the fence stage), the global accepted and
       committed counts, a fence flag for each AR queue slot, B queue
   * - window table
     - ``rmg_window``
     - 16 entries, one two-stage lookup for AW and one for AR, register write and read port
   * - posted-write buffer
     - ``rmg_wbuf``
     - write pipeline in AW order, the shared two-entry commit queue, the fence stage's decision, error completions,
       discard pulses
   * - bank
     - ``rmg_wbuf_bank``
     - one per destination, two SRAMs, record pointers and room flag, read queue of four reads, committed and sent
       counts, drain to the port's ``req_*``
   * - reorder buffer
     - ``rmg_rob``, ``rmg_rob_lane``, ``rmg_rob_arbiter``
     - tag allocator, per-tag table, a lane per port, two SRAM pairs with one write arbiter each, fetch cursor, skid
       buffer and R register, retire pointer, error completions
   * - registers
     - ``rmg_regs``
     - request and acknowledge decode, ID, TIMEOUT, LINK_UP, counters, window writes
   * - semaphores
     - ``rmg_semaphores``
     - 32 test-and-set bits
   * - wrappers
     - ``rmg_sram_2p_128x64``, ``rmg_clock_gate``, ``rmg_sync``, ``rmg_reset_sync``
     - the only modules that instance PDK cells or macros

The window lookup's first stage compares ``addr[39:12]`` with the base and limit of every enabled entry and keeps
the lowest match, which takes 64 comparators for the two lookups. Its second stage keeps the selected entry's
destination and its offset (translation minus base), so the final add, made on the way into the AW or AR queue, has
two inputs.

The tag allocator and the retire pointer are one-cycle loops on AXI inputs that arrive 400 ps into the cycle
(ARVALID and RREADY). Their logic is kept shallow, and both are in the skew schedule. RREADY reaches only the R
register's enables, the skid pointers, the count of pending beats, the retire pointer and the full flag. The fetch
cursor issues an SRAM read while fewer than three beats are pending, counted without this cycle's RREADY, so the
late input never reaches the SRAM read.

Each reorder-buffer SRAM pair has one write port. The arbiter of a pair grants first the beat whose tag the fetch
cursor is waiting for, which is the retire pointer's tag whenever a beat is next in issue order, and round-robins
the rest. Each port forwards its reads in its own issue order, so a beat of the read at the retire pointer never
waits behind another beat of its port.

The lane of each port has two transport registers and a two-entry queue, and the second transport register is a
third place that holds its beat while the queue is full. ``rsp_ready`` is a register of the lane, because the port
is far across the die. It is raised only when the three places leave room for every beat that has already passed
the handshake, including the one in this cycle. A stream granted straight from the second transport register keeps
``rsp_ready`` high.

Port units
==========

.. list-table::
   :header-rows: 1
   :widths: 18 24 10 48

   * - unit
     - module
     - domain
     - function
   * - packer
     - ``rmg_port_tx_pack``
     - core
     - request rows to flits, strobe zeroing, tracker allocation for reads, SYNC between records
   * - tracker
     - ``rmg_port_tracker``
     - core
     - TRACKER_DEPTH entries of tag, len, generation, state and timeout age
   * - transmit FIFO
     - ``rmg_port_tx_fifo``
     - both
     - 16 flits, Gray-coded pointers
   * - transmitter
     - ``rmg_port_tx_link``
     - link
     - credit counter and credit timeout, INIT, SYNC number and SYNC retry, CRC-16 (``rmg_port_crc``), PHY output
       registers
   * - receiver
     - ``rmg_port_rx_link``
     - link
     - PHY input registers, CRC check, framing on sop, entry and generation check, beat assembly
   * - receive buffer
     - ``rmg_port_rx_buffer``
     - both
     - TRACKER_DEPTH entries of four 128-bit beats with status, written on the link clock and read on the core clock
   * - responder
     - ``rmg_port_rsp``
     - core
     - forwards completed entries in issue order, frees entries, output register
   * - link control
     - ``rmg_port_link_ctrl``
     - both
     - reset crossing, link-up state, INIT number, SYNC handshake, event counts to the core, flush of both sides

Every outstanding read owns a receive-buffer entry, so the remote never needs credit to answer and the response path
cannot block the request path. Credits therefore run in the request direction only.

A completed entry crosses to the core clock as a flag through a two-flop synchronizer. Its data and the response's
generation are held until the core side frees the entry, so the data crossing is qualified by the flag. The transmit
FIFO crosses the other way with Gray-coded pointers. The link control carries single levels through two-flop
synchronizers. These are the reset notices and their replies, link up, the tracker's link-down and SYNC requests, and
the SYNC done level. The CRC and stale events cross as 3-bit Gray counts. ``cfg_timeout`` reaches the link side
without a handshake, because it is quasi-static. Every crossing is bounded by a maximum delay of one core period,
ignoring clock latency, with its hold check removed. The top's SDC does the same for every path between ``clk_core``
and each link clock, because the ports' timing models show ``cfg_timeout`` into the link side as such a path (top-01
failed by up to 594 ps without it).

The link state machine is described in the interface document (sections Link up, Link down, Read timeout and SYNC).
Read timeouts are counted on the core clock by a prescaler of 16 and an age per entry. A read that times out is
completed with an error in its turn. If its READ had entered the transmit FIFO, its entry is then held until its
late response is dropped, a SYNC_ACK frees it or the link goes down. The generation check stops a late response from
completing a later read of the same entry (design review, R1), and the held state stops the generation from wrapping
under repeated timeouts.

One TIMEOUT value sets both timeouts, but the read timeout counts core cycles in the tracker and the credit timeout
counts link cycles in the transmitter. The core clock is the faster, so a read whose READ waits in the transmit FIFO
behind withheld credits can time out with SLVERR before the credit timeout takes the link down.

The tracker asks for SYNC, and the packer puts the SYNC header into the transmit FIFO between records, behind every
READ queued before it. The held entries that SYNC covers are marked when it is queued. A SYNC whose SYNC_ACK does
not come within 2048 link cycles is sent again by the transmitter, with a new number, between two messages. The
retry may pass messages that are still queued, which is safe because every READ of a marked entry left ahead of the
first SYNC.

At a link down the tracker completes with an error every read whose response has not completed on the core side.
A read whose completion flag had already crossed keeps its data and is returned with it, and its beats do not turn
to errors while they are forwarded.

Memories
========

All 20 SRAMs are the PDK's ``fakeregfile_128x64`` behind ``rmg_sram_2p_128x64``. The macro has one read port and
one write port, 128 rows of 64 bits, a bit write mask and both ports on ``clk_core``. It measures 8.36 by 33.6 um,
with every signal pin on M4 at its left edge. The PDK gives it a typical timing view only (218 ps from clock to
read data), so sign-off derates it by 10%, and every figure in this document that rests on it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - memory
     - SRAMs
     - organization
   * - posted-write bank, one per destination
     - 16
     - two SRAMs side by side, 128 rows of 128 bits, 24 to 60 records
   * - reorder buffer
     - 4
     - two pairs of 128 rows of 128 bits. Tag bit 0 selects the pair, and the row is ``{tag[5:1], beat[1:0]}``.

The controllers never read a row in the cycle in which it is written. The simulation model flags such a read,
because the macro's behavior there is not defined. The wrapper holds both enables off while ``scan_en`` is high.

The PDK ships no usable simulation model of the macro, so the project keeps its own, with the macro's pin names.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 14 16 16

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - insertion delay
     - skew
   * - ``clk_core``
     - cluster clock spine, at the southwest corner of the top
     - 888.8 ps
     - 27 / 8 ps
     - 600 ps to any sink, partitions included
     - 100 ps at partition port registers
   * - ``clk_lnk0`` to ``clk_lnk7`` (``clk_lnk`` in the partition)
     - the port's PHY
     - 1000 ps
     - 30 / 8 ps
     - 350 ps
     - 80 ps

The link clocks are asynchronous to ``clk_core`` and to each other. In shift mode every clock pin is driven at
100 MHz by the test controller. There is no separate scan clock and no clock multiplexer.

Resets
======

``rst_core_n`` and each ``rst_lnkN_n`` are asynchronous pins. Each is synchronized by two flops on its own clock
and then used synchronously, because every flop is a mux-D scan flop without an asynchronous reset. The top passes
its synchronized core reset to each port's ``rst_core_n`` through one register. Data-path flops have no reset.

A reset of one domain is carried into the other side of every crossing of the port. Each side holds its part of the
crossings in reset until it has seen the other side enter reset and then leave it. This stops the case in which
one side of the transmit FIFO restarts from zero while the other still reads the old pointer (design review, R3).
The tracker and the responder are not part of a crossing, so during a link reset they keep returning error beats
for the reads that the port holds (design review, S2).

The INIT and SYNC sequence counts have no reset and go on across resets. An INIT_ACK may still be on its way from
before a reset, and if the count restarted, the first INIT after the reset could reuse that INIT_ACK's number. The
link would then come up on the old INIT_ACK and count the remote's credits twice. The SYNC count follows the same
rule for SYNC_ACK. A flop without reset is enough, because each count only has to go on from wherever it stands. A
reset that clears an INIT before it reaches the pins gives its number back, so the INIT numbers on the link stay
consecutive. The SYNC count gives no number back, so its numbers on the link can skip one at a reset. That is
safe, because no SYNC_ACK can carry the number of a SYNC that never reached the pins.

In four-state simulation the counts start unknown, so the first INIT's number, data and CRC are unknown. These are
data outputs, and ``lnkN_tx_valid`` and ``lnkN_tx_sop`` are known. The four-state port testbench gives both counts a
value during reset, because an unknown number would leave the INIT_ACK match unknown and the link down.

Minimum lengths
---------------

A reset must last long enough for the reset notice to cross to the other side of each crossing and for that side's
reply to come back while the first side is still in reset. Otherwise the release handshake could see a stale
reply. The pin's own synchronizer delays both edges alike, so only its one-cycle sampling uncertainty counts.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - step, for ``rst_core_n``
     - ``clk_core`` cycles
     - link cycles
   * - sampling uncertainty of the asynchronous pin
     - 1
     -
   * - register from the top to the port
     - 1
     -
   * - notice to the link side, sampling and two synchronizer flops
     -
     - 3
   * - link-side reset register
     -
     - 1
   * - reply to the core side, sampling and two synchronizer flops
     - 3
     -
   * - core side acts on the reply
     - 1
     -
   * - total
     - 6
     - 4

This comes to 6 x 888.8 + 4 x 1000 = 9.3 ns. For ``rst_lnkN_n`` the same steps apply with the domains exchanged:
pin sampling, the reply back and the action take 5 link cycles, and the notice and its register 4 core cycles,
which is 8.6 ns. We set both minimums to 16 cycles of each clock, 16 ns at the nominal periods. The margin of about
70% covers a PHY clock that runs slow and later changes to the crossing logic.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - reset
     - minimum length
     - at the nominal periods
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles and 16 cycles of every link clock
     - 16 ns
   * - ``rst_lnkN_n``
     - 16 ``clk_lnkN`` cycles and 16 ``clk_core`` cycles
     - 16 ns

After ``rst_core_n`` rises, the synchronizer takes 2 to 3 cycles and the ready registers one more, so the AXI4
ready signals and the register port come up within 5 cycles. The interface promises 8. The links come up later,
after their INIT handshakes, and the interface document says what each port does meanwhile (section Resets).

The AXI4 and register masters are reset with ``rst_core_n``. Requests in flight at a core reset are lost, and so are
posted writes that are still in a bank.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - mode
     - ``scan_en``, ``test_mode``
     - clocks
   * - ``func``
     - low, low
     - ``clk_core`` at 888.8 ps and each link clock at 1000 ps
   * - ``shift``
     - high, high
     - every clock pin at 100 MHz from the test controller

``test_mode`` drives the test enable of every clock gate, so every flop shifts. ``scan_en`` holds the SRAM enables
off. Each chain stays within one clock domain and one level, so no chain needs a lockup latch. The top has four
``clk_core`` chains, and each port has two ``clk_core`` chains and four ``clk_lnk`` chains, 52 chains in all (the
interface document, section Modes and scan). In the RTL the outputs of chains that do not exist yet are tied low,
and the flow stitches the chains after placement. At synthesis the top has about 15,500 flops (top-03) and each
port about 8,100 (port-07), of which about 5,900 are on the link clock. The top's chains are therefore about 3,900
flops long, and a port's about 1,100 on the core clock and 1,500 on the link clock.

Floorplan
=========

Outlines
--------

Each level's outline is derived from its measured cell area after placement and repair, at 58% utilization for a
port and 52% for the top, with aspect ratios of 2:1 and 3:1. The top grows with the ports. Until the first
placement the outlines come from the estimates below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - port, TRACKER_DEPTH 16 (estimate)
     - instances
     - area
   * - scan flops (SDFHx1, 0.3645 um\ :sup:`2`)
     - 10,400
     - 3,790 um\ :sup:`2`
   * - logic, mostly the receive buffer's read multiplexer
     - 6,600
     - 600 um\ :sup:`2`
   * - buffers after repair
     - 3,000
     - 210 um\ :sup:`2`
   * - total
     - 20,000
     - 4,600 um\ :sup:`2`

At 58% this needs 7,930 um\ :sup:`2`, which at 2:1 is about 126 by 63 um. We plan 125 by 62 um until a measured area
replaces the estimate.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - top (estimate)
     - area
   * - eight ports of 125 by 62 um
     - 62,000 um\ :sup:`2`
   * - 20 SRAMs of 8.36 by 33.6 um
     - 5,620 um\ :sup:`2`
   * - top cells, 17,000 instances with 9,300 flops
     - 4,000 um\ :sup:`2`
   * - total placed area
     - 71,620 um\ :sup:`2`

At 52% this needs 137,700 um\ :sup:`2`, which at 3:1 is about 643 by 214 um. The plan is 640 by 213 um.

The placed runs have replaced both estimates. A port at TRACKER_DEPTH 10 grows by 17% from synthesis through
placement and repair (4,255 against 3,647 um\ :sup:`2`), and its die is 124.0 by 62.6 um, placed at 58.5%
(port-03 to port-07). The top's own cells grew by 25% (8,966 to 11,215 um\ :sup:`2` in top-01), almost three times
the 4,000 um\ :sup:`2` planned (see Instance counts). Its core is 671.8 by 224.1 um, placed at 52.1% (top-02 and
top-03), so it is 32 um longer and 11 um taller than planned.

Where 58% and 52% come from
---------------------------

For a port, 58% is the measured placement density that leaves room for what comes after it. Clock tree buffers and
hold buffers add up to about 10% of the cell area after the measurement, which brings the port to about 64% at
sign-off. The port routes on M2 to M6 only, and most of its area is a flop array with 128-bit buses. We take about
65% as the highest final density at which such a block routes without detours on five layers, and 58% keeps it
there. The first review of the plan found that sizing the outline at synthesis instead ended at 63 to 72% after
routing, which is why the measurement is taken after repair (design review, R10).

For the top, 52% is what its arrangement gives once the ports and SRAMs are placed, because most of its area is
hard blocks with fixed shapes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - dimension
     - how it is set
   * - length, 640 um
     - west strip of 105 um, four ports of 125 um, three channels of 10 um and 5 um at the east end
   * - height, 213 um
     - two rows of ports of 62 um and a center band of 89 um
   * - center band, 89 um
     - two rows of bank SRAMs of 33.6 um with a 2 um halo on each side (75 um), and a 14 um corridor between them for
       the response buses that run west to the reorder buffer
   * - west strip, 105 um
     - the west-edge pins (about 630), the AXI4 slave, the register port, the window table, the reorder-buffer
       control, the four reorder-buffer SRAMs and the clock entry

The response buses set the band. Eight buses of about 140 bits run from the ports to the west end, 1,120 wires of
up to 600 um. Over the SRAMs only M5 to M7 are free, and M6 is the only horizontal layer among them, so the corridor
between the SRAM rows carries the rest on M2, M4 and M6.

Placement and pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - placement
   * - ports P0 to P3
     - west to east along the south edge, orientation R0, with 10 um channels (at most 12 um)
   * - ports P4 to P7
     - west to east along the north edge, orientation MX, with 10 um channels
   * - port pins
     - PHY pins and ``clk_lnk`` on the outer long edge, core pins and ``clk_core`` on the inner one, with transmit
       and receive pins, and request and response pins, interleaved bit by bit
   * - top link pins
     - on the die edge straight in front of the port pins that they feed
   * - AXI4, register port, the top's own scan chains, resets and ``clk_core``
     - west edge, with ``clk_core`` at the southwest corner
   * - scan pins of a port's chains
     - on the die edge at the mouth of the channel west of that port (for P0 and P4, the same width of the west
       strip), so that the chain ends do not cross the die in functional mode. The wires run up the channel and
       along the port's inner edge, since the global router leaves no track over a partition while M7 is the top's
       highest routing layer.
   * - bank d
     - its two SRAMs in the center band at the middle of port d's inner edge, facing each other across the bank's
       logic. The pins are on the macro's left edge, so the western SRAM of each pair is mirrored. Every SRAM
       stands where its signal pins are on M4 and M5 tracks, which the detailed router needs to reach them.
   * - reorder buffer
     - its four SRAMs at the west end of the band, pins toward the west strip and the R register

The channels carry little, because every signal of a port leaves through its inner or outer edge. They carry the
scan wires of the port to their east and the M7 power straps, and they hold the partition halos and the top's taps.

Inside a port, the link and core domains meet along a north-south line and not in bands from the outer edge to the
inner one. The receive buffer's 40-to-1 read multiplexer ties it to the response register more strongly than any
pin pulls it, so timing-driven placement puts the buffer in one half of the port and the core logic in the other
(port-04 and port-06). Registers seeded in bands moved back to the same halves (port-05), and the placer ignores
inclusive regions, so bands would need hard fences. Every link pin still lands on the PHY edge, and both crossings
stay short (run record Clock domains in the placed port).

Routing layers
--------------

The ports route M1 to M6 and have their power pins on M6. The top routes M1 to M7, and uses M7 over the ports.
M8 and M9 carry power only.

Clock trees
===========

The ``clk_core`` distribution of the top is designed, not left to the tree builder (flow/backend/cts_top.tcl).

The trunk is one line of BUFx12f repeaters, evenly spaced at most 120 um apart, from the pin at the southwest
corner up the west strip to the center line of the band and east along it to the last column of partitions. The
trunk drives only its next repeater and, where anything hangs on a node, branch buffers beside the node. On
estimated parasitics a stage takes 0.38 to 0.45 ps/um at SS, so the far column is reached about 330 ps after the
pin.

Each partition's ``clk_core`` pin has a buffer of its own beside the pin, fed from a branch of the trunk node
nearest its column. The partitions' registers sit further inside by the clock-tree paths of the port's slow view,
and the stage balances on the middle of the shortest and the longest. Delay buffers ahead of the pin buffers bring
the four columns together. A branch buffer takes at most four loads.

The top's registers fall into regions 74 um wide, south and north of the band's center line. Each clock gate is
copied so that every copy drives one leaf cluster of at most 16 registers within 20 um, with no buffer after it.
In each region the free registers and the gates have trees of their own, built by the tree builder from a tap on
the nearest branch. The two trees of a region, and all regions, are brought to one latency by delay buffers at
their taps, so that gated and free registers land together and no register carries padding below its tap. The
regions stand 44 ps ahead of the partitions' registers (``CTS_PORT_LAG``), which is meant to keep the skew at
the partitions' port registers within 100 ps. The own check on top-17 still reads 124.6 to 153.7 ps there, a miss
at every port, and section Skew at the partitions' port registers below takes it apart.

The scheduled late registers are delayed behind their leaf buffers in whole steps of one BUFx4f (about 16 ps at
SS), toward their lag plus the 8 ps that routing took off it on earlier runs (``CTS_LATE_ROUTE_LOSS``), and their
latency stops at 585 ps so that they stay under the 600 ps limit. The last two steps then take the
threshold-voltage flavours (L, R or SL) that land the group nearest its target, since the flavours share one
layout and move a step by a few ps. The ECO measures the group again on the extracted wires and changes the
flavour of one step at a time until the lag is within 4 ps of the schedule or the latest register would pass
595 ps. Before these trims a whole step was the only move, and top-22's late registers stopped 28 to 34 ps short.

Each bank's two SRAMs, and each pair of the reorder buffer, take their read clocks (``rclk``) and write clocks
(``wclk``) from two taps of their own on the trunk, each with one buffer beside the macros. The reorder buffer's
read clocks lead the registers' mean by the skew schedule's 100 ps, because its read data must reach the R register
in the west strip in the same cycle. The banks' read clocks sit at the mean. A bank's read data stops at its own
request register beside the macros, and the partition's ``req_ready`` reaches the read enable within the cycle, so
a lead there only set the early end of the skew at the partition's port registers. The write clocks sit at the
mean, because their data, mask, address and enable come from the write buffer's row register and the commit queue
across the band, and an early write clock would take its lead straight off those paths.

Every step that times the tree legalizes the new buffers first, since the legalizer moves them by up to tens of
um in the crowded band. The stage writes the latency of every group against the registers' mean, and the clock
cells on a register's path, to its report (``7_cts_groups.txt``). The figures of each version of the tree are in
the run record clk_core distribution, top.

Inside each port the ``clk_core`` tree is built by hand in three levels (flow/backend/cts.tcl). Root buffers
(BUFx24) stand at the pin, and each drives branch buffers (BUFx24) only. A branch drives the leaves of one area,
each a BUFx16f for up to 32 free registers or a copy of a clock gate (ICGx8DC) for up to 17 of its registers,
every leaf within 30 um. The transmit FIFO's 16 gates become 64 in this way. Every register is three
clock cells from the pin, and gated and free registers land together.

Each link clock enters its port on the outer edge and has its own tree, within 350 ps of insertion and 80 ps of
skew. The tree builder makes it, after the receive buffer's 40 entry gates are set on a grid at the center of their
registers. An entry's registers lie along every bit column of the buffer, so each entry's tree spans the whole
buffer, and trees that start from one spot crowd the clock layers there. The port's clock nets are routed without
the builder's double-spacing rule for the same reason.

Skew at the partitions' port registers
--------------------------------------

The 100 ps limit on skew at the partitions' port registers is judged at the top, flat, over every register on
either side of a partition's ``req_*``, ``rsp_*``, ``cfg_*``, ``stat_*`` and ``rst_core_n`` pins, the SRAMs
whose pins those reach within the cycle included. The own clock check names the earliest and latest register
of each port. On the tree of top-23 (run record Release 1.1 preparation) the ends were these:

* the early end at every port was its bank's SRAM read clock. ``req_ready`` reaches the bank's read enable within
  the cycle, and the schedule led the banks' read clocks by 100 ps. Their read data stops at the bank's own
  request register beside the macros, so the banks' read clocks now sit at the registers' mean and only the
  reorder buffer's lead;
* the late end was the register block's ``cfg_timeout`` and status counters in the west strip, one set for all
  eight ports;
* inside a partition its port registers spread about 32 ps, because ``rst_core_n`` and ``req_valid`` reach
  registers across the whole partition.

With the banks' read clocks at the mean, top-23 at global route reads 60.1 to 74.5 ps at the eight ports, and the
ends are the bank's request registers and the partition's own registers. The routed figure comes from the release
1.1 run.

Clock-path transition
---------------------

Both modes' SDCs of each level limit the transition at every pin of the clock trees with ``set_max_transition
-clock_path``: 140 ps in the port and 150 ps at the top, for every clock. The pins are buffer and inverter inputs
and outputs, clock-gate and multiplexer pins, and the clock pins of registers and SRAMs. The trees' stages are sized
to meet the limit at SS, where the kit's cells are slowest, as derived below. Sign-off's clock check judges
clock-pin slew at TT against 60 ps, and the installed OpenSTA leaves a ``-clock_path`` limit out of its own slew
report (tried with ``sta`` 3.1.0 on the clock-slew check's small test netlist, where a clock-network pin kept
Liberty's 320 ps under a clock-path limit of 60 ps). So our own clock-slew check reads every clock-network pin on
the final layout at each corner and mode, and fails where a pin is over, where a clock has no limit and where an SDC
sets none. At the top it reads the partitions' pins too, against the top's limit.

Each limit is half again the slowest stage that the trees' design allows at SS, rounded up to 10 ps. We estimate a
stage's far pin as ``s = sqrt(s_d² + (2.2 τ)²)``. Here ``s_d`` is the driver's output transition from the kit's SS
table at the stage's whole load, with 40 ps at its input, and ``τ = R_w (C_w / 2 + C_L)`` is the wire's Elmore delay
with the platform's layer figures (M4 20.3 ohm/um and 0.189 fF/um, M5 19.3 ohm/um and 0.172 fF/um). Vertical clock
wires run on M5, which is more resistive than M6, so we take M5 where a stage may run north and south.

.. list-table::
   :header-rows: 1
   :widths: 8 22 16 26 14 7 7

   * - level
     - stage
     - driver
     - wire
     - load
     - ``s_d``
     - ``s``
   * - top
     - inner net of the tree builder, up to about 90 um (flow/backend/cts_top.tcl moves registers off such nets)
     - BUFx4f, the weakest of the builder's buffers
     - 90 um of M5, 1.74 kohm and 15.4 fF (``τ`` 29.0 ps)
     - four BUFx12f inputs, 9.0 fF
     - 75.5 ps
     - 99 ps
   * - top
     - trunk repeater on the west leg
     - BUFx12f
     - 108 um of M5, 2.08 kohm and 18.5 fF (``τ`` 25.5 ps)
     - the next repeater at the far end, the node's branch buffers and read-clock taps beside the driver, 13.6 fF
     - 40.3 ps
     - 69 ps
   * - top
     - SRAM clock buffer
     - BUFx12f
     - about 30 um of M5
     - two SRAM clock pins of 25 fF
     - 64 ps
     - 66 ps
   * - port
     - gate branch
     - BUFx24
     - 35 um of M5 to the gates' centroid, since the branch buffer stands halfway toward the root, and 40 um of M4
       among the gates (``τ`` 37.9 ps)
     - six ICGx8DC clock pins, 34.1 fF
     - 40.3 ps
     - 93 ps
   * - port
     - root
     - BUFx24
     - about 140 um of M4 and M5 (``τ`` 13.9 ps)
     - up to eight branch buffers, 18.1 fF
     - 38.2 ps
     - 49 ps

The worst stage is the builder's inner net at the top (99 ps) and a gate branch in the port (93 ps), which gives
150 ps and 140 ps. The margin covers routed wires that are longer than their estimate, extraction that differs
from the platform's layer figures, and the estimate itself. For example, clock-pin slew rose by 17% from tree-16's
estimate to tree-17's global route (58.1 to 67.9 ps, run record clk_core distribution, top), and the estimate above
reads 25 ps over the 67.4 ps that port-tree-01 measured at the port's gate pins on estimated parasitics. The trees
as designed since tree-15 have read at most 87.0 ps at SS on estimates, at a register that the tree builder had
hung on an inner net, and 58.2 ps at the top's registers after routing (top-15). Only register clock pins were
measured on a routed layout before. On the routed port of backend-07 the check reads at most 95.1 ps (a link leaf
buffer's input at SS) and 74.6 ps on ``clk_core`` against 140 ps, at every corner and mode; the routed top is not
measured yet.

Skew schedule
-------------

These groups borrow time through planned clock latency offsets. Every offset is at most 150 ps, and each achieved
latency must lie within 25 ps of its schedule at SS. Registers moved off the mean that sit on port paths are listed
as timing offsets in the level's sign-off configuration, which holds the final values.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - group
     - direction
     - planned
     - reason
   * - reorder-buffer SRAM read clock pins (``rclk``)
     - early
     - 100 ps
     - The read takes 240 ps (218 ps typical, derated by 10%, an estimate), and the data must reach the R register
       in the west strip in the same cycle. The banks' read clocks and every write clock (``wclk``) are not in the
       schedule and sit at the registers' mean.
   * - tag allocator registers
     - late
     - 100 ps
     - ARVALID arrives 400 ps into the cycle and must step the allocation pointer and decide ARREADY for the next
       cycle. The tag table is written a cycle later from registers, which keeps the late input off its 64 rows.
   * - retire pointer registers
     - late
     - 100 ps
     - RREADY arrives 400 ps into the cycle and must step the retire pointer and the full flag. It also enables the
       R register, the skid pointers and the pending count, but never reaches the SRAM read (see Top units).

The cost falls on the paths next to these groups. The SRAM read inputs (the fetch cursor's read enable and address,
and the read queues' words) lose 100 ps to the early read clock pins. The write inputs lose nothing, since the write
clock pins sit at the mean. The allocation pointer's paths to the tag table and the AR path lose 100 ps and keep
about 690 ps. The retire pointer feeds only itself and the full flag, which sits with the allocation pointer in a
late group, so its paths lose nothing. The late groups need about 100 ps more hold delay on their input paths from
ARVALID and RREADY, and that delay counts in the hold-buffer share.

Power grid
==========

The top is fed by flip-chip bumps on a pitch of 50 um for each rail. VDD and VSS bumps each lie on a 50 um square
grid, offset from each other by half a pitch in both directions, which gives about 52 bumps per rail over 640 by
213 um. A bump is taken as 16 um across and lands on a group of five M9 straps of its rail. The power analysis uses
the bumps as its sources on M9, at points 4 um apart on each strap of the group under the bump.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - layer
     - use
   * - M9
     - vertical groups of five 1.6 um straps on a 4 um pitch, one group of each rail under each column of its bumps
   * - M8
     - horizontal 1.6 um straps of both rails alternating, each rail on a 10 um pitch
   * - M7
     - top straps, vertical, joining the ports' M6 pins and the top's own grid
   * - M6, M5
     - port grid with its pins on M6, and the top's grid over its own cells and the SRAMs' M4 pins
   * - M2, M1
     - rails along the standard-cell rows

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add. The top gets 2.0%
(12.6 mV at 0.63 V) from the bumps to the port pins and its own cells, and each port gets 1.0% (6.3 mV) from its
pins to its cells. The analysis assumes 4 mW for each SRAM, 80 mW in all.

Sizes and margins
=================

PHY timing
----------

The PHY budget is 350 ps both ways, counted from the link clock at the pin. An output therefore has 1000 - 350 - 30
= 620 ps from the clock edge at the pin to reach its pin. It uses about 350 ps of clock insertion, 95 ps from clock
to output and 40 ps to the pin, 485 ps in all, which leaves 135 ps.

The inputs have the opposite problem. The PHY may change an input at the clock edge at the pin (a minimum input
delay of zero), while the capturing register's clock arrives 350 ps later. Each of the 83 receive and credit inputs
of a port needs about 380 ps of added delay at SS and about 220 ps at FF, which is six or seven HB4xp67 hold buffers
(70 ps at SS, 35 ps at FF). That is about 580 buffers and 60 um\ :sup:`2` per port, under 2% of the port's cell
area, well inside the 10% hold-buffer share. Setup on these inputs keeps about 500 ps after the added delay, so it
costs nothing else.

The partition carries these hold buffers itself, so at the top the PHY inputs run from the die edge straight into
the partition's pins with no buffer of the top's. The top's link scan inputs are different: they come from the west
edge and the top must delay them. The partition's views hold no on-chip variation on its own link tree (about
250 ps), which flat timing derates by 5%, so the flow adds a 30 ps hold uncertainty on the partitions' ``clk_lnk``
pins in repair and in the ECO, and the SDCs keep the specification's minimum input delay of 0 ps. The PHY input
nets are kept out of that repair.

The AXI4 and register port budgets count from the mean clock arrival at the top's own registers, because the cluster's
masters sit on the same balanced spine. Counted from the pin they could not be met (design review, R9).

Read latency
------------

A beat that is next in issue order must reach R within 9 cycles of leaving its port's receive buffer (interface,
section Throughput and latency). Such a beat meets no wait on the way, because its lane holds no earlier beat, the
arbiter grants its tag first, and nothing is pending on the read side. Counting the cycle in which it leaves the
receive buffer as cycle 0, it takes these stages.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - cycle
   * - port output register, port handshake
     - 1
   * - first transport register of the lane
     - 2
   * - second transport register, granted from there
     - 3
   * - pair write register drives the SRAM write, beat marked stored
     - 4
   * - fetch cursor sees the beat stored and enables the SRAM read
     - 5
   * - SRAM read data, loaded into the R register
     - 6
   * - RVALID
     - 7

RVALID comes 6 cycles after the port handshake and 7 after the receive buffer, two inside the limit. The following
beats of the read come one a cycle behind it. An assertion in ``rmg_rob`` holds RVALID to at most 8 cycles after the
port handshake for every such beat, which is the limit less the port output register. The testbench cannot see a
beat leave the receive buffer, so the interface document also bounds the port's receive path, at 3 link cycles and
6 core cycles from the last flit of a response to its first beat at ``rsp_*``. The 3 link cycles take the flit
through the input, CRC and beat registers into the buffer, and the 6 core cycles cover the completion flag's
synchronizer, the tracker's completion check and the output register. The count holds only because the arbiter
grants the awaited tag first and each port forwards in its own issue order. With plain round robin, four ports
completing tags of one SRAM pair together put the oldest read's last beat 13 to 18 cycles out (design review, R5).

Tracker depth
-------------

TRACKER_DEPTH is the number of reads that one port can have in flight, and so the number of reads it can carry
per round trip. A 4-beat READ_RSP is 9 flits, so one link can return at most one such read per 9 ns. Its response
direction stays busy while the round trip is below TRACKER_DEPTH x 9 ns.

The depth is a parameter of ``rmg_port`` with no override at its instances, set to the legal value (8 to 24) whose
port comes nearest 20,000 cells at synthesis. The table gives the second round of the depth study (run record Port
size and TRACKER_DEPTH), in Yosys cells after mapping with buffers and ties.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - TRACKER_DEPTH
     - round trip kept busy
     - receive buffer bits
     - port cells at synthesis
   * - 8
     - 72 ns
     - 4,096
     - 16,983
   * - 10
     - 90 ns
     - 5,120
     - 20,217
   * - 12
     - 108 ns
     - 6,144
     - 22,538

TRACKER_DEPTH is therefore 10, both as the RTL's default and in the flow. The plan was 16. At depth 10 the flow's
port synthesizes to 20,268 cells (port-02). Each entry costs about 1,400 cells, about twice the plan's estimate of
730, most of it in the receive buffer's flops and its read multiplexer.

Instance counts
---------------

The plan first estimated 20,000 instances for a port, 17,000 for the top and 177,000 in all. The port meets its
figure. The top does not, so its planned size was corrected at RTL freeze to 51,000 logic cells, the frozen RTL's
count without buffers and ties. All counts below are cells at synthesis of the frozen RTL, on one basis, from
backend-06 for the port and signoff-top-09 for the top.

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - level
     - planned
     - cells at synthesis
     - size bar of sign-off
   * - ``rmg_port``, each
     - 20,000
     - 20,257 (18,832 without buffers and ties)
     - 40,500 (``cells`` 27,000)
   * - ``rmg_top`` without ports and SRAMs
     - 51,000 (first estimate 17,000)
     - 54,468 (50,525 without buffers and ties)
     - 102,000 (``cells`` 68,000)
   * - total, top and eight ports
     - 211,000
     - 216,524
     -

The size bar of sign-off's design check is 1.5 times the level's ``cells`` limit, which is set at about twice the
planned size. The top is 3.2 times its first estimate. The estimate left out three parts of the function. The
reorder buffer has eight response lanes of four 137-bit places each, about 4,400 flops, and a tag table of 64 IDs
and lengths. The window table needs 64 comparators of 28 bits, a base and a limit compare for each of 16 entries in
each of two lookups. The eight banks each carry record pointers, a read queue and a drain with a 128-bit request
register. No function was padded or cut to move the count. Placed counts add the buffers of repair and the clock
trees.

The outlines were derived from the frozen RTL's placed area and are now fixed as goals of sign-off. The port's die
is at most 7,850 um\ :sup:`2` (7,766 um\ :sup:`2` now, 58% utilization), and the top's at most 156,000
um\ :sup:`2` (154,529 um\ :sup:`2` now, 52%).

Other sizes
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - item
     - size
     - reason
   * - reorder-buffer tags
     - 64
     - At one beat a cycle with 4-beat reads, 64 reads in flight cover a round trip of 256 cycles (228 ns).
   * - W buffer
     - 8 beats
     - two 4-beat bursts whose W comes before AW
   * - transmit FIFO
     - 16 flits
     - covers the Gray-pointer round trip of about 7 cycles at a flit per link cycle, twice over
   * - bank
     - 128 rows
     - 24 to 60 records, because a new record needs ten free rows, so a burst of writes to one destination waits
       in its bank while the link drains it at under half the AXI4 rate
   * - global counts
     - 8 bits
     - see Ordering

Throughput
----------

The three figures and their goals are defined in the interface document (section Throughput and latency).

``write_beats_per_kcycle`` is 1000 when W never stalls. Apart from a full bank, W stalls only at a last beat that
finds both entries of the commit queue taken and the head unable to commit. The head waits only in a cycle in
which its own bank has a data row to write. In the workload each write goes to the next destination, so a bank
receives one 4-beat record every 32 cycles and the head never waits. Without a place to wait, a control-row write
would collide with the next burst's first beat one time in eight with random destinations, giving 970, and 889
with single beats (design review, R7). The plan's answer was a holding register per bank. The shared queue does the
same job, keeps the commits in AW order, and lets a control row wait behind data rows of its bank without stopping
W. The top unit testbench measures 1000 write beats per kcycle for single-beat writes to the destinations in turn.

``read_beats_per_kcycle`` is 1000 when R never waits. That needs 256 beats in flight, so the round trip seen by a
read, including the remote model's delay, must stay below 256 cycles. Each port then carries one 4-beat read every
32 cycles, which its 10 entries cover for round trips up to 320 cycles.

``link_flits_per_kcycle`` is 1000 when the port sends a flit in every link cycle. The phase sends writes to one
destination only, and the remote returns a credit every cycle. A 4-beat record is 5 rows and 10 flits, the bank
drains one row a cycle and the packer writes at least one flit per core cycle, so the port is offered 1.125 flits
per ns against 1 flit per ns sent. With all eight ports busy at once, the AXI4 side could not feed them all, so the
figure is taken one destination at a time (design review, R8).

Verification plan
=================

The interface document and a reference model came before the RTL. The self-checking testbench is written from the
interface document by an engineer who does not write the RTL it tests. The RTL is complete at full size and
frozen, and the testbench and both protocol models run. The port is routed and signed off (backend-06,
signoff-port-06, and again in release 1.0). The top of release 1.0 (top-22) is routed and repaired after routing,
and its sign-off run signoff-top-13 meets setup and hold at every corner in both modes and ends SIGNOFF OPEN, open
only on sign-off's port_buffers item, which stands as a 'tool:' row. Figures here that name a
placement run (port-01 to port-07, top-01 to top-03) come from placement with ideal clocks. The measured results of
the routed levels are in the README, section Targets and measured results. Every figure that rests on the SRAM's
typical-only view is an estimate.

Testbench runs
--------------

The top testbench (``rmg_tb``, with ``rmg_top`` as instance ``dut``) has fifteen runs, each selected by plusargs,
and each ends with the line ``BENCH PASS`` or ``BENCH FAIL``. Sign-off's bench check takes twelve of them, which
together must take under 40 s. The other three, ``reset_sweep``, ``reset_orders`` and ``fence_wrap``, run in
``make bench`` only. On the frozen RTL all twelve pass in sign-off's bench check, in 33.3 s of CPU time on an
unloaded machine (at ``8ec9ee8``) and 38 to 43 s on a loaded one (a CI trial at ``719ad04``). ``make bench`` passes
all fifteen (at ``6e3c0ac``). The workload run gives 1000 for each of the three throughput figures, and the
pin-level latency bound is checked on 327 beats across the runs. A peer model behind each link keeps the remote's
obligations (the interface document, section Obligations of the remote). Every run checks every response against
the interface document, and the pin-level bound of the 9-cycle rule on every beat that meets its conditions. The
rule itself is held inside the design by the assertion in ``rmg_rob`` (see Read latency), which every run executes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it covers
   * - ``+test=workload``
     - sustained reads and writes, prints the three throughput figures and the cycle count, and gives the activity
       for power analysis
   * - ``+test=random +seed=1``
     - random traffic, windows, bursts and remote delays
   * - ``+test=random +seed=2``
     - the same with another seed
   * - ``+test=ordering``
     - reads at N and N - 1 cycles after a write (R6), W before AW, and a write stuck behind a full bank (S1)
   * - ``+test=errors``
     - a late response at each point of an entry's reuse (R1), DECERR, SLVERR, long and unsupported bursts with
       ARLEN + 1 beats, CRC errors on header and data flits, a lost response freed by SYNC (S4), eleven one-beat
       responses back to back on one port with alternating error bits, and 130 SYNCs on every link so that the
       8-bit SYNC number takes every value of every bit
   * - ``+test=credits``
     - a remote that withholds credits until the credit timeout, zero credits, a full tracker and a full reorder
       buffer (R4), and all eight links timing out at once with full transmit FIFOs and a remote that answers INIT
       at once, where the peer fails an INIT repeated within 2048 link cycles
   * - ``+test=link_down``
     - a link reset with records and reads queued and reads in flight (S2), lost INIT and INIT_ACK (S3)
   * - ``+test=reset_core``
     - a core reset alone in mid-traffic at its minimum length, and an access in the first cycle after it (R2)
   * - ``+test=reset_link``
     - each link reset alone at its minimum length, started in each cycle of a transfer between the clocks (R3)
   * - ``+test=reset_both``
     - core and link resets together from a random start
   * - ``+test=reset_sweep``
     - the core reset in each of 49 cycles from a write's acceptance to a read's last R beat on port 5, in
       ``make bench`` only
   * - ``+test=reset_orders``
     - every link reset pin from 24 ns before to 24 ns after the core reset pin, and each reset held 24 ns longer
       around the other, in ``make bench`` only
   * - ``+test=fence_wrap``
     - a read queued behind sixteen reads to a remote that answers after 700 link cycles, while 160 writes to a
       third destination commit, in ``make bench`` only
   * - ``+test=registers``
     - windows written while lookups run, semaphores, counters, and the assertion of the four stable cycles before
       ``reg_req``
   * - ``+test=latency``
     - the directed case of R5, with tags spread two per port

The ids in parentheses are rows of the design review. Each counterexample that the models find becomes a directed case
in one of these runs.

Unit testbenches run ahead of the top testbench. One takes the port alone, one the reorder buffer with the register
block, and one the AXI4 slave, window table and posted-write buffer together, with a throughput test of 4-beat and
single-beat writes (see Throughput). A four-state Icarus testbench of the port checks that no control output is
unknown after reset.

Known limits
------------

* The eight link clocks run at one period, 1.0 ns, on eight phases 125 ps apart. Periods a few ps apart took the
  runs over their 40 s, so the link clocks keep one phase relation to each other, while ``clk_core`` at 888.8 ps
  sweeps every phase against them.
* Single-beat writes to random destinations, the case of R7, are run for function by ``test=random``. Their
  throughput is measured only by the top unit testbench, which sends single-beat writes to the destinations in
  turn, so the random case itself is not measured.
* A testbench of ``rmg_top`` must not reach inside the design, so the rules that the interface document states on
  events inside a port are checked at the pins, by the bound that the interface gives with each rule. The 9-cycle
  rule is also held by the assertion in ``rmg_rob``.

Models
------

The link protocol's ordering and replay rules are a main job of the ports, so they are model-checked with Murphi
(rumur) before their RTL is written, at the smallest size at which requests collide. The message model covers the
link messages between a port and its remote, with entry reuse, generations, timeouts, SYNC, CRC loss and the INIT
handshake, and treats any message that a state does not expect as an error. The pipeline model covers the top's
write pipeline, fence stage and read queue cycle by cycle, with the counts of Ordering and the stalls stated here.
Both check ownership, data, order and deadlock. ``make model`` runs them outside CI, and a model that runs past five
minutes is cut down, with what it leaves out said in its results.

The message model holds three decisions that this specification takes, each of which it can turn off to show the
failure it prevents. The INIT count goes on across resets (see Resets). SYNC is queued behind the flits already
waiting, so it cannot overtake a READ whose response it must follow. After a flush the receiver skips to the next
good flit with sop, because the link may be in the middle of a message. The model leaves out multi-flit writes and
beats, the clock crossings and the timer values, and checks deadlock freedom as the ability to reach an idle link
that is up once faults stop. The results of both models, the decisions they needed and their counterexamples are in
the protocol model findings. The pipeline model keeps the plan's holding register per bank, not the shared commit
queue that was built (see Writes), and has not been run against the queue.

A Python reference model of the interface document predicts responses, data and counters for the random runs.

Sign-off
--------

Each level has its own sign-off configuration, ``rmg_port`` and ``rmg_top``, with the limits of this
specification. ``signoff`` checks the bench on RTL and netlists, coverage and mutants, equivalence, the crossings,
setup and hold in both modes at the slow and fast corners, port budgets, skew at port registers, slew, capacitance,
fanout, placement, routing, antennas, the power grid, static IR drop, DRC and LVS. CI runs the lock, design, bench,
coverage and mutants checks and the early checks on every level.

Short scripts of the project cover what ``signoff`` does not measure.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - script
     - checks
   * - scan shift
     - a simulation that shifts a pattern through every chain of both levels
   * - four-state reset
     - an Icarus simulation in which no control output is unknown after reset
   * - flat timing
     - timing across the hierarchy with the ports' parasitics in place
   * - skew schedule
     - each scheduled group within 25 ps of its offset at SS, and no offset above 150 ps
   * - cell shares
     - hold buffers under 10% and SLVT cells at most 32% of standard-cell area
   * - clock trees
     - insertion delay and skew of each clock against the Clocks table, and slew at every clock pin of the final
       layout at each corner and mode
   * - floorplan
     - utilization, channels, keep-outs, pin sides, macro orientation, chains and routing layers, at placement and
       on the final layout
   * - port buffers
     - a buffer at every switching pin of a level, at the top either its own or the one behind a partition's pin,
       which stands in for sign-off's port_buffers item at the top because that item stops at a partition's pin

RTL freeze
----------

The RTL is frozen at commit 8f7f8c1, the commit of its seventh change, named below. It was first frozen at commit
09a6522 and has changed seven times since, each time for a reason given below. The last two commits before the first
freeze armed the simulation assertions at the first reset, which synthesis drops, and rewrote one part-select of the
write buffer in an equal form. The port's routed layout of that time was synthesized just before them, and
sign-off's rtl check proved its netlist equal to the RTL of 09a6522. A later RTL change needs a reason from a
report, a review or a failing test, and names it in its commit.

The first change, at commit d2ef3f0, answers a report. The top's whole sign-off run signoff-top-04 found its worst
setup paths (-239.8 ps at SS) from the AR queue's read pointer to the clock-gate enables of the banks' read queues,
whose gates take their clock about 200 ps ahead of the registers. The read queues now write their free word on every
clock (``FREE_SLOT_WRITE``), so that their gates' enables come from the queue's own pointers. The port's netlist is
unchanged by it.

The second change, in ``rmg_port_tx_link``, answers a failing test, the port unit testbench's ``test=sync_retry``. A
SYNC_ACK matched in the very link cycle in which the transmitter repeated its unanswered SYNC freed the held
entries, but the repeat still went out and stayed outstanding with no request from the core. When a later entry
timed out and its SYNC waited for a credit, the repeat's SYNC_ACK was taken for it and freed that entry while its
response was still due, so the entry could be reused (interface, section SYNC). The matched SYNC_ACK now stops the
repeat in that cycle, at commit 2782731. This changes the port's netlist, so the port's layout and sign-off were
run again on it.

The third change, in ``rmg_axi_fifo`` and its AW queue instance, answers a report. The top's worst setup path after
repair ran from the AW queue's read pointer through the queue's head multiplexer, the write pipeline's bank select
and the bank's row arithmetic to bank 6's write pointer, 21 levels of logic that took 749 of 770 ps after repair on
tree-14 (run records clk_core distribution, top, and Top placement runs). The ECO covered it with useful skew on 46
registers of top-21, which the skew schedule does not allow, so that step is taken out and the path must close in
logic. The AW queue now keeps its head word in a register of its own (``REGISTERED_HEAD``), so the write pipeline
starts from flops. A pop loads the register with the word behind the head, which is read from the pointer alone,
and a push into the slot that is or becomes the head loads the pushed word. The queue's ``head_valid`` and
``full`` are unchanged in every cycle, and so is ``head_data`` while ``head_valid`` is high. The other queues and
the port's netlist are unchanged. The flow's synthesis of the top (``make synth-rmg_top``) counts 54,951 cells
against 54,496 on the RTL before, 51 of them the new register. The change is commit 8e0d373. ``make formal``
proves by induction that the AW queue's pins behave exactly as before (``formal-aw-head``, at the queue's own size
and at two bits by four words), and the proof fails on a copy whose pop skips the bypass. Commit 8db16dd then adds an elaboration check that stops
the FIFO where ``REGISTERED_HEAD`` meets ``FREE_SLOT_WRITE``, which no instance sets, and leaves the netlist as it
was (the top's synthesized netlist came out byte for byte the same).

The fourth change, in ``rmg_axi_slave`` and ``rmg_wbuf``, answers a report and a failing test. Reads stopped for
good once 128 writes to other destinations committed while an earlier read waited at the fence stage, because the
fence compared 8-bit counts modulo 256 and a read can wait there without bound (section Ordering). The testbench's
``fence_wrap`` run is the report's first case: sixteen reads to a remote that answers after 700 link cycles, a
read to a second destination, and 160 writes to a third. It fails on the RTL before the change (the read to the
second destination never reaches its remote) and passes after it. Each AR queue slot now keeps a fence flag that is
set once the committed count reaches the read's sample and stays set until the read leaves, and the fence stage
reads the head slot's flag. The change is commit ebf70a9. The flag equals the old comparison wherever the counts
differ by less than 128, so no read's timing changes where the old design worked. The flow's synthesis of the top
counts 55,320 cells against 54,951 before, and the port's RTL and netlist are unchanged.

The fifth change, in ``rmg_top``, answers a report and a failing test. The synchronized core reset falls after the
second ``clk_core`` edge of a reset, and the registers of the AXI4 slave, the reorder buffer and the register block
take their reset values at the third, so AWREADY, WREADY, ARREADY, BVALID, RVALID and ``reg_ack`` still showed their
earlier values at that edge. A master could complete a handshake there with logic already in reset, in mid-traffic
and, from a random start state, at power-on. The six outputs and ``reg_rdata``, which is zero outside the
``reg_ack`` cycle, are now ANDed with the synchronized reset, so they are low from the third edge (interface,
section Resets). The testbench's ``reset_edge`` run checks them at that edge and after it at power-on, in
mid-traffic with the readies high and with a register access under way. It fails on the RTL before the change (the
readies, BVALID, RVALID and ``reg_ack`` high at edge 3) and passes after it. The flow's synthesis of the top counts
55,515 cells against 55,320 before, and the port's RTL and netlist are unchanged.

The sixth change, in ``rmg_axi_slave``, ``rmg_wbuf`` and ``rmg_wbuf_bank``, answers a report. The top's sign-off
run signoff-top-15 on the fifth change's layout (top-26) missed setup by 135.4 ps at SS over 125 endpoints, all in
one cone: from the AW queue's registered head through the destination's link and room flags, each an eight-way
select of flags kept in the far banks, to ``go``, to each bank's reservation and write pointer, to the commit
queue's clock-gate enables and to the AW queue's pop. The destination's three bits fanned out to every select, and
synthesis had put the late reservation flag into the write pointer's carry chain, six gates ahead of its register.
Each AW queue word now also carries its destination one-hot, written at the push from the window's result, and the
write pipeline selects the destination's link flag, room flag and write row by AND-OR with it. Each bank's
reservation is ``go_last`` with an OKAY response written out with that bank's own flags, and the bank's sum for
the reservation is a kept net, so the flag ends in the pointer's select. The state that decides is unchanged, so
every cycle count is: the top unit testbench gives the same write, read and cycle counts in each of its seven runs
as before the change, ``make bench`` passes, and ``formal-aw-head`` proves the wider queue. An RTL assertion checks
the one-hot word against ``write_dest`` whenever the head is valid, in simulation from the first reset (commit
b59e9c7, which leaves the synthesized netlist byte for byte as it was). The change is commit f5f5d67. The flow's
synthesis of the top counts 55,790 cells against 55,515 before, and the port's RTL and netlist are unchanged.

The seventh change, in ``rmg_window``, answers a report. Top-27, the sixth change's layout, read its worst setup
paths on the routed wires before the ECO's cell swaps from the window table's ``previous_index`` into ``offset_q``
(-139.8 ps at SS, run records, section Top-27): the copy of the field written in the cycle before was selected by a
16-way pick of ``select_q``, and that select, through one buffer with eight loads, steered both 28-bit operands of
the subtraction ahead of ``offset_q``. After the swaps and sizing the ECO's own estimate still missed by 47.4 ps, and
top-25's first final database had missed on the same path by 4.6 ps. The table now computes the offset three times,
from the table alone and with the copy in place of the base or of the translation, and the copy's select picks one
of the three in front of ``offset_q``. Every register takes the same value in every cycle as before:
``make formal-window-offset`` proves the table equal, register for register and at its outputs, to the table of
b59e9c7, and fails on a copy with one subtraction's operands swapped. On the table synthesized alone by the flow's
script at SS, unplaced, ``previous_index`` reaches ``offset_q`` at 449.0 ps against 627.7 before, and the latest
path into ``offset_q`` is then from ``select_q`` (622.2 ps). The change is commit 8f7f8c1. The flow's synthesis of
the top counts 56,051 cells against 55,790 before, and the port's RTL and netlist are unchanged.
