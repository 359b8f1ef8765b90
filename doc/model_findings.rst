Protocol model findings
=======================

The link protocol between a port and its remote, and the top's ordering pipeline, were checked with two Murphi
models before their RTL was written. The message model (``murphi/link.m``) has one port and one remote with two
tracker entries, two generations, a remote buffer of two credits and a transmit queue of two flits. The pipeline
model (``murphi/pipeline.m``) runs the top's write pipeline, fence stage, drains and reorder buffer one core cycle
per step, for two destinations, three tags and banks of two records. Wherever the interface leaves a choice open,
the models needed a decision, and every counterexample that they found is also a testbench case.

Each rule of the design that the models depend on is a constant at the top of its model. ``make model`` checks
both models with every rule in place, and ``make model-counterexamples`` clears one rule at a time and requires
the model to find an error.

Results
-------

The figures below are from ``make model`` and ``make model-counterexamples`` with two threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message model
     - 422,088
     - 2,436,246
     - 8 s
     - no error, liveness holds
   * - pipeline model
     - 890,282
     - 12,156,528
     - 128 s
     - no error, liveness holds, both cover points hit

Both models also run with rumur's stuttering deadlock check, which flags a state whose every transition leaves
it unchanged.

What the models check
---------------------

The message model checks ownership and data with a check bit that each READ carries and the remote copies into
its response. The bit is cleared in every message of an entry when the entry is given to a new read, so a
response accepted by a read other than its own fails an assertion. Order is checked against a copy of the issue
order kept for the top. Any message that a receiver state does not expect is an error: a header inside a
response, a data flit outside one, an INIT_ACK or SYNC_ACK while it cannot be outstanding, and a response for an
entry that is not awaiting one or that carries an old generation. The credit count is checked against the remote
buffer (credits held by the port, flits in flight and pulses in flight never exceed it while the link is up).
Faults (bad flits in either direction, a remote reset, a link or core reset of the port) may happen at any time
until the model chooses to stop them. From every state with faults stopped, a state must be reachable in which
every read has completed and the link is up and idle.

The pipeline model checks that no read leaves for its port while a write that the ordering rule (N = 1) puts
ahead of it has not left, that a tag is given to one read at a time, that tags retire in issue order, and that
every read and write can still complete from every state. One cover point shows a write stuck before commit
behind a full bank while a read to any destination waits at the fence stage.

Decisions
---------

The interface document did not fix these choices when the models were written. The models assume them, and
where the interface document now states one of them, it states the model's choice. The RTL is meant to follow
them, and departs from one, the holding register of decision 13.

Link
~~~~

1. **INIT sequence number over resets.** The INIT sequence counter is not reset by either reset. If it restarts
   at the same value, an INIT_ACK from before the reset can match the first INIT after it (counterexample L4).
   The SYNC counter follows the same rule. In four-state simulation the sequence field, data and CRC of the first
   INIT are therefore unknown, which the testbench must accept.
2. **Credits in flit order.** The port counts a credit pulse only if it is on the pins after the INIT_ACK that
   the port accepted. Inside the port, lnk_tx_credit must therefore be delayed by the latency of the receive
   path up to the INIT_ACK decision, and the remote model must send its pulses in order with its flits (L5).
   A pulse counted early is lost, and a pulse from before the INIT_ACK that is counted after it is one credit
   too many.
3. **Receiver after flush.** After a reset or a link down the receiver discards flits until the next good flit
   with sop (L6). A non-sop flit outside a message is dropped without a count.
4. **SYNC through the transmit FIFO.** SYNC is queued behind every READ already in the transmit FIFO, and the
   held entries are marked when SYNC is queued. A SYNC placed ahead of a timed-out READ that has not yet left
   gets its SYNC_ACK before that READ's response (L3). In the RTL the packer puts SYNC into the FIFO between
   records. A retry after 2048 link cycles is inserted by the transmitter, which is safe because the READs of the
   marked entries left ahead of the first SYNC.
5. **Credits for bad flits.** The remote returns a credit for every flit it receives, including one with a bad
   CRC, because it cannot tell what the flit was. If it does not, credits leak until a credit timeout takes the
   link down.
6. **Data that arrived before a link down.** The model forwards a read whose response had completed before the
   link went down with its data, and completes only reads still without data with rsp_error. The checks hold
   as well if such a read's remaining beats turn to errors, which the interface allows. The RTL follows the
   model and returns a read with its data once its completion has reached the core side.
7. **Late responses.** A held entry is freed when the last flit of its late response arrives, not on its header.
8. **Read timeout start.** The timeout may start at tracker allocation, while the READ still waits in the
   transmit FIFO. The model lets a timeout fire at any time, and the held entry makes both choices safe.
9. **Generation.** With held entries and SYNC in order, a conforming remote never sends a response with an old
   generation or for an entry that is not awaiting one. The generation check and the stale drop are a defense
   against a misbehaving remote and never fire in the model.
10. **SYNC and liveness.** Without SYNC the model still completes every read, because a port whose entries are
    all held takes its link down. SYNC avoids those link downs, so it matters for throughput, not for progress.
11. **TIMEOUT = 0.** With the read timeout disabled a lost response holds its read forever, and the reorder
    buffer stops behind it (L2). The interface document states that 0 is for testing only.
