==========================
clk_core distribution, top
==========================

Top-14's tree came from the tree builder, rooted at the die's sink centroid. Each register's clock passed 24.6
cells on average: 8.3 tree buffers, 8.0 delay buffers that the builder added to the 3,591 free registers to match
the 273 clock gates it had put on a tree of their own (``CTS-0011 Clock net "clk_core" for macros has 273 sinks``),
and 6.3 repeaters on the wire from the southwest pin to the root at (256, 120) um. At the tree stage its SS
insertion ran from 490.7 to 774.7 ps (mean 678.4) against the 600 ps limit, and after routing the port-register
skew and the hold misses at the AXI inputs came from the same padding.

We replaced it with a designed distribution (flow/backend/cts_top.tcl, described in the specification, section
Clock trees) and judged each version at the tree stage on estimated parasitics, from top-14's stitched database
(6_stitch.odb, synthesis and placement unchanged). Each version ran in a scratch folder with the stage's own
settings on 8 threads, about 12 minutes each.

.. image:: rmg_top_clock_tree.png

Tree-14's clk_core distribution at the tree stage (``make runs/rmg_top_clock_tree.png`` on its 7_cts.odb): the
trunk in red from the southwest pin, the partitions' column and pin buffers in red, branches in orange, region taps
in green, SRAM taps in magenta and the region trees below the taps in blue.

Versions
========

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - version
     - change
     - result at SS, estimated
   * - tree-01
     - tree builder on ``clk_core`` alone, gated nets not listed
     - the builder still puts the gates on a tree of their own (clustered four at a time over 248 um) and pads
       the registers with 23 delay buffers; gates drive up to 145 registers, 2,079 ps of slew
   * - tree-02
     - gates copied to leaf clusters of at most 16 registers within 20 um (272 gates become 1,943); one register
       of each cluster stands in for its gate while the tree is built; five regions on an H-shaped trunk; each
       gate then lifted one stage above its stand-in's leaf
     - regions land 430 to 728 ps; the trunk's split to four columns passes 16 buffers (480 ps to the columns)
   * - tree-03
     - a straight trunk (BUFx16f every 78 um) with regions 74 um wide on either side of the band, tapped at the
       nearest node
     - regions 335 to 583 ps before balancing; the lifted gates pile up to 176 loads on one tree net (643 ps of
       slew, 240 ps of spread in one region)
   * - tree-05
     - gates no longer lifted: in each region the gates and the free registers get trees of their own, balanced
       at their taps; a branch buffer beside each node keeps the taps' wires off the trunk
     - spread inside a region 20 to 35 ps; balanced groups at 640 ps, after legalization 449 to 767 ps
   * - tree-06
     - BUFx12f every 117 um (a bench of repeater chains gave 0.47 ps/um at 60 um, 0.38 at 120 um); regions and
       partitions balanced to targets of their own
     - regions 484 ps, partitions 554 ps; legalization then moved the pin buffers and spread the partitions' pins
       from 364 to 427 ps
   * - tree-08
     - every step that times the tree legalizes first; SRAM pins in groups of two per bank and kind on trunk taps
     - regions 495 to 522 ps (targets crept up 3 ps a round), partitions 555 ps; partition pins at 262 ps of slew
       from 100 um wires
   * - tree-09
     - trunk waypoints at the columns, SRAM taps and partition pin buffers straight on the nodes
     - worse: the loads slowed the trunk (regions 563 ps, partitions 611 ps)
   * - tree-10
     - even trunk again, partition pin buffers straight on the nodes
     - regions 556 ps, partitions 594 ps (each stub slows its node)
   * - tree-11
     - everything but the next repeater through a branch; targets fixed in the first round; regions held at most
       70 ps ahead of the partitions
     - regions 497 to 523 ps, partitions 571 to 575 ps; SS insertion 390.5 (partition pins) to 603.1 ps (the
       late registers one buffer past their offset), mean 508.1 ps, clock-pin slew 90.2 ps

   * - tree-12
     - partitions on a trunk of their own with a node at each column
     - worse: the legs between columns were cut into 67 um parts, and the partitions landed at 591 ps
   * - tree-13
     - tree-11 with the review's fixes below: SRAM pins aimed at the registers' mean, delay steps rounded to the
       nearest buffer, late registers aimed 15 ps short of their offset
     - regions 500 to 523 ps, partitions' pins 393 to 412 ps (registers about 573 to 592), SS insertion 392.6 to
       602.1 ps, mean 513.2 ps, clock-pin slew 90.2 ps; late registers 77.8 ps behind the mean at 591.2 ps

   * - tree-14
     - the partitions' own insertion taken from their slow view (clock-tree paths 125.4 to 172.1 ps, balanced on
       148.7) in place of the 180 ps of the port's own report, which counts its SDC's driving cell; branches of at
       most four loads; regions held at most 50 ps ahead of the partitions
     - regions 495 to 515 ps, partitions' pins 397 to 410 ps (registers about 546 to 559, latest 582), SS
       insertion 397.0 to 601.8 ps, mean 505.3 ps, FF mean 304.0 ps; late registers 89.1 ps behind the mean at
       594.5 ps

