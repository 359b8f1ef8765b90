Port back end, from placement to routing
========================================

Runs backend-01 (to global route) and backend-02 (routed) take ``rmg_port`` from the placed database of port-07
(TRACKER_DEPTH 10, 124.0 by 62.6 um) through the back-end stages of ``mk/backend.mk``. Each stage saves its database, and figures come from the stage's own
session with both corners loaded (SS and FF, 5% OCV, the functional SDC read with the tree built). The scan order
that it uses was settled first (see the record on scan order and shift-mode hold).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - what ran
     - result
   * - 6_stitch
     - six chains by clock branch and location, 36 synchronizer pairs kept together, legalised
     - chains of 1,119, 1,119, 1,464, 1,464, 1,463 and 1,464 flops
   * - 7_cts
     - ``clock_tree_synthesis`` with BUFx12f, BUFx8 and BUFx4f (LVT), clusters of 20 within 20 um, clock wires
       estimated as M5
     - clock-pin slew at most 29.4 ps at SS
   * - 8_repair
     - SDC read again with the tree built, ``repair_design``, setup and hold repair at SS and FF together
     - no setup or hold violation, 1,288 hold buffers
   * - 9_groute
     - global route on M2 to M6, then repair on its parasitics with incremental routing
     - no overflow, 318 more hold buffers
   * - 10_route
     - fill of all three threshold voltages, then detailed route
     - no violation after the sixth iteration, 202,658 um of wire, 322,708 vias, 1 h 53 min on 6 threads
   * - final
     - database and DEF, extraction with the platform's RC rules, GDS from KLayout, views of each corner
     - timing below, checks of its own failing on the link-clock skew

Chains and their inversion parity, as written to ``build/rmg_port/scan_chains.json``. Every flop is an SDFHx1,
whose QN feeds the next SI, so a chain inverts when its length is odd.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
     - scan_out against scan_in
   * - core0
     - scan_in_core[0], scan_out_core[0]
     - clk_core
     - 1,119
     - inverted
   * - core1
     - scan_in_core[1], scan_out_core[1]
     - clk_core
     - 1,119
     - inverted
   * - lnk0
     - scan_in_lnk[0], scan_out_lnk[0]
     - clk_lnk
     - 1,464
     - not inverted
   * - lnk1
     - scan_in_lnk[1], scan_out_lnk[1]
     - clk_lnk
     - 1,464
     - not inverted
   * - lnk2
     - scan_in_lnk[2], scan_out_lnk[2]
     - clk_lnk
     - 1,463
     - inverted
   * - lnk3
     - scan_in_lnk[3], scan_out_lnk[3]
     - clk_lnk
     - 1,464
     - not inverted

Timing after each stage, worst slack in ps (no stage had a negative total):

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS clk_core
     - setup SS clk_lnk
     - hold SS clk_core / clk_lnk
     - hold FF clk_core / clk_lnk
     - hold buffers (share of cell area)
     - SLVT cells
     - utilization
   * - 8_repair (placement parasitics)
     - +53.8
     - +147.0
     - +21.1 / +20.7
     - +5.5 / +6.9
     - 1,288 (2.00%)
     - 8.44%
     - 64%
   * - 9_groute (global-route parasitics)
     - +25.8
     - +121.5
     - +21.9 / +25.7
     - +5.1 / +3.2
     - 1,606 (2.48%)
     - 8.33%
     - 65%
   * - final (extracted)
     - +33.1
     - +130.0
     - +20.5 / +23.7
     - +4.3 / +5.2
     - 1,606 (2.48%)
     - 8.33%
     - 65%

Clock trees, insertion delay from the port's clock pin to the flops' clock pins in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core at SS (mean, skew)
     - clk_lnk at SS (mean, skew)
     - clk_core at FF
     - clk_lnk at FF
   * - 7_cts, 8_repair
     - 175 to 208 (191, 33)
     - 227 to 251 (237, 24)
     - 99 to 116
     - 129 to 143
   * - 9_groute
     - 180 to 215 (198, 35)
     - 232 to 361 (252, 129)
     - 102 to 121
     - 132 to 231
   * - final (extracted)
     - 165 to 196 (180, 31)
     - 217 to 315 (238, 98)
     - 95 to 111
     - 126 to 198