12. **Lost writes.** A WRITE with a bad flit at the remote is lost without notice, after its B response has been
    sent with OKAY, because the link has no retry. The interface states this, and the remote should count such
    flits.

Top
~~~

13. **Holding register.** The head write moves into its bank (data row written, control row loaded into the
    holding register) only while the bank's holding register is empty. The holding register is written in the
    next cycle in which no data row is written to the same bank, which is the commit. The RTL does not follow this
    decision. It keeps the control rows of all banks in one shared two-entry commit queue in AW order, whose head
    is written in the first cycle in which its bank has no data row to write, so that single-beat writes keep the
    full rate. The model has not been changed or run with the queue.
14. **Fence stage timing.** A read at the fence stage compares the global committed count registered before the
    current cycle with its sample, and then takes its destination's committed count from the same registers.
    A commit in the current cycle is seen one cycle later.
15. **Read first at the drain.** Once a queued read's fence is reached, the drain sends nothing else to that
    port before it, even while the port cannot take the read (req_ready low with a full tracker). Then the sent
    count never passes the fence of a queued read, and an equality compare is enough (P2). During development
    the model found the case that needs this rule, a port that is full for reads. There a drain that sends
    records while the read waits moves the sent count past the read's fence.
16. **Records ahead of waiting reads.** Records must be able to leave while the head read's fence is not yet
    reached, or a read that waits for records in its own destination's queue never leaves (P3).
17. **Count width.** The counts are mod 256 and compared by the sign of their difference. This is exact while
    fewer than 128 writes are accepted and not committed, which the W buffer and the write pipeline bound.
18. **Error checks order.** The burst check comes before the window lookup, so an unsupported burst to an
    unmapped address gets SLVERR, not DECERR. A write refused because its destination's link is down counts in
    DISCARDS_p. These two are assumed by the Python reference model.

Counterexamples
---------------

Each row is found by ``make model-counterexamples`` with the named rule cleared. The traces are short, and each
becomes a directed case in the named testbench run.

.. list-table::
   :header-rows: 1
   :widths: 5 20 50 25

   * - id
     - rule cleared
     - what the model found
     - testbench run
   * - L1
     - HOLD_TIMED_OUT_ENTRIES
     - A read times out and its entry is freed at once. The entry is given to two new reads, its generation wraps,
       and the first read's late response is taken as the new read's data (design review, R1).
     - errors
   * - L2
     - TIME_OUT_READS
     - Two READs are sent and the remote resets and drops them. Nothing completes the reads (deadlock).
     - credits
   * - L3
     - SYNC_THROUGH_TX_QUEUE
     - A READ times out while it still waits in the transmit FIFO. SYNC is sent ahead of it, its SYNC_ACK frees
       the entry, and the READ's response then arrives for a free entry.
     - errors
   * - L4
     - KEEP_SEQUENCE_OVER_RESET
     - INIT(1) is answered, the port's link is reset and sends INIT(1) again. The first INIT_ACK(1) brings the
       link up, and the credits sent after the second INIT_ACK(1) exceed the remote buffer.
     - link_down
   * - L5
     - CREDITS_IN_FLIT_ORDER
     - An INIT flit is corrupted and the remote returns its credit. The INIT_ACK of the retry overtakes that pulse,
       and the port counts three credits for a buffer of two.
     - link_down
   * - L6
     - RECEIVER_DISCARDS_AFTER_FLUSH
     - The port's link is reset between the header and the data flit of a READ_RSP. The data flit then reaches an
       idle receiver.
     - reset_link
   * - P1
     - FENCE_WAITS_FOR_COMMITS
     - AW and W in cycle 0, AR to the same destination in cycle 1. The read reaches its fence in cycle 4 and takes
       the committed count before the write's commit in that cycle, so it leaves ahead of the write (design
       review, R6).
     - ordering
   * - P2
     - READ_FIRST_AT_DRAIN
     - AW in cycle 0, AR to the same destination in cycle 1, W in cycle 2, so the order is free. The read takes
       its fence in the cycle of the write's commit, the drain then sends the record first, and the sent count
       passes the read's fence.
     - ordering
   * - P3
     - RECORDS_PASS_WAITING_READS (and no link down)
     - Reads and writes to one destination alternate. A queued read waits for records that wait behind it
       (deadlock).
     - ordering

Limits of the models
--------------------

The message model leaves out writes (they only take credits, as READ and SYNC do), multi-beat responses and
multi-flit requests, the clock crossings (every step is atomic) and the values of the timers. Timeouts and
retries may fire at any time. Sequence numbers are held as a "latest" bit in each message, which assumes that the
8-bit counters never wrap onto a message still in flight.

The pipeline model had to be cut to finish in under five minutes. It uses three tags instead of four, a W buffer
of one beat, single-beat writes, one read per port and one port action per cycle. It leaves out error bursts and
windows, B responses, RREADY low and the port side, which takes a row or returns its oldest read whenever the
model chooses. A link down is an event between cycles that discards what is queued for its destination. The
counts are kept as differences (commits still needed at the fence stage, records still to be sent before a
queued read), so the mod-256 compare itself is not modeled.

The Python reference model (``model/rmg_model.py``) gives the visible behavior at transaction level: window
lookup and translation, burst checks and error codes, the ordering rule, remote memories, registers and
semaphores, the flit formats with their CRC-16, and the tracker's completion rules. Its tests run with
``make model-python``.
