=====================================
Post-route hold and slew repair, top
=====================================

Top-14's ECO stage only swapped threshold voltages, so sign-off still saw hold at -34.8 ps at FF (170 endpoints)
and 55 slew pins (104 by the stage's own report), and an earlier scratch trial of post-route hold buffering had
stopped in the router with DRT-1231. The stage (flow/backend/eco.tcl and eco_route.tcl) now goes on, where
``ECO_REPAIR`` is set, with ``repair_design`` at a 20% slew margin and ``repair_timing -hold`` at a 5 ps margin on
the extracted SPEF read for SS and FF, scan inputs left free. Unchanged cells are locked through
``detailed_placement``, every net of an added, resized, moved or removed cell loses its wires, and an incremental
global route and a detailed route follow, with a retry that destroys the wires of the nets named in a DRT-1231 stop.
The port leaves it off (``ECO_REPAIR = 0``); its ECO stage then gives reports identical to the earlier ones.

New wires are estimated as M2: the extracted signal wires average about 48 ohm/um against the platform's estimate
of 32, and with the default estimate repair left 51 of the 104 slew misses.

Trial on top-14 (eco-repair-01)
===============================

Run on a copy of top-14's 10_route.odb through the stage script, on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - top-14's ECO stage
     - after repair, on the extracted wires plus estimates
   * - hold, clk_core
     - -29.5 ps SS (25 endpoints), -35.1 ps FF (169)
     - +5.0 ps at every corner (1,303 endpoints under the margin were repaired)
   * - setup SS
     - -84.3 ps (811)
     - -77.2 ps
   * - slew pins over the limit
     - 104 (worst 442.8 ps)
     - 0
   * - buffers added
     -
     - 147 for slew, 1,345 for hold
   * - hold-buffer share of the cell area
     - 6.58% (10,676 cells)
     - 7.33% (12,021 cells)

Repair and the incremental global route took about 4 minutes. The detailed route then rerouted the whole die: its
pin access took 9 minutes and its first pass 57 minutes at a 32 GB peak, ending with 5,622 violations; it was
stopped early in the second pass. A second start from the database saved before the router repeated the first pass
exactly. No routed, filled and extracted result exists yet, so none of the figures above is a sign-off figure.

The two earlier tool stops did not occur. DRT-1231 never appeared in about two hours of the router's first pass
over the two runs; placement moved no existing cell, while the trial that stopped had moved 339, which points at
moved cells as the cause without proving it. The retry path was exercised only against a stand-in router in a
small session. The global route's edge-usage underflow (GRT-0228 and GRT-0229) did not occur on 2,938 changed
nets, none of them with a routing rule, nor in a test that moved a clock buffer on two nets with the tree's rule,
so its cause in the global-route stage is still not known; the stage now lists any changed net that has a rule.

Open: the detailed route of the ECO costs about as much as the first one (the router starts over on the whole die),
so the stage needs about two hours on the top; it has not yet run through ``make`` to the end.

The stage on top-15
===================

Top-15 is tree-18's global route routed in detail (flow/backend/detail_route.tcl on 12 threads, 44.7 minutes, a
33.0 GB peak): 34,283, 7,435, 6,002, 540, 91, 6, 3, 3 and 0 violations after iterations 0 to 8. Its ECO stage
(``make eco-rmg_top``, 12 threads) read the extracted SPEF and found setup at -93.2 ps before its swaps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - SLVT swaps, worst paths of up to 200 endpoints a round
     - 977 cells in 9 rounds, worst setup -93.2 to -2.2 ps (that path has no cell left to swap)
   * - RVT swaps on FF hold paths
     - 296 cells in 3 rounds, FF hold endpoints 377 (worst -20.5 ps) to 118 (-10.9 ps)
   * - hold and slew repair, legalization
     - 930 cells added, 1 moved, 879 of 1,809 changed nets unrouted

