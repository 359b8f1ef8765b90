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
     - release, try 6 (signoff-port-07)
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

Part 2 ran as one invocation in the release clone at ``90e9048`` (the working tree of ``6ff402e`` and ``90e9048``
differs from ``8623508`` only in the pending list and the sign-off targets' ``--record``, which no stage reads),
on part 1's build folder::

    make release-part2

Its first step reran the port's ECO stage, because a shared ECO script had changed (``c558d7a``). The port has no
repair in that stage, and its final DEF, views, abstract and GDS came out byte for byte equal to part 1's.

.. list-table::
   :header-rows: 1

   * - stage of the top (top-21)
     - wall time
     - result
   * - floorplan to placement
     - 10.2 min
     - byte for byte the placed database that top-15 to top-20 were built on
   * - scan stitching and clock trees
     - 3.9 min
     - byte for byte tree-17's tree stage; clk_core 387.0 to 561.6 ps at SS, mean 481.8 ps
   * - repair
     - 13.7 min
     - setup -21.7 ps at SS (3 endpoints), hold +4.0 ps at FF, 5,522 hold buffers (3.48%); first built with
       the setup margin on the partitions' clock pins, so the database differs from tree-17's
   * - global route
     - 5.5 min
     - no overflow; setup -150.8 ps at SS (469 endpoints), hold -12.0 ps SS and -11.8 ps FF
   * - detailed route, 12 threads
     - 46.1 min
     - 6 violations after iteration 8, which the ECO's reroute clears
   * - ECO, 12 threads
     - 44.1 min
     - 1,039 cells to SLVT, 282 to RVT for hold, useful skew on 46 registers, 2,045 cells added, every net
       routed again: 0 violations after iteration 12; setup +6.1 ps, hold +4.1 ps SS and +1.2 ps FF; the slew
       step swapped one driver to SLVT, and two pins stayed over the limit at FF
   * - final and GDS
     - 1.8 min
     - 70,359 cells, hold buffers 4.60% of cell area, SLVT 8.15%
   * - sign-off (signoff-top-11, 8 jobs)
     - 40.2 min
     - SIGNOFF FAIL, 28 passed: electrical failed on two slew pins at FF in both modes (load_slew23521/A
       322.0 ps, a clock gate's SE pin 320.9 ps, against 320 ps), which no pending row covers, and on the
       port_buffers 'tool:' row

The two pins lie on one scan-enable net of 83 clock gates' SE pins and two buffers, behind a BUFx24 that the slew
step had already put in SLVT. A probe on the final database put the net's loads in RVT, whose inputs are smaller,
and read 316.4 ps with the worst setup and hold at both corners unchanged. A new top-only stage, 10_slew, now does
that on the routed database between the ECO and the final stage (``f7861ab``, corrected in ``c174f1a``).

Part 2b: the slew stage
-----------------------

In a copy of part 2's build folder and a clone at ``c174f1a`` (its flow files differ from ``90e9048`` only by the
new stage, the final stage's input and the Makefile), ``make build/rmg_top/final.gds`` reran only the port's final
stage, which came out byte for byte the same, the new stage and the top's final stage and GDS. The stage swapped
the 83 clock gates to RVT and kept them: the worst setup and hold at SS and FF stayed +6.05, +4.09, +205.79 and
+1.17 ps, and no pin is over a slew limit. This top is top-22.

``make signoff-rmg_top`` then signed it off as signoff-top-12 (8 jobs, 40 minutes beside part 2's own checks). It
ended SIGNOFF FAIL, 27 passed: electrical was open on the port_buffers 'tool:' row alone, but the level check
failed with "rmg_port: no run of its own has judged this GDS". The port's final stage had rerun because its script
changed, and its DEF came out the same, but the GDS stream writes time stamps, so the port's GDS bytes changed. The
same run's power, 229.5 mW, lacked the partitions' 65 mW for the same reason. ``make signoff-rmg_port`` signed the
port off again (signoff-port-08, SIGNOFF PASS, 27 passed, the figures of part 1), and ``make signoff-rmg_top`` then
signed the top off as signoff-top-13.

The own checks of top-22 ran with signoff-top-12's parasitics, which signoff-top-13 extracts from the same
database (``make checks LEVEL=rmg_top``, 24.8 minutes on six cores).

Verdicts
========

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
     - what is open or failed
   * - rmg_port
     - part 1 (signoff-port-07), part 2b (signoff-port-08)
     - SIGNOFF PASS, 28 and 27 passed
     - nothing
   * - rmg_top, top-21
     - part 2 (signoff-top-11)
     - SIGNOFF FAIL, 28 passed
     - two slew pins at FF in both modes; port_buffers ('tool:' row)
   * - rmg_top, top-22
     - part 2b (signoff-top-12)
     - SIGNOFF FAIL, 27 passed
     - levels (the port's GDS time stamps); port_buffers ('tool:' row)
   * - rmg_top, top-22
     - part 2b (signoff-top-13)
     - SIGNOFF OPEN, 28 passed
     - port_buffers ('tool:' row)
   * - rmg_port, release bars
     - part 2b, ``signoff run --release`` (signoff-port-09)
     - SIGNOFF PASS, 28 passed
     - nothing
   * - rmg_top, release bars
     - not run
     -
     - the port_buffers 'tool:' row stands open, and an open item fails the release bars
   * - rmg_port, own checks
     - part 1
     - CHECKS rmg_port PASS
     -
   * - rmg_top, own checks
     - part 2 on top-21, part 2b on top-22
     - CHECKS rmg_top FAIL on both
     - clock tree (port-register skew 127.2 to 153.4 ps), skew schedule (late registers +65.7 to +72.2 ps) and
       flat timing (FF hold -1.9 and -0.7 ps on two link scan inputs), each on the pending list
   * - own checks' self-test
     - part 2
     - every check fails on its bad input
     -

Signoff-top-13, figures
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-10 (top-20)
     - signoff-top-13 (top-22, release)
   * - setup at SS
     - +6.1 ps
     - +6.05 ps
   * - hold, both modes
     - +1.6 ps SS, +2.1 ps TT, +1.1 ps FF
     - +1.18 ps SS, +5.53 ps TT, +1.17 ps FF
   * - slew pins over the limit
     - 1 at FF
     - 0
   * - port-register skew at SS, clock-pin slew at TT
     - 40.5 ps, 45.0 ps
     - 41.3 ps, 43.1 ps
   * - mean clk_core arrival, SS, TT, FF
     - 473.6, 358.5, 293.2 ps
     - 476.9, 361.2, 295.6 ps
   * - IR drop, power at TT
     - VDD 1.62%, VSS 1.97%; 294.5 mW
     - VDD 1.62%, VSS 1.97%; 294.5 mW
   * - placed cells, cell area, wire length
     - 70,472, 11,747 um2, 1.084 m
     - 70,361, 11,740 um2, 1.084 m
   * - mutants, coverage
     - 30 of 30 and 18 of 20; 99.6% and 98.5%
     - 30 of 30 and 18 of 20; 99.6% and 98.5%

Hand-off
--------

``make -j3 handoff`` in the part 2b clone at ``1f6f5fa``, on the port of release-1 and top-22 with signoff-port-08
and signoff-top-13, took 3.3 minutes and wrote 29 files of 838 MB. All six Liberty views match their sign-off run
(worst arc 0.23 ps off in the partition, 0.33 ps in the top). The manifest was written again at ``725cd82``, once the
run table named top-22's commit.

The README's figures for the top were taken from signoff-top-13 and the own checks of top-22, and compared with
this record line by line.
