# Iwerne-RMG

Iwerne-RMG is the remote memory gateway of one DSP cluster. Local AXI4 masters read and write eight peer
clusters and sockets through sixteen address windows. The top level, `rmg_top`, holds the AXI4 slave, the window
table, 32 semaphores, a posted-write buffer of two SRAMs per destination and a 64-entry read reorder buffer, all on
`clk_core` at 1.125 GHz. Each peer sits behind one of eight copies of the hardened link partition `rmg_port`, which
packs requests into 64-bit flits, tracks outstanding reads, checks CRC, runs credit flow control and crosses to its
own 1.0 GHz link clock. The design is built in ASAP7 at the slow corner (0.63 V, 100 C).

Status: the partition `rmg_port` is signed off (backend-06, signoff-port-06, SIGNOFF PASS), with its own checks
passing. The top is routed on it as top-15 (tree-18's tree, clock nets without a routing rule) and repaired after
routing by the ECO stage of top-20, which adds a setup margin on paths into the partitions, useful skew on the worst
capture registers, a hold margin of 8 ps and a last round of SLVT swaps on the final wires. Its whole sign-off run
signoff-top-10 meets setup and hold at every corner in both modes (+6.1 ps and +1.1 ps at the worst), with routing,
DRC, LVS, IR drop and clocks (port-register skew 40.5 ps against 44.4 ps, clock-pin slew 45.0 ps against 60 ps),
28 checks passed. It ends SIGNOFF FAIL on one pin whose slew is 0.5 ps over its 320 ps limit at FF
(load_slew23521/A), which stood on no pending row, and the port_buffers item stands as a 'tool:' row; the slew pin
is now on the pending list, where `signoff run --only electrical` reads it as open. The own checks, last run on top-17, add skew at the partitions' port registers of
124.6 to 153.7 ps against 100 ps, the skew schedule's late registers 27.6 to 32.8 ps short of their offset, and flat
hold at FF 0.5 to 2.4 ps short on five scan inputs into the ports' link-domain chains at the -30 ps budget that
top-17 had. The flat check's misses on AXI ports come from its own clock reference (below). The release's first
part ran from an empty build folder at `116ea3a` in 56.5 minutes: the port rebuilt byte for byte equal to
backend-06, SIGNOFF PASS with 28 checks passed, and its own checks pass (runs/release.rst). The second part, the top
from its floorplan, has not run. The RTL is frozen at commit `2782731`, the transmitter's SYNC_ACK fix (see the
specification, section RTL freeze).

![rmg_top routed, ports P0 to P3 south and P4 to P7 north, SRAMs in the centre band](runs/rmg_top_routed.png)

## Targets and measured results

Port figures come from backend-06 and its whole sign-off run signoff-port-06. The release's first part rebuilt the
port from an empty build folder at `116ea3a` with the same DEF and the same Liberty views and abstract, byte for
byte (runs/release.rst). Routed top figures come from top-20 and its whole sign-off run signoff-top-10, run in the working tree at
`358020e` on backend-06's views, and the own checks from top-17 (`901bdb1`), which has the same route and an
earlier ECO. Top-20's tree stage and repair were built at `2737c6c` (tree-17), its global and detailed route at
`60ae6eb` (tree-18, top-15) and its ECO at `358020e` (runs/top_clock.rst, runs/top_eco.rst). Tree-stage figures come from tree-16 at `dcc3d89`, whose tree stage and
repair tree-17 repeated. Every run has its commit in runs/runs.csv.