The first try of the detailed route stopped ten minutes into its first pass with DRT-1231 on the SE pin of an
unchanged scan flop (``u_rob.g_lane[7].u_lane.stage1_beat[8]_reg``, net ``net24146`` of 30 pins). The retry could
not read the pin's name, since it took the backslashes out of the router's line while the database keeps them, and
the stage failed. With the name read as the router writes it, the retry destroyed that net's wires and the router's
second try went through its first pass (6,630 violations) but stopped in its third on the SE pin of another
unchanged scan flop (``u_rob.g_lane[0].u_lane.g_entry[0].word[9]_reg``, ``net23851``), and the third try in its
third pass on an SI pin (``u_rob.g_lane[1].u_lane.g_entry[0].word[128]_reg``, ``_11594_``); the stage failed after
its three tries, about 75 minutes in all.

The stage's own placement, repeated in a scratch session, put a new hold buffer (``hold30959``) in the row above
the first flop, against its left edge. A new or moved cell can take an access point from a pin of an unchanged
neighbour, and the router finds that out only when a later pass rips up the neighbour's net. The stage now unroutes
the signal nets of every standard cell within one row and one row height sideways of an added or moved cell as well:
6,433 nets beside the 930 new cells, among them all three nets that stopped the router.

That run (commit 6514306) stopped again in the third pass of its first try, on the SI pin of an unchanged flop
(``u_rob.g_lane[1].u_lane.stage2_beat_inverted[77]_reg``, ``_11637_``) that lies beside no new cell, and was ended in
its second try. The stops come from pins of unchanged cells that a later pass rips up, not only from new
neighbours. The stage now destroys the wires of every net and routes the whole die again from the global route's
guides (``ECO_ROUTE_ALL = 1``), as the first detailed route did.

With every net routed again (commit 973b8f5, ``make gds-rmg_top``), the stage repeated its swaps and repair
exactly, and the router, in one try, ended with no violation after iteration 6 (34,232, 7,398, 5,428, 491, 105, 16,
0), in 35.8 minutes on 12 threads at a 36.4 GB peak. The stage's own figures on the re-extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO (top-15's route)
     - after the ECO
   * - setup at SS
     - -93.2 ps
     - -7.4 ps (8 endpoints, total -18.5 ps)
   * - hold
     - FF: 377 endpoints, worst -20.5 ps
     - +2.6 ps SS, +0.2 ps FF
   * - slew pins over the limit (stage report)
     - 82 found by repair
     - 0
   * - cells, hold cells
     - 68,266, 5,474
     - 69,196, 6,296 (3.94% of the cell area)
   * - SLVT cells
     - 4,684
     - 5,665 (8.19%)
   * - clk_core at SS, the top's sinks
     - 405.3 to 592.0 ps at global route
     - 374.6 to 547.0 ps (mean 474.1), clock-pin slew 58.2 ps


Sizing in the ECO, tried and dropped
------------------------------------

A scratch session on top-14's routed database and final SPEF (3 threads) ran the stage's swaps and then
``repair_timing -setup -sequence "sizeup,swap,buffer"`` inside the incremental global route, with resized nets
estimated as M2. Worst setup went from -86.1 ps to -55.8 ps and back to -105.1 ps as later moves traded on the
estimates, and buffering stopped with RSZ-0074 (no tree from the global routes for a net). ``repair_timing`` with
only its Vt move crashed in the global router's callback. The stage keeps its own Vt swaps; pin swaps would also
change wires that the stage does not reroute.

Sign-off of top-15 (signoff-top-07)
-----------------------------------