Tree-11's report, against the registers' mean at SS (7_cts_groups):

::

   input capture              2356  mean  511.9   -40.5 to  +94.8 against the mean
   output launch               184  mean  517.6    -5.4 to  +19.8 against the mean
   SRAM rclk                    20  mean  412.7  -111.7 to  -79.4 against the mean
   SRAM wclk                    20  mean  511.8    -9.5 to  +19.2 against the mean
   clock cells on a register's path: 17.8 on average, 0 to 26; by kind: clkbuf 2.8, tap 1.0, region 8.4,
   net 1.0, trunk 3.8, late 0.0, gate 0.8

The input capture group's +94.8 ps are the scheduled late registers, which capture ARVALID and RREADY. The
region delay chains (8.4 cells on an average path) bring the western regions, which hang on early trunk nodes, to
the eastern ones; each chain is shared by its region's registers (about 400 delay buffers in all, against top-14's
delay buffers on every ungated register path).

Repair and global route
=======================

Tree-11 went on through the stage scripts of timing repair and global routing in the scratch folder, still with
top-14's placement and the earlier port views.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - top-14
     - tree-11
   * - setup after repair, SS
     - -56.4 ps (233 endpoints)
     - -42.7 ps (46), AW queue pointer to the banks' write pointers and row register
   * - hold buffers at repair
     - 8,534
     - 2,928 (start -94.8 ps against -146.9)
   * - setup at global route, SS
     - -227.4 ps
     - -193.2 ps (481)
   * - hold at global route, FF
     - -29.5 ps
     - -13.8 ps (130)
   * - clk_core at global route, SS
     - 
     - 411.0 to 630.6 ps, mean 533.1 (25 ps over the estimate)

Global routing put about 25 ps on every latency, so the partitions' registers and the late registers reach
about 630 ps. Detailed routing was not started.

Tree-14 went through the same two stages in the scratch folder on 4 threads (the stages run on 8), with the
earlier port views.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - tree-11 (8 threads)
     - tree-14 (4 threads)
   * - setup after repair, SS
     - -42.7 ps (46 endpoints)
     - -34.1 ps, the banks' write pointers again
   * - hold at repair: start, endpoints, buffers
     - -94.8 ps, 5,272, 2,928
     - -99.3 ps, 5,863, 6,176 (area +0.6% against +0.5%)
   * - setup at global route, SS
     - -193.2 ps (481)
     - -174.2 ps (606)
   * - hold at global route
     - -10.8 ps SS, -13.8 ps FF (130)
     - -15.8 ps SS, -17.1 ps FF (121)
   * - clk_core at global route, SS
     - 411.0 to 630.6 ps, mean 533.1
     - 412.4 to 628.7 ps, mean 526.0 (20.7 ps over the estimate)

