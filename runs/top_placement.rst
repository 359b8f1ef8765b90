Top placement runs
==================

The top is placed with the ports as their placed abstracts and slow-corner timing models (TRACKER_DEPTH 10,
port-06) and the SRAMs as hard macros, at the slow corner with ideal clocks, 5% OCV and 10% on the SRAM's typical
view.

top-01
------

The first full run of the real top (62,741 cells at synthesis, 28 macros) placed legally at 53% on a core of
671.8 by 223.6 um. Every link clock failed by 356 to 594 ps, growing from P0 to P3 and from P4 to P7::

    setup slack clk_core: -1.9
    setup slack clk_lnk0: -370.6
    ...
    setup slack clk_lnk3: -593.7

The paths start at the register port's ``cfg_timeout`` register in the west strip and end at each port's link
side, which the port's timing model shows as a setup check against ``clk_lnk``. With no bound at the top they
were timed as synchronous paths between 888.8 and 1000 ps clocks, 0.8 ps apart::

    Startpoint: cfg_timeout[10]_reg (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_port3 (rising edge-triggered flip-flop clocked by clk_lnk3)
       7999.2   clock clk_core (rise edge)
       8000.0   clock clk_lnk3 (rise edge)
       -593.7   slack (VIOLATED)

The port bounds these crossings to one core period, and the top now does the same for each link clock, with
``set_false_path -hold``. ``cfg_timeout`` is quasi-static, so only the bound matters.

The worst core path (-1.9 ps) runs from the write buffer's shared destination register across the die to the
write data of bank 3::

    u_wbuf.row_dest[2]_reg/QN -> BUFx2 (fanout 9) -> INVx2 -> OR4x1 -> BUFx5 -> BUFx3 -> BUFx6f (fanout 37)
      -> BUFx2 (fanout 21) -> AOI21x1 -> u_wbuf.g_bank[3].u_bank.u_sram_high.u_macro/wdata_in[43]

``row_dest`` selects which bank takes the row, and all eight banks decode it, 500 um apart. A copy of the
register in each bank would remove the tree.

Placement and repair added 25% to the synthesised cell area (8,966 to 11,215 um2 of cells), against the 15%
assumed for the first outline, so the outline now takes 1.25.

top-02
------

The next run took the link-clock bounds, the measured growth of 1.25 and the RTL of the time (54,325 cells at
synthesis). It placed legally at 52.1% on a core of 671.8 by 224.1 um (3.0:1), and every target check passed.
The link clocks now have 485 ps to spare at their pins, and clk_core misses by 3.3 ps, well inside the placement
goal of -44 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - top-01
     - top-02
   * - cells at synthesis
     - 62,741
     - 54,325
   * - clk_core worst slack (ps)
     - -1.9
     - -3.3
   * - worst link clock slack (ps)
     - -593.7
     - +484.9
   * - total negative slack (ps)
     - -57,246.8
     - -6.7
   * - utilization
     - 53%
     - 52.1%

The worst core paths, for the RTL owners (cells counted from the launching register to the endpoint, placement
buffers included):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - cells
     - start
     - end
   * - -3.3
     - 16
     - ``commit_resp[1]_reg``
     - ``u_wbuf.g_bank[7].u_bank.commit_pointer[7]_reg``
   * - -2.2
     - 17
     - ``u_rob.g_lane[4].u_lane.queue_empty_reg``
     - ``u_rob.write_data_inverted[0][56]_reg``
   * - -1.1
     - 15
     - ``u_wbuf.row_valid_reg``
     - ``u_wbuf.g_bank[3].u_bank.u_sram_low`` write inputs
   * - +1.6
     - 19
     - ``commit_resp[1]_reg``
     - ``u_wbuf.g_bank[7].u_bank.discard_pending[7]_reg``
   * - +5.3
     - 24
     - ``u_axi_slave.u_aw_queue.read_pointer[2]_reg``
     - ``u_wbuf.bank_write_row[33]_reg``
   * - +5.6
     - 22
     - ``u_axi_slave.u_ar_queue.read_pointer[2]_reg``
     - ``u_axi_slave.u_ar_queue.read_pointer[3]_reg``
   * - +6.7
     - 8
     - ``s_axi_rready`` (400 ps budget)
     - ``u_rob.retire_pointer[6]_reg``

Most of them are single registers in the west strip (``commit_resp``, ``row_valid``, the AXI4 queue pointers)
that decide something in every bank, 500 um away, through buffer trees of 20 to 40 loads. A copy of the deciding
register in each bank, or one more pipeline stage on the way, would take these paths off the limit. The AXI4
queue paths of 22 to 24 cells are long for 888.8 ps with any wire at all. The retire pointer from RREADY is one
of the skew schedule's late groups, and it already passes with ideal clocks.

top-03
------

The last run of the day, on the RTL of 11:20 (54,500 cells at synthesis, TRACKER_DEPTH 10 now the RTL's default
too), placed at 52.1% and passed every target check. clk_core misses by 31.9 ps (TNS -163.7 ps), inside the goal
of -44 ps. SLVT cells are 6.5% of the top and 9.4% of the port.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - cells
     - start
     - end
   * - -31.9
     - 23
     - ``u_axi_slave.u_aw_queue.read_pointer[2]_reg``
     - ``u_wbuf.bank_write_row[20]_reg``
   * - -18.3
     - 23
     - ``u_axi_slave.u_aw_queue.read_pointer[2]_reg``
     - ``u_wbuf.g_bank[2].u_bank.write_pointer[7]_reg``
   * - -7.7
     - 9
     - ``u_wbuf.row_dest[2]_reg``
     - ``u_wbuf.g_bank[7].u_bank.u_sram_high`` write inputs
   * - -1.9
     - 20
     - ``u_window.previous_index[0]_reg``
     - ``u_window.offset_q[51]_reg``
   * - -0.4
     - 19
     - ``u_rob.g_lane[2].u_lane.queue_read_pointer_reg``
     - ``u_rob.g_pair[0].u_sram_high.write_address[3]_reg``

The worst path is logic, not wire: 18 gates, almost all SLVT already, from the AW queue's read pointer through
the queue's output multiplexer and the bank's row arithmetic to the next row register. Registering the head of
the AW queue before the bank arithmetic would split it. ``row_dest`` to the bank SRAMs is the same fan-out across
the die as in top-01.