``signoff run signoff/rmg_top.toml -j 12 --record`` in the working tree at ``973b8f5``, 24.5 minutes, ended
SIGNOFF FAIL with 26 checks passed: clocks and electrical failed only on their pending rows, which no longer held
(every item under them passed), and slack was open. The rows were removed and the run repeated as signoff-top-08
(``-j 8 --record`` at ``0a10a76``, 35.6 minutes beside other runs), which ended SIGNOFF OPEN with 27 checks passed:
slack (setup -7.4 ps) and electrical (port_buffers, a 'tool:' row) open on the pending list, every figure as in
signoff-top-07.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-top-06 (top-14)
     - signoff-top-07 (top-15)
   * - setup at SS
     - -84.3 ps (811 endpoints)
     - -7.4 ps (8), u_window.select_q[1]_reg to u_window.offset_q[27]_reg
   * - hold
     - -26.4 ps SS, -19.9 ps TT, -34.8 ps FF (170)
     - +0.06 ps SS, +3.0 ps TT, +0.2 ps FF
   * - port-register skew at SS
     - 68.1 ps (527 of 2,480 over 44.4 ps)
     - 39.9 ps (0 of 2,481 over)
   * - clock-pin slew at TT
     - 68.6 ps (10 pins over 60 ps)
     - 45.1 ps
   * - slew pins over the limit at SS
     - 55 (worst 442.8 ps)
     - 0 (worst 307 ps against 320 ps)
   * - port_buffers
     - 1,392 pins ('tool:' row)
     - 1,376 pins ('tool:' row)
   * - routing, DRC, LVS, IR drop
     - pass
     - pass; VDD 1.62%, VSS 1.97%
   * - power on the workload at TT
     - 286.0 mW
     - 294.4 mW

The own checks (``make checks LEVEL=rmg_top`` with signoff-top-07's and signoff-port-06's parasitics) pass scan shift
(52 of 52 chains), reset (23 outputs), clk_core insertion (382.1 to 558.7 ps over 33,449 sinks with the
partitions), the SRAM read clocks' schedule (-103.9 to -92.0 ps), cell share (hold cells 2.52% over the hierarchy)
and floorplan. They fail on skew at the partitions' port registers (126.8 to 153.7 ps against 100 ps), the late
registers' schedule (+68.2 to +72.7 ps against +100 ps within 25 ps), flat setup at SS (-19.2 ps, 17 endpoints) and
FF hold on one clk_lnk1 endpoint (-2.2 ps) and one clk_lnk4 endpoint (-0.5 ps), in both modes. The flat check,
which now names its worst path, gives u_rob.g_lane[3].u_lane.rsp_ready_reg to u_port3/head_entry[2]_reg for setup
(a path into a partition, whose timing model carries no derates, so sign-off at the top sees it as met), and
scan_in[12] and scan_in[30] to the ports' u_tx_link.flit_data[3]_reg/SI for hold (the class of C5 in the design
review, which the top's -20 ps minimum input delay on those inputs does not quite cover).

The worst setup path after the ECO
----------------------------------

signoff-top-08's worst path at SS (setup.rpt) runs from ``u_window.select_q[1]_reg`` through two buffers of
fanout 15 and 18 and 17 cells of logic to ``u_window.offset_q[27]_reg``: 1.3683 ns of arrival on a launch clock of
530.3 ps. Six of its cells are still RVT or LVT (``_49744_`` OA22x2 R, ``_49746_`` OA211x2 R, ``place18420``
BUFx2 L, ``_49763_`` AND3x1 R, ``_49764_`` OA21x2 R, ``place20252`` BUFx6f L). The stage's SLVT swaps ran on the
wires before its repair and reroute, where this path was not the worst, and its RVT swaps for hold then slowed
cells off the worst path of each endpoint. A pass of Vt swaps on the rerouted wires, checked against hold at FF,
changes no wire and is the next step. A scratch session on top-15's final database with signoff-top-07's SPEF
ran the stage's swap loop once more (``make script-rmg_top``, 8 threads): 81 cells to SLVT in 6 rounds, setup -7.4 to
-5.3 ps on one endpoint (total -18.5 to -5.3 ps), hold at its worst unchanged (+0.2 ps over both corners) with no
endpoint under zero. The last endpoint's path has no cell left to swap, so the pass alone does not close setup. It
was not written to the database.


