=============================
Iwerne-RMG integration notes
=============================

Iwerne-RMG is the remote memory gateway of one DSP cluster. It is delivered as one hard block, ``rmg_top``, which
holds eight copies of the hardened link partition ``rmg_port`` and 20 SRAMs. These notes are for the chip team that
places the block. What is seen at the ports and registers is in the interface document, which holds the register map
(section Register map) and the flit formats (sections Header flit, Messages, Request rows and Response beats).

Every figure below names its source. Layout figures of the top come from top-22, the top of release 1.0, built on
the views of backend-06 with the redesigned clock distribution, unless a figure names top-14, the earlier routed top
(built on the views of backend-03). Partition figures come from the routed partition of run backend-06, which the
release rebuilt byte for byte. Sign-off figures come from signoff-top-13 on top-22 (signoff-top-06 on top-14 where named)
and signoff-port-06 on backend-06. The partition passes sign-off. The top meets setup and hold at every corner and
ends SIGNOFF OPEN, open only on sign-off's port_buffers item, which cannot judge a pin that runs into a hardened
partition (see Open items).

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff/`` from the final databases and their sign-off runs. It
never starts the flow, and it stops if an input is missing. ``build/handoff/manifest.txt`` lists every file with its
size and SHA-256, the commit that made the hand-off and the run behind each file.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - view
     - ``rmg_port``
     - ``rmg_top``
   * - layout
     - ``rmg_port.gds``
     - ``rmg_top.gds``, with the eight partitions' layouts merged
   * - abstract
     - ``rmg_port.lef``, stating ``SYMMETRY X Y`` for the mirrored copies
     - ``rmg_top.lef``
   * - timing models
     - ``rmg_port_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``rmg_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - netlist, without fill and taps
     - ``rmg_port.v``
     - ``rmg_top.v``, which instances ``rmg_port`` and ``fakeregfile_128x64``
   * - parasitics, per corner
     - ``rmg_port_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``rmg_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - constraints, per mode
     - ``rmg_port.func.sdc``, ``rmg_port.shift.sdc``
     - ``rmg_top.func.sdc``, ``rmg_top.shift.sdc``
   * - skew schedule
     -
     - ``skew_schedule.toml``, with the latencies achieved on top-22 beside each group

Each Liberty view is written in an OpenROAD session that loads only its own corner. With several corners loaded,
the fast view gets the slow clock-to-output and hides hold at the chip level. The views carry no derate and no input
driving cell, because the chip applies its own. A driving cell on the clock pin would otherwise be counted into
every arc, about 25 ps. The timing models of ``rmg_top`` rest on the partition's views of the same corner, which are
also the views that the top was built and signed off with.

The three SPEF files of a level are the same, because the PDK has one set of extraction rules. They are named by
corner so that a chip flow can read one for each. The SDC files source the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which counts the AXI4 and register budgets from the mean clock
arrival at the registers. A chip flow without those procedures must replace the input and output delays by the same
budgets against its own reference.

Agreement with sign-off
-----------------------

A few arcs of every view are compared with the sign-off run of the same database. For each pin, a session on the
routed database with sign-off's parasitics first reproduces sign-off's slack at that pin within 0.5 ps. The figure
is then followed as the view's session sees it, without the 5% derates and without the driving cells, and the view's
arc must lie within 0.5 ps and within 1% of it. An output's table is read at the outside load of 4 fF plus the
view's own pin capacitance, as the timer reads it. The two removed terms are then the only causes of the difference
between a sign-off figure and a view's arc. At ``lnk_tx_data[62]`` of the partition at SS, for example, the
clock-to-output figure goes from 473.4 ps in sign-off to 450.9 ps without derates and 418.8 ps without the driving
cell, and the view gives 418.6 ps. The tables are in ``build/handoff/view_check/``, and the manifest lists each view
as matching or not.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - level
     - pins compared at SS, TT and FF
   * - ``rmg_port``
     - ``lnk_tx_data[62]``, ``lnk_tx_valid``, ``rsp_data[21]``, ``req_ready``, ``stat_link_up``,
       ``lnk_rx_data[5]``, ``lnk_rx_sop``, ``lnk_tx_credit``, ``req_valid``, ``req_kind[1]``
   * - ``rmg_top``
     - ``s_axi_arready``, ``s_axi_rdata[5]``, ``reg_ack``, ``lnk0_tx_data[62]``, ``lnk7_tx_valid``,
       ``s_axi_arvalid``, ``s_axi_rready``, ``s_axi_wdata[0]``, ``reg_req``, ``lnk0_rx_data[5]``,
       ``lnk3_tx_credit``

