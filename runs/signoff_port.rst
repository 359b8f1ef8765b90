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