Top-16: margins into the partitions, and swaps on the final wires
-----------------------------------------------------------------

Flat timing of top-15 had read its worst path into a partition (``u_rob.g_lane[3].u_lane.rsp_ready_reg`` to
``u_port3/head_entry[2]_reg``) at -19.2 ps, while the same path against the partition's view met by +36.4 ps: 55.6 ps
that the view does not carry. The view has no on-chip variation (a scratch view written with the SDC's derates
loaded came out identical, so ``write_timing_model`` ignores them), and the partition's input buffer sits behind a
28.8 fF load of which the view states only the pin. Repair and the ECO now time paths into the partitions with a
setup uncertainty of 87 ps on their clock pins (the SDC's 27 plus 60), and the SDCs hold the link chains' scan inputs
to -30 ps (was -20, with which flat timing missed hold at FF by 2.2 ps). The ECO also runs its SLVT swaps once
more after the reroute, on the re-extracted wires, and puts back any swapped cell on a path that then misses hold.

Top-16 is top-15's detailed route with that ECO stage (``make gds-rmg_top`` with the route held, commit ``af0f645``,
59.9 minutes on 12 threads on nine cores): 976 SLVT and 296 RVT swaps as before, 942 cells added, every net routed
again in 48.7 minutes (0 violations after iteration 8, a 37.1 GB peak), then 45 cells to SLVT on the final wires
and none put back.

.. list-table::
   :header-rows: 1

   * - figure (the stage's own extraction)
     - top-15
     - top-16
   * - setup at SS
     - -7.4 ps (8 endpoints, -18.5 ps in all)
     - -13.9 ps (1 endpoint)
   * - worst path into a partition, against its view
     - +36.4 ps (u_port3/rsp_ready)
     - +76.8 ps (u_port3/req_valid); rsp_ready +91.7 ps
   * - hold at FF into the link chains' scan inputs
     - +0.2 ps over the -20 ps budget
     - +3.4 ps over the -30 ps budget
   * - hold
     - +2.6 ps SS, +0.2 ps FF
     - +4.5 ps SS, +0.3 ps FF
   * - cells, hold cells, SLVT
     - 69,196, 6,296 (3.94%), 8.19%
     - 69,208, 6,308 (3.95%), 8.25%

The worst endpoint is again the AW queue's read pointer to bank 6's write pointer, every cell SLVT. The reroute moved
it by 8.6 ps against top-15's final wires (the AND4x2 ``_72108_`` drives 12.1 fF for 9.9), so swaps alone leave it
short. Its launch register sits in region 2_south behind twelve region delay buffers and lands at 509.3 ps at SS,
its capture register in region 4_north at 439.4 ps (1327.2 - 888.8): 69.9 ps apart, where the tree stage had put the
two regions' means 14.1 ps apart. Of that, the late and early derates on the branches below the trunk's second node
take about 46 ps and the reconvergence credit gives back 18.

Top-17: useful skew before hold repair
--------------------------------------

The stage now gives useful skew to the worst setup endpoints after its swaps and before its hold repair
(flow/backend/eco_route.tcl): a register whose input path is under 15 ps once no cell is left to swap, and whose own
paths keep at least 40 ps, takes a BUFx4f ahead of its clock pin, one a round for three rounds. Hold repair then
covers the later capture. A scratch session on top-16's final wires with its SPEF took setup from -13.9 to +10.5 ps
on the estimate with 56 buffers on 52 registers; FF hold then missed on five scan inputs (worst -20.5 ps at bank 6's
write pointer), which the stage's hold repair covers.

Top-17 is top-15's detailed route with that stage (``make gds-rmg_top`` with the route held, commit ``901bdb1``,
49.4 minutes on 12 threads on twelve cores): the same 976 SLVT and 296 RVT swaps, then 37 delay buffers on 36
registers (the estimate went from -2.2 to +9.6 ps), 984 cells added in all, every net routed again in 39.5 minutes
(34,268, 7,126, 5,593, 446, 93, 10, 2, 2 and 0 violations after iterations 0 to 8, a 36.6 GB peak), and 14 cells to
SLVT on the final wires, none put back.

