Clock domains in the placed port
================================

The floorplan asks for the port's link logic toward its outer (PHY) edge, its core logic toward the inner edge and
the receive buffer between them. We placed the port at TRACKER_DEPTH 10 three ways and looked at the registers
coloured by clock in each picture.

The receive buffer dominates the port. Of its 8,188 registers, 5,120 are the buffer behind the link clock gates,
774 are other link registers and 2,254 are core registers (1,040 of them the transmit FIFO behind the core clock
gates).

.. list-table::
   :header-rows: 1

   * - run
     - pins
     - placement
     - clk_core slack (ps)
     - clk_lnk slack (ps)
     - where the domains landed
   * - port-03
     - grouped (transmit, then receive; responses, then requests)
     - timing-driven
     - +69.0
     - +181.5
     - receive buffer west, core logic east
   * - port-04
     - interleaved bit by bit on each edge
     - timing-driven
     - +90.5
     - +176.6
     - receive buffer east, core logic west, transmit FIFO at the south-west
   * - port-05
     - interleaved
     - registers seeded in three bands (link, buffer, core), then timing-driven from the seed
     - +40.5
     - +158.1
     - as port-04

Global placement gives no weight to the seed. Nesterov moved the registers back to the same west and east halves,
because the buffer's 40-to-1 read multiplexer ties it to the response register far more strongly than any pin pulls
it. The placer in this OpenROAD also ignores inclusive regions (``GPL-0014`` lists the top-level region only), and
an exclusive fence would keep the unfenced logic out of the bands that it covers.

We kept the interleaved pins and plain timing-driven placement (port-04). The domains meet along a north-south
line instead of an east-west one, and every link pin still lands on the PHY edge. The sentence of the
specification on the domains' placement does not hold for this layout and needs either hard fences or a change
of wording. Both crossings (the transmit FIFO's pointers and the buffer's completion flags) remain short.
