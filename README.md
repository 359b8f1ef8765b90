# Iwerne-RMG

Iwerne-RMG is the remote memory gateway of one DSP cluster. Local AXI4 masters read and write eight peer
clusters and sockets through sixteen address windows. The top level, `rmg_top`, holds the AXI4 slave, the window
table, 32 semaphores, a posted-write buffer of two SRAMs per destination and a 64-entry read reorder buffer, all on
`clk_core` at 1.125 GHz. Each peer sits behind one of eight copies of the hardened link partition `rmg_port`, which
packs requests into 64-bit flits, tracks outstanding reads, checks CRC, runs credit flow control and crosses to its
own 1.0 GHz link clock. The design is built in ASAP7 at the slow corner (0.63 V, 100 C).

Status: release 1.0 is commit `c174f1a`, the RTL, constraints and flow that built it. Later commits change only
documents, run records and the project's own rows of the pending list. Its figures come from the release's runs
(run record Release rebuild). The partition `rmg_port` is signed off: the release's part 1 rebuilt it from an empty build
folder byte for byte equal to backend-06, and it ends SIGNOFF PASS (signoff-port-07, 28 checks passed) with its own
checks passing. The top was rebuilt from its floorplan in the release's part 2 (top-21, one `make release-part2` at
`90e9048`, 3 h 13 min) and finished by the slew stage added after it (top-22, `c174f1a`). Top-22's whole sign-off
run signoff-top-13 ends SIGNOFF OPEN: setup and hold are met at every corner in both modes (+6.05 ps at SS, +1.17 ps at FF),
and routing, DRC, LVS, IR drop, clocks, mutants and coverage pass. What stays open there is sign-off's port_buffers
item, a 'tool:' row: it stops at a hardened partition's pin, and our port-buffer check stands in and passes. The
own checks of top-22 pass scan, reset, insertion (600 ps with the partitions), the SRAM read clocks, cell share,
floorplan and port buffers. They miss three classes, each on the pending list with its three attempts: skew at
the partitions' port registers (127.2 to 153.4 ps against 100 ps), the skew schedule's late registers (+65.7 to
+72.2 ps against +100 ps within 25 ps) and flat FF hold on two link-chain scan inputs (-1.9 and -0.7 ps). The RTL
is frozen at commit `2782731`, the transmitter's SYNC_ACK fix (see the specification, section RTL freeze).

![rmg_top routed, ports P0 to P3 south and P4 to P7 north, SRAMs in the centre band](runs/rmg_top_routed.png)

## Targets and measured results

Port figures come from backend-06 and its whole sign-off run signoff-port-06, which the release's part 1 repeated
byte for byte (run record Release rebuild). Routed top figures come from the release's top-22 and its whole sign-off run
signoff-top-13 (working tree at `c174f1a`), and its own checks (`make checks LEVEL=rmg_top`, 24.8 minutes). Stage figures
of the top before the ECO come from top-21, the release's part 2 at `90e9048`, whose placement and tree stage are
byte for byte those that top-15 to top-20 were built on. Every run has its commit in runs/runs.csv.

