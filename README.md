# Iwerne-RMG

Iwerne-RMG is the remote memory gateway of one DSP cluster, through which local AXI4 masters read and write eight
peer clusters and sockets in sixteen address windows. The top level, `rmg_top`, holds the AXI4 slave, the window
table, 32 semaphores, a posted-write buffer of two SRAMs per destination and a 64-entry read reorder buffer, all on
`clk_core` at 1.125 GHz. Each peer sits behind one of eight copies of the hardened link partition `rmg_port`, which
packs requests into 64-bit flits, tracks reads, checks CRC, runs credit flow control and crosses to its own 1.0 GHz
link clock. The design is built in ASAP7 at the slow corner (0.63 V, 100 C).

![rmg_top routed, ports P0 to P3 south and P4 to P7 north, SRAMs in the centre band](runs/rmg_top_routed.png)

The picture is top-29's final layout, built through the closing stage of `d845989`.

Release 1.0 is commit `c174f1a`, the RTL, constraints and flow that built it (run record Release rebuild), and every
figure below comes from its runs or earlier ones, except the clauses that name a later run. Later commits change
documents and records, and from `0e300f9` on also the RTL, flow and constraints for release 1.1, which the targets
table does not rest on. The partition is signed off: SIGNOFF PASS in the release (signoff-port-07 and
signoff-port-08), with the release bars (signoff-port-09), and on every RTL change since, last as backend-10 from an
empty build at `c8a190f` (byte for byte backend-09, signoff-port-10 SIGNOFF PASS with 27 passed, CHECKS rmg_port
PASS). The port of the frozen RTL, backend-12 (top-28's, from an empty build), has backend-10's figures and passed
every item in one run (signoff-port-13 SIGNOFF PASS, 27 passed; CHECKS rmg_port PASS), and so did backend-13,
top-29's (signoff-port-14 SIGNOFF PASS, 27 passed). The top is not signed off. The RTL is frozen at commit
`8f7f8c1`, its seventh change, which picks the window table's copy of the last written field after the offset's
subtractions, so that the window path closes in logic. The sixth change (`f5f5d67`, `b59e9c7`) carries each write's
destination one-hot in the AW queue word, so that the write reservation and the bank selects close in logic
(specification, section RTL freeze).
The fifth change, `fabbb7a`, keeps the AXI4 and register handshakes low from the third clock edge of a core reset
(interface, section Resets; design review row E9; `test=reset_edge` fails before it and passes after it). The fourth
change, `ebf70a9`, mends reads that hung once 128 writes committed while an earlier read waited (row E8). Release
1.0's RTL has both faults, and so do its figures' netlists.

Release 1.1 has not been run as one release. Its changes answer design review rows E1 to E9 (run record Release 1.1
preparation). `make signoff` from a clean checkout of `0e20ed6` failed the top of the frozen RTL on slack: setup
-14.09 ps at SS (the window table's select_q into offset_q), hold -12.43 ps at SS (s_axi_arvalid into
alloc_tag[3]), hold -2.58 ps at FF and two more slack items. The closing stage 10_close (`ecc73d4`, `77d8949`,
`d845989`) times every corner and mode one session each as sign-off does, splits slow wires on the listed setup
paths among buffers, repairs by sizing and swaps, buffers listed hold endpoints and routes again, for at most two
rounds (run record Release 1.1 preparation, section Top-29). Top-29 is one `make backend-rmg_top` from an empty
build folder on the frozen RTL, carried on by make, through the stage of `d845989` (18 nets split, 93 buffers):
its sign-off, signoff-top-17, ends SIGNOFF OPEN with 28 passed, open only on electrical's port_buffers 'tool:'
row, as release 1.0's top-22 did: slack passes 36 of 36 items, setup +11.3 ps and hold +4.955 ps, in both modes
at SS, TT and FF, and drc, lvs, routing and the rest pass. Through the earlier stage of `77d8949` top-29 had failed setup alone at -4.69 ps
(signoff-top-16): a select register's fan-out wire of 76.7 ps that sizing can't mend. The top's own checks and
flat timing on top-29 had not ended when this was written. The table below still rests on release 1.0's top-22,
except where a row names a later run.

## Targets and measured results

The release's port is byte for byte backend-06, so the figures of signoff-port-06 stand for it. Top figures come
from top-22 at `c174f1a`, its run signoff-top-13 and its own checks (`make checks LEVEL=rmg_top`). The run table in
runs/ gives the commit of every run.

| target | specification | measured | run |
|---|---|---|---|
| write beats per kcycle | at least 1000 | 1000 | signoff-top-13 (bench, `test=workload`) |
| read beats per kcycle | at least 1000 | 1000 | same |
| link flits per kcycle, lowest port | at least 1000 | 1000 | same |
| next-in-order read beat, receive buffer to R | at most 9 core cycles | 7 by the stage count, held by an assertion in every run | signoff-top-13 (bench) |
| top bench runs | 12 of 12 pass, under 40 s | 12 of 12 (23 of 23 items), 38 to 43 s of CPU on a loaded machine (33.3 s unloaded, not measured again); `make bench` 16 of 16 on the frozen RTL, `fence_wrap` and `reset_edge` included (71.1 s of CPU on four cores) | CI trial on `719ad04`, `8ec9ee8` unloaded, `make bench` on `8f7f8c1` |
| port unit bench runs | every run passes | 44 of 44, 36 of them at TRACKER_DEPTH 10 (`four_state` included) and four each at 8 and 24 | `bash tests/port/run.sh` on `7837a52` |
| line and branch coverage | 90% and 90% | top 99.6% and 98.5%, port 99.6% and 99.1% | signoff-top-13, signoff-port-06 |
| mutants caught, all and control | 26 of 30 and 14 of 20 | top 30 (one more proved equivalent) and 18, port 29 and 20 | signoff-top-13, signoff-port-06 |
| rmg_port cells at synthesis | nearest 20,000 at TRACKER_DEPTH 8 to 24, size bar 40,500 | 20,257 at TRACKER_DEPTH 10 | backend-06 |
| rmg_top cells at synthesis | planned 51,000 (first estimate 17,000), size bar 102,000 | 54,468 (50,525 without buffers and ties) | signoff-top-13, signoff-top-09 |
| cells at synthesis, top and eight ports | planned 211,000 (first estimate 177,000) | 216,524 | signoff-top-13, backend-06 |
| rmg_port setup and hold, both modes, SS and FF | not negative | setup +30.6 ps, hold +0.6 ps (FF) | signoff-port-07 |
| rmg_top setup and hold, both modes, SS, TT and FF | not negative | setup +6.05 ps (SS), hold +1.18 ps SS, +5.53 ps TT, +1.17 ps FF | signoff-top-13 |
| port budgets (AXI4 400 ps, register port 450 ps, PHY 350 ps at the pin) | met | met at both levels | signoff-port-09, signoff-top-13 |
| die area | port at most 7,850 um2, top at most 156,000 um2 | 7,766 and 154,529 um2 | signoff-port-06, signoff-top-13 |
| utilization | 58% port, 52% top | port 58.5% at placement, top 52.6% without tree and hold buffers and 53.0% with every cell | port-07, own check on top-22 |
| channels between partitions | at most 12 um | 9.94 to 10.37 um | own check on top-22 |
| routing layers | port M1 to M6, top M1 to M7, power on M8 and M9 | as specified | signoff-port-09, signoff-top-13, own check on top-22 |
| clk_core insertion at SS, partitions included | at most 600 ps | 385.4 to 564.4 ps over 33,449 sinks | own check on top-22 |
| skew at partition port registers | at most 100 ps | 127.2 to 153.4 ps, a miss at all eight ports; top-25: 72.3 to 106.0 ps, a miss at u_port0 (100.0 ps) and u_port4 (106.0 ps) | own check on top-22 and on top-25 |
| link clock trees at SS | 350 ps insertion, 80 ps skew | port 216.2 to 261.7 ps, skew 45.5 ps; every copy in the top 223.9 to 270.6 ps, 46.7 ps | backend-06, own check on top-22 |
| sign-off clocks | port-register skew 44.4 ps, clock-pin slew 60 ps at TT | top 41.3 ps at SS (0 of 2,481 registers over) and 43.1 ps, port 25.5 ps and 29.5 ps | signoff-top-13, signoff-port-06 |
| skew schedule at SS | offsets at most 150 ps, each within 25 ps | SRAM read clocks -103.3 to -81.8 ps against -100 ps (pass, worst 18.2 ps off); tag allocator +65.7 to +71.3 ps and retire pointer +71.6 to +72.2 ps against +100 ps (misses by 9.3 and 3.4 ps); top-25: all three groups pass (worst 8.1, 1.8 and 5.6 ps off) | own check on top-22 and on top-25 |
| hold buffers | under 10% of cell area | port 2.08%, top 4.60%, hierarchy 2.68% | backend-06, own check on top-22 |
| SLVT cells | at most 32% | port 7.71%, top 8.15%, hierarchy 7.83% | backend-06, own check on top-22 |
| static IR drop | port 1.0%, top 2.0% | port 0.68% (8.12 mW), top VDD 1.62% and VSS 1.97% (294.5 mW at TT) | signoff-port-07, signoff-top-13 |
| slew, capacitance, routing, DRC, LVS | pass | pass at both levels, no router violation | signoff-port-09, signoff-top-13 |
| flat timing across the hierarchy, both modes | not negative, every driver annotated | every driver with a wire annotated, func SS setup +2.5 ps, FF hold +0.6 ps on clk_core; FF hold -1.9 ps (scan_in[15] into u_port1) and -0.7 ps (scan_in[37] into u_port5) against the SDCs' -40 ps, about +38 ps against 0 ps | own check on top-22 |
| scan shift and four-state reset, whole hierarchy | every chain shifts, no control output unknown | 52 of 52 chains, 23 of 23 outputs | own checks on top-22 |
| a buffer at every switching pin (for sign-off's port_buffers at the top) | every pin | 555 at the top, 1,384 inside a partition | own check on top-22 |
| sign-off, rmg_port | SIGNOFF PASS | SIGNOFF PASS with 27, 28 and 27 passed, and 28 with the release bars | signoff-port-06, -07, -08, -09 |
| sign-off, rmg_top | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, open only on port_buffers ('tool:' row); top-25: hold -1.6 ps at SS on one endpoint, port_buffers open; top-26: setup -135.4 ps, port_buffers open; top-27 (sixth change) and top-28 not finished; top-29 (frozen RTL, closing stage of `d845989`): SIGNOFF OPEN, 28 passed, setup +11.3 ps, hold +4.955 ps, open only on port_buffers; with the stage of `77d8949`: setup -4.69 ps at SS (stopped during drc) | signoff-top-13 to signoff-top-17 |
| own checks | pass | CHECKS rmg_port PASS; CHECKS rmg_top FAIL on the three misses above | release part 1, own checks on top-22 |
| hand-off | abstract and GDS of the port, top GDS, constraints by mode, skew schedule, run records | 29 files of 838 MB in 3.3 minutes, the six Liberty views within 0.5 ps and 1% of their sign-off run | `make handoff` at `1f6f5fa` |
| full rebuild | every level to GDS, signed off | part 1 in 56.5 minutes (SIGNOFF PASS); part 2 in 3 h 13 min (SIGNOFF FAIL on two slew pins at FF); part 2b reran the new slew stage and both sign-offs on part 2's databases | release parts at `116ea3a`, `90e9048` and `c174f1a` |

## What is closed and what is open

Closed:
- The specification, the interface document, the design review table (R1 to R10, S1 to S4, K1 to K4, C1 to C7),
  both Murphi models and the Python reference model.
- The RTL at full size, the top testbench and the unit benches with coverage and mutants at both levels in CI, the
  reset tests below and three SymbiYosys proofs.
- The constraints of both levels in both modes, and the port signed off with its own checks passing.
- On top-22, setup and hold at every corner in both modes, every slew and capacitance limit, routing, DRC, LVS, IR
  drop and sign-off's clock checks, with the own checks of insertion, SRAM read clocks, scan, reset, cell share,
  floorplan and port buffers.
- The post-route stages through `make`, the hand-off views and the integration notes.

Open at release 1.0, each explained in run record Release rebuild, section Open items at release 1.0, with the
later commits that change it:
- Sign-off's port_buffers item stops at a partition's pin ('tool:' row), so the top's release bars are not run.
- Skew at the partitions' port registers is 127.2 to 153.4 ps against 100 ps (pending list, three attempts).
- The skew schedule's late registers are 65.7 to 72.2 ps behind the mean against 100 ps (pending list, three attempts).
- Flat FF hold misses by 1.9 and 0.7 ps on two link-chain scan inputs (pending list, three attempts).
- The release did not end in one invocation a part (part 2b).
- The ECO routes every net again after DRT-1231 stops of unknown cause, and one of its comments gives a wrong reason.
- Long clock branches cost on-chip variation, which the ECO's useful skew covered in release 1.0; that step is
  gone from release 1.1, whose paths close in logic on top-23 up to global route.
- One row register feeds every bank, and a copy per bank is not built.
- The inverted sync_request mutant (the tracker's request toggling while a SYNC waits to be pushed) passes every
  top and port unit run; the proof that it changes nothing at the pins, `make formal-sync-request`, is undecided
  after 20 minutes and so fails (design review, row E7).
- Three other mutants survive sign-off's bench or every two-state run.
- The runs `reset_sweep`, `reset_orders`, `fence_wrap` and `reset_edge` run in `make bench` only. The power-on case of
  `reset_edge` depends on the start state that Verilator's seed gives: seed 2 has both reset synchronizer flops
  high, and only 6 of seeds 1 to 12 showed the fault on the RTL before the fifth change. Its mid-traffic rounds
  showed it every time.
- Release 1.1's top: top-29 is signed off as far as release 1.0's top was (signoff-top-17, SIGNOFF OPEN on the
  port_buffers 'tool:' row alone), but its own checks and flat timing had not ended when this was written (run record Release 1.1 preparation, sections Top-28 and Top-29). The pin-position
  code of the closing stage's wire split repeats that of the second ECO round's slew split; sharing it changes
  that round's inputs and so rebuilds the top from it, and is not done. Top-28's
  first ECO round read setup -2.0 ps on its own estimate after sizing (top-27, the sixth change, -47.4 ps), and at
  global route its worst paths run from the window table's select_q into offset_q (-86.2 ps), then in the
  posted-write buffer's SRAM write data and the reorder buffer, not the write reservation. Top-26 (fifth change) misses setup at sign-off
  (-135.4 ps, the write reservation cone, signoff-top-15). Its final stage's hold reading (-19.1 ps where sign-off
  reads +1.87 ps) came from reading the SDC before the parasitics, which the routed stages no longer do (`8db382f`);
  whether that also explains the ECO rounds' own hold reports, 25 to 35 ps better than a fresh extraction, is not
  measured. Its second round's route left 1,885 router violations; that round now routes every net again after such
  a route (`9ff92e3`), which has not run yet. Top-25 (fourth RTL change) is the best top: SIGNOFF FAIL on one SS
  hold endpoint (-1.6 ps) and the tool row, flat FF hold -6.8 ps into u_port0.
- No run uses TIMEOUT 1, whose exception the interface now gives, and no unit run sends a response to an entry
  code that the tracker does not have. The port unit bench expects consecutive SYNC numbers across resets, which
  the design need not give (interface, section SYNC).
- The own clock-slew check found no clock-path slew limit in the SDCs. They now set 140 ps in the port and 150 ps at
  the top, and the check reads every clock-tree pin against them: the routed port passes (worst 95.1 ps,
  backend-07), the routed top is not measured.

## Reset tests

The specification asks for each reset alone in mid-traffic, an access in the first cycle after each reset, the
minimum lengths alone and together, a random start state, and a reset in each cycle of a transfer between the
clocks. Top runs are `make bench` (`+test=NAME`). Port runs are `bash tests/port/run.sh`, and every port run below
passed on `7837a52`.

| requirement | top (`rmg_top`) | port (`rmg_port` at TRACKER_DEPTH 10) |
|---|---|---|
| each reset alone, in mid-traffic | `reset_core`; `reset_link` and `link_down` for every link; `reset_edge` (AXI4 and register handshakes low from the third edge of a core reset, at power-on, in mid-traffic and with a register access under way; `make bench` only) | `core_reset`, `link_reset`, `resets`, `random_1` to `random_3` |
| an access in the first cycle after the reset | `reset_core` and `reset_both` (AR, AW and a register request in the first cycle); `reset_link`, `link_down` | `first_row`, `first_row_random_start` after the core reset; `link_first_row`, `link_first_row_random_start` after the link reset (a row in the first core cycle after the pin rises, at 16 points of the core cycle, and rows without a gap until the link is up) |
| minimum length, alone | `reset_core`, `reset_link` (16 edges of every clock) | `core_reset`, `link_reset`, `init_reset`, and the sweeps below |
| minimum length, together | `reset_both` (started together); `reset_orders` (every link pin from 24 ns before to 24 ns after the core pin, and each reset held 24 ns longer around the other; `make bench` only, outside sign-off's twelve runs) | `resets`, `reset_orders`, `reset_orders_random_start` (link reset from 20 link cycles before to 20 after the core reset) |
| random start state | sign-off's gate-level runs (three random starts and all ones) | `core_reset_random_start`, `init_random_start`, `random_2`, `random_3`, `first_row_random_start`, `reset_orders_random_start`; `four_state` (Icarus, X) |
| each cycle of a transfer between the clocks | `reset_link` (16 offsets across the transmit FIFO crossing); `link_down` (resets around the INIT repeat); `reset_sweep` (the core reset in each of 49 cycles from a write's acceptance to a read's last R beat on port 5; `make bench` only) | `core_sweep`, `core_sweep_phase`, `link_sweep`, `link_sweep_phase` (45 offsets across both crossings, 46 in `link_sweep_phase`), `reset_handshake`, `reset_handshake_phase`, `init_reset_phase` |

## Using it

The project needs the machine's EDA tools: `signoff` (the project's sign-off command), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, SymbiYosys with z3, KLayout, rumur and Python 3, with the ASAP7 platform
under `$FLOW_HOME`. CI runs `make ci` on every landing.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, sign-off function checks with coverage and mutants at both levels, the port through global placement, early sign-off of both levels and the floorplan target check |
| `make bench` | the sixteen top-level bench runs with Verilator (sign-off's twelve, three reset runs and `fence_wrap`) |
| `bash tests/port/run.sh` | the port unit bench, 44 runs |
| `make formal` | the SymbiYosys proofs for two mutant survivors and of the AW queue's registered head against the decoded head, with the bypass mutant that must fail it (smtbmc with z3); the proof that each AR queue slot's fence flag equals a 64-bit compare of commits with its read's sample (induction with z3, about 15 s), with two mutants that must fail it (abc bmc3, about 2 minutes); the window table's equivalence, register for register, with its table of `b59e9c7` read from the repository's history (Yosys equiv_make and equiv_induct, about 20 s), with the operand-swap mutant that must fail it (about 80 s); the sync_request survivor's check (abc pdr), which is undecided and fails |
| `make model` | both Murphi models (outside CI, about 2.5 minutes) |
| `make place` | both levels through placement (the port first, then its views, then the top) |
| `make backend-rmg_port`, `make gds-rmg_top` | one level's back end from its placed database, a stage at a time (mk/backend.mk) |
| `make signoff` | every level rebuilt to GDS, the sign-off command at each level and the own checks, with the port's sign-off and own checks beside the top's stages on cores 9 to 14; `make release-part1` (the port to GDS, its sign-off and own checks, and the top's synthesis) and `make release-part2` (the top from its floorplan to GDS, its sign-off and own checks) split it in two |
| `make checks LEVEL=...`, `make checks-port-buffers` | the own checks of one level (`rmg_port` or `rmg_top`), and the port-buffer check alone |
| `signoff run signoff/rmg_port.toml` | the project's sign-off of one level (`--release` for the release bars) |
| `make handoff`, `make handoff-selftest` | the hand-off views of both levels with their manifest, and the view checks on bad inputs |

The documents are in doc/: the specification, the interface, the design review table, the model findings and the
integration notes. The run table and the records of the runs that decided something are in runs/.
