===============
Release rebuild
===============

The release is rebuilt from a clean clone with an empty build folder, in two parts that are one invocation each
(mk/signoff.mk). Part 1 builds the port to GDS and its views, signs it off and runs its own checks, and synthesizes
the top. Part 2 takes the top from its floorplan to GDS, signs it off and runs the top's own checks and their
self-test. The split lies at the port's signed-off databases, because the whole rebuild takes longer than a working
session (part 1 took 56.5 minutes, part 2 takes about four hours by the stage times below).

Each part ran in a clone of the repository beside the working tree, with ``build`` linked to an empty folder and
the port pinned to six cores::

    make release-part1 rmg_port_CPUS=0-5 rmg_port_ROUTE_CPUS=0-5 FLOW_THREADS=4

Part 1
======

.. list-table::
   :header-rows: 1

   * - try
     - commit
     - result
   * - 1
     - ``2d1177a``
     - ended by hand in the port's detailed route, whose 11.5 GB beside the top's ECO route (36 GB) would have
       filled the machine's 47 GB
   * - 2 to 4
     - ``2d1177a``, ``d975f37``
     - ended by hand in the early stages, since shared flow scripts were still changing for the top's ECO (a later
       part 2 would otherwise have found the port's stage inputs changed and rebuilt it)
   * - 5
     - ``901bdb1``
     - the port to GDS and views in 37.4 minutes; its sign-off never started, since the target wrote its log into a
       build/signoff folder that an empty build does not have, and the port's own checks then failed for the
       missing parasitics. The target now makes the folder and returns sign-off's status (``116ea3a``).
   * - 6
     - ``116ea3a``
     - rmg_port SIGNOFF PASS (28 checks passed) and its own checks pass (CHECKS rmg_port PASS); 56.5 minutes in
       all

Try 6 took 40.8 minutes to the port's GDS and views (its detailed route, 30.0 minutes, shared the machine with the
top's own checks), 1.1 for the top's synthesis, 11.7 for the port's sign-off (8 jobs on six cores) and 2.9 for
the port's own checks. Its port, like try 5's, has the DEF, views and abstract of backend-06 byte for byte, and its
top netlist equals the one that top-15 to top-17 were built from.

Stage times of try 5 (8 threads on six cores): synthesis 0.4 minutes, floorplan to placement 1.4, scan stitching and
clock trees 0.5, repair 0.8, global route 4.3, detailed route 28.1, ECO and final 1.7, GDS 0.1, three timing views
1.3, the top's synthesis 1.3. The port came out identical to backend-06: the same DEF and the same Liberty views and
abstract, byte for byte (the GDS differs only in its time stamps), with setup +30.6 ps and hold +0.6 ps at FF by the
flow's own figures, 22,909 cells, hold cells 2.08% and SLVT 7.71%. The repair stage's later pin swaps and last setup
pass (``a795061``) found nothing to do on the port.

The sign-off of try 6 (build/signoff/rmg_port_full of the release folder):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-port-06 (backend-06)
     - release, try 6
   * - verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
   * - setup, hold (worst mode and corner)
     - +30.6 ps, +0.57 ps
     - +30.6 ps, +0.57 ps
   * - IR drop, power
     - 0.68%, 8.12 mW
     - 0.68%, 8.12 mW
   * - own checks
     - pass
     - pass (scan, reset, clock tree, skew schedule, cell share, floorplan, port buffers, flat timing at every
       corner in both modes)

Part 2
======

Not yet run. By the stage times of the tops built in closure it takes about four hours on this machine: placement 11
minutes, clock trees 12, repair 16, global route 6, detailed route 45 (12 threads), ECO about 50 with its reroute,
final and GDS 5, sign-off 35 (9 jobs) and the own checks 40 to 50. Its detailed route and ECO peak at 37 GB, so
nothing else of size may run beside them.
