Port size and TRACKER_DEPTH
===========================

The specification plans 20,000 instances a port, 17,000 at the top and 177,000 in all, and sets TRACKER_DEPTH
to the legal value (8 to 24) whose port comes nearest 20,000. We synthesised ``rmg_port`` alone with the flow's
script (slow corner, no early ABC, empty adder map, LVT flops) at several depths, and the top with the ports and
SRAMs as black boxes. Counts are Yosys cells after mapping, ties and buffers included.

The RTL changed between the two rounds, so only counts from one round compare.

.. list-table::
   :header-rows: 1

   * - round
     - TRACKER_DEPTH
     - port cells
     - port cell area (um2)
   * - first round
     - 8
     - 24,034
     - 3,470
   * - first round
     - 10
     - 27,935
     - 4,100
   * - first round
     - 12
     - 31,583
     - 4,620
   * - first round
     - 16
     - 38,536
     - 5,671
   * - second round
     - 8
     - 16,983
     - 3,070
   * - second round
     - 10
     - 20,217
     - 3,640
   * - second round
     - 12
     - 22,538
     - 4,090

In the second round, depth 10 comes nearest 20,000, so the flow synthesises the port with TRACKER_DEPTH 10. The
RTL default is still 16. Since the top instantiates the port without an override, the default must become 10 as
well, and the target check fails until it does::

    FAIL rmg_port settings: TRACKER_DEPTH is 10 in synthesis but 16 in the RTL

The RTL kept changing during the day. The counts below are from the last runs of the flow (port-07 and top-02),
the top without its ports and SRAMs.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - synthesised
   * - port (TRACKER_DEPTH 10)
     - 20,000
     - 20,314
   * - top without ports and SRAMs
     - 17,000
     - 54,297
   * - total, top + 8 x port
     - 177,000
     - 216,809

The top is 3.2 times its estimate, and it is what moves the total. The first top RTL came to 75,170 cells, of
which 15,562 were flops (6,736 in the reorder buffer, 2,686 in the posted-write buffer, 2,501 in the AXI4 slave
and 1,715 in the window table).