Why tree-14's hold repair took twice tree-11's buffers for a similar start was not found; the two ran on
different thread counts and with different partition lags (tree-11's partitions about 65 ps behind the regions,
tree-14's about 48).

Review
======

The change, with the specification, went to one reviewer who had no part in it. It showed:

- The partitions' registers (pins at about 393 ps plus 180 ps inside) leave under 30 ps for routing against the
  600 ps limit, and the late registers, 80 ps behind a mean that must stay within about 70 ps of the partitions'
  registers, meet the same limit. The budgets close only with a faster path to the partitions' registers, most
  simply a shallower tree inside the port (high, open).
- The late registers were parked 1 ps inside their tolerance (high). They now aim 15 ps short of the offset.
- Skew at the partitions' port registers reaches 99 to 119 ps with 5% OCV on the paths that share only the first
  trunk nodes (high, open with the first).
- The SRAM pins were aimed at the latest region, not the registers' mean (medium, fixed in tree-13).
- The tree is balanced on estimated parasitics, and nothing balances it again after routing (medium, open).
- A group 10 to 16 ps early counted as changed but got no buffer (low, fixed: steps round to the nearest
  buffer).

A trial tree inside the port (tree builder from the pin for the free registers, the gates copied as above) gave
178 ps for the free registers alone, so the port's depth comes from the builder's levels, not from padding. A
second trial built the port's clk_core tree by hand on the rebuilt port's stitched database (port-tree-01, scratch,
4 threads, estimated parasitics): BUFx24 roots at the pin, BUFx24 branches, BUFx16f leaves for clusters of free
registers, and each gate copied to clusters of about 17 registers as an ICGx8DC, so that every register's path has
three clock cells (5.5 on the current tree).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - port clk_core at SS
     - current tree
     - port-tree-01
   * - without the SDC's driving cell (as the top sees it): min, mean, max
     - 130.1, 154.5, 169.8 ps
     - 86.5, 108.3, 120.4 ps
   * - with the driving cell, skew
     - 193.0 mean, 39.4 ps
     - 138.1 mean, 34.0 ps
   * - clock-pin slew at the registers
     - 82.2 ps
     - 32.2 ps (67.4 ps at the gates' clock pins)
   * - after repair: setup SS, hold FF, hold buffers
     - +37.2 ps, +4.8 ps, 1,175
     - +17.9 ps, +4.8 ps, 1,306

It would take about 45 ps off the partitions' registers at the top, which is the margin the top's insertion
limit lacks. It was not routed, and it reopens the port's layout and sign-off, so it is the next step rather than
part of this record's design.

Bare trunk, routed and timed
============================

Tree-14's trunk alone was timed at SS stage by stage on a copy of its tree-stage database (trunk-01, scratch, 4
threads), from the southwest pin to the far node (trunk_6, about 705 um of trunk):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - parasitics
     - west leg, ps/um
     - band, ps/um
     - far node, ps
   * - estimated (the flow's M6 figure for clock wires)
     - 0.355
     - 0.435
     - 305.7
   * - global route, the flow's settings (band on M6, west leg on M5)
     - 0.407
     - 0.445
     - 318.0
   * - global route, double width and spacing on the trunk nets
     - 0.335
     - 0.392
     - 278.5
   * - the same with clock nets on M6 and M7 (west leg on M7)
     - 0.298
     - 0.378
     - 265.4
   * - detailed route of the trunk nets alone, extracted (optimistic: no neighbours)
     - 0.290
     - 0.344
     - 243.1

M7 runs vertically in the kit's technology, so only the west leg can use it; the band, about 590 of the 705 um,
runs on M6 under any rule. OpenROAD gives no layer range for single nets, only for all clock nets together. The
trunk accounts for about 12 ps of the 20 to 25 ps that global routing added to every latency, and the branches for
up to 7 ps more. A double-width rule on the trunk, with clock nets on M6 and M7, takes about 40 to 50 ps off the
far node on global-route parasitics, which is the margin that the late registers and the partitions lack.

Verdict
=======

Tree-14 is the design carried forward (flow/backend/cts_top.tcl and its settings at the commit of this record).
It meets the tree budgets on estimates except the insertion limit, which the late registers miss by 1.8 ps at the
tree stage, and which global routing will move about 25 ps further. Tree-11's repair also left setup at -42.7 ps,
outside the rule that setup after repair be within about 20 ps. Detailed routing was therefore not started, and
the routed top stays top-14. What is left: a faster path to the partitions' registers and the far regions (the
trunk's double-width rule with clock nets on M6 and M7, about 40 to 50 ps at the far node, and the port's
hand-built tree, about 45 ps), balancing again on global-route parasitics, and the AW queue's pointer paths to the
banks.

Tree-15: the rebuilt top on the port's designed trees
=====================================================

The top was rebuilt from its floorplan (tree-15, commit 70fd479 for the tree stage, 8 threads) on the views of
backend-06, whose slow view puts the partitions' registers 88.3 to 132.1 ps behind their ``clk_core`` pin (125.4
to 172.1 ps before). Four things changed in the tree stage on the way, each found on a scratch tree stage first:

