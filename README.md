# Iwerne-RMG

Iwerne-RMG is the remote memory gateway of one DSP cluster. Local AXI4 masters read and write eight peer
clusters and sockets through sixteen address windows. The top level, `rmg_top`, holds the AXI4 slave, the window
table, 32 semaphores, a posted-write buffer of two SRAMs per destination and a 64-entry read reorder buffer, all on
`clk_core` at 1.125 GHz. Each peer sits behind one of eight copies of the hardened link partition `rmg_port`, which
packs requests into 64-bit flits, tracks outstanding reads, checks CRC, runs credit flow control and crosses to its
own 1.0 GHz link clock. The design is built in ASAP7 at the slow corner (0.63 V, 100 C).

Status: the partition `rmg_port` is signed off. It was rebuilt with its clock trees designed (backend-06:
`clk_core` by hand in three levels, the link tree from its clock gates set on a grid), and its whole sign-off run
ends SIGNOFF PASS (signoff-port-06, 27 checks passed), with its own checks passing too. The top was rebuilt on it
with its redesigned clock distribution and routed as top-15 (tree-18's tree, clock nets without a routing rule).
Its whole sign-off run signoff-top-07 passes 26 checks, among them routing, DRC, LVS, IR drop, clocks (port-register
skew 39.9 ps against 44.4 ps, clock-pin slew 45.1 ps against 60 ps) and every slew and capacitance limit. Hold
passes at every corner. Setup misses by 7.4 ps at SS on 8 endpoints, and sign-off's port_buffers item stands as a
'tool:' row, so the top is not signed off: the repeat with the pending list brought up to date, signoff-top-08,
ends SIGNOFF OPEN with 27 checks passed. The own checks add flat setup at -19.2 ps, two link-clock hold endpoints
inside partitions (-2.2 and -0.5 ps at FF), skew at the partitions' port registers of 126.8 to 153.7 ps against
100 ps, and the late registers of the skew schedule 27 to 32 ps short of their offset. The RTL is frozen at commit
`2782731`, the transmitter's SYNC_ACK fix (see the specification, section RTL freeze).

![rmg_top routed, ports P0 to P3 south and P4 to P7 north, SRAMs in the centre band](runs/rmg_top_routed.png)

## Targets and measured results

Port figures come from backend-06 and its whole sign-off run signoff-port-06, on the tree of `2e57ec9` (backend-06
was built at `eb4f4f1`; `a795061` later changed the repair stage that both levels share, so a rebuild of the port
at a later commit repairs it with pin swaps and a last setup pass, which backend-06 did not have). Routed top
figures come from top-15, its whole sign-off run signoff-top-07 and its own checks, run in the working tree at
`973b8f5` on backend-06's views. Top-15's tree stage and repair were built at `2737c6c` (tree-17), its global and
detailed route at `60ae6eb` (tree-18) and its ECO at `973b8f5` (runs/top_clock.rst, runs/top_eco.rst). Tree-stage
figures come from tree-16 at `dcc3d89`, whose tree stage and repair tree-17 repeated. The earlier routed top,
top-14, and its runs are in runs/top_backend.rst. Every run has its commit in runs/runs.csv.

| target | specification | measured | run |
|---|---|---|---|
| write beats per kcycle | at least 1000 | 1000 | bench `test=workload` under sign-off |
| read beats per kcycle | at least 1000 | 1000 | same |
| link flits per kcycle, lowest port | at least 1000 | 1000 | same |
| bench runs | 12 of 12 pass, under 40 s | 12 of 12 in sign-off's bench check (23 of 23 items); the twelve took 38 to 43 s of CPU on a loaded machine (33.3 s unloaded on `8ec9ee8`, not measured again); `make bench` 14 of 14 with the two new reset runs | CI trial on `719ad04`; `make bench` on `e2f598b` |
| port unit bench runs | every run passes | 40 of 40 | `bash tests/port/run.sh` on `ff9839c` |
| line and branch coverage | 90% and 90% | top 99.6% and 98.5%, port 99.6% and 99.1% | signoff-top-07, signoff-port-06 |
| mutants caught, all and control | 26 of 30 and 14 of 20 | top 30 (one more proved equivalent) and 18, port 29 and 20 | signoff-top-07, signoff-port-06 |
| rmg_port cells at synthesis | nearest 20,000, TRACKER_DEPTH 8 to 24 | 20,257 at TRACKER_DEPTH 10 | backend-06 |
| rmg_top cells at synthesis | planned 51,000 (first estimate 17,000); sign-off size bar 102,000 | 54,496; 50,553 without buffers and ties | top-14 |
| instances at synthesis, top and eight ports | planned 211,000 (first estimate 177,000) | 216,552 | top-14, backend-04 |
| rmg_port routed and extracted, worst mode and corner | setup and hold not negative | setup +30.6 ps, hold +0.6 ps (FF), 0 router violations | signoff-port-06 |
| rmg_port power on the workload, IR drop | drop at most 1.0% | 8.12 mW, 0.68% | signoff-port-06 |
| port clock trees at SS | link 350 ps insertion, 80 ps skew | clk_core 120.0 to 154.4 ps (by hand, three clock cells a register, skew 34.4 ps); clk_lnk 216.2 to 261.7 ps, skew 45.5 ps; sign-off's port skew 25.5 ps, clock-pin slew 29.5 ps | backend-06, signoff-port-06 |
| hold buffers, SLVT share (port) | under 10%, at most 32% | 2.08%, 7.71% | backend-06 |
| sign-off, rmg_port | SIGNOFF PASS | SIGNOFF PASS, 27 passed | signoff-port-06 on the tree of `2e57ec9` |
| die area | port at most 7,850 um2, top at most 156,000 um2 | 7,766 and 154,530 um2 | sign-off goals, signoff-port-06, signoff-top-07 |
| rmg_top placed setup slack at SS, ideal clocks | no worse than -44 ps | -8.6 ps core, +134.0 ps link | top-14 |
| utilization after placement | 58% port, 52% top | 58.5% port; top 52.6% without tree and hold buffers, 53.0% with every cell | port-07, own check on top-15 |
| channels between partitions | at most 12 um | 9.94 to 10.37 um | own check on top-15 |
| top clk_core insertion at SS, partitions included | at most 600 ps | 382.1 to 558.7 ps over 33,449 sinks (pass; top-14 had 533.1 to 759.2) | own check on top-15 |
| clock cells on a register's path | (no limit; the padding behind C1 of the design review) | 24.6 on top-14, 16.4 on the rebuilt top | top-14, tree-16 |
| skew at partition port registers | at most 100 ps | 126.8 to 153.7 ps (miss at all eight ports; top-14 had 162.7 to 194.9) | own check on top-15 |
| skew schedule at SS | every scheduled latency within 25 ps | SRAM read clocks -103.9 to -92.0 ps against -100 (pass); tag allocator +68.2 to +71.8 ps and retire pointer +72.1 to +72.7 ps against +100 (miss by 6.8 and 2.9 ps) | own check on top-15 |
| flat timing across the hierarchy, both modes | setup and hold not negative, every driver annotated | every driver with a wire annotated; func SS setup -19.2 ps (17 endpoints); clk_core hold +4.3 ps SS, +3.0 ps TT, +0.1 ps FF; FF hold -2.2 ps on one clk_lnk1 endpoint and -0.5 ps on one clk_lnk4 endpoint (top scan inputs into a port's link-domain scan flop), in both modes; shift mode otherwise passes at every corner | own check on top-15 |
| hold buffers, SLVT share over the hierarchy | under 10%, at most 32% | 2.52%, 7.84% (top alone 3.94%, 8.19%) | own check on top-15 |
| rmg_top after the tree and repair, SS | setup not negative | -21.7 ps (3 endpoints), hold +4.0 ps at FF with 5,474 buffers (3.45%) | tree-16 (tree-17 the same) |
| rmg_top global route | no overflow | no overflow; setup -133.3 ps (473 endpoints), hold -12.0 ps SS, -11.8 ps FF, clk_core 405.3 to 592.0 ps | tree-18 |
| rmg_top detailed route | no violation | 0 after iteration 8 (44.7 minutes on 12 threads); after the ECO's reroute of every net, 0 after iteration 6 (35.8 minutes); sign-off routing, DRC and LVS pass | top-15, signoff-top-07 |
| rmg_top routed and extracted, worst mode and corner | setup and hold not negative | setup -7.4 ps at SS (8 endpoints, -18.5 ps in all); hold +0.06 ps at SS, +0.2 ps at FF | signoff-top-07 |
| rmg_top static IR drop | at most 2% | VDD 1.62%, VSS 1.97% (pass); 294.4 mW on the workload at TT | signoff-top-07 |
| rmg_top clocks, routed | port-register skew within 44.4 ps; clock-pin slew 60 ps at TT | skew 39.9 ps at SS (0 of 2,481 registers over); slew 45.1 ps | signoff-top-07 |
| own scan shift and reset simulation of the whole hierarchy | every chain shifts, no control output unknown | 52 of 52 chains, 23 of 23 outputs (final netlist) | own checks on top-15 |
| a buffer at every switching pin (own check, standing in for sign-off's port_buffers at the top) | every pin | 555 at the top, 1,384 inside a partition; no miss | own check on top-15 |
| sign-off, rmg_top | SIGNOFF PASS | SIGNOFF OPEN: 27 passed; slack (setup -7.4 ps) and electrical (port_buffers, a 'tool:' row) open on the pending list | signoff-top-08 at `0a10a76` (signoff-top-07 at `973b8f5` ended FAIL only on two pending rows that no longer held) |

## What is closed and what is open

Closed: the specification, the interface document and the design review table (doc/, rows R1 to R10, S1 to S4, K1 to
K4 and C1 to C7); both Murphi models and the Python reference model; the whole RTL at full size, frozen at
`2782731`; the top-level testbench and the unit benches, coverage and mutants at both levels, all in CI; the reset
tests that the specification asks for at both levels (table below); two SymbiYosys proofs for mutant survivors
(`make formal`); the constraints of both levels in both modes; the flow through placement of both levels; the port
signed off with its clock trees designed (backend-06, signoff-port-06, SIGNOFF PASS) and its own checks passing;
on the routed top-15 (signoff-top-07): routing, DRC, LVS, static IR drop, hold at every corner in both modes, every
slew and capacitance limit, sign-off's clock checks (port-register skew and clock-pin slew), and the own checks of
insertion (600 ps with the partitions), the SRAM read clocks' schedule, scan shift, reset, cell share and floorplan;
the top's post-route ECO stage with hold and slew repair, run to the end through `make` (runs/top_eco.rst); flat
timing with every driver annotated; `make handoff` on backend-06 and top-15 (29 files with their manifest, the six
Liberty views each within 0.5 ps and 1% of their sign-off run, 12.6 minutes) and the integration notes
(doc/integration.rst); the release
rebuild as two invocations (`make release-part1`, `make release-part2`).

Open, each listed in signoff/pending or named here:
- Setup at the top misses by 7.4 ps at SS on 8 endpoints (signoff-top-07), u_window.select_q to u_window.offset_q,
  a path that still holds six RVT or LVT cells, since the ECO's SLVT swaps ran before its repair and reroute (a Vt
  pass on the rerouted wires in a scratch session swapped 81 cells and left -5.3 ps on one endpoint, hold
  unchanged; not written to the database). Flat timing with the partitions' own wires reads -19.2 ps
  on 17 endpoints, worst u_rob.g_lane[3].u_lane.rsp_ready_reg to u_port3/head_entry[2]_reg, a path into a partition
  that the partition's timing model, which carries no derates, shows as met. Sizing on the routed database was tried in a scratch
  session on top-14: resized nets estimated as M2 made the worst path worse, and buffering stopped on RSZ-0074, so
  the ECO keeps to Vt swaps. The AW queue's read pointer path (21 levels) no longer limits setup after routing.
- Skew at the partitions' port registers is 126.8 to 153.7 ps against 100 ps (own check). The partitions' registers
  sit 88 to 132 ps behind their clock pin, and the top's regions are lifted to them less 44 ps (CTS_PORT_LAG).
- The skew schedule's late registers (tag allocator, retire pointer) are 68.2 to 72.7 ps behind the mean against
  100 ps and a 25 ps tolerance: their tree stops short of 585 ps to keep the insertion limit.
- Flat timing at FF, in both modes, has one hold endpoint of clk_lnk1 at -2.2 ps (scan_in[12] to
  u_port1/u_tx_link.flit_data[3]_reg/SI) and one of clk_lnk4 at -0.5 ps (scan_in[30], the same flop in u_port4):
  the C5 class of top scan inputs into the ports' first link-domain scan flops, which the top's -20 ps minimum
  input delay on those 32 inputs does not quite cover.
- Sign-off's port_buffers item counts the 1,376 top pins that run straight into a partition, because it stops at
  the partition's pin; each meets the partition's own port buffer, whose run of the same item passes. It stands as
  a 'tool:' row (tried again with sign-off 1.6d on top-15), and the own check `make checks-port-buffers` stands in.
- The ECO's detailed route reroutes every net (ECO_ROUTE_ALL), since with only the changed nets unrouted the router
  stopped with DRT-1231 on pins of unchanged flops five times in six tries (the sixth was ended); the cause inside
  the router is not known.
- A copy of the write buffer's row register for each bank would take the write data's long nets off the bank
  SRAMs, but adds about 3,480 cells; the RTL keeps one row register.
- Mutant survivors: the inverted sync_request is argued harmless after the SYNC_ACK fix, not proved; the read age
  that no longer saturates is killed only by `timeout_raise`, a 1.05 M-cycle run that sign-off's bench does not
  include. A bad copy of the port with the transmit FIFO's link-side pointers never reset survives every two-state
  run; the interface allows its only visible effect, a later first INIT. Sign-off's draw on top-15 (signoff-top-07)
  left two control survivors: the inverted sync_request in u_port4 (above), and bit 0 of the ROW_READ case label
  in u_port7's transmit packer (rmg_port_tx_pack, the read row's case), which no bench run kills; it has not been
  analysed, and needs a test.
- The two top reset runs `reset_sweep` and `reset_orders` run in `make bench` only, since sign-off takes twelve
  runs. `make bench` starts from zeros; random start states come from sign-off's gate-level runs and the port unit
  bench.
- The release rebuild (`make release-part1`, then `make release-part2`) has not yet run from an empty build folder.
  The repair stage changed after backend-06 (`a795061`), so that rebuild will make a new port and a new top.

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
