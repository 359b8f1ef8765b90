Port scan order and shift-mode hold
===================================

The chains of ``rmg_port`` are stitched after placement, before the clock trees, so their order decides how much
hold repair the shift mode needs after the trees. Both runs below start from the same placed database (port-07)
and run the same clock tree and repair stages. Repair sees ``scan_en`` and ``test_mode`` free, so that the chains
get their hold buffers in the functional session, and stops at 10% of the instance count in buffers.

First order: by location alone
------------------------------

Each domain's flops were cut into stripes by x and ordered down and up columns of 4 um. Scan wiring added about
16,000 um of HPWL (77,896 to 94,183 um). After the trees, hold repair ran out of buffers::

    [INFO RSZ-0046] Found 6350 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -251.345 | -22219.795 | u_rx_link.input_crc[12]_reg/D
    final |       0 |    2270 |            0 |    +3.6% | -201.836 | -16768.207 | u_rx_link.input_crc[12]_reg/D
    [ERROR RSZ-0060] Max buffer count reached.

Two kinds of endpoint were behind it. The 84 PHY inputs are timed at the pin with a minimum delay of 0, against a
capture clock that lands 230 to 250 ps later at SS, so each needs that much delay whatever the scan order. The
other 1,946 endpoints (at FF) were SI pins, with a median miss of 2 ps and a worst of 15 ps. The worst path shows
the cause. A flop on the free ``clk_core`` branch shifts into a flop behind a transmit FIFO slot's clock gate,
whose clock arrives 28 ps later::

    u_tx_fifo.stage_flit[3]_reg/CLK      94.0  (free branch, FF)
    u_tx_fifo.g_slot[5].stored[4]_reg/CLK 122.0 (behind u_tx_fifo.g_slot[5].u_gate)
    slack (VIOLATED)                     -11.5

Second order: one clock branch after another
--------------------------------------------

The stitching script now groups each domain's flops by the net on their clock pins before the tree is built (one
group for each clock gate and one for the free branch). It visits the groups in a serpentine over their centres,
orders each group in a serpentine of its own, and cuts the domain's sequence into equal chains. Neighbours on a
chain then share a branch of the tree, and a chain changes branch only about 60 times in all. Scan wiring grows to
about 51,000 um of HPWL (129,374 um in all), because the flops of one receive-buffer entry are spread across the
buffer bit by bit.

.. list-table::
   :header-rows: 1

   * - order
     - SI endpoints failing hold after the tree (FF)
     - hold buffers
     - share of standard-cell area
     - worst hold after repair (FF)
   * - by location
     - 1,946
     - 2,270, stopped at the limit
     - 3.6%
     - -201.8 ps
   * - by clock branch
     - 0
     - 1,288
     - 2.0%
     - +5.5 ps

The remaining hold buffers are almost all on the PHY inputs (84 endpoints) and on the four ``scan_in_lnk`` ports,
which the constraints time at the pin on ``clk_lnk`` with a minimum delay of 0 and so need the full insertion
delay too. Hold repair picked ``BUFx2_ASAP7_75t_R`` for all of them. Freeing the kit's HB delay cells changed
nothing, so they stay barred.
