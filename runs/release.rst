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

The invocation took 3 h 13 min. Its first step reran the port's ECO stage, because a shared ECO script had changed
(``c558d7a``). The port has no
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

Open items at release 1.0
=========================

Release 1.0 leaves the items below open. The 'tool:' row and the three misses of the top's own checks stand on the
sign-off pending list with their figures, attempts and causes. The others are written down here. Where a commit
after the release changes the flow for an item, it is named below. No run in this record was built with those
changes.

Port buffers at the top
-----------------------

Sign-off's port_buffers item stops at a hardened partition's pin, so at the top it counts the 1,376 top pins that
run straight into a partition. Each of them meets the partition's own port buffer, and the partition's run of the
same item passes. The item stands as a 'tool:' row, tried again with sign-off 1.6d on top-17, top-20 and top-22,
and our check ``make checks-port-buffers`` stands in and passes. While the row is open the top's release bars
(``signoff run --release``) are not run, because an open item fails them.

Clock misses of the top's own checks
------------------------------------

Skew at the partitions' port registers is 127.2 to 153.4 ps against 100 ps on top-22. The partitions' registers sit
88 to 132 ps behind their clock pin, and the top's regions are lifted to them less 44 ps (``CTS_PORT_LAG``).

The skew schedule's late registers (tag allocator and retire pointer) land 65.7 to 72.2 ps behind the mean against
100 ps, where 25 ps is allowed. Their tree stops short of 585 ps to keep the 600 ps insertion limit. Since
``bc9105f`` the tree stage aims them past their lag by what routing takes off and trims them by threshold-voltage
flavour, and the ECO trims them again on the extracted wires.

Flat hold on two scan inputs
----------------------------

Flat timing misses FF hold by 1.9 and 0.7 ps on two scan inputs into the ports' first link-domain scan flops, in both
modes (scan_in[15] into u_port1, scan_in[37] into u_port5). This is the C5 class of the design review. The misses are
against the SDCs' minimum input delay of -40 ps on those inputs, which we set 40 ps beyond the specification's 0 ps so
that the flow's repair, which reads the partitions' views, covers what the views leave out. Against 0 ps the same
paths keep about +38 ps. The views carry no derate on the partition's own link-clock and data paths, which flat
timing derates by 5%. The fix at that cause was not in the release. It is a hold margin on the partitions'
link-clock pins in repair and the ECO alone, like the setup margin on their clk_core pins, with the SDCs back at
0 ps, and it is in the flow since ``e9faed4`` (30 ps).

The release in parts
--------------------

The release did not end in one invocation a part. Part 2's top missed slew on two pins, and the slew stage, the
final stage and both levels' sign-off ran again on part 2's databases (part 2b). The final stage reran the port's
too, whose DEF came out the same, but its GDS carried write time stamps, so sign-off's level check wanted the port
signed off again. Since ``0e300f9`` the GDS is streamed without time stamps, so that an unchanged stage writes the
same bytes. No release run has used it yet.

ECO stage
---------

The ECO's detailed route reroutes every net (``ECO_ROUTE_ALL``). With only the changed nets unrouted, the router
stopped with DRT-1231 on pins of unchanged flops five times in six tries, and the sixth was ended. The cause inside
the router is not known. The reroute moves setup by up to 9 ps and hold by up to 5 ps on single paths.

The ECO's slew step in eco.tcl keeps a comment that gives the wrong reason for leaving tie cells out. A trial showed
that the SLVT tie gives the same slew, and tie cells are left out because their nets are constant. The comment was
left as the release built it, because any change to the script reruns the ECO stage. Since ``e9faed4`` the
comment gives the measured reason.

Clock branches and the row register
-----------------------------------

Long clock branches cost on-chip variation. The AW queue's read pointer to bank 6's write pointer lost 69.9 ps to
skew at SS on top-16, about 46 ps of it from the derates on the branches below the trunk's second node. Useful skew in
the ECO (46 registers on top-21) covers it, and the clock structure itself is unchanged. Since ``e9faed4`` the ECO
no longer gives useful skew, because its delay buffers went ahead of registers outside the skew schedule's three
groups.

A copy of the write buffer's row register for each bank would take the write data's long nets off the bank SRAMs,
but it adds about 3,480 cells. The RTL keeps one row register.

Mutant survivors
----------------

The inverted sync_request is argued harmless after the SYNC_ACK fix, not proved. The read age that no longer
saturates is killed only by the port unit run ``timeout_raise``, a 1.05 M-cycle run that sign-off's bench does not
include. A bad copy of the port with the transmit FIFO's link-side pointers never reset survives every two-state run.
The interface allows its only visible effect, a later first INIT.

Sign-off's draws on top-15 to top-22 leave two control survivors, the inverted sync_request in u_port4 and a row of
kind 3 pushed in u_port7's transmit packer. Sign-off names the second by its ROW_READ case label, but its mutated
netlist changes only the default arm, which only a row of kind 3 reaches. ``make formal`` proves that no bank offers
one, and the port unit run ``unused_kind`` kills it in the port. Sign-off's own proof of it ran out of time on the
flat top.

Reset runs and the clock-slew check
-----------------------------------

The two top reset runs ``reset_sweep`` and ``reset_orders`` run in ``make bench`` only, since sign-off takes twelve
runs. ``make bench`` starts from zeros, so random start states come from sign-off's gate-level runs and the port
unit bench.

The own clock-slew check finds no SDC limit on the clock path at either level and so measures nothing. Sign-off's
clock-pin slew item (60 ps at TT, 43.1 ps measured on top-22) is the limit that is judged.

Earlier figures of the overview
-------------------------------

Until release 1.0 the overview (Iwerne-RMG, section Targets and measured results) also gave two figures of top-14
that no other record holds. Top-14 synthesized to 54,496 cells, and with ideal clocks it placed at -8.6 ps on
clk_core and +134.0 ps on the link clocks, against the placement goal of -44 ps. The overview also gave top-21's
global route a clk_core insertion of 405.3 to 592.0 ps. That is tree-18's figure at the same stage (run record
clk_core distribution, top), and no record holds top-21's own.
