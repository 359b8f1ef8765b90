# Iwerne-RMG

Iwerne-RMG is the remote memory gateway of one DSP cluster. Local AXI4 masters read and write eight peer
clusters and sockets through sixteen address windows. The top level, `rmg_top`, holds the AXI4 slave, the window
table, 32 semaphores, a posted-write buffer of two SRAMs per destination and a 64-entry read reorder buffer, all on
`clk_core` at 1.125 GHz. Each peer sits behind one of eight copies of the hardened link partition `rmg_port`, which
packs requests into 64-bit flits, tracks outstanding reads, checks CRC, runs credit flow control and crosses to its
own 1.0 GHz link clock. The design is built in ASAP7 at the slow corner (0.63 V, 100 C).

Status: the partition `rmg_port` is signed off. It was rebuilt with its clock trees designed (backend-06:
`clk_core` by hand in three levels, the link tree from its clock gates set on a grid), and its whole sign-off run
ends SIGNOFF PASS (signoff-port-06, 27 checks passed), with its own checks passing too. The routed top is still
top-14, whose whole sign-off run ends SIGNOFF OPEN (signoff-top-06: 26 checks pass, among them routing, DRC, LVS
and IR drop; setup misses by 84.3 ps, hold by 34.8 ps at FF, and its clock tree misses insertion and port-register
skew). The top was rebuilt on the new port to global route with its redesigned clock distribution (tree-16 in
runs/top_clock.rst): at the tree stage it meets every clock budget on estimates (insertion 387.0 to 561.6 ps at SS
against 600 ps), setup after repair is -21.7 ps, and global route (tree-17, the trunk's double-width rule on its own nets only)
keeps the clock at 361.7 to 578.2 ps with no overflow, but leaves setup at -253.3 ps, so detailed routing was not
started. The design as a whole is not
signed off. The RTL is frozen at commit `2782731`, the transmitter's SYNC_ACK fix (see the specification, section
RTL freeze).

![rmg_top routed, ports P0 to P3 south and P4 to P7 north, SRAMs in the centre band](runs/rmg_top_routed.png)

## Targets and measured results

Port figures come from backend-06 and its whole sign-off run signoff-port-06, on the tree of `2e57ec9` (backend-06
was built at `eb4f4f1`; `a795061` later changed the repair stage that both levels share, so a rebuild of the port
at a later commit repairs it with pin swaps and a last setup pass, which backend-06 did not have). Routed top figures come
from top-14 and its whole sign-off run signoff-top-06: top-14 was built on the trees of `27822bf` (to the clock
tree) and `93f9759` (repair onward), and its own checks and sign-off runs read it from a clean clone of `08ef091`,
so its figures are those of an earlier port (backend-03, signoff-port-04) and the RTL before the SYNC_ACK fix.
Tree-stage and repair figures of the rebuilt top come from tree-16, built at `dcc3d89` on backend-06's views, and
its global-route figures from tree-17 at `2737c6c`, whose tree stage and repair came out the same
(runs/top_clock.rst). Every run has its commit in runs/runs.csv; earlier runs are in runs/top_backend.rst.

