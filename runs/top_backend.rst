Top back end, from placement to routing
=======================================

Runs top-04 to top-08 take ``rmg_top`` through the back-end stages of ``mk/backend.mk`` on the tree of commit
b684a3d and after (each row of runs/runs.csv names its commit). The top reads the views of the routed port of run
backend-02 (``PORT_VIEWS=build/port_views_old``, a copy of that run's abstract, Liberty and GDS), because the port
was being rebuilt from the frozen RTL in the same hours (backend-03). The two routes give the same abstract, byte
for byte, so the top's database stands for either; its GDS merges the port of backend-03, and sign-off times it with
backend-03's views. Figures come from each stage's own session (SS and FF, 5% OCV, the functional SDC read with the
tree built), unless a row says otherwise.

Placement (top-04)
------------------

The first placement on the routed port's views missed by 320 ps on the scan ports of the partitions' chains, which
ran from the west edge to the far partitions (a ``scan_in`` pin to port 3 crossed 600 um through seven buffers in
functional mode, where the partition's model keeps the arc). The floorplan now puts each partition's scan pins on
the die edge behind it, on free tracks nearest its own scan pins, and the wire passes over the partition on M7.
Placement then gave clk_core -94.8 ps (TNS -604.1 ps) and the links +106.0 ps at SS with ideal clocks, 52% of the
core, 78,448 um2 of design area. The worst path left was a weak AOI gate with a 333 ps slew into a bank SRAM's
write data, which repair after the tree mends.

Clock trees (top-05)
--------------------

``flow/backend/cts_top.tcl`` takes the partitions' ``clk_core`` pins and the 40 SRAM clock pins off the net, builds
the register tree with ``clock_tree_synthesis`` (clock wires estimated and routed on M5 to M7 as M6, since M5's
19 ohm/um had put the register tree's mean at 724 ps), then:

.. list-table::
   :header-rows: 1

   * - step
     - what it does
     - result at SS
   * - SRAM clock pins
     - each SRAM takes an ungated register-tree net through a buffer at the tap and one beside the macro, with
       repeaters between; delay buffers ahead of any that is still early
     - 47 to 103 ps ahead of the registers' mean, against the schedule's 100 ps within 25 ps: 10 of 20 SRAMs
       within the tolerance; clock-pin slew at most 94 ps (it was 801 ps with one unrepeated buffer at the tap)
   * - tag allocator and retire pointer
     - delay buffers ahead of their clock pins, one at a time
     - 15 registers at the registers' mean plus 87 to 100 ps
   * - trunk
     - from the southwest corner up the west strip, east along the band's centre, split in two and two again to the
       four partition columns, each column's tap driving the ``clk_core`` pins of its south and north partitions;
       delay buffers ahead of the trunk until the partitions' pins lead the top's registers by the partitions' own
       180 ps of insertion
     - all eight pins at 510.9 to 511.3 ps, which puts the partitions' registers at about 691 ps against the top's
       mean of 699.5 ps
   * - register tree
     - stock ``clock_tree_synthesis`` from the corner, balancing the 272 clock gates' branches with delay buffers
     - registers 648.0 to 749.5 ps (5% to 95%: 667.2 to 735.7 ps), mean 699.5 ps

The register tree reaches 700 ps, over the specification's 600 ps. The tree builder puts the clock gates deep and
pads the ungated branch with 13 delay buffers to meet them, after six buffers on the 450 um from the corner pin to
the tree's root. The SRAMs far from an early enough net stay 47 to 63 ps ahead instead of 100 ps.

Repair, global route and detailed route (top-06 to top-08)
----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - what ran
     - result
   * - 8_repair
     - SDC read again with the tree built, ``repair_design``, setup and hold repair at SS and FF together
     - setup -100.9 ps at SS (TNS -7,885 ps over 456 endpoints), hold met at both corners, 4,725 hold buffers
       (3.03% of cell area), SLVT 8.02% of 67,665 cells
   * - 9_groute
     - global route on M2 to M7 at a 0.15 layer adjustment, 5 overflow iterations, overflow allowed
     - 11,102 overflows, 13.6% of the resources used; setup -368.8 ps at SS, hold -69.3 ps at FF on the global
       route's parasitics
   * - 10_route
     - detailed route on 12 threads
     - stopped for time: the first pass had covered 10% of the die after 14 minutes

The worst paths after repair are clock-gate enables in the banks' read queues (-96.5 ps), whose gates the tree
builder cloned and set early in the tree, the partitions' ``rst_core_n`` from the one reset synchroniser in the
west strip to the east partitions (-89.9 ps), and the write buffer's commit queue (-43.5 ps). The first global
route, at the 0.25 adjustment of the port and 50 iterations, still had overflow after 37 iterations and 50 minutes,
and the repair on the global route's parasitics then ran 23 minutes without a line of progress, so the top now
leaves that repair to the tree stage and to the ECO. The overflow is thin (at most one track a tile), and is on M5
mostly, which carries the partitions' inner-edge pins and every wire leaving the SRAMs' west edges.

Runs top-05 to top-07 wrote netlists in which eight kinds of added clock net had the name of the buffer that drove
them, which Icarus refuses. Run top-08 repeated them with the nets renamed and gave the same figures.

Own checks on the global-routed top (top-08)
--------------------------------------------

``make checks LEVEL=rmg_top CHECK_ODB=build/rmg_top/9_groute.odb CHECK_PARASITICS=estimated``, with the rebuilt
port's final database for the eight copies. Both levels' parasitics are estimated from placement and global route
here, the port's too, so these figures stand until an extracted run of the whole design.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - cell share
     - pass: hold buffers 3.03% of the top's cell area and 2.74% over the hierarchy; SLVT 8.02% and 6.72%
   * - floorplan
     - pass: utilization 52.2% without tree and hold buffers; channels 9.94 to 10.37 um
   * - clock tree
     - fail: clk_core 598.9 to 859.0 ps over 33,441 sinks, partitions included (600 ps); skew at the partitions'
       port registers 102.2 to 171.3 ps (100 ps); the link trees read 121.1 ps of skew on estimated port
       parasitics, against 78.0 ps on the port's extracted ones
   * - skew schedule
     - fail: SRAM clock pins -137.0 to -49.1 ps against -100 ps; tag allocator +92.2 to +121.9 ps and retire
       pointer +122.2 to +123.0 ps pass against +100 ps within 25 ps
   * - flat timing, func
     - fail: SS setup -379.2 ps over 2,015 endpoints and hold -50.4 ps; TT setup -171.1 ps and hold -57.7 ps;
       link hold -139 ps on four endpoints a port; 5,073 drivers without parasitics
   * - scan shift, reset
     - not finished: Icarus on the whole hierarchy was still shifting when the runs stopped

Congestion (top-08)
-------------------

.. image:: rmg_top_congestion.png

The global route's congestion map (``make runs/rmg_top_congestion.png``; the partitions and SRAMs read as full
because their abstracts block M1 to M6). The congestion report (``build/rmg_top/reports/9_groute_congestion.rpt``)
says more than the picture: 10,000 of its tiles are vertical overflow of one track over the partitions, on the
``scan_in`` and ``scan_out`` nets of the partitions' chains, which now cross each partition from the die edge
behind it. The report gives those tiles no vertical capacity at all, so the router sees none on M7 over a
partition either, though the abstract blocks only M1 to M6; it leaves the nets on M5. The other 1,429 overflow is
horizontal, on eight nets of the window table's gated clocks in the west strip, whose non-default rule the router
then dropped. The same placement routed globally without a tree gives 11,230 overflows, 10,560 on M5. A trial with
those scan pins on M7 instead of M5 (floorplan, placement and global route in a scratch folder, not committed) gave
11,226 and the same 10,560 on M5, so the pin layer is not the cause. What takes M7 over the partitions away from the
router is still to be found (the M7 straps and the partitions' grid are the first suspects); until then the scan
pins could go back to the west edge with pipeline registers, or the chains could enter at the partitions' inner
edge. The window's gated clock nets should route without the double-spacing rule.

Scan pins, SRAM pin access and a clean global route (top-09)
------------------------------------------------------------

The detailed route of top-08 stopped in its first iteration with ``DRT-0255`` ("Maze Route cannot find path") on
the reorder buffer's SRAM pins (``waddr_in[6]``, ``wdata_in[31]``, ``wmask_in[30]`` and others), after more than
a thousand ``DRT-0419`` warnings that no routing track passes through the centre of an SRAM pin. The SRAM's
signal pins are 24 nm squares on M4 at its west edge, at 12 nm past a multiple of the M4 pitch from its origin, and
the floorplan had set the SRAMs on whole rows, 12 to 24 nm off the M4 tracks. It now moves each SRAM down by whole
rows and left by less than an M5 pitch until every signal pin's centre is on an M4 and an M5 track, and stops if a
pin is left off them.

To find what took the tracks over the partitions away, the global route of the top-08 database was repeated in a
scratch folder with one thing changed at a time (two overflow iterations unless stated; none of these is
committed):

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - M7 routing resources
   * - as top-08, M2 to M7
     - 11,296
     - 1,744,759
   * - power grid wires removed
     - 11,358
     - 1,965,328
   * - every obstruction of the partition's abstract removed
     - 11,296
     - 1,744,759
   * - placement blockages removed, or the partitions PLACED instead of FIRM
     - 11,296
     - 1,744,759
   * - M2 to M8 (M8 is kept for power by the specification, so this is a probe only)
     - 0
     - 2,221,574
   * - the 96 scan pins moved to the channel mouths, M2 to M7, five iterations
     - 0
     - 1,744,759

Neither the grid, the abstract's obstructions nor the keep-outs take M7 over the partitions away: the global
router counts no capacity on a macro's area for the highest routing layer, and gives it back once a layer above is
in the range. Since the top routes M1 to M7, the floorplan now puts each partition's scan pins on the die edge at
the mouth of the channel west of it (for the first column, the same width of the west strip), and the wires run up
the channel and along the partition's inner edge.

Top-09 repeated the top from the floorplan with both changes and the rebuilt port's own views
(``build/rmg_port/views_final``, backend-03):

.. list-table::
   :header-rows: 1

   * - stage
     - result at SS, functional mode
   * - 5_place
     - clk_core -18.3 ps (TNS -28.4 ps) with ideal clocks, links +134.0 ps, 52% of the core
   * - 7_cts
     - registers 493.7 to 811.7 ps, mean 685.1 ps; partitions' pins at 493.0 to 493.6 ps; clock-pin slew 119.7 ps
   * - 8_repair
     - setup -168.6 ps over 27 endpoints (TNS -1,703.5 ps), hold met at SS and FF, 4,125 hold buffers (2.65%),
       SLVT 7.91% of 67,182 cells
   * - 9_groute without repair
     - no overflow on any layer after five iterations (M6 20.6% used); setup -300.5 ps over 866 endpoints and FF
       hold -63.0 ps over 789 endpoints on the global route's parasitics

The worst path after repair is the partitions' ``rst_core_n``: the port's own setup at that pin is 395 ps (its
reset reaches 2,300 registers inside), and the register tree launches the synchroniser's last stage at 731 ps,
200 ps of which are twelve delay buffers that the tree builder put at its root to meet the clock gates' deeper
branches. At global route the worst paths are the banks' write data: the write buffer's one row register (``row_value``,
named after bank 0's input in the netlist) drives the write data of all sixteen bank SRAMs across the die, and the
global route's parasitics put 359 ps on one buffer of that wire.

Repair on the global route's parasitics was tried twice at the top and failed both times in the incremental route
that follows it. The first time ``global_route -end_incremental`` stopped with ``GRT-0229`` (vertical edge usage
65535, an underflow) after the router had dropped the double-spacing rule of some gated clock nets during its
iterations. With every clock net's rule taken off before the route (592 nets), the route again had no overflow,
setup repair started at -202.4 ps (scan ports free of their case analysis), and the end of the incremental route
stopped with ``GRT-0228`` (horizontal edge usage 65535). The top therefore goes on to detailed routing from the
global route without repair (``GROUTE_REPAIR = 0``, clock rules kept), with the hold misses of the global route's
parasitics left to the extracted figures; the database is the one of the first global route of top-09, whose
command the later settings leave unchanged.

Own checks on the global-routed top (top-09)
--------------------------------------------

The scan-shift and reset simulations of the whole hierarchy now finish: the cell models keep the kit's four-state
function as one primitive for each cone and leave out the timing checks, the scan run simulates only the logic that
reaches a chain, and the port chains shift for their own length, four ports a run and three runs at a time.
``make checks-scan checks-reset LEVEL=rmg_top CHECK_ODB=build/rmg_top/9_groute.odb`` took 3.5 minutes on three
cores, the netlist's export included:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass: 52 of 52 chains (the top's four of 3,874 or 3,875 flops, and six a port of 1,119 to 1,464 flops), every
       flop in its recorded place
   * - reset
     - pass: none of the 23 control outputs is unknown after reset, in four states
   * - cell share
     - pass: hold buffers 2.65% of the hierarchy's cell area, SLVT 6.69% of 254,942 cells
   * - floorplan
     - pass: utilization 52.2% without tree and hold buffers; channels 9.94 to 10.37 um

On the global-routed netlist of top-08, the scan check failed as it should on a swapped SI pair (both chains,
51 of 96 bits, off the record from position 1000), a reordered record, the port's swapped scan inputs, and one scan
enable tied low (X at the chain's end); the reset check failed on a reset buffer held high (six AXI outputs
unknown). With estimated parasitics for both levels (``CHECK_PARASITICS=estimated`` on the global-routed top and the port's
final database), the clock checks of top-09 read:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree
     - fail: clk_core 602.6 to 850.2 ps over 33,441 sinks with the partitions (600 ps); port-register skew 90.9 to
       155.1 ps (100 ps; one partition of eight passes); the link trees read 240 to 361 ps and 121.1 ps of skew on
       the port's estimated parasitics, against 219 to 294 ps and 74.9 ps on its extracted ones
   * - skew schedule
     - fail: registers' mean 722.4 ps; SRAM clock pins -119.8 to -19.3 ps against -100 ps; tag allocator +76.9 to
       +127.6 ps and retire pointer +84.4 to +127.8 ps against +100 ps, each 2.6 to 2.8 ps outside the 25 ps
   * - clock slew
     - pass: neither SDC of the top sets a clock-path transition limit

The flat-timing check was not run on top-09 while the detailed route held most of the memory.

Detailed route (top-09)
-----------------------

The detailed route of top-09 (12 threads, CPUs 3 to 14) found every SRAM pin this time, with no ``DRT-0419`` or
``DRT-0255``, but converged slowly and did not finish:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 0
     - 41,186
     - 34 minutes, 35 GB (peak 38.5 GB)
   * - 1
     - 10,468
     - about 45 minutes
   * - 2
     - 8,279
     - about 33 minutes
   * - 3
     - 1,761
     - about 30 minutes
   * - 4
     - 1,167
     - about 35 minutes
   * - 5
     - 1,026
     - about 25 minutes

Most violations are on M2 (end-of-line keep-out, shorts and spacing), then M3 spacing. A higher global-route
adjustment on M2 and M3, judged at global route, and a limit on the router's passes, so that a run ends with its
count written, come next.

Hold at global route, read path by path (top-09)
------------------------------------------------

Hold at FF on top-09's global-route parasitics (-63.0 ps over 789 endpoints), grouped by start and end in a scratch
session of the global-routed database:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst
     - cause read from the worst path
   * - reorder buffer lanes, stage registers to stage registers (D and SI)
     - 163
     - -63.0 ps
     - local clock skew: two registers of the same gated branch (lane 2, stage 2) arrive at 396.6 and 528.4 ps. The
       late one hangs on a leaf buffer next to the branch's clock gate, 54 um east of four of its five registers,
       whose global route goes 25 um north on M5 and back: 32 fF, 240 ps of slew and 80 ps of wire at the
       register's clock pin. The gate itself stands 30 to 50 um east of the registers that it clocks.
   * - write-buffer banks' request registers to the partitions' ``req_data``
     - 522
     - -47.2 ps
     - the partitions' views ask for 58 ps of hold at ``req_data`` (the port's clock reaches its input registers
       180 ps after its pin, and the input path inside is short); the top's data leaves 54 ps after the pin's clock
   * - banks' read queues to the request registers; flags to ``req_kind``
     - 44
     - -37.0 ps
     - as the first group: gated branches with uneven leaves
   * - scan inputs to the partitions, register-file writes to the window table
     - 23
     - -14.1 ps
     - port budgets against the tree's latency

Both causes are set before routing: the tree builder's leaves on gated branches, and the hold that the partitions'
views ask at their inputs. Repair after the tree met hold on estimated parasitics (+4.7 ps at FF), so the next
tree wants its leaf clusters kept tight on the gated branches and its hold margin at the partitions' inputs taken
from the views.

A hold ECO on a routed database (trial on a copy of the port's route)
---------------------------------------------------------------------

A scratch script (not committed) took a copy of the port's routed database: extraction in its own session, the
SPEF read for SS and FF, fill removed, ``global_route -start_incremental``, ``repair_timing -hold``,
``detailed_placement``, the wires of every net on an added or moved cell destroyed, ``global_route
-end_incremental`` and ``detailed_route`` of at most five passes, on three threads. At a 30 ps margin the repair
found 8,686 endpoints under it and stopped at the buffer limit (RSZ-0060, 2,438 buffers); at 6 ps it added 13 buffers and
moved 38 cells, and 69 nets lost their wires. The router's first pass then worked over the whole die (18 minutes,
10.6 GB, 380 violations at 70%) and stopped with ``DRT-1231``: a scan-enable pin of a register that the ECO had not
touched had no access point. The next trial keeps every unchanged cell locked through ``detailed_placement``, and
unroutes the nets of any pin that the router then reports.

Detailed route in one bounded round (top-10)
--------------------------------------------

Top-10 routes top-09's global route (the same database: the global-route command is unchanged) with the fill
placed after routing rather than before, and with the router stopped after its iteration 5
(``detailed_route -droute_end_iter 5``, ``DROUTE_ROUNDS = 5``), so that the stage ends with a database and its
violations written. A trial with global-route adjustments of 0.5 on M2 and 0.35 on M3 first (0.15 above) was stopped
at global route: it overflowed, and the router dropped the double-spacing rule of 26 gated clock nets and started
its overflow iterations again four times.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time on 12 threads
   * - 0
     - 41,189
     - 30.5 minutes, peak 31.1 GB (top-09, with the fill placed first: 33.8 minutes, 35.2 GB)
   * - 1
     - 10,547
     - 46.0 minutes, peak 34.3 GB
   * - 2
     - 8,602
     - 33.0 minutes
   * - 3
     - 1,614
     - 33.1 minutes
   * - 4
     - 1,003
     - 28.5 minutes (72 CPU minutes)
   * - 5
     - 800
     - 30.2 minutes (53 CPU minutes)

All 800 violations left lie in one spot of 40 by 40 um in the west strip (x 20 to 60 um, y 100 to 140 um; 593 of
them in x 20 to 40, y 120 to 140). The 22 by 24 um at its centre hold 2,239 cells at 64% of the area without fill:
the window table's logic with 37 of its 48 clock gates and, for each gate, two BUFx12f clock buffers of the tree
builder (about 80), whose first net carries the double-spacing rule. The late passes spent their time there, on one or two threads
of twelve. The next placement wants that spot spread: padding on the clock gates and buffers of small gated
branches, smaller buffers or no rule on those branches, or a lower density in the west strip, judged at global
route by the same spot's usage.

ECO, GDS and the first whole sign-off of the top (top-10, signoff-top-01)
-------------------------------------------------------------------------

After the route, the stages of ``mk/backend.mk`` ran unchanged: extraction in a session of its own, then SLVT swaps
on the worst setup path, round by round (``10_eco``), the final database, DEF and extraction (``final``), and the
GDS (``final.gds``), in five minutes together.

.. list-table::
   :header-rows: 1

   * - stage
     - result (own extraction, SS and FF, functional mode)
   * - 10_eco
     - setup -221.9 ps before the swaps, -108.9 ps after 27 cells in five rounds, when the worst path (bank 0's
       write data register to bank 6's SRAM across the die) had no cell left to swap; TNS -17,667.5 ps over 663
       endpoints; hold -33.8 ps at SS and -61.4 ps at FF over 1,317 endpoints; SLVT 7.95% of 67,182 cells,
       hold buffers 2.65%
   * - final
     - clk_core at SS 533.5 to 784.7 ps (mean 663.6 ps, 251.2 ps spread over 15,545 sinks), clock-pin slew up to
       203.1 ps

The first whole sign-off run of the top (``signoff run signoff/rmg_top.toml -j 8 --record``, 44 minutes) found the
GDS's four north partitions one partition height too low: KLayout's DEF reader placed the mirrored (FS) copies by
their origin, and lvs said so (``u_port4 (rmg_port) is not at its place in the GDS``). ``flow/backend/stream.py``
now moves each copy of a hardened block to the box that its DEF component gives, and stops unless every DEF
component of the block is matched by exactly one copy; fed a DEF with one component written over two lines, it
stopped as it should (``a rmg_port at (281.664,100.928;405.648,163.568) matches no DEF component``, status 1). Under
KLayout, ``sys.exit`` with a message returns status 0 without a word, so the script's earlier stops could not have
failed the make rule; it now prints and exits with status 1. The run was stopped and repeated on the mended GDS
(signoff-top-01):

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, size, design, bench (23 of 23), coverage, constrained, sdc, mutants, goals; and, failing only on a
       pending row written before the top was routed: gatesim, equiv, rtl, placement, macros, grid, antenna,
       power (283.6 mW), corners, parasitics, levels, record
   * - fail
     - exceptions: 4 of 24 exceptions match no path (the link-to-core bound and hold false path of the SDCs'
       partition crossings)
   * - open, on the pending list
     - routing (644 markers) and drc (7 rules), all within x 28 to 47 um, y 116 to 127 um; lvs (39 shorts); ir (VDD
       4.74%, VSS 6.40% against 2%, at bank SRAMs); slack (setup -108.9 ps, output -135.3 ps, hold -74.7 ps at SS
       and -66.9 ps at FF over 1,734 endpoints); clocks (port-register skew 65.8 ps against 44.4 ps, clock-pin slew
       198.6 ps against 60 ps at TT); electrical (243 slew pins at SS, worst 567.5 ps against 320 ps); structure
       and crossings
   * - verdict
     - SIGNOFF FAIL, 9 passed

Structure and crossings then passed in a run of their own (``--only structure,crossings``) with entries that the
interface document gives reasons for: unread register address bits 1:0, AXI address bits 3:0 and register write
bits 31:28, register read bits 29 and 31 always zero, and the core reset, the link resets and TIMEOUT at the
partitions' pins. The link resets end at a partition's pin, which the reset scheme does not take, so they are
listed as ``other``; the partition's own sign-off judges their synchronizer.

Own checks on the routed top (top-10)
-------------------------------------

``make checks LEVEL=rmg_top CHECK_PORT_SIGNOFF=build/signoff/rmg_port_full CHECK_TOP_SIGNOFF=build/signoff/rmg_top_full``
(31 minutes on six cores), on the final databases of both levels with sign-off's extracted parasitics (the port's
from signoff-port-02, the top's from signoff-top-01):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, reset
     - pass: 52 of 52 chains on the final netlist; none of the 23 control outputs unknown after reset
   * - clock tree
     - fail: clk_core 555.1 to 799.0 ps over 33,441 sinks with the partitions (600 ps); port-register skew 106.8 to
       158.1 ps (100 ps), worst at the north partitions u_port4 and u_port5; link trees pass (225.5 to 303.5 ps,
       78.0 ps of skew against 80 ps)
   * - skew schedule
     - fail: registers' mean 676.6 ps; SRAM clock pins -121.5 to -26.5 ps against -100 ps; tag allocator +73.2 to
       +122.3 ps (1.8 ps outside); retire pointer +78.0 to +122.5 ps passes
   * - flat timing
     - fail: func SS setup -147.7 ps over 730 endpoints (TT -7.7 ps on one); hold -55.9 ps at SS, -44.2 ps at TT
       and -67.1 ps at FF over 2,648 endpoints, the same in shift mode; link hold at FF -2.3 to -8.5 ps on one
       endpoint of ports 3, 4, 5 and 7; 5,066 drivers without parasitics
   * - cell share, floorplan, clock slew
     - pass: hold buffers 2.65%, SLVT 6.70% of 254,942 cells; utilization 52.2%, channels 9.94 to 10.37 um; no SDC
       sets a clock-path transition limit

The window table's spot and the SRAM grid (top-11)
--------------------------------------------------

Every one of top-10's 800 router violations lay within x 28 to 47 um, y 116 to 127 um. That spot held all 48 clock
gates of the window table (each gates one field of an entry), their 48 branch roots (BUFx12f, each root net with the
double-spacing rule), 44 of their leaf buffers and 71 registers: 1,136 cells at about 75% of the spot's area, against
55 to 58% over the window table after global placement. Global placement had spread the gates; the tree builder puts
each gate at the centroid of its registers, and the registers of all 48 fields interleave over the whole table, so
every centroid falls in the same place. In the violations, 213 of 800 named a gated root net and 48 a gate's output.

Top-11 (the tree of commit d9838ea) repeated the top from the power grid with:

.. list-table::
   :header-rows: 1

   * - change
     - reason and effect
   * - gated-branch roots with at most 4 loads within 60 um take a BUFx4f and the default rule
     - 228 of 281 roots; the root only drives its branch's leaf buffers nearby; the register tree's mean latency
       rose from 637.1 to 673.7 ps after the tree (the roots are slower), skew 299.7 ps against 318.0 ps, clock-pin
       slew after the tree 92.7 ps against 119.7 ps
   * - each clock gate moved toward its registers' centroid before the tree
     - no effect on the result: the tree builder moves the gates there itself (found afterwards; see below)
   * - routability-driven global placement
     - its congestion estimate (which counts every net over the partitions) fell from 1.076 to 1.026 in 20
       iterations without reaching its target; cells were inflated by under 0.1%; setup at global placement -197.4 ps
       against -314.8 ps
   * - M5 straps over each SRAM at 1.08 um pitch
     - 8 straps and 352 M4-M5 vias per rail over each SRAM, against 1 strap and 44 vias; judged by sign-off's ir
   * - the top's SDCs lose the link-to-core bound and hold false path
     - ``signoff run --only exceptions`` on the new SDCs and top-10's netlist (54 minutes on one core): 3 of 4 items
       pass; the fourth was the pending row, since removed
   * - repair with a hold margin of 25 ps (then back to 5 ps)
     - 19,082 endpoints within the margin; the repair stopped at the 10% buffer limit (RSZ-0060) after 7,737
       buffers, so the margin stays at 5 ps

At global route (9_groute, own reports, SS and FF): no overflow; setup -239.3 ps over 693 endpoints; hold -13.1 ps at
SS (11 endpoints) and -18.6 ps at FF (401 endpoints), against top-09's -300.5 ps, -45.0 ps and -63.0 ps (789
endpoints); clock-pin slew 90.6 ps at SS; 5,683 hold buffers (3.63% of the top's cell area).

Detailed route went from top-11's global route in one round of six passes (12 threads): 37,522 / 8,361 / 6,639 / 722 /
218 / 158 violations after passes 0 to 5, in 1 hour 45 minutes (top-10: 41,189 to 800 in 3.4 hours). Of the 158,
156 lie in x 20 to 60 um, y 120 to 140 um, the same spot, now without the roots' spaced wires; 32 name
``u_window.g_entry[11].g_field[2].u_gate.gated_clk``. The timing ECO swapped 3 cells (setup -108.0 ps at SS,
TNS -8,027.0 ps over 456 endpoints; hold -57.2 ps at SS and -80.0 ps at FF over 1,344 endpoints, own extraction);
the final clocks read 551.2 to 805.2 ps at SS (mean 694.2 ps) with clock-pin slew up to 96.2 ps (top-10: 203.1 ps).

The whole sign-off run on top-11 (signoff-top-02, ``signoff run signoff/rmg_top.toml -j 8 --record``, 52 minutes
on nine cores) ended SIGNOFF OPEN:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass (22)
     - lock, size, design, placement, structure, crossings, equiv, grid, bench, parasitics, corners, coverage, power,
       macros, gatesim, rtl, exceptions (now 3 of 3), constrained, sdc, mutants, levels, goals
   * - open, on the pending list
     - routing (100 markers in 17 rule items, 29 shorts, all near x 36 to 41 um, y 123 to 126 um); drc (M5.S.2 and
       V5.S.1-2-3, two markers each, at x 36.8 to 37.0 um, y 123.9 to 124.2 um; 313 of 1,564 windows); lvs (12
       shorts); ir (VDD 3.79%, VSS 5.95%); slack (setup -108.0 ps, output -97.9 ps, hold -56.9 ps at SS, -73.5 ps
       at TT, -81.8 ps at FF over 1,382 endpoints); clocks (port-register skew 59.0 ps against 44.4 ps on 5 of
       2,485 registers, clock-pin slew 91.9 ps against 60 ps at TT on 13 pins); electrical (62 slew pins at SS,
       worst 486.9 ps; one output at 23.41 fF against 23.04 fF)
   * - not applicable
     - frozen, antenna, rebuilt, faults, record (figures written to runs/signoff.csv)

The setup misses are the error-ready register's fanout to the eight partitions' core resets and the read queues'
clock-gate enables; the write buffer's row register to the bank SRAMs is no longer among the worst. The worst hold
misses end at the partitions' pins, from top pins and registers (``scan_in[29]`` to ``u_port4/scan_in_core[1]``):
the partition's view asks for hold at its pins that the routed trunk and register tree no longer give at FF, while
repair after the tree met it on estimated wires.

Own checks on top-11 (``make checks LEVEL=rmg_top`` with signoff-top-02's and signoff-port-02's parasitics, 41
minutes on six cores): scan shift 52 of 52 chains and reset 23 of 23 outputs pass; clk_core 599.4 to 819.4 ps (600 ps);
port-register skew 63.1 to 169.0 ps, passing at u_port3 and u_port7 only; the SRAM clock pins at -108.1 to +2.3 ps
from the registers' mean (707.6 ps) against -100 ps, the tag allocator and retire pointer within 25 ps of +100 ps;
hold buffers 2.88% and SLVT 6.61% of 256,501 cells; utilization 52.2%, channels 9.94 to 10.37 um.

The first flat-timing run read -530.3 ps of hold at SS (1,682 endpoints), because the top's SDCs no longer carry the
link-to-core exceptions: flat, the partitions' own link-to-core crossings are visible, and the partition's SDC
exempts them. The flat check now reads ``constraints/rmg_top.flat.sdc`` after the mode's SDC, with those two
exceptions for each copy; without it the check fails as above. With it (``make checks-flat-timing``, 30 minutes):
func SS setup -147.7 ps over 549 endpoints, TT setup met; hold -38.9 ps at SS (210 endpoints), -57.2 ps at TT and
-80.7 ps at FF (2,898 endpoints), the same in shift mode; the link clocks pass but for 6 endpoints of ports 1, 4 and
7 at FF (-0.8 to -9.3 ps); 5,068 drivers without parasitics (5,066 in top-10's run).

Scratch trials on this run (not committed as stages):

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - clock gates to slots after the tree (now in ``flow/backend/cts_top.tcl``), from top-11's 6_stitch
     - 281 gates and their roots moved to 5 by 2.7 um slots; the spot held 16 gates, 15 roots and 140.7 um2 of cells
       after the tree, against 48, 51 and 153.3 um2; at global route on three threads: no overflow, setup -239.8 ps
       (788 endpoints), hold -2.1 ps at SS and -35.3 ps at FF (479 endpoints)
   * - gates moved toward their registers before the tree (in d9838ea)
     - the tree builder put every gate back at its registers' centroid, to the same place to 0.1 um with or without
       the move
   * - a second router round on top-11's route (fill taken out, three more passes, six threads)
     - stopped by hand after 20 minutes at 20% of its first pass (239 violations so far), to free the cores for the
       own checks; its first pass covers the whole die again
   * - hold ECO on top-10's routed database (margin 10 ps, cells beside each new or moved cell unrouted too)
     - FF hold -61.4 to -22.3 ps with 4,057 buffers (339 cells moved, 4,761 nets unrouted); the router stopped with
       DRT-1231 on ``u_window.base[127]_reg/D`` at 30% of its first pass, 13.5 minutes in, at 30 GB on six threads
   * - a row register for each write-buffer bank (RTL in a scratch work tree)
     - the bench passes 12 of 12; synthesis adds 1,057 flops, 3,481 cells and 548 um2 (57,917 cells), which would
       take the size check's 50,494 logic cells over its limit of 51,000

Of signoff-top-02's 1,382 hold misses at FF in functional mode (its timing table), 901 run from top registers to
the partitions' ``req_data`` pins, 215 end at the reorder buffer's registers, 97 at the AXI slave's queues and
write buffer, 56 at the window table from ``reg_wdata``, and 16 from ``scan_in`` pins straight into the partitions'
``scan_in_core`` pins, where the view asks for 66 ps of hold and no row lies between the die edge and the partition
for a buffer. Repair after the tree had met all of them on estimated wires (+4.0 ps at FF in top-12's repair). On
top-12's repaired database, a hold uncertainty of 60 ps set on the partitions' ``clk_core`` pins moved the worst
``req_data`` hold from +5.0 to -47.0 ps (the pin's value replaces the clock's 8 ps) and left the top's own registers
as they were (+5.2 ps at ``u_rob.r_data_inverted``): a margin that repair can be given for the partitions' inputs
alone.

Top-12 (the tree of 75aa4db, with the clock gates and their roots in lattice slots after the tree) repeated the top
from the tree and routed in one round of six passes on 12 threads: 36,076 / 7,551 / 6,091 / 377 / 48 / 6
violations after passes 0 to 5, in about 1 hour 50 minutes. The six left are three M2 shorts between
``u_window.g_entry[15].g_field[2].u_gate.gated_clk`` and two signals at (37.6, 131.1) um, and three M3 spacings to
VSS at (29.5, 115.0), (299.5, 87.5) and (310.3, 82.6) um. Top-12 has not been through the ECO, the GDS or sign-off.

Top-12 went on through the ECO (setup -105.8 ps at SS over 500 endpoints on its own extraction, hold -61.5 ps at SS
and -86.6 ps at FF over 1,228 endpoints), the final database and the GDS, and through a whole sign-off run,
signoff-top-03 (sign-off 1.6d, 8 jobs, about 40 minutes). It ends SIGNOFF FAIL only because the drc row of the
pending list no longer had anything under it: the deck passes on the 313 windows that it drew. Against top-11:

.. list-table::
   :header-rows: 1

   * - check
     - signoff-top-02 (top-11)
     - signoff-top-03 (top-12)
   * - routing
     - 100 markers, 29 shorts
     - 3 M3 spacings to VSS, 2 M2 shorts at one window-table gated clock net (37.6, 131.1 um)
   * - drc
     - M5.S.2, V5.S.1-2-3 at the router's spot
     - pass (313 of 1,564 windows)
   * - lvs
     - 12 shorts
     - 1 short, the same gated clock net
   * - setup at SS
     - -108.0 ps, err_ready_reg to ``u_port6/rst_core_n``
     - -86.0 ps (499 endpoints), read-queue clock-gate enable; output -98.2 ps at ``scan_out[3]``
   * - hold
     - -56.9 ps SS, -81.8 ps FF (1,382)
     - -53.2 ps SS, -74.6 ps TT, -84.6 ps FF (1,213 at FF), worst ``scan_in[28]`` to ``u_port4/scan_in_core[0]``
   * - clocks
     - port skew 59.0 ps (5 registers), TT clock-pin slew 91.9 ps (13 pins)
     - port skew 57.3 ps (27 of 2,485), TT clock-pin slew 100.7 ps (21 pins, one window-table leaf)
   * - electrical
     - 62 slew pins, worst 486.9 ps
     - 88 slew pins at SS, worst 387.5 ps at ``place19341/A``; ``port_buffers``, new in sign-off 1.6d: 1,392 top
       pins that run straight into a partition
   * - ir
     - VDD 3.79%, VSS 5.95%
     - the same (the grid had not changed)

The hold misses at the partitions are the trunk's: at FF the estimate after the tree put ``u_port0/clk_core`` at
363.8 ps and the routed, extracted trunk at 431.2 ps. Its three long segments grew from 61.8, 63.6 and 44.7 ps to
99.3, 84.8 and 67.7 ps, while the register tree to the launching register came out 10 ps faster than estimated.
Repair had met those checks at +6.2 ps on the estimate; routed they read -73.7 ps.

``port_buffers`` counts every top pin that runs straight into a partition, because the command stops at the
partition's pin; the partition's own run passes the same item (``--only electrical`` on the signed-off port). The
own check ``make checks-port-buffers`` stands in: on top-12 it finds 539 pins buffered at the top, 1,400 inside a
partition behind a pin that runs straight in, and 14 unread inputs, and it fails on a copy of the port in which one
input reaches logic ahead of its buffer.

Static IR drop, taken apart on signoff-top-03's own analysis script with other sources (one thread, about four
minutes each): with every M7 strap as a source the drop was 1.13% (VDD) and 1.23% (VSS), and with every M8 strap
2.07% and 4.52%, so most of the drop lay between M8 and M7. The M8 straps of each rail stood 50 um apart, and the
bank SRAMs sat between two VSS rows, 26 um from each, with their current running along 0.544 um M7 straps. A 16 um
source box on each bump changed nothing, since it met a single 1.6 um strap.

Top-13
------

Top-13 rebuilt the top from synthesis on the tree of ``2d6ef81``, with the fixes that top-12 and signoff-top-03 called for:

- Synthesis keeps the eight per-port reset registers and the reorder buffer's ``err_ready`` apart
  (``SYNTH_KEEP_REGISTERS``). All nine load the synchronised reset, and synthesis had merged them into one flop,
  ``err_ready_reg``, whose wire reached every partition's ``rst_core_n`` (top-11's worst setup path).
- The grid above M7: each rail's bumps land on a group of five 1.6 um M9 straps on a 4 um pitch, and M8 carries 1.6
  um straps of both rails alternating, each rail on a 10 um pitch. The power analysis's sources are the points of
  each group's straps under a 16 um bump, 4 um apart (1,300 for VDD and 1,750 for VSS). Before the run, an estimate
  with area-shared cell power on top-13's placement read 1.88% and 1.28% (the same estimate read 5.08% and 6.05%
  on top-12, against sign-off's 3.79% and 5.95%).
- The clk_core trunk has a repeater at most every 60 um, and repair times the partitions' clock pins with a 30 ps hold
  uncertainty in place of the SDC's 8 ps.
- Leaf clock nets whose sinks spread over more than 40 um (half-perimeter) are split between two buffers: 131 nets.
- repair_design keeps a 25% slew margin; the router runs to its iteration 8; the ECO adds RVT swaps on hold paths
  that miss at FF, away from paths with under 50 ps of setup slack at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - top-12
     - top-13
   * - placement, ideal clocks
     - (top-11: -18.3 ps at top-09's placement)
     - -9.6 ps, 78,447 um2
   * - after the tree and repair, SS
     - -171.9 ps, hold met
     - -273.2 ps (295 endpoints), hold met at +4.4 ps (FF); 7,000 hold buffers, 4.41% of the area
   * - global route
     - -239.8 ps; hold -2.1 ps SS, -35.3 ps FF
     - -387.0 ps (1,054 endpoints); hold -16.8 ps SS, -28.2 ps FF; no overflow
   * - detailed route
     - 6 after iteration 5
     - 37,875 / 8,684 / 6,849 / 516 / 83 / 56 / 51 / 44 / 23 after iterations 0 to 8, 2 hours 15 minutes on 12 threads
   * - ECO, own extraction
     - setup -105.8 ps; hold -86.6 ps FF (1,228)
     - setup -239.7 ps (1,012 endpoints), 8 SLVT swaps; hold -26.0 ps FF (264) before and -22.5 ps (145) after 247 RVT swaps

The whole sign-off run signoff-top-04 (sign-off 1.6d, 8 jobs, about 41 minutes) recorded SIGNOFF FAIL with 22 checks
passed: ir and drc met every limit, but counted as failed because their pending rows had nothing left under them.
The list is updated since, and a run of ``--only electrical,lvs,ir`` with it ended PARTIAL with ir passing and
electrical and lvs open. Against signoff-top-03:

.. list-table::
   :header-rows: 1

   * - check
     - signoff-top-03 (top-12)
     - signoff-top-04 (top-13)
   * - ir
     - VDD 3.79%, VSS 5.95%
     - pass: VDD 1.62%, VSS 1.98% (2%)
   * - hold
     - -53.2 ps SS, -74.6 ps TT, -84.6 ps FF (1,213 at FF)
     - -17.0 ps SS, -19.2 ps TT, -24.5 ps FF (181 at FF), worst ``s_axi_araddr[6]`` to ``lookup_address[38]_reg``
   * - setup at SS
     - -86.0 ps (499 endpoints); output -98.2 ps
     - -239.8 ps (1,011); output -190.5 ps at ``scan_out[3]``
   * - routing
     - 5 rule markers, 2 shorts
     - 19 rule markers in 8 items, 3 shorts, all in the window table at x 29 to 63 um, y 109 to 127 um
   * - lvs
     - 1 short
     - 4 shorts, the router's
   * - clocks
     - port skew 57.3 ps (27 registers); TT clock-pin slew 100.7 ps (21 pins)
     - port skew 105.2 ps at SS (124 registers); TT clock-pin slew 141.4 ps (13 pins, ``u_rob.stage_pair_reg``)
   * - electrical
     - 88 slew pins at SS, worst 387.5 ps; port_buffers 1,392
     - 145 slew pins at SS, worst 406.5 ps; one output at 25.47 fF; port_buffers

The trunk and the hold margin did what they were for: the hold misses at the partitions' pins are gone, and 181
endpoints miss at FF by 24.5 ps at most, against 1,213 by 84.6 ps. The IR drop passes on both rails, VSS with
0.02 points to spare. Setup is worse. Its worst paths run from the AR queue's read pointer to the clock-gate
enables of the read queues in all eight banks: the launching register sits behind about 180 ps of the tree
builder's delay buffers, while a gate's clock leaves the tree about 200 ps before the registers'. The balanced trunk
also took away the 67 ps by which top-12's partitions' clocks came late, which that run's paths into the partitions
had used. ``scan_out[3]``'s chain ends in bank 7 at the east end of the die, 640 um from its pin. The split leaves did
not bring the clock-pin slew under 60 ps at TT: the worst pin is now ``u_rob.stage_pair_reg``.

Own checks on top-13 (``make checks LEVEL=rmg_top`` with signoff-top-04's and signoff-port-02's parasitics, about
40 minutes on six cores): scan shift 52 of 52 chains and reset 23 of 23 outputs pass; clk_core 545.8 to 798.3 ps
over 33,449 sinks (600 ps); port-register skew 154.2 to 203.5 ps, over 100 ps at all eight ports; the registers'
mean 677.0 ps, the SRAM clock pins -131.2 to -72.0 ps from it against -100 ps (worst 31.2 ps off), the tag allocator
and retire pointer within 21.3 ps of +100 ps; hold buffers 4.41% at the top and 3.06% over the hierarchy, SLVT
6.81%; utilization 52.2%, channels 9.94 to 10.37 um; flat timing func SS setup -239.7 ps (1,037 endpoints), hold
-9.8 ps at SS, -12.9 ps at TT and -19.5 ps at FF (200 endpoints), TT setup -60.3 ps on one endpoint; the link
clocks pass. The new port-buffer check finds 554 pins buffered at the top, 1,384 inside a partition, 14 unread
inputs, and one miss: ``scan_en`` also drives ``reg_rdata[11]_reg/SE`` ahead of its buffer, where repair_design
left it during placement (already so in 5_place).
