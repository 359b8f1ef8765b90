=========================
clk_core distribution, top
=========================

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

Tree-11 is the design. Its late registers stopped one delay buffer past 80 ps behind the mean (602.6 ps), so the
stop moved to 24 ps short of the schedule's 100 ps, inside its tolerance.
