=============
Design review
=============

The plan went through two reviews before design work, in which concrete cases were worked through it. Rows R1 to
R10 are the faults found by the first review and S1 to S4 those found by the second. Rows K1 to K4 come from the
review of the clock plan after the first full pass, and C1 to C7 from reading what that pass produced. Each was
accepted and the plan was changed. Rows E1 to E7 come from reading the release 1.0 top (top-21 and top-22), and
E1 changes the RTL. Rows E8 and E9 come from reports against release 1.1's RTL and change it again. The last column names the testbench run (``+test=...``), the Murphi model, the RTL assertion,
the flow run or the sign-off check that covers it, and the run record that holds its figures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A read times out and its tracker entry is reused at once. The old read's late response then fills the new
       read, which returns wrong data with OKAY. Four timeouts on one entry wrap a two-bit generation and do the
       same.
     - high
     - A timed-out entry is held until its late response has been dropped, a SYNC_ACK frees it, or the link goes
       down. The responder checks the generation. A port whose entries are all held takes its link down.
     - message model, ``test=errors`` (late response at each point of the entry's reuse)
   * - R2
     - After a core reset alone, the first read takes entry 0 with generation 0, and a response to a read from
       before the reset matches it.
     - high
     - After a reset of either domain the link comes up through INIT and INIT_ACK. Responses are dropped until
       INIT_ACK, and credits count from it.
     - message model, ``test=reset_core``
   * - R3
     - The core side of the transmit FIFO is reset alone. Its Gray write pointer returns to zero before the link
       side hears of the reset, and the link side reads a full FIFO of old flits and sends them.
     - high
     - A reset of either domain is carried to the other side of every crossing, and both sides leave reset only
       after each has seen the other's reset end. Minimum reset lengths cover the handshake.
     - ``test=reset_core``, ``test=reset_link`` (each cycle of a transfer between the clocks),
       ``test=reset_both``, sign-off crossings check
   * - R4
     - A remote stops returning credits, or its link drops with records queued. A read queued behind the records
       never leaves, its fence is never reached, and R, AR and then W stop for every destination.
     - high
     - A credit timeout takes the link down. At link down the destination's queued records and reads are
       discarded, its sent count is set to its committed count, and the reads complete with SLVERR in order.
     - ``test=credits``, ``test=link_down``
   * - R5
     - Four ports complete tags of one reorder-buffer SRAM pair together. Under plain round robin the oldest read's
       last beat reaches R 13 to 18 cycles after leaving its receive buffer, against 9.
     - high
     - ``rsp_ready`` is registered with a queue per port. Each pair's arbiter grants first the tag that the R
       fetch waits for, which is the retire pointer's tag whenever a beat is next in issue order, and each port
       forwards in its own issue order. The 9 cycles are derived stage by stage, and the built path takes 7.
     - assertion in ``rmg_rob`` (RVALID within 8 cycles of the port handshake) and the pin-level bound, both on
       every next-in-order beat in every run, ``test=latency``
   * - R6
     - A one-beat write and a read to one destination handshake a cycle apart. The read samples the committed count
       before the write commits and passes it. With W before AW, a read cannot be fenced at the write's last beat.
     - high
     - A write is posted at commit. A read is ordered behind every write accepted at least N = 1 cycle before its
       AR handshake, and behind every write whose B was valid by then. Closer than that the order is free.
     - pipeline model, ``test=ordering`` (N and N - 1 cycles, W before AW)
   * - R7
     - With 4-beat writes to random destinations, a control-row write meets the next burst's first beat in one bank
       one time in eight, giving 970 write beats per kcycle, and 889 with single beats.
     - high
     - The control row waits in one two-entry commit queue shared by all banks, and the head is written in the
       first cycle in which its bank has no data row to write. Commits stay in AW order.
     - ``test=workload``, ``write_beats_per_kcycle``; top unit testbench, single-beat writes to the destinations
       in turn (1000 write beats per kcycle); ``test=random`` for function with random destinations
   * - R8
     - With all eight ports busy, the AXI4 side supplies at most 3.1 to 5.6 flits per ns, so the slowest port
       cannot show a flit per link cycle.
     - high
     - ``link_flits_per_kcycle`` is taken from eight phases, each writing to one destination while its remote
       returns a credit every cycle, and is the lowest port.
     - ``test=workload``, ``link_flits_per_kcycle``
   * - R9
     - Counted from the pin, an AXI4 output must be at its pin 462 ps after the ``clk_core`` pin edge, but the clock
       reaches its registers 410 to 600 ps after that edge. The register port misses by more.
     - high
     - AXI4 and register port budgets count from the mean clock arrival. Only the PHY is timed at the pin, where
       350 + 95 + 40 = 485 ps is inside 620 ps.
     - sign-off sdc and slack checks at both levels in both modes
   * - R10
     - At TRACKER_DEPTH 16 the port's cells fill 58% of 125 by 62 um at synthesis, and placement, repair and routing
       take it to 63 to 72%.
     - medium
     - Outlines are derived from the area measured after placement and repair, at 58% and 52%. The plan's sizes are
       first estimates, and TRACKER_DEPTH is still set by instance count.
     - floorplan script at placement (port-07, top-02, top-03) and on the final layouts (backend-06, top-17)
   * - S1
     - A write waits before commit because its bank is full. A later read to the same destination takes the
       destination's committed count, which does not yet include the write, and passes it.
     - high
     - A global count of accepted writes is sampled at the AR handshake. The read waits until the global committed
       count reaches it, and only then takes its destination's committed count as its fence.
     - pipeline model, ``test=ordering`` (write stuck behind a full bank)
   * - S2
     - A port's link goes down, or its link side is reset, while it holds reads. Only reads queued at the top were
       completed, so these never return and the retire pointer stops for every destination.
     - high
     - The port returns exactly len + 1 beats for every read row it accepted, in order, with errors where the data
       has not arrived. A link reset does not reset its tracker or responder. Only a core reset ends this.
     - message model, ``test=link_down`` (reads in flight)
   * - S3
     - An INIT or its INIT_ACK is lost to a CRC error or a remote reset, and the port waits for ever. If the INIT is
       simply sent again with its old number, a late INIT_ACK brings the link up with the wrong credit count.
     - high
     - INIT is sent again every 2048 link cycles with a new number, and only the INIT_ACK of the latest INIT brings
       the link up. The number is kept across resets.
     - message model (credit count within the remote's buffer), ``test=link_down`` (lost INIT and INIT_ACK)
   * - S4
     - A response is lost to a CRC error. Its read times out and its entry is held for a late response that never
       comes, so each such loss costs an entry, and after TRACKER_DEPTH of them the link goes down and discards
       posted writes.
     - high
     - While entries are held the port sends SYNC. The remote answers it after every earlier response, and
       SYNC_ACK frees the entries that were held when SYNC was sent. A SYNC without an answer is sent again after
       2048 link cycles.
     - message model, ``test=errors`` (lost response freed by SYNC)
   * - K1
     - With the 60 um repeater rule the trunk to the farthest column takes 16 stages, about 430 ps at SS before
       wire, against the 405 ps left after a partition's own 195 ps, so every partition misses 600 ps.
     - high
     - The trunk is one line of BUFx12f about 117 um apart that drives only its next repeater and one branch a
       node, its nets and branches at double width and spacing. The port's ``clk_core`` tree is built by hand in
       three levels, which puts the partitions' registers 88 to 132 ps behind their pin (125 to 172 ps before),
       and the top's regions are lifted only to those registers less 44 ps. On the rebuilt top at the tree stage
       every sink lands at 387.0 to 561.6 ps at SS, and global routing leaves it at 364.6 to 571.3 ps (it had added
       20 to 25 ps without the wide rule). With the rule on the trunk's own nets only (tree-17) the global route
       has no overflow and keeps every sink at 361.7 to 578.2 ps. Routed without any rule (tree-18, top-15), the
       clock reaches every sink at 382.1 to 558.7 ps at SS with the partitions, extracted (383.1 to 559.5 ps on
       top-17). The skew at the partitions' port registers is still open, at 124.6 to 153.7 ps against 100 ps on
       top-17.
     - run records clk_core distribution, top (tree-01 to tree-18, trunk-01, port-tree-01), Port back end, from
       placement to routing (backend-05, backend-06), and Post-route hold and slew repair, top; own clock check
       on top-15 and top-17
   * - K2
     - With clock gates as ordinary sinks and no padding, every gated register lands one gated branch late, a
       bank's ungated ``req_valid`` and gated ``req_data`` spread 160 ps, and a shift hop from a free to a gated
       flop misses hold at FF.
     - high
     - Each gate is copied so that one copy drives one leaf cluster of at most 16 registers within 20 um. The
       gates and the free registers of each region have trees of their own, balanced at their taps, so that both
       land together.
     - run record clk_core distribution, top, with a spread inside each region of 20 to 35 ps at the tree stage
       (7_cts_groups); on top-15 shift-mode hold passes at every corner and sign-off's clocks pass
       (signoff-top-07), and on top-20 the same (signoff-top-10)
   * - K3
     - ``cells = 102000`` sets a size bar three times the corrected plan, and the total mixed bases.
     - medium
     - ``cells`` is 68,000 at the top and 27,000 at the port, copied from the locked limits. The specification's
       instance counts give the plan and the total (216,524 cells at synthesis) on one basis.
     - sign-off design check (size) at both levels in CI
   * - K4
     - A window of 44.4 ps around the I/O registers' own mean leaves an input capture register 44.4 ps late with
       about -22 ps of hold at FF, and sign-off's mean is that of all registers.
     - medium
     - The I/O registers are measured against the mean of all registers. At the tree stage the input capture
       registers sit within -41 to +20 ps of it (the scheduled late registers aside) and the output launch
       registers within -5 to +20 ps.
     - 7_cts_groups of tree-11; sign-off's port-register skew at SS is 39.9 ps on top-15 (signoff-top-07) and
       40.5 ps on top-20 (signoff-top-10), 0 of 2,481 over, and hold passes at FF in both
   * - C1
     - On top-14 each register's clock passes 24.6 cells: 8.0 delay buffers that the tree builder adds to the free
       registers to meet the 273 clock gates on a tree of their own, 6.3 repeaters to a root at the die's center
       and 8.3 tree buffers. That padding sets the insertion and port-register skew misses and most of the 8,534
       hold buffers.
     - high
     - The distribution is designed (specification, section Clock trees) as a repeated trunk with branches, gates
       copied to leaf clusters, and per-region trees for gates and free registers balanced at their taps. Clock
       cells on a register's path fall to 17.8 (8.4 of them region delay buffers, shared by each region), and
       hold repair after the tree needs 2,928 buffers against 8,534. On the rebuilt top (tree-16) the regions are
       lifted only as far as the partitions need, which gives 16.4 cells a register, 5,474 hold buffers (3.45% of
       cell area) and setup after repair of -21.7 ps. Routed and repaired, top-15 has 6,296 hold cells (3.94%),
       insertion within 600 ps and setup of -7.4 ps at sign-off.
     - run records clk_core distribution, top (tree-11 with repair and global route, tree-14 to tree-18) and
       Post-route hold and slew repair, top (top-15)
   * - C2
     - The wrapper joins ``rclk`` and ``wclk``, so both land 100 ps early, and the 277 write endpoints from the
       row register lose that lead.
     - high
     - The macro's two pins take taps of their own, with ``rclk`` 100 ps early and ``wclk`` at the registers'
       mean, and the skew schedule's SRAM group names ``rclk`` alone. At the tree stage ``rclk`` lands -111.7 to
       -79.4 ps and ``wclk`` -9.5 to +19.2 ps from the mean. After repair no write pin is among the setup misses (worst -42.7 ps,
       the AW queue's pointer to the banks' write pointers). On tree-16 the read clocks hang on the trunk node
       itself and land -94.9 to -75.6 ps from the mean, the write clocks -8.2 to +20.7 ps. On top-15, extracted,
       the read clocks land -103.9 to -92.0 ps from the mean, write-pin hold at FF passes and no SRAM pin is among
       the setup misses. On top-17 the read clocks land -103.5 to -76.7 ps from the mean.
     - run record clk_core distribution, top (tree-11, tree-16); signoff-top-07 and the own skew-schedule check on
       top-15 and top-17
   * - C3
     - The 2,480 I/O registers spread 68.1 ps against 44.4 ps, and the AXI and ``scan_in`` hold misses come from
       registers clocked late against inputs with a minimum delay of 0.
     - high
     - The west strip's registers sit in regions balanced to the same latency as the rest, measured against the
       mean of all registers. At the tree stage (tree-14) the input capture registers sit at -38.0 to +22 ps (the
       scheduled late registers aside) and the output launch registers at -6.6 to +22.3 ps. On tree-16, where
       registers that the tree builder hung on inner nets now move to a leaf, they sit at -42.3 to +19.2 ps and
       -5.8 to +20.9 ps (worst clock-pin slew 58.1 ps).
     - 7_cts_groups of tree-14 and tree-16; sign-off's port-register skew is 39.9 ps on top-15 (signoff-top-07)
       and 40.5 ps on top-20 (signoff-top-10), and hold passes at every corner in both
   * - C4
     - There is no repair after routing. A trial of post-route hold repair stopped in the router with DRT-1231,
       and slew repair on the global route's parasitics stopped with an edge-usage underflow. Neither cause was
       found.
     - high
     - The ECO stage repairs slew and hold on the extracted parasitics of the routed top, legalizes only new and
       resized cells, and routes again. DRT-1231 came from pins of unchanged cells that a later pass of the
       incremental route rips up (five stops in six tries on top-15, one on a flop beside no new cell), so the
       stage destroys every wire and routes the whole die again from the global route's guides. The edge-usage
       underflow did not recur, on 2,938 changed nets nor on a clock buffer moved on two nets with the tree's
       rule, so its cause is still not known. The stage lists any changed net that carries a rule. The stage
       then gives the worst setup endpoints useful skew and swaps cells to SLVT again on the final wires.
       Hold cells stay at 3.95% of the top's cell area on top-15 and top-17 (2.52% over the hierarchy), and reach
       4.67% on top-20 with the stage's hold margin of 8 ps. Slew is read again on the final wires. A driver
       within 2% of the limit goes to SLVT, and a stage after the ECO (10_slew) swaps the LVT loads of a net that
       is still over the limit behind an SLVT driver to RVT, where no corner's worst slack falls. Neither step
       changes a wire. Two later stages close what the full reroute leaves: a second round (10_fix) repairs on
       the extracted wires of the final, splits a net that is over the slew limit on its routed wire among new
       buffers, and routes only the nets that it changes and their neighbours' nets (top-25: 366 and 736 changed
       nets, no DRT-1231 stop); a flavour trim (10_trim) then swaps cells of the worst setup path, with no wire
       changed.
     - run record Release 1.1 preparation, section Top-25 (10_fix and 10_trim); run record Post-route hold and slew
       repair, top (eco-repair-01, top-15 to top-20); signoff-top-09 on top-17
       (setup +5.6 ps, hold -0.23 ps at SS on one endpoint); signoff-top-10 on top-20 (setup +6.1 ps, hold
       +1.1 ps at FF, one slew pin at FF 0.5 ps over its 320 ps limit); the release's top-21 (signoff-top-11:
       two slew pins at FF on one scan-enable net, up to 322.0 ps) and top-22 with the slew stage (no slew
       violation, hold cells 4.60%, setup +6.05 ps, hold +1.17 ps at FF)
   * - C5
     - The flat timing check leaves 5,096 drivers without parasitics, and three link-clock hold endpoints at FF
       inside u_port0, u_port1 and u_port4 (worst -9.2 ps) were never read.
     - medium
     - The 5,096 are drivers with no wire (4,248 clock-tree dummy loads in the ports, 834 at the top, 14 unused
       inputs). The check now fails on any driver with a wire that no SPEF net reaches, and is seen to fail on a
       SPEF with one net removed. The three endpoints are top ``scan_in`` bits into the ports' first link-domain
       scan flops. The port's SDC counts ``scan_in_lnk`` from the link clock's mean arrival while the top counts
       from the pin, and the port's timing model has no derates (about 10 ps). Counting them from the pin in the
       port's SDC was tried on backend-05, and sign-off's lock check rejects it, since only the locked limits may
       move a port budget's reference. The top's SDC holds those 32 scan inputs to a minimum input delay of
       -20 ps instead, so that the top's repair covers the model's gap. Flat timing still missed hold at FF there
       by 2.2 ps on top-15 and, at -30 ps, by 2.4 ps on top-17, so -40 ps is used now. Paths into the
       partitions also time better against the views than flat (the worst by 55.6 ps on top-15, -19.2 against
       +36.4 ps), so repair and the ECO time them with 60 ps more setup uncertainty on the partitions' clock pins.
       The check now counts the AXI budgets from the mean arrival of the top's own registers, as sign-off does;
       counted over the whole hierarchy it had read 11 AXI setup misses and four FF hold misses on top-17 that
       sign-off does not have. On top-20 the FF hold misses on those scan inputs, built at -40 ps, are down to
       three of -0.7 to -0.9 ps, and on the release's top-22 to two of -1.9 and -0.7 ps. They are misses against
       the SDCs' -40 ps; against the specification's 0 ps the same paths keep about +38 ps. Their cause stands:
       the partition's view carries no derate on its own link-clock and data paths. The fix at that cause, a hold
       margin on the partitions' link-clock pins in repair and the ECO alone, like the setup margin on their
       clk_core pins, with the SDCs back at 0 ps, is not built.
     - own flat timing on top-14, top-15 and top-17 (every driver with a wire annotated at every corner and
       mode), checks self-test; on top-15 two FF hold endpoints of the same class remained (scan_in[12] and
       scan_in[30], -2.2 and -0.5 ps) and flat setup read -19.2 ps; on top-17 paths into the partitions pass
       flat, and FF hold misses by up to 2.4 ps on five of those scan inputs in both modes; top-20 as in the
       run record Post-route hold and slew repair, top; own checks of the release's top-22
   * - C6
     - Six mutants survive the benches at sign-off, and none is answered by a test or a proof: a row of kind 3
       pushed as a SYNC, link_up stuck at 1 in the transmit FIFO's go term, an inverted sync_request, a read age
       that no longer stops at 65,535 steps, the timeout prescaler reset to 8, and alloc_valid stuck at 1 in the
       tracker's head-entry reload. The interface left open the outcomes that four of them change.
     - medium
     - The interface now fixes these outcomes: a row of kind 3 is dropped, the credit timeout's cycle at the pins,
       the read timeout's steps counted from the core reset, and the oldest read's age when TIMEOUT is raised from
       zero. Proofs show that the head-entry mutant changes no output and that the top never sends a row of kind 3.
       The inverted sync_request is the tracker's request toggling while a SYNC waits to be pushed, which no run
       at the pins can see, and its proof is still open (row E7). Sign-off's draws on top-15 and top-17 keep two control
       survivors: that one in u_port4, and the row of kind 3 in u_port7's transmit packer. Sign-off names the
       second by its case label (ROW_READ), but its mutated netlist changes only the default arm, which a row of
       kind 3 alone reaches. Its own proof ran out of time on the flat top. ``make formal`` proves that no bank
       offers a row of kind 3, so the mutant changes nothing at the top's pins.
     - port unit runs ``unused_kind``, ``credit_timeout``, ``timeout_phase`` and ``timeout_raise``; the top's
       ``test=workload`` checks every read through each of the eight ports;
       ``test=credits`` (late credit on link 3), ``test=errors`` (R phase of timed-out reads), ``make formal``
       (head entry, request kind); row E7 (sync_request)
   * - C7
     - A SYNC_ACK is matched in the very link cycle in which the port repeats its unanswered SYNC. The held entries
       are freed, but the repeat still goes out and stays outstanding with no request from the core. When a later
       entry times out and its SYNC waits for a credit, the repeat's SYNC_ACK frees that entry while its response
       is still due, and the entry is reused.
     - high
     - The matched SYNC_ACK stops the repeat in that cycle (an RTL change after the freeze, see the
       specification, section RTL freeze). The interface gives the repeat's cycle at the pins.
     - port unit run ``sync_retry`` (a SYNC_ACK in each of seven cycles around the repeat)
   * - E1
     - The ECO's useful-skew step put up to three BUFx4f ahead of the clock pins of registers whose setup was under
       15 ps, 46 registers on top-21, among them the AW queue's read pointer into the banks' write pointers and row
       register. The skew schedule allows latency offsets only on its three groups, so these offsets break it, and
       no check held them. The AW queue's read-pointer path is 21 levels of logic (749 of 770 ps after repair on
       tree-14).
     - high
     - The step is taken out of the ECO. The AW queue keeps its head word in a register (``REGISTERED_HEAD``, the
       third RTL change, specification section RTL freeze), so the write pipeline starts from flops; its pins
       behave exactly as before. On top-23 setup at SS after repair is +5.6 ps (-21.7 ps on top-21) and -64.9 ps at
       global route (-150.8 ps), with no latency offset outside the schedule's groups. On the ECO's extracted wires
       it is -26.3 ps after the SLVT swaps, with six endpoints that no swap reaches. On top-25, the fourth RTL
       change routed with the ECO's sizing step, a second repair round and a flavour trim, setup at SS is +0.9 ps
       on the flow's extraction and met at every corner and mode at sign-off (signoff-top-14), which ends SIGNOFF
       FAIL on one hold endpoint at SS (-1.6 ps, s_axi_rready into alloc_ready_reg), so this row is still open.
     - ``make formal-aw-head`` (induction, and a failing copy without the bypass); ``make bench``; top-23 repair
       and global route (run record Release 1.1 preparation); routed figures come from the release 1.1 run
   * - E2
     - Skew at the partitions' port registers was 127.2 to 153.4 ps against 100 ps at all eight ports of top-22,
       and the registers that set it had not been named.
     - high
     - Taken apart on top-23's tree (own clock check with the pin class of every register): the early end at
       every port was its bank's SRAM read clock, led by 100 ps in the schedule and reached within the cycle from
       the partition's ``req_ready`` through the read enable; the late end was the register block's
       ``cfg_timeout`` and status counters in the west strip; inside a partition its registers spread 32 ps. The
       banks' read clocks now sit at the registers' mean and leave the schedule, since their data stops at the
       bank's own request register. A review of that change alone found no timing fault and three faults of
       wording, which were corrected. A second structure, the top's port registers on a tap beside each
       partition's pin buffer, was built in a scratch copy and gave no gain at global route, so it was not taken.
     - own clock check on top-23 at global route, estimated: 60.1 to 74.5 ps at the eight ports (run record
       Release 1.1 preparation); routed figures come from the release 1.1 run
   * - E3
     - The late registers lost 6 to 10 ps between the tree stage and the routed database and moved in steps of
       16.6 ps, so top-22 left them at +65.7 to +72.2 ps against +100 ps within 25 ps.
     - medium
     - The tree aims them at the lag plus 8 ps, and the last two delay steps take the threshold-voltage flavours that
       land nearest; the ECO measures the group on the extracted wires and changes one step's flavour at a time
       toward the lag, never past 595 ps. On top-23's tree they stand +101.4 ps behind the mean at 584.7 ps, and at
       global route +113.3 to +115.3 ps, within the tolerance but at 616.3 ps, over the 600 ps insertion limit,
       which the ECO's trim must take back on the extracted wires.
     - own skew-schedule and clock checks on top-23 at global route; the ECO's own extraction on top-23 (+96.6 ps,
       latest 561.1 ps, no trim needed)
   * - E4
     - Flat FF hold missed on two link scan inputs (-1.9 and -0.7 ps on top-22) although the SDCs held those
       inputs to a minimum delay of -40 ps, 40 ps beyond the specification's 0 ps, because the partition's views
       carry no on-chip variation on its own link tree.
     - medium
     - The timing-model writer does not carry derates: the port's FF view written with 5% early and late derates
       was byte for byte the view written without them. The partitions' ``clk_lnk`` pins therefore take a 30 ps
       hold uncertainty in repair and in the ECO alone, like their ``clk_core`` pins, and the SDCs' minimum input
       delay is back to 0 ps. The PHY inputs take no hold buffer there, since they run from the die edge into the
       partition with no rows between (90 such buffers could not be legalized in the first try).
     - top-23 repair (FF hold on the link clocks +17.0 ps in the flow); own flat timing on the routed top in the
       release 1.1 run
   * - E5
     - The own clock-slew check finds no SDC clock-path limit and measures nothing. On the release's top-22 it
       passed with no limit to measure against, so no clock-tree pin other than a register's clock pin was ever
       judged, although the specification asks for the slew at every pin of the trees where the SDC limits it.
     - medium
     - Both modes' SDCs set ``set_max_transition -clock_path`` on every clock, 140 ps in the port and 150 ps at
       the top, half again the worst stage derived at SS (specification, section Clock-path transition). The
       check reads every clock-network pin at each corner and mode, counts them by kind (buffer and inverter
       inputs and outputs, gate and multiplexer pins, register and SRAM clock pins), and fails where a pin is
       over, where a clock has no limit or no pin, and where an SDC sets none. The installed OpenSTA leaves a
       clock-path limit out of its own slew report, so this check is what judges it.
     - own clock-slew check at both levels, to be measured on the next routed top and port; checks self-test
       cases ``clock_slew_unlimited`` (no limit), ``clock_slew_over`` and ``clock_slew_within`` (one table a pin
       over the limit, one within), ``clock_slew_tree`` (a small netlist whose only pins over the limit are not
       register clock pins)
   * - E6
     - The GDS stream wrote time stamps, so an unchanged stage gave new bytes and sign-off's level check wanted the
       partition signed off again after the release's final stage ran once more.
     - low
     - The stream writes no time stamps.
     - the port's final DEF streamed again four hours after its build gave the same GDS bytes (SHA-256
       702ee115...)
   * - E7
     - The inverted sync_request survivor in u_port4 is argued harmless, not proved. The mutant inverts the
       tracker's own ``sync_request`` where the register holds its value while ``sync_insert`` waits for the
       packer, so the request toggles in those cycles and the link side sees the toggles. A SYNC_ACK taken in
       that window would free entries early, but the transmitter takes one only while a SYNC is outstanding, and
       after the fix of C7 none is outstanding while a new SYNC waits.
     - low
     - No change to the RTL. The mutant was rebuilt in u_port4 alone, and in the port for the port unit bench.
       The twelve top runs and the 34 port unit runs at depth 16 (all but ``timeout_raise``) pass on it, so no
       test at the pins kills it. ``make formal-sync-request`` runs the real port with the mutant's request flop
       and its two synchronizer flops beside it and asserts that the SYNC release, the SYNC insert decision and
       the reset term of the transmitter's done level read in them what the RTL reads, so that the mutated port
       would take exactly the RTL's steps. It assumes the resets at their minimum lengths and ``clk_core``
       faster than ``clk_lnk``, and nothing of the remote. It fails at once on a shadow flop reset to 1. The
       proof is undecided: abc pdr ran 20 minutes without a result, and k-induction to depth 20 fails from
       unreachable states (a SYNC header in the transmit FIFO while a SYNC waits), so the invariants it needs
       are not written yet.
     - ``make formal-sync-request`` (undecided, so it fails); top bench and port unit bench on the rebuilt
       mutant
   * - E8
     - Reads stop for good once 128 writes to other destinations commit while an earlier read waits at the fence
       stage. Sixteen reads to a remote that answers after 700 link cycles fill its tracker and bank and hold the
       fence stage, a read to a second destination waits behind them, and 160 writes to a third commit meanwhile.
       The fence compared 8-bit counts modulo 256, so the waiting read's sample read as ahead of the count until 96
       more writes committed, and every later read stopped behind it.
     - high
     - Each AR queue slot keeps a fence flag that is set once the committed count reaches its read's sample and
       stays set until the read leaves (the fourth RTL change, specification sections Ordering and RTL freeze). The
       banks' own counts stay within 64 of each other and are left as they are. A second reading of the change,
       from the report, the interface and the specification alone, found no functional fault, and its points on
       the documents are taken in.
     - ``test=fence_wrap`` (``make bench``; fails on the RTL before the change); ``make formal-read-fence``
       (induction against 64-bit counts, and two mutants that must fail it)
   * - E9
     - AWREADY, WREADY, ARREADY, BVALID, RVALID and ``reg_ack`` are still high at the third ``clk_core`` edge of a
       core reset, the first at which the logic behind them is in reset, in mid-traffic and, from a random start
       state, at power-on. A handshake at that edge is lost, which the requirements forbid.
     - high
     - The six outputs and ``reg_rdata`` are ANDed with the synchronized reset in ``rmg_top`` (the fifth RTL
       change, interface section Resets, specification section RTL freeze).
     - ``test=reset_edge`` (``make bench``; fails on the RTL before the change)

Smaller points from the first review were also taken into the plan. An error read returns ARLEN + 1 beats
(``test=errors``). The SRAM enables are held off while ``scan_en`` is high (scan shift simulation). The PHY keeps
its link clock running during a link reset (``test=reset_link``). Writes discarded at link down are counted
(``test=link_down``). The static IR-drop limit is split as 2.0% for the top and 1.0% for a port, and the top's bump
pitch is stated in the specification (sign-off IR check at each level).

The workload run measures ``write_beats_per_kcycle`` with 4-beat writes to the destinations in turn, which never
sends two bursts in a row to one bank. The case of R7 with random destinations and single beats is run for function
by ``test=random``. Its throughput is measured only by the top unit testbench, which sends single-beat writes to the
destinations in turn, so the random case itself is not measured.

The built design misses one figure of the plan that no review row covers. The top synthesizes to 54,468 cells
against the plan's first estimate of 17,000, and the total to 216,524 against 177,000 (signoff-top-09,
backend-06). The planned size of the top was corrected to 51,000 logic cells at RTL freeze. The specification
gives the reasons in section Instance counts.