Clock-pin slew is at most 33.3 ps at SS on the final layout, which bounds the typical corner that sign-off reads
against its 60 ps.

Global route used 47% of M2, 52% of M3, 37% of M4, 24% of M5 and 13% of M6, with no overflow on any layer and
255,851 um of wire.

The link-clock skew at global route
-----------------------------------

On global-route parasitics all 94 sinks above 300 ps belong to one receive-buffer entry, ``u_rx_buffer.g_slot[18]``.
Its second tree level takes 153 ps where its neighbours take about 35::

    clkbuf_0_u_rx_buffer.g_slot[18].slot_clock/Y   (BUFx12f)  cap 55.6 fF   196.9
    clkbuf_2_1_0_u_rx_buffer.g_slot[18].slot_clock/Y (BUFx8)   153.0        349.9

Entries 17, 18 and 19 have their gates and first buffers within 4 um of each other, around (81, 30) um, and their
second-level buffers at the same four places, so the placement is not the cause. On placement parasitics the same
database has no sink above 251 ps. All 40 entries start their trees from that one spot and run to the four corners
of the buffer on M4 to M6, where every clock net is confined. Hold repair at global route covered the late branch
with part of its 318 buffers.

The routed layout keeps the detour. The first-level nets of the 40 entry trees span about 34 by 27 um each, but
four of them were routed far longer than the rest::

    clknet_0_u_rx_buffer.g_slot[18].slot_clock   281 um
    clknet_0_u_rx_buffer.g_slot[37].slot_clock   247 um
    clknet_0_u_rx_buffer.g_slot[23].slot_clock   231 um
    clknet_0_u_rx_buffer.g_slot[17].slot_clock   224 um
    (the next is 157 um, most are 115 to 145 um)

On the extracted layout the link clock has 97.6 ps of skew at SS (217 to 315 ps), against the specification's
80 ps, and the check of our own fails on it. Insertion (315 ps against 350) and every slack still pass. The fix
is in the clock tree, not in repair. We plan to route the clock nets on M5 and M6 only, where global route used
24% and 13% of the tracks, and to spread the 40 clock gates with their first buffers over the middle of the
receive buffer, so that the trunks stop leaving from one spot. That takes another detailed route of about two hours, which
did not fit into this run.

Backend-04: the SYNC_ACK fix
----------------------------

The transmitter's SYNC_ACK fix (specification, section RTL freeze) changed the port's netlist, so the port was
rebuilt from synthesis with the flow unchanged (20,257 cells at synthesis, nine more than before). Detailed
routing reached no violation after its sixth pass (16,406, 2,517, 2,035, 137, 4, 1, 0), in about 2 h 20 min on 6
threads while other runs shared the cores. Timing closes: setup +23.4 ps (clk_core) and +128.2 ps (clk_lnk) at SS,
hold +2.1 ps at FF, 1,905 hold buffers (2.93% of the area), SLVT 7.50% of the cells. The backend check fails on two
clock figures that backend-03 met:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - at SS, routed
     - backend-03
     - backend-04
   * - clk_core insertion, skew, clock-pin slew
     - 160 to 195 ps, 34.8 ps, 36.4 ps
     - 158.7 to 204.9 ps, 46.3 ps, 80.3 ps (over 60)
   * - clk_lnk insertion, skew
     - 219 to 294 ps, 74.9 ps
     - 205.7 to 321.0 ps, 115.3 ps (over 80)

The link skew has the cause found for backend-02: the receive buffer's entry trees start from one spot, and the
router takes some of their first-level nets far around (``clknet_0_u_rx_buffer.g_slot[28].slot_clock`` 295 um, the
next four 158 to 200 um, most about 120 to 150 um). The tree builder's outcome on the new placement moved the
clk_core slew too. Both need the port's tree designed rather than built by the stock builder; a hand-built clk_core
tree (port-tree-01 in the run record clk_core distribution, top) already gives 32 ps of clock-pin slew at the registers on estimates.

Backend-05: clock trees designed
--------------------------------