.. list-table::
   :header-rows: 1

   * - figure (the stage's own extraction)
     - top-16
     - top-17
   * - setup at SS
     - -13.9 ps (1 endpoint)
     - +5.6 ps
   * - hold
     - +4.5 ps SS, +0.3 ps FF
     - +3.3 ps SS, +1.0 ps FF
   * - cells, hold cells, SLVT
     - 69,208, 6,308 (3.95%), 8.25%
     - 69,250, 6,313 (3.95%), 8.20%

Sign-off of top-17 (signoff-top-09)
-----------------------------------

``signoff run signoff/rmg_top.toml -j 9 --record`` in the working tree at ``901bdb1`` (nine cores, 35.2 minutes
beside the release's port build) ended SIGNOFF OPEN with 27 checks passed; open are slack and electrical, both on
the pending list.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-top-07 (top-15)
     - signoff-top-09 (top-17)
   * - setup at SS
     - -7.4 ps (8 endpoints)
     - +5.6 ps
   * - hold
     - +0.06 ps SS, +3.0 ps TT, +0.2 ps FF
     - -0.23 ps SS on one endpoint in both modes (s_axi_rready to alloc_ready_reg), +3.9 ps TT, +0.76 ps FF
   * - port-register skew at SS
     - 39.9 ps
     - 40.5 ps (0 of 2,481 over 44.4 ps)
   * - clock-pin slew at TT
     - 45.1 ps
     - 47.6 ps
   * - port_buffers
     - 1,376 pins ('tool:' row)
     - 1,376 pins ('tool:' row)
   * - IR drop, power at TT
     - VDD 1.62%, VSS 1.97%; 294.4 mW
     - VDD 1.62%, VSS 1.97%; 294.5 mW
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (survivors 94 and 99 as before)

The hold miss is an AXI input into a late register of the skew schedule: the ECO's hold repair had left it 5 ps
above its margin on the estimate, and the reroute took 5.2 ps. The stage's hold margin is 8 ps from the next build
(flow/backend/rmg_top.cfg). A run at 10 ps (top-18, ``901bdb1`` with the margin changed) added 3,652 cells against
984 and was ended by the machine's memory in the second pass of its reroute, while the release's port route ran
beside it (37.3 GB and 12 GB against 47 GB).

The own checks on top-17 (``make checks LEVEL=rmg_top`` with signoff-top-09's parasitics, 29.7 minutes) pass scan shift (52 of 52
chains), reset, clk_core insertion (383.1 to 559.5 ps), the SRAM read clocks' schedule, cell share (hold cells
3.95% at the top, 2.52% over the hierarchy) and floorplan. Paths into the partitions now pass flat. They fail on
skew at the partitions' port registers (124.6 to 153.7 ps), the late registers' schedule (+67.2 to +73.0 ps against
+100 ps), FF hold on five scan inputs into the ports' first link-domain scan flops (-0.5 to -2.4 ps in both modes, with the
-30 ps budget; top-15 had -2.2 ps at most), and on eleven AXI input paths for setup (worst -7.9 ps, s_axi_arvalid to u_axi_slave.ar_count[3])
and four s_axi_rdata outputs for FF hold (worst -3.2 ps). The last two are the check's own: flat, the SDC places
the AXI budgets against the mean clock arrival of every clk_core register of the hierarchy, partitions' registers
included (538.6 ps at SS), while sign-off uses the top's own registers (474.8 ps), 63.8 ps earlier.