* The balance loop judged the SRAM groups against the mean of its first round, before the regions were delayed,
  and moved bank 3's and bank 7's read clocks back a node every round, each move making them later (+252 ps). SRAM
  groups now follow from the second round, only read-clock groups move, once, and a move that makes a group later
  is undone. Read clocks hang on the trunk node itself, which saves a branch buffer toward their lead.
* Every region was delayed to the latest one, a gated region at the trunk's far east end (501.6 ps), although
  the partitions' registers only need the top's regions within 50 ps of them. Regions are now lifted to the
  partitions' target less 50 ps (472.7 ps) and no further. The registers' mean fell from about 509 to 478 ps, and
  the average register's path from 17.9 to 16.2 clock cells.
* The scheduled late registers step behind delay buffers of 16.6 ps, and the last step took them from 76.0 to
  92.5 ps behind the mean, to 608.0 ps. They now stop before a step that would pass 585 ps.
* Gate copies are ICGx4 (85.9 ps of clock-pin slew on ICGx2 copies), and leaf buffers whose registers see more
  than 70 ps are sized up.

Hanging the gated regions' taps on the trunk nodes themselves was tried too: the extra loads on the trunk slowed
its far end by about 90 ps, and it was dropped.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - at the tree stage, SS, estimates
     - tree-14 (top-14's placement)
     - tree-15
   * - clk_core insertion over all sinks, mean
     - 397.0 to 601.8 ps, 505.3 ps
     - 370.2 to 563.1 ps, 478.0 ps
   * - partitions' registers against the mean
     - 41 to 54 ps behind
     - 37.5 to 51.3 ps behind
   * - scheduled late registers
     - +89.1 ps
     - +83.0 ps
   * - SRAM read clocks, write clocks
     - -111.7 to -79.4 ps, -9.5 to +19.2 ps (tree-11)
     - -107.9 to -70.2 ps, -2.9 to +24.6 ps
   * - input capture, output launch registers
     - -38.0 to +22 ps, -6.6 to +22.3 ps
     - -38.4 to +19.2 ps (late registers aside), -7.0 to +11.4 ps
   * - clock cells on a register's path
     - 17.8 (tree-11)
     - 16.2
   * - worst clock-pin slew at SS
     - 95.9 ps
     - 87.0 ps, on a register that the tree builder hung on an inner net

The farthest SRAM read clocks (-70.2 ps) miss the schedule's 25 ps tolerance by 4.8 ps: they hang on the trunk's
far node, which the lower mean now leaves too close. Two registers sat on inner nets of the tree builder's trees,
47 and 86 um long; a later commit (54ef719) moves such registers to the nearest leaf, which took the worst
clock-pin slew to 58.1 ps on a scratch tree stage of the same database. It is not in tree-15.

Tree-15 after repair and at global route
----------------------------------------

Repair (flow/backend/repair.tcl with pin swaps and a last setup pass after hold repair, 8 threads) left setup at
-3.9 ps at SS over 5 endpoints and hold at +4.0 ps at FF, with 5,652 hold buffers (3.56% of the top's cell area;
tree-14 needed 6,176). Global route kept the clock where the estimates put it (347.2 to 573.3 ps, mean 474.4 ps):
the trunk's double-width rule took out the 20 to 25 ps that global routing had added on tree-11 and tree-14. It
left setup at -172.7 ps over 692 endpoints and hold at -28.0 ps at SS, and M6 with 1,342 overflowed edges, which
tree-14's route on top-14's placement did not have (the router dropped the double-width rule of the four north
column nets and two tree roots to reduce it).

Tree-16: the tree with its fixes
================================

Tree-16 (commit dcc3d89, 8 threads) adds the move of registers off inner tree nets and lifts the regions to the
partitions' registers less 44 ps instead of 50, so that the far SRAM read clocks keep their lead.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SS
     - tree-15
     - tree-16
   * - tree stage: insertion, mean
     - 370.2 to 563.1 ps, 478.0 ps
     - 387.0 to 561.6 ps, 481.8 ps
   * - tree stage: partitions' registers against the mean
     - +37.5 to +51.3 ps
     - +31.7 to +45.8 ps
   * - tree stage: SRAM read clocks, write clocks against the mean
     - -107.9 to -70.2 ps, -2.9 to +24.6 ps
     - -94.9 to -75.6 ps, -8.2 to +20.7 ps
   * - tree stage: late registers, input capture (late aside), output launch
     - +83.0 ps, -38.4 ps to +19.2 ps, -7.0 to +11.4 ps
     - +77.7 ps, -42.3 ps to +19.2 ps, -5.8 to +20.9 ps
   * - tree stage: worst clock-pin slew
     - 87.0 ps
     - 58.1 ps
   * - after repair: setup, hold at FF, hold buffers
     - -3.9 ps (5), +4.0 ps, 5,652
     - -21.7 ps (3), +4.0 ps, 5,474
   * - global route: insertion, mean
     - 347.2 to 573.3 ps, 474.4 ps
     - 364.6 to 571.3 ps, 478.3 ps
   * - global route: setup, hold SS, hold FF
     - -172.7 ps (692), -28.0 ps, -19.4 ps
     - -312.2 ps (1,129), -14.6 ps, -6.9 ps
   * - global route: M6 overflow
     - 1,342
     - 1,335

Tree-16 meets every clock budget of the tree stage on estimates: insertion under 600 ps, the partitions' port
registers within 100 ps of the top's, the SRAM read clocks and the late registers within the schedule's 25 ps,
the I/O registers within 44.4 ps of the mean, and clock-pin slew under 60 ps. Setup after repair (-21.7 ps over
3 endpoints, the AW queue's read pointer to bank 6's write pointer, 21 levels of logic) is at the edge of the
20 ps rule. Global route is not ready for detailed routing: M6 overflows, and setup at -312.2 ps is worse than
tree-15's on the same placement.

Global route of tree-16 with the rule on fewer nets (scratch, 4 threads, the repaired database, no repair at
global route):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - double-width rule on
     - M6 overflow
     - clk_core at SS (mean)
     - setup at SS
   * - trunk, branch and column nets, and the tree builder's roots (tree-16)
     - 1,335
     - 364.6 to 571.3 ps (478.3)
     - -312.2 ps (1,129)
   * - the 7 trunk nets only
     - 0
     - 364.0 to 582.3 ps (480.9)
     - -206.1 ps (824)
   * - no net
     - 0
     - 405.3 to 592.0 ps (505.7)
     - -133.3 ps (473)

The rule on the branch and column nets causes the overflow: the router gives up the rule on some of them and still
overflows M6 along their way. The trunk's own rule does not. It keeps the clock about 25 ps earlier than without
any rule, but setup comes out worse, because the trunk's far end gains against the regions near the pin, which
were balanced on estimates, and the worst paths run from the west strip (AW queue, ROB pointers) eastward. The
flow now keeps the rule on the trunk's own nets only (commit 2737c6c, tree-17). Balancing on the trunk's routed
delay rather than its estimate is the next step for setup. The picture runs/rmg_top_clock_tree.png shows tree-16.

Tree-17 (commit 2737c6c) is tree-16 with the rule on the 7 trunk nets only; its tree stage and repair came out the
same as tree-16's. Its global route has no overflow (one net's rule dropped), keeps clk_core at 361.7 to 578.2 ps
(mean 478.1 ps, clock-pin slew 67.9 ps at SS), and leaves setup at -253.3 ps over 1,141 endpoints, hold at -11.6
ps at SS and -6.8 ps at FF.