Backend-04 failed sign-off's clocks on the link clock's port-register skew and one clock pin's slew, and the
top's insertion limit needs a shallower clk_core tree in the partition. Backend-05 rebuilds the port from
placement with two changes. The clk_core tree is built by hand (flow/backend/cts.tcl): BUFx24 root buffers at
the pin, BUFx24 branch buffers, and for each cluster of registers either a BUFx16f leaf buffer or a copy of the
registers' clock gate (ICGx8DC), so that every register has three clock cells. The link clock stays with the tree
builder, but its 40 receive-buffer gates are first set on a grid of 8 columns, 4 um apart across and 3 um up,
around the centre of their registers at (81.5, 33.0) um; the placer had left all of them on one spot at the
buffer's west edge, which is where backend-02 and backend-04 saw the first-level nets detour. The link scan ports
are timed from the link clock's pin (the design review's C5).

The trees were judged at the tree stage on backend-04's stitched database, which the rebuild's placement
reproduced exactly (estimated parasitics, SS, with the SDC's driving cell, hold endpoints at FF before repair):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - tree
     - clk_core (skew, pin slew)
     - clk_lnk (skew, pin slew)
     - FF hold endpoints
   * - backend-04, tree builder
     - 169.0 to 208.4 ps (39.4, 82.2)
     - 218.1 to 253.6 ps (35.5, 26.4)
     - not counted
   * - port-tree-01: clk_core by hand, link gates where the placer left them
     - as below
     - as backend-04
     - 203
   * - both by hand, link gates copied to 28 registers within 50 um (280 copies)
     - 116.7 to 150.6 ps (33.8, 32.2)
     - 152.8 to 191.1 ps (38.3, 43.8)
     - 941, of which 725 receive-buffer chain hops
   * - clk_core by hand, link gates on a grid (backend-05)
     - 116.2 to 150.4 ps (34.1, 32.2)
     - 216.4 to 248.1 ps (31.7, 26.4)
     - 204

Copying the link gates was dropped. A receive-buffer entry's 128 registers lie along all of the buffer's bit
columns, so the copies' clusters are wide (other sizes gave 43 to 627 copies and 54.7 to 76.4 ps of skew or up to
157 ps of slew), and neighbours on a scan chain fall on different copies. Those chain hops missed hold by up to
28 ps, and repair stopped at its limit of 10% of instances with 132 link-clock misses at FF. With the builder's
tree every entry's tree starts from the same few um, so neighbours of any entry land together. The grid's pitch
was chosen from three trials (8 columns at 6 by 4 um: skew 37.9 ps; 10 columns at 5 by 5 um: 32.9 ps; 8 at 4 by 3
um: 31.7 ps).