The shift-mode sessions at TT and FF of that run read the SDCs after they had been changed to -40 ps for the next
build, and gave FF hold misses of 5.2 to 12.4 ps on 31 of those inputs. Repeated alone with the SDCs of ``901bdb1``
(``scripts/checks/flat_timing.py --modes shift --corners FF TT``), shift mode gives the functional figures: -0.5 to
-2.4 ps on five endpoints at FF, and TT passes.

Top-19: hold margin 8 ps
------------------------

Top-19 is top-17's stage with the ECO's hold margin at 8 ps and the link chains' scan inputs held to -40 ps
(``1d98992``; 47.6 minutes): the same swaps and 37 delay buffers, then 2,204 cells added (984 on top-17) and every
net routed again in 37.6 minutes at a 36.4 GB peak. The router left two shorts after its eighth iteration (33,841,
7,297, 5,619, 514, 108, 51, 6, 2 and 2 violations; net ``_16835_`` against two neighbours on M3 and M4), which the
stage reports but does not stop on. Its own figures: setup +6.2 ps and hold +3.5 ps SS, +1.1 ps FF; 70,470 cells,
hold cells 7,533 (4.67% of the cell area), SLVT 8.07%.

``signoff run signoff/rmg_top.toml --only slack`` on it (its own ``--out``, 4.2 minutes) passes 36 of 37 items:
setup +6.2 ps and hold +1.1 ps at the worst corner and mode. It fails only on the pending row for slack, which no
longer has anything to cover. With the shorts, routing, DRC and LVS would fail, so top-19 is not signed off. The
stage now runs up to twelve iterations (top-20).

Top-20 and its sign-off (signoff-top-10)
----------------------------------------

Top-20 is top-19's stage with up to twelve route iterations (``358020e``, 47.6 minutes). The route repeated
top-19's exactly through iteration 8 and reached no violation after iteration 9, in 37.6 minutes at a 36.0 GB
peak; the stage's own figures equal top-19's (setup +6.1 ps, hold +3.5 ps SS and +1.1 ps FF, 70,470 cells, hold
cells 4.67%).

``signoff run signoff/rmg_top.toml -j 14 --record`` in the working tree at ``358020e``, with the pending row for
slack removed, took 24.2 minutes and ended SIGNOFF FAIL with 28 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-top-09 (top-17)
     - signoff-top-10 (top-20)
   * - setup at SS
     - +5.6 ps
     - +6.1 ps
   * - hold
     - -0.23 ps SS (one endpoint), +3.9 ps TT, +0.76 ps FF
     - +1.6 ps SS, +2.1 ps TT, +1.1 ps FF, in both modes
   * - port-register skew at SS, clock-pin slew at TT
     - 40.5 ps, 47.6 ps
     - 40.5 ps, 45.0 ps
   * - slew pins over the limit
     - 0
     - 1 at FF in both modes: load_slew23521/A, 320.5 ps against 320 ps
   * - port_buffers
     - 1,376 pins ('tool:' row)
     - 1,376 pins ('tool:' row)
   * - IR drop, power at TT
     - VDD 1.62%, VSS 1.97%; 294.5 mW
     - VDD 1.62%, VSS 1.97%; 294.5 mW
   * - routing, DRC, LVS, mutants, coverage
     - pass
     - pass (mutants 30 of 30 and 18 of 20; coverage 99.6% and 98.5%)

Every timing item passes. The one slew miss is the input of a slew buffer that the ECO's repair placed on the
estimated wires before the reroute. The item stood on no pending row, so the verdict is FAIL; the two items are now
listed on the pending list with their figure, and ``signoff run --only electrical`` on top-20 (its own ``--out``)
then reads electrical as open, on those two rows and the 'tool:' row alone. The ECO repairs slew with a 20% margin on estimated wires and does not
repair again after its reroute. The own checks were not run on top-20; their figures in the README are top-17's.

Slew on the final wires, and flat timing against the top's mean
----------------------------------------------------------------