Verdict after tree-17
---------------------

Tree-17 is the design carried forward. Its clock meets the tree-stage budgets on estimates and stays under the
insertion limit at global route, and the route has no overflow. Setup at global route (-253.3 ps) is not nearly
met, so detailed routing was not started. Two causes are known: the trunk's far end gains about 25 ps on routed
parasitics against the regions near the pin, which were balanced on estimates, and the worst paths run from the
west strip eastward; and the AW queue's read pointer path is 21 levels deep (749 of 770 ps after repair on
tree-14). The next steps are to balance on the trunk's routed delay, to repair on global-route parasitics, and to
decide on a registered head for the AXI FIFO, which is an RTL change.

Tree-18: the clock routed without a rule
----------------------------------------

Tree-18 is tree-17's tree and repair, routed globally with no non-default rule on any clock net
(``GROUTE_CLOCK_NDR = 0``, commit after 0246d83; 9_groute on 8 threads). It reproduces the scratch route of
tree-16 without a rule:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - tree-17 (trunk rule)
     - tree-18 (no rule)
   * - setup at SS
     - -253.3 ps (1,141 endpoints)
     - -133.3 ps (473), total -10,092.6 ps
   * - hold
     - -11.6 ps SS, -6.8 ps FF
     - -12.0 ps SS (19), -11.8 ps FF (104)
   * - clk_core at SS
     - 361.7 to 578.2 ps, mean 478.1
     - 405.3 to 592.0 ps, mean 505.7
   * - clock-pin slew at SS
     - 67.9 ps
     - 66.0 ps
   * - overflow
     - 0
     - 0