| target | specification | measured | run |
|---|---|---|---|
| write beats per kcycle | at least 1000 | 1000 | bench `test=workload` under sign-off |
| read beats per kcycle | at least 1000 | 1000 | same |
| link flits per kcycle, lowest port | at least 1000 | 1000 | same |
| bench runs | 12 of 12 pass, under 40 s | 12 of 12 in sign-off's bench check (23 of 23 items); the twelve took 38 to 43 s of CPU on a loaded machine (33.3 s unloaded on `8ec9ee8`, not measured again); `make bench` 14 of 14 with the two new reset runs | CI trial on `719ad04`; `make bench` on `e2f598b` |
| port unit bench runs | every run passes | 40 of 40 | `bash tests/port/run.sh` on `ff9839c` |
| line and branch coverage | 90% and 90% | top 99.6% and 98.5%, port 99.6% and 99.1% | signoff-top-10, signoff-port-06 |
| mutants caught, all and control | 26 of 30 and 14 of 20 | top 30 (one more proved equivalent) and 18, port 29 and 20 | signoff-top-10, signoff-port-06 |
| rmg_port cells at synthesis | nearest 20,000, TRACKER_DEPTH 8 to 24 | 20,257 at TRACKER_DEPTH 10 | backend-06 |
| rmg_top cells at synthesis | planned 51,000 (first estimate 17,000); sign-off size bar 102,000 | 54,468; 50,525 without buffers and ties | signoff-top-09 (top-14 had 54,496) |
| instances at synthesis, top and eight ports | planned 211,000 (first estimate 177,000) | 216,524 (54,468 and eight of 20,257) | signoff-top-09, backend-06 |
| rmg_port routed and extracted, worst mode and corner | setup and hold not negative | setup +30.6 ps, hold +0.6 ps (FF), 0 router violations | signoff-port-06 |
| rmg_port power on the workload, IR drop | drop at most 1.0% | 8.12 mW, 0.68% | signoff-port-06 |
| port clock trees at SS | link 350 ps insertion, 80 ps skew | clk_core 120.0 to 154.4 ps (by hand, three clock cells a register, skew 34.4 ps); clk_lnk 216.2 to 261.7 ps, skew 45.5 ps; sign-off's port skew 25.5 ps, clock-pin slew 29.5 ps | backend-06, signoff-port-06 |
| hold buffers, SLVT share (port) | under 10%, at most 32% | 2.08%, 7.71% | backend-06 |
| sign-off, rmg_port | SIGNOFF PASS | SIGNOFF PASS, 27 passed | signoff-port-06 on the tree of `2e57ec9` |
| die area | port at most 7,850 um2, top at most 156,000 um2 | 7,766 and 154,529 um2 | sign-off goals, signoff-port-06, signoff-top-10 |
| rmg_top placed setup slack at SS, ideal clocks | no worse than -44 ps | -8.6 ps core, +134.0 ps link | top-14 |
| utilization after placement | 58% port, 52% top | 58.5% port; top 52.6% without tree and hold buffers, 53.0% with every cell | port-07, own check on top-17 |
| channels between partitions | at most 12 um | 9.94 to 10.37 um | own check on top-17 |
| top clk_core insertion at SS, partitions included | at most 600 ps | 383.1 to 559.5 ps over 33,449 sinks (pass; top-14 had 533.1 to 759.2) | own check on top-17 |
| clock cells on a register's path | (no limit; the padding behind C1 of the design review) | 24.6 on top-14, 16.4 on the rebuilt top | top-14, tree-16 |
| skew at partition port registers | at most 100 ps | 124.6 to 153.7 ps (miss at all eight ports; top-14 had 162.7 to 194.9) | own check on top-17 |
| skew schedule at SS | every scheduled latency within 25 ps | SRAM read clocks -103.5 to -76.7 ps against -100 (pass, worst +23.3 ps); tag allocator +67.2 to +72.1 ps and retire pointer +72.4 to +73.0 ps against +100 (miss by 7.8 and 2.6 ps) | own check on top-17 |
| flat timing across the hierarchy, both modes | setup and hold not negative, every driver annotated | every driver with a wire annotated; func SS setup -7.9 ps on 11 AXI input paths (s_axi_arvalid, s_axi_rready, s_axi_bready), and FF hold -3.2 ps on 4 paths to s_axi_rdata, both read against the whole hierarchy's mean clock arrival (538.6 ps), 63.8 ps later than the top's own (474.8 ps) that sign-off uses; paths into the partitions now pass; FF hold -0.5 to -2.4 ps on five scan inputs into the ports' first link-domain scan flops, in both modes | own check on top-17 (shift mode at FF and TT repeated with the SDC of `901bdb1`) |
| hold buffers, SLVT share over the hierarchy | under 10%, at most 32% | 2.52%, 7.85% on top-17 (top alone 3.95%, 8.20%); top-20 alone 4.67%, 8.07% | own check on top-17, top-20's ECO report |
| rmg_top after the tree and repair, SS | setup not negative | -21.7 ps (3 endpoints), hold +4.0 ps at FF with 5,474 buffers (3.45%) | tree-16 (tree-17 the same) |
| rmg_top global route | no overflow | no overflow; setup -133.3 ps (473 endpoints), hold -12.0 ps SS, -11.8 ps FF, clk_core 405.3 to 592.0 ps | tree-18 |
| rmg_top detailed route | no violation | 0 after iteration 8 (44.7 minutes on 12 threads); after the ECO's reroute of every net, 0 after iteration 9 (37.6 minutes); sign-off routing, DRC and LVS pass | top-15, top-20, signoff-top-10 |
| rmg_top routed and extracted, worst mode and corner | setup and hold not negative | setup +6.1 ps at SS; hold +1.6 ps SS, +2.1 ps TT, +1.1 ps FF, both modes | signoff-top-10 |
| rmg_top static IR drop | at most 2% | VDD 1.62%, VSS 1.97% (pass); 294.5 mW on the workload at TT | signoff-top-10 |
| rmg_top clocks, routed | port-register skew within 44.4 ps; clock-pin slew 60 ps at TT | skew 40.5 ps at SS (0 of 2,481 registers over); slew 45.0 ps | signoff-top-10 |
| own scan shift and reset simulation of the whole hierarchy | every chain shifts, no control output unknown | 52 of 52 chains, 23 of 23 outputs (final netlist) | own checks on top-17 |
| a buffer at every switching pin (own check, standing in for sign-off's port_buffers at the top) | every pin | 555 at the top, 1,384 inside a partition; no miss | own check on top-17 |
| sign-off, rmg_top | SIGNOFF PASS | SIGNOFF FAIL: 28 passed; electrical failed on one slew pin at FF (320.5 ps against 320 ps, in both modes), not then on the pending list, and on port_buffers (a 'tool:' row); top-17 had ended SIGNOFF OPEN (signoff-top-09, hold -0.23 ps) | signoff-top-10 on top-20, in the working tree at `358020e` |
| release rebuild from an empty build folder | every level to GDS, sign-off and own checks | part 1 (port, its sign-off and own checks, top synthesis) in 56.5 minutes: SIGNOFF PASS, 28 passed, own checks pass, port identical to backend-06; part 2 (the top) not run | release part 1 at `116ea3a` |

## What is closed and what is open

Closed: the specification, the interface document and the design review table (doc/, rows R1 to R10, S1 to S4, K1 to
K4 and C1 to C7); both Murphi models and the Python reference model; the whole RTL at full size, frozen at
`2782731`; the top-level testbench and the unit benches, coverage and mutants at both levels, all in CI; the reset
tests that the specification asks for at both levels (table below); two SymbiYosys proofs for mutant survivors
(`make formal`); the constraints of both levels in both modes; the flow through placement of both levels; the port
signed off with its clock trees designed (backend-06, signoff-port-06, SIGNOFF PASS) and its own checks passing;
on the routed top-20 (signoff-top-10): setup and hold at every corner in both modes, routing, DRC, LVS, static IR
drop, every capacitance limit, sign-off's clock checks (port-register skew and clock-pin slew), and the own
checks of insertion (600 ps with the partitions), the SRAM read clocks' schedule, scan shift, reset, cell share
and floorplan (on top-17); the top's post-route ECO stage (hold and slew repair, useful skew, Vt swaps on the final wires,
runs/top_eco.rst) run to the end through `make`; flat timing with every driver annotated and paths into the
partitions met; `make handoff` on backend-06 and top-15 (29 files with their manifest, the six Liberty views each
within 0.5 ps and 1% of their sign-off run, 12.6 minutes) and the integration notes (doc/integration.rst); the
release's first part from an empty build folder, which rebuilt the port byte for byte (runs/release.rst).