After the reroute and the last SLVT swaps, the ECO now reads the slew of every pin on the extracted wires against
the library's 320 ps less 2%, and swaps each driver of a pin over it to SLVT. SLVT has the same layout, so no wire
changes. A driver goes back where its net's worst slew did not fall; tie cells and the pins of the SRAMs and
partitions, whose views set no limit, are left out. The step was run on top-20's final database with its own
extraction (``c558d7a``, a scratch script on 8 threads, 1.0 minute):

.. list-table::
   :header-rows: 1

   * - top-20, extracted
     - before
     - after the slew step
   * - pins over 320 ps
     - 1 (load_slew23521/A, 320.5 ps at FF)
     - 0
   * - drivers within 2% of the limit, swapped
     - 1 (wire24784, a BUFx24 in RVT on a scan-enable net)
     - 1 to SLVT, none put back
   * - worst setup at SS, worst hold
     - +6.1 ps, +1.1 ps
     - +6.1 ps, +1.1 ps

The margin is set as a design-wide limit, which also reaches pins that their views leave unlimited. A first
version therefore listed the SRAMs' wmask pins, tied high through one TIEHIx1 at 629.1 ps, and two partition
inputs, and swapped their drivers; those pins are now left out. Tie cells are left out too: their nets are
constant, and the SLVT tie's view gives the same 629.1 ps (a scratch swap on top-20).

The own flat-timing check counted the AXI budgets from the mean clock arrival of all registers including the
partitions'. Sign-off reads the top with each partition as a timing view, so its mean counts the top's registers
alone. The check now gives the SDC's mean only the top's registers (15,525 of 80,269 clock pins, ``8623508``). On
top-20 (``make checks-flat-timing LEVEL=rmg_top``, with signoff-top-10's and signoff-port-06's parasitics,
18.5 minutes), every AXI path passes at every corner in both modes (func SS setup +3.4 ps, hold +3.0 ps). What
fails is FF hold on three scan inputs into the ports' first link-domain scan flops, in both modes: -0.7 ps on
scan_in[33] into u_port4 and -0.9 ps on scan_in[38] into u_port5 (two endpoints). Top-20 was repaired with those
inputs at -40 ps. These are the C5 class: the partition's view carries no derate on its own link-clock and data
paths, which flat timing derates by 5%.

The release's top: slew stage on the loads
------------------------------------------

The release's part 2 (top-21, run record Release rebuild) ran the stage above from its own detailed route: 1,039 cells to
SLVT, 282 to RVT for hold, useful skew on 46 registers, 2,045 cells added and every net routed again, 0 violations
after iteration 12, in 44.1 minutes. Its slew step found one driver within 2% of the limit, a BUFx24 on the scan
enable of 83 clock gates, and put it in SLVT. Two pins on that net stayed over the limit at FF (load_slew23521/A
322.0 ps, a clock gate's SE 320.9 ps), and signoff-top-11 failed on them.

The driver had no faster flavour left, so the load had to fall. A probe on the final database swapped the net's
loads between flavours: all LVT gave 323.5 ps, all SLVT 330.9 ps and all RVT 316.4 ps, since the RVT cells' inputs
load the net least; the 83 gates in RVT left the worst setup and hold at both corners unchanged. The new stage
10_slew (flow/backend/eco_slew.tcl, between the ECO and the final stage, top only) does this for any net over the
limit behind an SLVT driver. It extracts in a session of its own, swaps the net's LVT loads to RVT, and keeps the
swaps only where no corner's worst setup or hold falls. No wire changes.

.. list-table::
   :header-rows: 1

   * - the release's top
     - top-21 (ECO)
     - top-22 (slew stage)
   * - pins over the slew limit at FF
     - 2 (322.0 and 320.9 ps)
     - 0
   * - worst setup at SS, hold at SS and FF
     - +6.05, +4.09, +1.17 ps
     - +6.05, +4.09, +1.17 ps
   * - sign-off, electrical
     - fail (signoff-top-11)
     - open on the port_buffers 'tool:' row alone (signoff-top-12, signoff-top-13)
