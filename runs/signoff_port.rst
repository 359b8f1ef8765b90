Port sign-off pass
==================

The whole sign-off command ran on the routed port of backend-02 after three fixes that the first run
(backend_port_signoff) called for: the port's crossings were listed by scheme with their reasons, the link scan
pins were timed from the mean link clock arrival like every non-PHY pin, and every RTL assertion was armed at its
domain's first reset, because gate-level runs start from random register states. The layout was not rebuilt: the
fixes touch only the configuration, the constraints and assertion logic that synthesis removes, and the rtl and
equiv checks passed on the final netlist against the changed RTL.

Command: ``signoff run signoff/rmg_port.toml -j 6 --record --out build/signoff/rmg_port_full`` on the tree of
commit 09a6522, about 12 minutes::

    SIGNOFF PASS rmg_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - first run (backend_port_signoff)
     - this run
   * - gatesim
     - 0 of 24, assertion at 1 ns before reset
     - 24 of 24
   * - crossings
     - 12,201 crossings unlisted
     - 8 of 8
   * - sdc
     - 4 items, link scan pins against the pin
     - 23 of 23
   * - record
     - no row in runs/signoff.csv
     - 17 figures written

Main figures (runs/signoff.csv): setup slack +33.1 ps, hold slack +4.2 ps, 20,314 cells at synthesis, 4,727 um2 of
cells on a 124.0 by 62.6 um die, 202,658 um of signal wire, 7.42 mW on the workload's activity.

Not covered by this pass: our own clock check still fails on the link tree's skew (97.6 ps at SS against 80 ps),
which stands in signoff/pending.

Rebuilt port (signoff-port-02)
------------------------------

The port was rebuilt from the frozen RTL (run backend-03), because its netlist of backend-02 had been synthesised
before the last RTL commit. The new route missed setup at SS by 3.4 ps on one endpoint (``head_entry[1]_reg`` to
``rsp_data[78]_reg``), so the flow gained an ECO stage that moves the worst path's cells to SLVT. Its first version
extracted parasitics in the session that wrote the database, which dropped the router's patches: the next run
failed routing (372 to 2,279 corner-spacing markers on M2 to M6), DRC and LVS (six missing wires). With extraction in
a session of its own, 11 swaps took setup to +14.1 ps and every check passed.

Command: ``signoff run signoff/rmg_port.toml -j 6 --record --out build/signoff/rmg_port_full``, about 12 minutes::

    SIGNOFF PASS rmg_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Main figures (runs/signoff.csv): setup slack +14.1 ps, hold slack +3.6 ps, 20,248 cells at synthesis, 4,735 um2 of
cells, 202,187 um of signal wire, 7.46 mW on the workload's activity, IR drop 0.31%, clock latency 239 ps and skew
74.9 ps on the link tree, port skew 18.1 ps, clock-pin slew 28.7 ps. The link tree now meets the specification's
80 ps of skew, so its row has left the pending list.

Port with designed clock trees (signoff-port-06)
------------------------------------------------

The port was rebuilt with its clock trees designed (backend-06 in the run record Port back end, from placement to routing: ``clk_core`` by hand in
three levels, the link tree from its gates set on a grid, clock nets without the double-spacing rule). The first
run on backend-05 had stopped at the netlist, whose hand-built buffers shared their names with their nets; backend-06
names those nets apart.

Command: ``signoff run signoff/rmg_port.toml -j 4 --record --out build/signoff/rmg_port_full`` on the tree of
commit 2e57ec9 (the port's layout from eb4f4f1), about 27 minutes on 4 cores::

    SIGNOFF PASS rmg_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-port-05 (backend-04)
     - signoff-port-06 (backend-06)
   * - clocks
     - FAIL: link port skew 71.0 ps, TT clock-pin slew 71.9 ps
     - pass: port skew 25.5 ps (clk_core 19.5 ps against 44.4), clock-pin slew 29.5 ps, link skew 45.5 ps
   * - setup and hold slack, worst corner
     - +23.4 ps, +2.6 ps
     - +30.6 ps, +0.6 ps (FF)
   * - power on the workload, IR drop
     - 7.52 mW, 0.34%
     - 8.12 mW, 0.68% (VSS; VDD 0.59%, worst at a clk_core branch buffer)
   * - cells, wire
     - 4,746 um2, 203,609 um
     - 4,713 um2, 199,780 um
   * - mutants, control mutants, line coverage
     - 29 of 30, 20 of 20, 99.6%
     - 29 of 30, 20 of 20, 99.6%

Hold at FF is met by 0.6 ps only. The flow's repair aims 5 ps above hold, and the routed clock took that margin.
The shallower ``clk_core`` tree costs power in its BUFx24 roots and branches (8% more on the workload). Our own
backend checks pass (``make checks-rmg_port``), including the link tree's skew, 45.5 ps at SS against 80 ps.