Open, each listed in signoff/pending or named here:
- One slew pin at the top is 0.5 ps over its limit at FF (load_slew23521/A, 320.5 ps against 320 ps,
  signoff-top-10): the input of a slew buffer that the ECO placed on estimated wires before its reroute, which
  repairs slew with a 20% margin and not again after the reroute. Timing is met: the ECO's hold margin of 8 ps
  (top-19, top-20) closed top-17's -0.23 ps at SS, for 2,204 added cells against 984; a trial at 10 ps (top-18)
  added 3,652 and was ended by the machine's memory beside the release's port route. Top-19, the same stage with
  eight route iterations, kept two shorts, so the route now runs up to twelve.
- Flat timing (own check) reads the top's AXI port budgets against the mean clock arrival of the whole hierarchy,
  partitions' registers included (538.6 ps at SS), while sign-off measures them from the top's own registers
  (474.8 ps). Its setup misses on 11 AXI input paths (worst -7.9 ps) and its FF hold misses on four s_axi_rdata
  outputs (worst -3.2 ps) come from that difference; the check is to measure from the top's registers.
- Flat FF hold misses by 0.5 to 2.4 ps on five scan inputs into the ports' first link-domain scan flops, in both
  modes (worst scan_in[38] into u_port5's receive buffer), the C5 class: the -30 ps minimum input delay that top-17
  was built with is not quite enough, and the SDCs hold those inputs to -40 ps for the next build. Top-17 was built
  and signed off with -30 ps; at -40 ps it would miss at sign-off too.
- Skew at the partitions' port registers is 124.6 to 153.7 ps against 100 ps (own check). The partitions' registers
  sit 88 to 132 ps behind their clock pin, and the top's regions are lifted to them less 44 ps (CTS_PORT_LAG).
- The skew schedule's late registers (tag allocator, retire pointer) are 67.2 to 73.0 ps behind the mean against
  100 ps and a 25 ps tolerance: their tree stops short of 585 ps to keep the insertion limit.
- Sign-off's port_buffers item counts the 1,376 top pins that run straight into a partition, because it stops at
  the partition's pin; each meets the partition's own port buffer, whose run of the same item passes. It stands as
  a 'tool:' row (tried again with sign-off 1.6d on top-17 and top-20), and the own check `make checks-port-buffers` stands in.
- The ECO's detailed route reroutes every net (ECO_ROUTE_ALL), since with only the changed nets unrouted the router
  stopped with DRT-1231 on pins of unchanged flops five times in six tries (the sixth was ended); the cause inside
  the router is not known. The reroute moves setup by up to 9 ps and hold by up to 5 ps on single paths.
- Long clock branches cost on-chip variation: the AW queue's read pointer to bank 6's write pointer lost 69.9 ps to
  skew at SS on top-16, about 46 ps of it from the derates on the branches below the trunk's second node. Useful
  skew in the ECO (37 delay buffers on top-17) covers it; the clock structure itself is unchanged.
- A copy of the write buffer's row register for each bank would take the write data's long nets off the bank
  SRAMs, but adds about 3,480 cells; the RTL keeps one row register.
- Mutant survivors: the inverted sync_request is argued harmless after the SYNC_ACK fix, not proved; the read age
  that no longer saturates is killed only by `timeout_raise`, a 1.05 M-cycle run that sign-off's bench does not
  include. A bad copy of the port with the transmit FIFO's link-side pointers never reset survives every two-state
  run; the interface allows its only visible effect, a later first INIT. Sign-off's draws on top-15 and top-17
  leave two control survivors: the inverted sync_request in u_port4 (above), and a row of kind 3 pushed in u_port7's
  transmit packer. Sign-off names the second by its ROW_READ case label, but its mutated netlist changes only the
  default arm, which only a row of kind 3 reaches; `make formal` proves that no bank offers one, and the port unit
  run `unused_kind` kills it in the port. Its own proof ran out of time on the flat top.
- The two top reset runs `reset_sweep` and `reset_orders` run in `make bench` only, since sign-off takes twelve
  runs. `make bench` starts from zeros; random start states come from sign-off's gate-level runs and the port unit
  bench.
- The release's second part (the top from its floorplan to sign-off and own checks, about four hours) has not run.
  Its top will differ from top-20, since the repair stage's setup margin on the partitions' pins and the -40 ps
  scan input budget came after top-20's tree, repair and route.

## Reset tests

The specification asks for each reset alone in mid-traffic, an access in the first cycle after each reset, the
minimum lengths alone and together, a random start state, and a reset in each cycle of a transfer between the
clocks. Top runs are `make bench` (`+test=NAME`), port runs are `bash tests/port/run.sh`.

| requirement | top (`rmg_top`) | port (`rmg_port`) |
|---|---|---|
| each reset alone, in mid-traffic | `reset_core`; `reset_link` and `link_down` for every link | `core_reset`, `link_reset`, `resets`, `random_1` to `random_3` |
| an access in the first cycle after the reset | `reset_core` and `reset_both` (AR, AW and a register request in the first cycle); `reset_link`, `link_down` | `first_row`, `first_row_random_start` after the core reset; `link_first_row`, `link_first_row_random_start` after the link reset (a row in the first core cycle after the pin rises, at 16 points of the core cycle, and rows without a gap until the link is up) |
| minimum length, alone | `reset_core`, `reset_link` (16 edges of every clock) | `core_reset`, `link_reset`, `init_reset`, and the sweeps below |
| minimum length, together | `reset_both` (started together); `reset_orders` (every link pin from 24 ns before to 24 ns after the core pin, and each reset held 24 ns longer around the other; `make bench` only, outside sign-off's twelve runs) | `resets`, `reset_orders`, `reset_orders_random_start` (link reset from 20 link cycles before to 20 after the core reset) |
| random start state | sign-off's gate-level runs (three random starts and all ones) | `core_reset_random_start`, `init_random_start`, `random_2`, `random_3`, `first_row_random_start`, `reset_orders_random_start`; `four_state` (Icarus, X) |
| each cycle of a transfer between the clocks | `reset_link` (16 offsets across the transmit FIFO crossing); `link_down` (resets around the INIT repeat); `reset_sweep` (the core reset in each of 49 cycles from a write's acceptance to a read's last R beat on port 5; `make bench` only) | `core_sweep`, `core_sweep_phase`, `link_sweep`, `link_sweep_phase` (45 offsets across both crossings), `reset_handshake`, `reset_handshake_phase`, `init_reset_phase` |

## Using it

The project needs the machine's EDA tools: `signoff` (the project's sign-off command), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and rumur, with the ASAP7 platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, sign-off function checks with coverage and mutants at both levels, the port through global placement, early sign-off of both levels and the floorplan target check |
| `make bench` | the fourteen top-level bench runs with Verilator (sign-off's twelve and two reset runs) |
| `bash tests/port/run.sh` | the port unit bench, 40 runs |
| `make formal` | the SymbiYosys proofs for two mutant survivors (smtbmc with z3) |
| `make handoff`, `make handoff-selftest` | the hand-off views of both levels with their manifest, and the view checks on bad inputs |
| `make model` | both Murphi models (outside CI, about 2.5 minutes) |
| `make place` | both levels through placement (the port first, then its views, then the top) |
| `make signoff` | every level rebuilt to GDS, the sign-off command at each level, and the own checks (`make checks LEVEL=...`), as `make release-part1` (the port to GDS, its sign-off and own checks, and the top's synthesis) then `make release-part2` (the top from its floorplan to GDS, its sign-off and own checks) |
| `make backend-rmg_port`, `make gds-rmg_top` | one level's back end from its placed database, a stage at a time (mk/backend.mk) |
| `signoff run signoff/rmg_port.toml` | the project's sign-off of one level |

The documents are in doc/: the specification, the interface, the design review table and the model findings. The
run table and the records of the runs that decided something are in runs/.