Setup at global route has read 131 to 147 ps worse than after detailed routing, extraction and the ECO's SLVT
swaps on every top routed so far (runs.csv):

.. list-table::
   :header-rows: 1

   * - run
     - global route
     - final (own extraction)
     - difference
   * - top-11
     - -239.3 ps
     - -108.0 ps
     - 131.3 ps
   * - top-12
     - -239.8 ps
     - -105.8 ps
     - 134.0 ps
   * - top-13
     - -387.0 ps
     - -239.7 ps
     - 147.3 ps
   * - top-14
     - -227.4 ps
     - -84.3 ps
     - 143.1 ps

On that record tree-18's -133.3 ps comes to about 0 after routing, and tree-17's -253.3 ps to about -110 ps, so
tree-18 goes to detailed routing. Its risk is the insertion limit: the latest clock pin is at 592.0 ps at global
route against 600 ps.

Tree-18 routed (top-15)
-----------------------

Detailed routing and the ECO bore the record out (run record Post-route hold and slew repair, top): setup at SS -93.2 ps on the routed wires
before the ECO and -7.4 ps after its Vt swaps and repair (signoff-top-07). On the extracted wires clk_core reaches
the top's sinks at 374.6 to 547.0 ps (mean 474.1 ps, clock-pin slew 58.2 ps), earlier than the global route's
405.3 to 592.0 ps. With the partitions the own clock check reads 382.1 to 558.7 ps over 33,449 sinks, within
600 ps, and sign-off's port-register skew is 39.9 ps at SS against 44.4 ps. The partitions' port registers still
spread 126.8 to 153.7 ps against the top registers they talk to (100 ps allowed), and the late registers of the
skew schedule land +68.2 to +72.7 ps after the mean against +100 ps within 25 ps.