| target | specification | measured | run |
|---|---|---|---|
| write beats per kcycle | at least 1000 | 1000 | bench `test=workload` under sign-off |
| read beats per kcycle | at least 1000 | 1000 | same |
| link flits per kcycle, lowest port | at least 1000 | 1000 | same |
| bench runs | 12 of 12 pass, under 40 s | 12 of 12 in sign-off's bench check (23 of 23 items); the twelve took 38 to 43 s of CPU on a loaded machine (33.3 s unloaded on `8ec9ee8`, not measured again); `make bench` 14 of 14 with the two new reset runs | CI trial on `719ad04`; `make bench` on `e2f598b` |
| port unit bench runs | every run passes | 40 of 40 | `bash tests/port/run.sh` on `ff9839c` |
| line and branch coverage | 90% and 90% | top 99.6% and 98.5% (signoff-top-06), port 99.6% and 99.1% | signoff-top-06, signoff-port-06 |
| mutants caught, all and control | 26 of 30 and 14 of 20 | top 28 and 18 (signoff-top-06; 29 and 18 in a run on the new benches), port 29 and 20 | signoff-top-06, signoff-port-06 |
| rmg_port cells at synthesis | nearest 20,000, TRACKER_DEPTH 8 to 24 | 20,257 at TRACKER_DEPTH 10 | backend-06 |
| rmg_top cells at synthesis | planned 51,000 (first estimate 17,000); sign-off size bar 102,000 | 54,496; 50,553 without buffers and ties | top-14 |
| instances at synthesis, top and eight ports | planned 211,000 (first estimate 177,000) | 216,552 | top-14, backend-04 |
| rmg_port routed and extracted, worst mode and corner | setup and hold not negative | setup +30.6 ps, hold +0.6 ps (FF), 0 router violations | signoff-port-06 |
| rmg_port power on the workload, IR drop | drop at most 1.0% | 8.12 mW, 0.68% | signoff-port-06 |
| port clock trees at SS | link 350 ps insertion, 80 ps skew | clk_core 120.0 to 154.4 ps (by hand, three clock cells a register, skew 34.4 ps); clk_lnk 216.2 to 261.7 ps, skew 45.5 ps; sign-off's port skew 25.5 ps, clock-pin slew 29.5 ps | backend-06, signoff-port-06 |
| hold buffers, SLVT share (port) | under 10%, at most 32% | 2.08%, 7.71% | backend-06 |
| sign-off, rmg_port | SIGNOFF PASS | SIGNOFF PASS, 27 passed | signoff-port-06 on the tree of `2e57ec9` |
| die area | port at most 7,850 um2, top at most 156,000 um2 | 7,766 and 154,529 um2 | sign-off goals, signoff-port-06, signoff-top-06 |
| rmg_top placed setup slack at SS, ideal clocks | no worse than -44 ps | -8.6 ps core, +134.0 ps link | top-14 |
| utilization after placement | 58% port, 52% top | 58.5% port, 52.2% top | port-07, own check on top-14 |
| channels between partitions | at most 12 um | 9.9 to 10.4 um | own check on top-14 |
| top clk_core insertion at SS, partitions included | at most 600 ps | routed top-14: 533.1 to 759.2 ps (miss); rebuilt top: 387.0 to 561.6 ps at the tree stage (mean 481.8), 361.7 to 578.2 ps at global route | own check on top-14; tree-16, tree-17 |
| clock cells on a register's path | (no limit; the padding behind C1 of the design review) | 24.6 on top-14, 16.4 on the rebuilt top | top-14, tree-16 |
| skew at partition port registers | at most 100 ps | routed top-14: 162.7 to 194.9 ps (miss); rebuilt top at the tree stage: the partitions' registers 31.7 to 45.8 ps behind the mean, the top's regions -42.3 to +25 ps around it | own check on top-14; tree-16 |
| skew schedule at SS | every scheduled latency within 25 ps | top-14: SRAMs -121.4 to -73.4 ps against -100 (miss by 1.6 ps); rebuilt top at the tree stage: read clocks -94.9 to -75.6 ps, write clocks at the mean (-8.2 to +20.7 ps), late registers +77.7 ps | own check on top-14; tree-16 |
| flat timing across the hierarchy, both modes | setup and hold not negative, every driver annotated | every driver with a wire annotated; func SS setup -84.3 ps (950 endpoints); hold -28.8 ps SS, -16.7 ps TT, -33.7 ps FF (158), and three FF link-clock endpoints (worst -9.2 ps, top scan inputs into the ports' first link-domain scan flops) | own check on top-14 |
| hold buffers, SLVT share over the hierarchy | under 10%, at most 32% | 3.59%, 6.59% (top alone 6.58%, 7.44%) | own check on top-14 |
| rmg_top after the tree and repair, SS | setup not negative | top-14: -56.4 ps (233 endpoints), hold met with 8,534 buffers; rebuilt top: -21.7 ps (3 endpoints), hold +4.0 ps at FF with 5,474 buffers (3.45%) | top-14; tree-16 |
| rmg_top global route | no overflow | top-14: no overflow, setup -227.4 ps, hold -29.5 ps at FF; rebuilt top: no overflow, setup -253.3 ps (1,141 endpoints), hold -11.6 ps at SS, -6.8 ps at FF (tree-17; tree-16 with the rule on the trunk's branches too overflowed 1,335 M6 edges) | top-14; tree-17 |
| rmg_top detailed route | no violation | 0 after nine passes (about 2 hours on 12 threads); sign-off routing, DRC and LVS pass | top-14, signoff-top-06 |
| rmg_top routed and extracted, worst mode and corner | setup and hold not negative | setup -84.3 ps (811 endpoints), hold -26.4 ps at SS and -34.8 ps at FF (170 endpoints) | signoff-top-06 |
| rmg_top static IR drop | at most 2% | VDD 1.62%, VSS 1.95% (pass) | signoff-top-06 |
| rmg_top clocks, routed | port-register skew within 44.4 ps; clock-pin slew 60 ps at TT | skew 68.1 ps (527 of 2,480 registers over); slew 68.6 ps on 10 pins | signoff-top-06 |
| own scan shift and reset simulation of the whole hierarchy | every chain shifts, no control output unknown | 52 of 52 chains, 23 of 23 outputs (final netlist) | own checks on top-14 |
| a buffer at every switching pin (own check, standing in for sign-off's port_buffers at the top) | every pin | 539 at the top, 1,400 inside a partition; no miss | own check on top-14 |
| sign-off, rmg_top | SIGNOFF PASS | SIGNOFF OPEN: 26 passed; slack, clocks and electrical open on the pending list | signoff-top-06 on the tree of `08ef091` |

## What is closed and what is open

Closed: the specification, the interface document and the design review table (doc/, rows R1 to R10, S1 to S4, K1 to
K4 and C1 to C7); both Murphi models and the Python reference model; the whole RTL at full size, frozen at
`2782731`; the top-level testbench and the unit benches, coverage and mutants at both levels, all in CI; the reset
tests that the specification asks for at both levels (table below); two SymbiYosys proofs for mutant survivors
(`make formal`); the constraints of both levels in both modes; the flow through placement of both levels; the port
signed off with its clock trees designed (backend-06, signoff-port-06, SIGNOFF PASS) and its own checks passing;
the top's routing, DRC, LVS and static IR drop on top-14 (signoff-top-06); the top's clk_core distribution
designed and, on the rebuilt top, meeting every clock budget at the tree stage on estimates (tree-16); the top's
post-route hold and slew repair written into its ECO stage (runs/top_eco.rst); flat timing with every driver
annotated; `make handoff` and the integration notes (doc/integration.rst); the own scan-shift and reset
simulations of the whole hierarchy; the release rebuild as two invocations (`make release-part1`,
`make release-part2`).

Open, each listed in signoff/pending or named here:
- The rebuilt top's global route (tree-17) leaves setup at -253.3 ps over 1,141 endpoints, so it was not routed.
  The trunk's far end gains about 25 ps on routed parasitics against the regions near the pin, which were balanced
  on estimates, and the worst paths run from the west strip eastward. The double-width rule on the trunk's branch
  and column nets overflowed M6 (tree-16) and was taken off them.
- Setup at the top after repair: -21.7 ps over 3 endpoints (tree-16), the AW queue's read pointer to the banks'
  write pointers, 21 levels of logic taking 749 of 770 ps. Repair with pin swaps and a last setup pass took the
  class from -30.0 to -14.7 ps on tree-14. A registered head in the AXI FIFO would take about 200 ps off it, but
  is an RTL change after the freeze and has not been made.
- The routed top is still top-14 (signoff-top-06): setup -84.3 ps, hold -34.8 ps at FF, 55 slew pins, port-register
  skew 68.1 ps against 44.4 ps, 10 clock pins at 68.6 ps of slew at TT, and the own clock and skew-schedule checks
  fail (pending rows). Its ECO stage's hold and slew repair reroutes the whole die (about 2 hours) and has not been
  run to the end.
- C5: counting the port's link scan ports from the pin is rejected by sign-off's lock check; the top now holds those
  32 inputs to -20 ps of minimum input delay. Flat timing has not yet been run on a routed top with it.
- Sign-off's port_buffers item counts the 1,392 top pins that run straight into a partition, because it stops at
  the partition's pin; each meets the partition's own port buffer, whose run of the same item passes. It stands as
  a 'tool:' row (tried again with sign-off 1.6d), and the own check `make checks-port-buffers` stands in.
- The port meets hold at FF by 0.6 ps only (signoff-port-06); flat timing of a block is 4 to 6 ps worse than alone
  in this kit, so the top's flat check may find it.
- A copy of the write buffer's row register for each bank would take the write data's long nets off the bank
  SRAMs, but adds about 3,480 cells; the RTL keeps one row register.
- Mutant survivors: the inverted sync_request is argued harmless after the SYNC_ACK fix, not proved; the read age
  that no longer saturates is killed only by `timeout_raise`, a 1.05 M-cycle run that sign-off's bench does not
  include. A bad copy of the port with the transmit FIFO's link-side pointers never reset survives every two-state
  run; the interface allows its only visible effect, a later first INIT.
- The two top reset runs `reset_sweep` and `reset_orders` run in `make bench` only, since sign-off takes twelve
  runs. `make bench` starts from zeros; random start states come from sign-off's gate-level runs and the port unit
  bench.
- The release rebuild (`make release-part1`, then `make release-part2`) has not yet run from an empty build folder.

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
| `make signoff` | every level rebuilt to GDS, the sign-off command at each level, and the own checks (`make checks LEVEL=...`), as `make release-part1` (the port to its sign-off, the top to global route) then `make release-part2` (the top's route, sign-off and checks) |
| `make backend-rmg_port`, `make gds-rmg_top` | one level's back end from its placed database, a stage at a time (mk/backend.mk) |
| `signoff run signoff/rmg_port.toml` | the project's sign-off of one level |

The documents are in doc/: the specification, the interface, the design review table and the model findings. The
run table and the records of the runs that decided something are in runs/.
