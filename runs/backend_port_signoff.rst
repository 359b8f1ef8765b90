Port sign-off run on the routed layout
======================================

The whole sign-off command ran on the routed partition of backend-02 (``signoff run signoff/rmg_port.toml
--out build/signoff/rmg_port_full``, 6 cores, about 12 minutes). Its verdict::

    SIGNOFF FAIL rmg_port (not signed off): 23 passed; failed: gatesim, crossings, sdc, record; not applicable:
    frozen, macros, antenna, rebuilt, levels, goals, faults

Everything that judges the layout itself passed: placement, routing (no marker), drc, lvs, grid, ir, parasitics,
corners, electrical, slack (30 items, both modes at SS and FF), clocks (16 items) and equivalence of the final
netlist with the synthesised one, with the scan outputs left out as inserted ports.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of modes and corners
     - +33.1 ps
   * - hold slack, worst of modes and corners
     - +4.2 ps
   * - cell area
     - 4,727.3 um\ :sup:`2`
   * - die
     - 7,766.4 um\ :sup:`2` (124.0 by 62.6 um)
   * - signal wire
     - 202,660 um
   * - power, workload activity
     - 7.416 mW
   * - throughput figures of the workload
     - 1000 write beats, 1000 read beats and 1000 link flits per kcycle

Failures
--------

``sdc``, 4 items. The constraints time ``scan_in_lnk`` and ``scan_out_lnk`` at the pin on ``clk_lnk``
(``-clock clk_lnk``), while the configuration's budget for every port but the PHY's counts from the mean clock
arrival::

    fail input_delay/func: scan_in_lnk[0], ... : [-0.2379, -0.03791] ns against the mean clock arrival at SS
    fail output_delay/func: scan_out_lnk[0], ... : [0.2379, 0.3879] ns against the mean clock arrival at SS

The same four items fail in shift. The fix is in both mode files of the port's constraints: the link scan ports
take ``{*}[at_mean_arrival clk_lnk]`` as the core scan ports do with ``clk_core``. It also removes the hold
buffers that the four ``scan_in_lnk`` pins now need against the full insertion delay.

``crossings``, 1 item. The port's configuration lists no ``[[crossing]]`` entry, so all 12,201 crossings in
``func`` are unlisted. The command's drafts (``crossings/unlisted.toml`` in the run's folder) name the
synchronizers, the two resets, the quasi-static ``cfg_timeout``, the tracker's error flags and the receive buffer's
held data. The shift mode was not searched. No draft names a scan path, so stitching did not add a crossing.

``gatesim``, 24 items. Every test fails at 1 ns, the first clock edge, with random (seed 3) and all-ones start
states, on the synthesised netlist as on the routed one::

    [1000] %Error: rmg_rob.sv:478: Assertion failed in rmg_tb.dut.u_rob: rmg_rob: more than three beats pending

The assertion in the reorder buffer fires before reset has reached its registers, from a start state, and the
same happens with the synthesised netlist, which the back end does not touch. It needs the assertion held off until
the first reset, or the queue's count reset before it is checked.

``record`` is an error because ``runs/signoff.csv`` has no row for ``rmg_port``. That row comes from a run with
``--record`` on the state that is committed.

Not covered by sign-off
-----------------------

The link clock's skew of 97.6 ps at SS is over the specification's 80 ps (see the record on the port back end).
The command's clocks check passed, because the late receive-buffer entry holds no register on a port path. The
check of our own (``make checks-rmg_port``) fails on it. It also passes the six chains as traced through the
routed netlist, a hold-buffer share of 2.48% and an SLVT share of 8.33%.