The hand-off of release 1.0 was made on the release's databases (the port of release-1 and top-22) with their
sign-off runs signoff-port-08 and signoff-top-13, at commit ``1f6f5fa``, in 3.3 minutes of wall time with three
sessions at a time on twelve cores. It wrote 29 files of 838 MB, and all six Liberty views matched. Setup and hold
arcs agree with the session to 0.001 ps. Output arcs agree to 0.23 ps in the partition and to 0.33 ps in the top.
Its manifest was written again at ``725cd82`` once the run table named top-22's commit. The first full run, on
backend-06 and top-15 at ``548abcf``, took 1,167 s. Each check of the hand-off was also run once on a bad input of
its own (``make handoff-selftest``) and failed there.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - files of release 1.0
     - ``rmg_port``, bytes
     - ``rmg_top``, bytes
   * - GDS
     - 41,240,838
     - 179,769,262
   * - LEF abstract
     - 74,528
     - 315,734
   * - Liberty, SS, TT and FF
     - 403,092, 402,318, 401,886
     - 1,594,214, 1,590,885, 1,588,118
   * - netlist
     - 3,359,237
     - 10,051,410
   * - SPEF, each corner
     - 52,825,153
     - 146,100,949
   * - SDC, func and shift
     - 4,280 and 4,469
     - 6,828 and 7,043

The skew schedule with its achieved latencies on top-22 takes 2,820 bytes, and the six comparison tables about
3 kB each.

Outline and placement
=====================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - ``rmg_top``
     - ``rmg_port``
   * - die
     - 676.512 by 228.42 um (154,529 um\ :sup:`2`)
     - 123.984 by 62.64 um (7,766 um\ :sup:`2`)
   * - core inset from the die edge
     - 2.16 um
     - 1.08 um
   * - routing layers
     - M1 to M7, with M7 over the partitions
     - M1 to M6
   * - power layers and pins
     - M8 and M9 mesh, pins on M9
     - grid to M6, pins on M6
   * - utilization, signed off
     - 53.0% (signoff-top-13)
     - 64.0% (signoff-port-06)

The partitions sit in two rows along the long edges of the top, facing their PHYs. P0 to P3 run west to east along
the south edge in orientation R0, and P4 to P7 along the north edge in MX, so that every partition's PHY edge lies on
the die edge. The plain channels between partitions are 9.9 to 10.4 um wide, against the specification's 12 um.
Sixteen bank SRAMs fill the center band, each pair at the middle of its port's inner edge, and the four
reorder-buffer SRAMs sit at the band's west end. The west strip holds the AXI4 slave, the register port, the window
table and the clock entry.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - partition
     - orientation
     - x extent (um)
     - y extent (um)
   * - P0, P1, P2, P3
     - R0
     - 148.2 to 272.2, 282.1 to 406.1, 416.0 to 540.0, 550.4 to 674.4
     - 2.2 to 64.8
   * - P4, P5, P6, P7
     - MX
     - the same as P0 to P3
     - 163.6 to 226.2

Pins
----

Every signal pin of the top is on the die edge. The west edge carries the cluster side, and the long edges carry
the PHYs, each port's link pins straight in front of the partition that they feed.