| target | specification | measured | run |
|---|---|---|---|
| write beats per kcycle | at least 1000 | 1000 | bench `test=workload` under sign-off |
| read beats per kcycle | at least 1000 | 1000 | same |
| link flits per kcycle, lowest port | at least 1000 | 1000 | same |
| bench runs | 12 of 12 pass, under 40 s | 12 of 12 in sign-off's bench check (23 of 23 items); the twelve took 38 to 43 s of CPU on a loaded machine (33.3 s unloaded on `8ec9ee8`, not measured again); `make bench` 14 of 14 with the two new reset runs | CI trial on `719ad04`; `make bench` on `e2f598b` |
| port unit bench runs | every run passes | 40 of 40 | `bash tests/port/run.sh` on `ff9839c` |
| line and branch coverage | 90% and 90% | top 99.6% and 98.5%, port 99.6% and 99.1% | signoff-top-13, signoff-port-06 |
| mutants caught, all and control | 26 of 30 and 14 of 20 | top 30 (one more proved equivalent) and 18, port 29 and 20 | signoff-top-13, signoff-port-06 |
| rmg_port cells at synthesis | nearest 20,000, TRACKER_DEPTH 8 to 24 | 20,257 at TRACKER_DEPTH 10 | backend-06 |
| rmg_top cells at synthesis | planned 51,000 (first estimate 17,000); sign-off size bar 102,000 | 54,468; 50,525 without buffers and ties | signoff-top-09 (top-14 had 54,496) |
| instances at synthesis, top and eight ports | planned 211,000 (first estimate 177,000) | 216,524 (54,468 and eight of 20,257) | signoff-top-09, backend-06 |
| rmg_port routed and extracted, worst mode and corner | setup and hold not negative | setup +30.6 ps, hold +0.6 ps (FF), 0 router violations | signoff-port-06 |
| rmg_port power on the workload, IR drop | drop at most 1.0% | 8.12 mW, 0.68% | signoff-port-06 |
| port clock trees at SS | link 350 ps insertion, 80 ps skew | clk_core 120.0 to 154.4 ps (by hand, three clock cells a register, skew 34.4 ps); clk_lnk 216.2 to 261.7 ps, skew 45.5 ps; sign-off's port skew 25.5 ps, clock-pin slew 29.5 ps | backend-06, signoff-port-06 |
| hold buffers, SLVT share (port) | under 10%, at most 32% | 2.08%, 7.71% | backend-06 |
| sign-off, rmg_port | SIGNOFF PASS | SIGNOFF PASS, 27 passed; in the release SIGNOFF PASS with 28 and 27 passed, and with the release bars (`signoff run --release`) 28 passed | signoff-port-06 on the tree of `2e57ec9`; signoff-port-07 (part 1), signoff-port-08 (part 2b), signoff-port-09 (release bars) |
| die area | port at most 7,850 um2, top at most 156,000 um2 | 7,766 and 154,529 um2 | sign-off goals, signoff-port-06, signoff-top-13 |
| rmg_top placed setup slack at SS, ideal clocks | no worse than -44 ps | -8.6 ps core, +134.0 ps link | top-14 |
| utilization after placement | 58% port, 52% top | 58.5% port; top 52.6% without tree and hold buffers, 53.0% with every cell | port-07, own check on top-22 |
| channels between partitions | at most 12 um | 9.94 to 10.37 um | own check on top-22 |
| top clk_core insertion at SS, partitions included | at most 600 ps | 385.4 to 564.4 ps over 33,449 sinks (pass; top-14 had 533.1 to 759.2) | own check on top-22 |
| clock cells on a register's path | (no limit; the padding behind C1 of the design review) | 24.6 on top-14, 16.4 on the rebuilt top | top-14, top-21's tree stage |
| skew at partition port registers | at most 100 ps | 127.2 to 153.4 ps (miss at all eight ports; top-14 had 162.7 to 194.9) | own check on top-22 |
| skew schedule at SS | every scheduled latency within 25 ps | SRAM read clocks -103.3 to -81.8 ps against -100 (pass, worst +18.2 ps); tag allocator +65.7 to +71.3 ps and retire pointer +71.6 to +72.2 ps against +100 (miss by 9.3 and 3.4 ps) | own check on top-22 |
| flat timing across the hierarchy, both modes | setup and hold not negative, every driver annotated | every driver with a wire annotated; every path met at every corner in both modes (func SS setup +2.5 ps, FF hold +0.6 ps on clk_core) but FF hold on two scan inputs into the ports' first link-domain scan flops: -1.9 ps (scan_in[15] into u_port1) and -0.7 ps (scan_in[37] into u_port5), in both modes, against the SDCs' -40 ps minimum input delay there (about +38 ps against the specification's 0 ps) | own check on top-22 |
| hold buffers, SLVT share over the hierarchy | under 10%, at most 32% | 2.68%, 7.83% (top alone 4.60%, 8.15%) | own check on top-22 |
| rmg_top after the tree and repair, SS | setup not negative | -21.7 ps (3 endpoints), hold +4.0 ps at FF with 5,522 buffers (3.48%) | top-21 |
| rmg_top global route | no overflow | no overflow; setup -150.8 ps (469 endpoints), hold -12.0 ps SS, -11.8 ps FF, clk_core 405.3 to 592.0 ps | top-21 |
| rmg_top detailed route | no violation | 6 after iteration 8 (46.1 minutes on 12 threads); after the ECO's reroute of every net, 0 after iteration 12 (44.1 minutes for the whole ECO); sign-off routing, DRC and LVS pass | top-21, signoff-top-13 |
| rmg_top routed and extracted, worst mode and corner | setup and hold not negative | setup +6.05 ps at SS; hold +1.18 ps SS, +5.53 ps TT, +1.17 ps FF, both modes | signoff-top-13 |
| rmg_top static IR drop | at most 2% | VDD 1.62%, VSS 1.97% (pass); 294.5 mW on the workload at TT | signoff-top-13 |
| rmg_top clocks, routed | port-register skew within 44.4 ps; clock-pin slew 60 ps at TT | skew 41.3 ps at SS (0 of 2,481 registers over); slew 43.1 ps | signoff-top-13 |
| own scan shift and reset simulation of the whole hierarchy | every chain shifts, no control output unknown | 52 of 52 chains, 23 of 23 outputs (final netlist) | own checks on top-22 |
| a buffer at every switching pin (own check, standing in for sign-off's port_buffers at the top) | every pin | 555 at the top, 1,384 inside a partition; no miss | own check on top-22 |
| sign-off, rmg_top | SIGNOFF PASS | SIGNOFF OPEN: 28 passed; open only on port_buffers, a 'tool:' row; part 2's top-21 had ended SIGNOFF FAIL (signoff-top-11) on two slew pins at FF (322.0 and 320.9 ps), which the slew stage cleared | signoff-top-13 on top-22, at `c174f1a` |
| release rebuild from an empty build folder | every level to GDS, sign-off and own checks | part 1 (port, its sign-off and own checks, top synthesis) in 56.5 minutes: SIGNOFF PASS, own checks pass, port identical to backend-06; part 2 (the top from its floorplan, sign-off, own checks and their self-test) in 3 h 13 min: SIGNOFF FAIL on two slew pins; part 2b (the new slew stage, the final stage, both levels signed off again and the own checks) on part 2's databases | release part 1 at `116ea3a`, part 2 at `90e9048`, part 2b at `c174f1a` |

## What is closed and what is open

Closed: the specification, the interface document and the design review table (doc/, rows R1 to R10, S1 to S4, K1 to
K4 and C1 to C7); both Murphi models and the Python reference model; the whole RTL at full size, frozen at
`2782731`; the top-level testbench and the unit benches, coverage and mutants at both levels, all in CI; the reset
tests that the specification asks for at both levels (table below); two SymbiYosys proofs for mutant survivors
(`make formal`); the constraints of both levels in both modes; the port signed off with its clock trees designed
(SIGNOFF PASS in signoff-port-06 and in the release) and its own checks passing; on the release's top-22
(signoff-top-13): setup and hold at every corner in both modes, every slew and capacitance limit, routing, DRC, LVS, static
IR drop, sign-off's clock checks (port-register skew and clock-pin slew), mutants and coverage, and the own checks
of insertion (600 ps with the partitions), the SRAM read clocks' schedule, scan shift, reset, cell share, floorplan
and port buffers; the top's post-route stages (hold and slew repair, useful skew, Vt swaps on the final wires, then
the slew stage on the loads; run record Post-route hold and slew repair, top) run through `make`; flat timing with
every driver annotated, with the port budgets counted from the top's own registers as sign-off counts them; the
release rebuild in two parts and a third on their databases (run record Release rebuild); `make handoff` on the release's
databases (29 files of 838 MB with their manifest, the six Liberty views each within 0.5 ps and 1% of their sign-off
run, 3.3 minutes) and the integration notes.

Open, each listed in signoff/pending or named here:
- Sign-off's port_buffers item counts the 1,376 top pins that run straight into a partition, because it stops at
  the partition's pin; each meets the partition's own port buffer, whose run of the same item passes. It stands as
  a 'tool:' row (tried again with sign-off 1.6d on top-17, top-20 and top-22), and the own check
  `make checks-port-buffers` stands in and passes.
- Skew at the partitions' port registers is 127.2 to 153.4 ps against 100 ps (own check on top-22). The
  partitions' registers sit 88 to 132 ps behind their clock pin, and the top's regions are lifted to them less 44 ps
  (CTS_PORT_LAG). The three attempts are on the pending row.
- The skew schedule's late registers (tag allocator, retire pointer) are 65.7 to 72.2 ps behind the mean against
  100 ps and a 25 ps tolerance: their tree stops short of 585 ps to keep the insertion limit.
- Flat FF hold misses by 1.9 and 0.7 ps on two scan inputs into the ports' first link-domain scan flops, in both
  modes (scan_in[15] into u_port1, scan_in[37] into u_port5), the C5 class. The misses are against the SDCs'
  minimum input delay of -40 ps on those inputs, which the project set 40 ps beyond the specification's 0 ps so
  that the flow's repair, which reads the partitions' views, would cover what the views leave out. Against 0 ps the
  same paths keep about +38 ps in flat timing. The views carry no derate on the partition's own link-clock and
  data paths, which flat timing derates by 5%. The fix at that cause, a hold margin on the partitions' link-clock
  pins in repair and the ECO alone, like the setup margin on their clk_core pins, with the SDCs back at the
  specification's 0 ps, is not built.
- The release did not end in one invocation a part: part 2's top missed slew on two pins, and the slew stage, the
  final stage and both levels' sign-off were run again on part 2's databases (part 2b). The final stage reran the
  port's, whose DEF came out the same, but its GDS carries write time stamps, so sign-off's level check wanted the
  port signed off again. Streaming without time stamps would keep an unchanged stage's GDS byte for byte.
- The ECO's slew step (in eco.tcl) keeps a comment that gives the wrong reason for leaving tie cells out: a trial
  showed that the SLVT tie gives the same slew, and they are left out because their nets are constant. The comment
  was left as the release built it, since any change to the script reruns the ECO stage.
- The ECO's detailed route reroutes every net (ECO_ROUTE_ALL), since with only the changed nets unrouted the router
  stopped with DRT-1231 on pins of unchanged flops five times in six tries (the sixth was ended); the cause inside
  the router is not known. The reroute moves setup by up to 9 ps and hold by up to 5 ps on single paths.
- Long clock branches cost on-chip variation: the AW queue's read pointer to bank 6's write pointer lost 69.9 ps to
  skew at SS on top-16, about 46 ps of it from the derates on the branches below the trunk's second node. Useful
  skew in the ECO (46 registers on top-21) covers it; the clock structure itself is unchanged.
- A copy of the write buffer's row register for each bank would take the write data's long nets off the bank
  SRAMs, but adds about 3,480 cells; the RTL keeps one row register.
- Mutant survivors: the inverted sync_request is argued harmless after the SYNC_ACK fix, not proved; the read age
  that no longer saturates is killed only by `timeout_raise`, a 1.05 M-cycle run that sign-off's bench does not
  include. A bad copy of the port with the transmit FIFO's link-side pointers never reset survives every two-state
  run; the interface allows its only visible effect, a later first INIT. Sign-off's draws on top-15 to top-22
  leave two control survivors: the inverted sync_request in u_port4 (above), and a row of kind 3 pushed in u_port7's
  transmit packer. Sign-off names the second by its ROW_READ case label, but its mutated netlist changes only the
  default arm, which only a row of kind 3 reaches; `make formal` proves that no bank offers one, and the port unit
  run `unused_kind` kills it in the port. Its own proof ran out of time on the flat top.
- The two top reset runs `reset_sweep` and `reset_orders` run in `make bench` only, since sign-off takes twelve
  runs. `make bench` starts from zeros; random start states come from sign-off's gate-level runs and the port unit
  bench.
- The own clock-slew check finds no SDC limit on the clock path at either level and so measures nothing; sign-off's
  clock-pin slew item (60 ps at TT, 43.1 ps measured) is the limit that is judged.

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

The documents are in doc/: the specification, the interface, the design review table, the model findings and the
integration notes. The
run table and the records of the runs that decided something are in runs/.