On backend-05's own global route the link clock still spread to 222.3 to 310.0 ps (skew 87.7 ps). Its latest
sinks were receive-buffer entry 10, whose first-level net the router took 272 um around (entry 11's: 102 um), in
stairs of M4 and M5 out to the port's east edge. Four routes of the same repaired database on 2 or 4 threads
separated the causes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global route of backend-05's repaired database
     - clk_core at SS (skew)
     - clk_lnk at SS (skew)
   * - clock nets on M4 to M6 with the tree builder's double-spacing rule (as before)
     - 120.2 to 163.9 ps (43.6)
     - 222.3 to 310.0 ps (87.7)
   * - M4 to M6 without the rule
     - 119.3 to 161.3 ps (42.0)
     - 222.4 to 256.5 ps (34.0)
   * - M3 to M6, with or without the rule
     - 119.8 to 178.1 ps (57.3, 57.7)
     - 220.5 to 256.8 ps (34.9, 35.8)
   * - M2 to M6, with or without the rule
     - 121.1 to 186.6 ps (64.4, 64.9)
     - 219.9 to 258.2 ps (36.5, 38.3)

The rule doubles the tracks that each root-level clock net takes, and the 40 entry trees all run over the buffer
on the clock layers, so the router went around. Lower clock layers relieve the crowding too, but slow the
hand-built clk_core tree. The port now routes its clock nets without the rule (``GROUTE_CLOCK_NDR = 0``). Two
trials that copied each entry's gate into two or four parts ahead of the tree builder left 62 to 63 ps of skew at
global route and were dropped.

Backend-05 then routed to no violation after the sixth pass (14,168, 1,857, 1,457, 20, 11, 4, 0) in 28 minutes on
8 threads, with 199,864 um of wire and 312,984 vias. The ECO stage found setup at +6.7 ps, above its 5 ps margin,
and changed nothing. The own backend checks pass.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - routed and extracted, SS
     - backend-04
     - backend-05
   * - clk_core insertion, skew, clock-pin slew
     - 158.7 to 204.9 ps, 46.3 ps, 80.3 ps
     - 101.2 to 117.9 ps, 16.8 ps, 35.4 ps
   * - clk_lnk insertion, skew, clock-pin slew
     - 205.7 to 321.0 ps, 115.3 ps
     - 212.1 to 260.6 ps, 48.5 ps, 32.6 ps
   * - setup clk_core, clk_lnk (flow's own timing)
     - +33.1 ps, +130.0 ps
     - +6.7 ps, +122.6 ps
   * - hold at FF, clk_core, clk_lnk
     - +4.3 ps, +5.2 ps
     - +7.0 ps, +4.1 ps
   * - hold buffers, SLVT cells
     - 1,606 (2.48%), 8.33%
     - 1,384 (2.14%), 7.63%
   * - cells, area, utilization
     - 22,969, 4,772 um2
     - 22,947, 4,715.5 um2, 64%

The routed clock figures of this table are wrong for ``clk_core``: 105 of its hand-built nets shared their names
with their buffers and were extracted without parasitics (found by sign-off, below), so their wires counted as
none. Backend-06's figures stand instead.

The worst setup path runs from ``read_beat[0]_reg`` through the receive buffer's 40-to-1 read multiplexer to
``rsp_data[6]_reg`` (802 ps of data path), and its capture register is clocked 27.6 ps before its launch register:
they hang on different roots, and the response register's leaves lie nearest the pin. The ECO stage's margin of
5 ps let it stand at +6.7 ps.

Backend-06: backend-05 as sign-off reads it
-------------------------------------------

The first whole sign-off run on backend-05 stopped at its netlist. The hand-built buffers shared their names with
their output nets (``clk_core_branch_0`` was both), which Yosys rejects, so rtl, structure, crossings, equiv,
power and ir could not run, and the 105 nets of that kind had no parasitics. The lock check also rejected the
configuration's ``against = "pin"`` for the link scan ports: only the locked limits may move a port budget's
reference. Every other check passed, clocks among them (only its stale pending row failed). Backend-06 rebuilds
the port from placement with the hand-built nets named ``net_...`` and the link scan ports counted from the mean
clock arrival again, as on backend-04. The top holds its link scan inputs to 20 ps more hold instead (the design
review's C5).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - routed and extracted, SS
     - backend-04
     - backend-06
   * - clk_core insertion, skew, clock-pin slew
     - 158.7 to 204.9 ps, 46.3 ps, 80.3 ps
     - 120.0 to 154.4 ps, 34.4 ps, 37.9 ps
   * - clk_lnk insertion, skew, clock-pin slew
     - 205.7 to 321.0 ps, 115.3 ps
     - 216.2 to 261.7 ps, 45.5 ps, 35.2 ps
   * - setup clk_core, clk_lnk (flow's own timing after the ECO stage)
     - +33.1 ps, +130.0 ps
     - +30.6 ps, +139.0 ps
   * - hold at FF, clk_core, clk_lnk
     - +4.3 ps, +5.2 ps
     - +0.6 ps, +0.4 ps
   * - hold buffers, SLVT cells
     - 1,606 (2.48%), 8.33%
     - 1,346 (2.08%), 7.71%

Backend-06 routed to no violation after the sixth pass (13,567, 1,878, 1,414, 76, 10, 10, 0) in 27 minutes on 8
threads, with 199,780 um of wire. Its ECO stage took setup from -1.2 ps to +30.6 ps in three rounds of SLVT swaps.
The own backend checks pass, and so does its whole sign-off run (signoff-port-06 in the run record Port sign-off pass).
