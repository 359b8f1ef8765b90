Port placement runs
===================

All runs place ``rmg_port`` from the RTL in the work tree on top of 263a0bb, at the slow corner with ideal clocks,
5% OCV, the setup uncertainty of the specification, scan flops and clock gates in. Slack is the worst of each
clock group, and "not timed" hold means that hold is left to the clock tree stage.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells at synthesis
     - core (um)
     - utilization
     - clk_core (ps)
     - clk_lnk (ps)
   * - port-01
     - first real RTL, TRACKER_DEPTH 8, area growth guessed at 1.15
     - 16,983
     - 110.6 x 55.1
     - 59%
     - +121.0
     - +168.1
   * - port-02
     - TRACKER_DEPTH 10
     - 20,268
     - 121.0 x 59.9
     - 59%
     - +76.7
     - +142.2
   * - port-03
     - growth measured at 4,255 / 3,647 = 1.17 and set
     - 20,268
     - 121.8 x 60.5
     - 58%
     - +69.0
     - +181.5
   * - port-04
     - transmit and receive pins, and request and response pins, interleaved
     - 20,268
     - 121.8 x 60.5
     - 58%
     - +90.5
     - +176.6
   * - port-05
     - registers seeded in bands by clock (dropped, see the record on clock domains)
     - 20,268
     - 121.8 x 60.5
     - 58%
     - +40.5
     - +158.1
   * - port-06
     - scan_en and test_mode buffered by repair
     - 20,268
     - 121.8 x 60.5
     - 58%
     - +90.5
     - +176.5
   * - port-07
     - later RTL, slang pinned to one thread
     - 20,314
     - 121.8 x 60.5
     - 58%
     - +89.9
     - +190.4

The outline follows the rule of the specification: the synthesised area times the growth measured after
placement and repair, at 58%. One iteration was enough (port-02 to port-03), and the placed port now measures
58.5% with the target check. The die is 124.0 by 62.6 um with the 1.08 um margin.

Until port-06 the SE pins of all 8,092 scan flops hung on the ``scan_en`` pin itself, with a slew of 38.8 ns,
because repair skips a net under case analysis::

    scan_en                               320.00 37495.82 -37175.82 (VIOLATED)

Repair now sees ``scan_en`` and ``test_mode`` free, as they are in shift, and the functional case analysis returns
for timing. The placed port has no slew, capacitance or fanout violation.

Worst paths
-----------

The worst core path of port-04 and port-06 runs from the responder's head pointer through the receive buffer's
read multiplexer into the response register, nine cells with two placement buffers::

    head_entry[1]_reg/QN -> place1258 (BUFx3) -> OR4x1 -> OR3x1 -> place958 (BUFx5) -> place955 (BUFx3)
      -> OA22x2 -> AND5x1 -> AND4x1 -> OAI22x1 -> rsp_data[1]_reg/D            slack +76.7 (port-02)

The select of the 40-to-1 multiplexer fans out to 128 bits and needs the buffer tree, which is where the time
goes. The worst crossing is bounded by the 888.8 ps maximum delay and passes with about 320 ps to spare
(``status_gen`` on the link clock into ``u_tracker.error`` on the core clock, a qualified crossing whose data is
held while the flag is synchronized).

Not checked
-----------

Hold, clock trees and routing are later stages. The shift mode was read and checked for unconstrained endpoints
once by hand (setup +370.2 ps, hold +11.1 ps with ideal clocks) and is not part of the placement stages.