.. list-table::
   :header-rows: 1
   :widths: 38 14 10 38

   * - pins of ``rmg_top``
     - edge
     - layer
     - count and place
   * - AXI4 slave ``s_axi_*``
     - west
     - M4
     - 426
   * - register port ``reg_*``
     - west
     - M4
     - 83
   * - ``clk_core``, ``rst_core_n``
     - west
     - M4
     - at the southwest corner, ``clk_core`` at (0.12, 2.17) um
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - west
     - M4
     - 10
   * - link N (``lnkN_*``, ``clk_lnkN``, ``rst_lnkN_n``)
     - south for N of 0 to 3, north for 4 to 7
     - M5
     - 167 a link, within its partition's x extent (P0's at 151.3 to 268.2 um)
   * - scan pins of port N's chains
     - as link N
     - M5
     - 12, at the mouth of the channel west of the partition (P0's at 139.2 to 146.1 um)
   * - VDD, VSS
     - over the die
     - M9
     - bump landing straps, see Power grid

Inside a partition the PHY pins, ``clk_lnk`` and ``rst_lnk_n`` are on the outer long edge and every core-side pin on
the inner one, all on M5. The partition's abstract blocks M1 to M6 over its area. The top's abstract blocks every
routing layer that it uses, and M8 and M9 carry its grid, so the chip routes nothing over the block.

Keep-outs and the PHY abutment
------------------------------

Each PHY abuts the top's south or north edge in front of its port. The partition's outer edge lies 2.18 um inside
the die edge, and each of the top's link pins sits in front of the partition pin that it feeds. The PHY must keep
its cells and routes outside the top's outline and meet the link pins on M5 at the edge. Because the PHY budget
counts from ``clk_lnkN`` at the pin, the wire from the PHY's own registers to the edge falls in the PHY's 350 ps.

Inside the top, the rows are cut 2 um around every partition and SRAM, and each SRAM has a 5 um soft placement
keep-out along its pin edge, where the hold buffers of its inputs go (the top's floorplan settings). These belong to
the block and ask nothing of the chip.

Clocks
======

The top's clock distribution has been redesigned (the specification, section Clock trees) and routed as top-22.
Sign-off (signoff-top-13) puts the mean latency from the southwest pin to the top's registers at 476.9 ps at SS,
361.2 ps at TT and 295.6 ps at FF, and the partitions' registers sit 88 to 132 ps behind their ``clk_core`` pins by
the partition's slow view. The requirements below come
from the specification, section Clocks.

``clk_core``
------------

``clk_core`` comes from the cluster clock spine and enters at the top's southwest corner. Its period is 888.8 ps,
with 27 ps of setup and 8 ps of hold uncertainty. The specification allows 600 ps of insertion from the pin to any
sink, the partitions' registers included, and 100 ps of skew at the partitions' port registers.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - at the southwest pin, top-14 (signoff-top-06)
     - SS
     - TT
     - FF
   * - transition that sign-off assumes (``BUFx4_ASAP7_75t_R`` driving the pin)
     - 42.1 ps
     - 28.3 ps
     - 20.9 ps
   * - load of the pin
     - 8.40 fF
     - 8.68 fF
     - 9.11 fF
   * - mean latency from the pin to the top's registers
     - 641.8 ps
     - 485.2 ps
     - 398.9 ps
   * - mean latency from the pin to the top's registers, top-15 (signoff-top-07)
     - 474.2 ps
     - 359.0 ps
     - 293.7 ps
   * - mean latency from the pin to the top's registers, top-22 (signoff-top-13)
     - 476.9 ps
     - 361.2 ps
     - 295.6 ps

The spine must deliver a transition no slower than that at the pin. The AXI4 and register-port budgets count from the
mean latency above, because the cluster's masters sit on the same balanced spine. The spine must therefore clock the
masters' registers that much later than the southwest pin, at each corner. The skew schedule's offsets count from a
close figure, the mean over the top's own registers off the schedule (488.7 ps at SS in our check on top-22).
Our clock check on top-22 measures 385.4 to 564.4 ps of insertion over 33,449 sinks, within the 600 ps limit
(top-14: 533.1 to 759.2 ps). The pin's transition and load in the table were measured on top-14 and not again
since.

Link clocks
-----------

Each ``clk_lnkN`` comes from its PHY at 1000 ps, with 30 ps of setup and 8 ps of hold uncertainty, asynchronous to
``clk_core`` and to the other links. It enters its partition on the outer edge. Each partition's link tree meets the
specification's 350 ps of insertion and 80 ps of skew, with 216.2 to 261.7 ps and 45.5 ps at SS in the partition
(backend-06; 223.9 to 270.6 ps and 46.7 ps in every copy in our check on top-22). The PHY must keep ``clk_lnkN``
running while ``rst_lnkN_n`` is asserted. The PHY budget counts from the
clock at the pin, because the PHY launches and captures on the clock that it sends.

Port budgets
============

Each budget is the part of the cycle that the outside takes. The block owns the rest, less the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 14 28 36

   * - interface of ``rmg_top``
     - outside, in and out
     - counted from
     - the block's part
   * - AXI4 ``s_axi_*``
     - 400 ps
     - mean ``clk_core`` arrival at the registers
     - 461.8 ps each way
   * - register port ``reg_*``
     - 450 ps
     - mean ``clk_core`` arrival at the registers
     - 411.8 ps each way, and four cycles from ``reg_write``, ``reg_addr`` and ``reg_wdata``, which the master holds
       stable for four cycles before ``reg_req``
   * - PHY of link N
     - 350 ps
     - ``clk_lnkN`` at the pin
     - 620 ps each way
   * - scan ports, functional mode
     - 400 ps
     - the chain's clock, from the mean arrival at ``clk_core``, at the pin for a link clock
     - 461.8 ps at ``clk_core``, 570 ps at a link clock
   * - asynchronous resets
     - asynchronous
     - the pin
     - 888.8 ps to the synchronizer's first flop, with no hold check

In shift mode every interface keeps its functional budget against a 10 ns clock. Minimum input and output delays
are 0 ps everywhere, so the block closes hold against an input that changes at the clock edge. The SDCs hold the
32 ``scan_in`` bits of the partitions' link chains to -40 ps, a margin of our own for the partition views.

Inside the block, the partition's core side is budgeted against the top's registers beside it, at 200 ps in and
150 ps out from the mean arrival (the partition's functional SDC). This leaves the partition 662 ps from an input and
712 ps to an output. The partition's PHY pins take the top's PHY budget unchanged, since the top's link pins run
straight to them.

Resets
======

``rst_core_n`` and each ``rst_lnkN_n`` are asynchronous, active low, and met first by a two-flop synchronizer on
their own clock. The top synchronizes ``rst_core_n`` once and passes the synchronized reset to each partition
through one register placed beside it. Each ``rst_lnkN_n`` runs straight to its partition and is synchronized there
on ``clk_lnk``. Every flop is a mux-D scan flop without an asynchronous reset, so all clocks must run during a
reset. The interface document, section Resets, says what each reset does.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - reset
     - minimum length
     - at the nominal periods
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles and 16 cycles of every ``clk_lnkN``
     - 16 ns
   * - ``rst_lnkN_n``
     - 16 ``clk_lnkN`` cycles and 16 ``clk_core`` cycles
     - 16 ns

The specification derives these lengths (section Resets, Minimum lengths). The AXI4 and register masters must be
reset with ``rst_core_n``, because requests in flight at a core reset are lost.

Power grid
==========

The top is fed by flip-chip bumps on a pitch of 50 um for each rail, VDD and VSS offset by half a pitch in both
directions. A bump is taken as 16 um across and lands on a group of five 1.6 um M9 straps of its rail on a 4 um
pitch. M8 carries 1.6 um straps of both rails, alternating, each rail on a 10 um pitch. M7 straps join the
partitions' M6 pins to the grid. The bump positions that the power analysis uses as sources are in
``signoff/rmg_top.sources.toml``, and the chip's bumps must land on the same M9 groups.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add. The top takes 2.0%
(12.6 mV at 0.63 V) from the bumps to the partition pins and its own cells, and each partition 1.0% (6.3 mV).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - measured
     - run
   * - top static IR drop, VDD and VSS
     - 2.0%
     - VDD 1.62%, VSS 1.97%
     - signoff-top-13
   * - partition static IR drop
     - 1.0%
     - 0.68%
     - signoff-port-06
   * - top power on the bench workload, partitions and SRAMs included (estimate)
     -
     - 294.5 mW
     - signoff-top-13
   * - partition power on the bench workload
     -
     - 8.12 mW
     - signoff-port-06

The analysis assumes 4 mW for each SRAM, 80 mW in all, because the PDK gives the SRAM no power data. The top's power
and IR-drop figures rest on that assumption.

Scan
====

There are 52 chains, each inside one clock domain of one level, so no chain needs a lockup latch. The interface
document, section Modes and scan, maps them onto ``scan_in[51:0]`` and ``scan_out[51:0]``.

.. list-table::
   :header-rows: 1
   :widths: 30 18 20 32

   * - chains
     - clock
     - ports
     - length, flops
   * - top, 4 chains
     - ``clk_core``
     - bits 3 to 0
     - 3,843 to 3,893
   * - each partition's core side, 2 chains
     - ``clk_core``
     - bits 4 + 6p and 5 + 6p
     - 1,119
   * - each partition's link side, 4 chains
     - ``clk_lnkp``
     - bits 6 + 6p to 9 + 6p
     - 1,463 or 1,464

The lengths are those of our scan-shift check on top-22, which shifts every chain of the final netlist (52 of
52 pass). In shift mode the test controller drives ``clk_core`` and every ``clk_lnkN`` at 100 MHz, and holds
``scan_en`` and ``test_mode`` high through the whole load and unload. ``test_mode`` enables every clock gate, and
``scan_en`` holds the SRAM enables off, so the SRAMs keep their contents. In functional mode both pins must be held
low, which is how the functional SDC sets them. The longest chain takes 3,893 shift cycles, 38.9 us at 100 MHz.

Estimates from the SRAM's typical view
======================================

The PDK gives ``fakeregfile_128x64`` a typical view only, which every corner uses, so sign-off derates its delays by
10% either way. Every figure that rests on the SRAM's timing or power is therefore an estimate:

* the SRAM read of about 240 ps at SS (218 ps typical), on which the skew schedule's early SRAM read clock pins
  are based,
* the SRAM paths in the setup figures (setup passes at every corner in signoff-top-13, with +6.05 ps at SS),
* hold at the SRAM inputs at every corner,
* the top's power and IR drop, which assume 4 mW for each SRAM.

The views' boundary arcs do not pass through an SRAM, because the AXI4 channels meet skid buffers on the way in
and the R output register on the way out. The compared arcs end at registers, clock gates and partition pins.
The top's GDS holds the SRAMs as empty cells, because the PDK ships no layout for them, so the chip's own SRAM
layout must be merged under the name ``fakeregfile_128x64``.

Open items
==========

The top is not signed off, because sign-off's port_buffers item stands open as a 'tool:' row. Each item below
stands in the sign-off pending list of the project, or in the open list of its overview (Iwerne-RMG, section What
is closed and what is open), with the run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 24 54 22

   * - item
     - figure
     - run
   * - port buffers
     - sign-off's item counts the 1,376 top pins that run straight into a partition, each of which meets the
       partition's own port buffer, so our port-buffer check stands in and passes (555 pins buffered at the top,
       1,384 inside a partition)
     - signoff-top-13, our check on top-22
   * - skew at the partitions' port registers
     - 127.2 to 153.4 ps against 100 ps, at all eight partitions
     - our clock check on top-22
   * - skew schedule, late registers
     - tag allocator +65.7 to +71.3 ps and retire pointer +71.6 to +72.2 ps against +100 ps, where 25 ps is
       allowed; the SRAM read clock pins pass (-103.3 to -81.8 ps)
     - our skew-schedule check on top-22
   * - link-clock hold in flat timing
     - two FF endpoints, -1.9 and -0.7 ps, each a top ``scan_in`` bit into a partition's first link-domain scan
       flop, in both modes, against the SDCs' minimum input delay of -40 ps there; against the specification's
       0 ps they keep about +38 ps, and sign-off, which reads the partitions' views, passes them
     - our flat-timing check on top-22

Setup and hold at every corner in both modes (+6.05 ps setup at SS, +1.17 ps hold at FF), ``clk_core`` insertion
(385.4 to 564.4 ps), skew at the top's port registers (41.3 ps at SS), clock-pin slew (43.1 ps at TT), every slew
and capacitance limit, and flat timing on every other path pass (signoff-top-13 and our checks on top-22). The SDCs hold
the link chains' ``scan_in`` bits to a minimum input delay of -40 ps, a margin of our own beyond the 0 ps that the
chip must meet, so the two flat hold misses leave the chip's budget intact. The partition (signoff-port-06, and the release's rebuild of it) passes
with setup +30.6 ps and hold +0.6 ps at FF. Its open points, in the same open list, do not change its pins.
