# Iwerne-RMG

Iwerne-RMG is the remote memory gateway of one DSP cluster. Local AXI4 masters read and write eight peer
clusters and sockets through sixteen address windows. The top level, `rmg_top`, holds the AXI4 slave, the window
table, 32 semaphores, a posted-write buffer of two SRAMs per destination and a 64-entry read reorder buffer, all on
`clk_core` at 1.125 GHz. Each peer sits behind one of eight copies of the hardened link partition `rmg_port`, which
packs requests into 64-bit flits, tracks outstanding reads, checks CRC, runs credit flow control and crosses to its
own 1.0 GHz link clock. The design is built in ASAP7 at the slow corner (0.63 V, 100 C).

Status: the partition `rmg_port` was rebuilt from synthesis for an RTL fix that a new directed test found
(backend-04). Its whole sign-off run passes 26 checks and fails one, clocks, on two registers' link-clock skew and
one clock pin's slew at TT (signoff-port-05, SIGNOFF FAIL, the item on the pending list), where the earlier layout
passed (signoff-port-04). The routed top is still top-14, whose whole sign-off run ends SIGNOFF OPEN (signoff-top-06:
26 checks pass, among them routing, DRC, LVS and IR drop; setup misses by 84.3 ps, hold by 34.8 ps at FF,
and its clock tree misses insertion and port-register skew). The top's clock distribution has since been redesigned
and judged at the tree stage on top-14's placement (runs/top_clock.rst, tree-14): insertion 397.0 to 601.8 ps at SS
against top-14's 490.7 to 774.7, and far fewer hold buffers after repair. It still misses the 600 ps limit (601.8 ps
at the tree stage, 628.7 ps at global route), so it was not routed. The design as a whole is not signed off. The RTL
is frozen at commit `2782731`, the transmitter's SYNC_ACK fix (see the specification, section RTL freeze).

![rmg_top routed, ports P0 to P3 south and P4 to P7 north, SRAMs in the centre band](runs/rmg_top_routed.png)

## Targets and measured results

Port figures come from backend-04 and its whole sign-off run signoff-port-05, on the tree of `98ec761` (backend-04
was built at `67944a9` to the route and at `00fab89` from the ECO stage on, with the same stages). Top figures come
from top-14 and its whole sign-off run signoff-top-06: top-14 was built on the trees of `27822bf` (to the clock
tree) and `93f9759` (repair onward), and its own checks and sign-off runs read it from a clean clone of `08ef091`,
so its figures are those of the earlier port (backend-03, signoff-port-04) and the RTL before the SYNC_ACK fix.
Tree-stage figures of the redesigned clock distribution come from scratch runs on top-14's placement at commit
`e9b54e3` (runs/top_clock.rst). Every run has its commit in runs/runs.csv; earlier runs are in runs/top_backend.rst.

| target | specification | measured | run |
|---|---|---|---|
| write beats per kcycle | at least 1000 | 1000 | bench `test=workload` under sign-off |
| read beats per kcycle | at least 1000 | 1000 | same |
| link flits per kcycle, lowest port | at least 1000 | 1000 | same |
| bench runs | 12 of 12 pass, under 40 s | 12 of 12, 33.3 s of CPU | `make bench` on `8ec9ee8` |
| port unit bench runs | every run passes | 38 of 38 | `bash tests/port/run.sh` on `8ec9ee8` |
| line and branch coverage | 90% and 90% | top 99.6% and 98.5% (signoff-top-06), port 99.6% and 99.1% | signoff-top-06, signoff-port-05 |
| mutants caught, all and control | 26 of 30 and 14 of 20 | top 28 and 18 (signoff-top-06; 29 and 18 in a run on the new benches), port 29 and 20 | signoff-top-06, signoff-port-05 |
| rmg_port cells at synthesis | nearest 20,000, TRACKER_DEPTH 8 to 24 | 20,257 at TRACKER_DEPTH 10 | backend-04 |
| rmg_top cells at synthesis | planned 51,000 (first estimate 17,000); sign-off size bar 102,000 | 54,496; 50,553 without buffers and ties | top-14 |
| instances at synthesis, top and eight ports | planned 211,000 (first estimate 177,000) | 216,552 | top-14, backend-04 |
| rmg_port routed and extracted, worst mode and corner | setup and hold not negative | setup +23.4 ps, hold +2.6 ps, 0 router violations | signoff-port-05 |
| rmg_port power on the workload, IR drop | drop at most 1.0% | 7.52 mW, 0.34% | signoff-port-05 |
| port clock trees at SS | link 350 ps insertion, 80 ps skew | clk_core 158.7 to 204.9 ps; clk_lnk 205.7 to 321.0 ps, skew 115.3 ps (miss; 74.9 ps on backend-03) | backend-04 |
| hold buffers, SLVT share (port) | under 10%, at most 32% | 2.93%, 7.50% | backend-04 |
| sign-off, rmg_port | SIGNOFF PASS | SIGNOFF FAIL: 26 passed, clocks failed (link-clock port-register skew 71.0 ps against 50 ps on 2 of 173 registers; clock-pin slew 71.9 ps at TT on 1 pin); signoff-port-04 on the earlier layout passed | signoff-port-05 |
| die area | port at most 7,850 um2, top at most 156,000 um2 | 7,766 and 154,529 um2 | sign-off goals, signoff-port-04, signoff-top-06 |
| rmg_top placed setup slack at SS, ideal clocks | no worse than -44 ps | -8.6 ps core, +134.0 ps link | top-14 |
| utilization after placement | 58% port, 52% top | 58.5% port, 52.2% top | port-07, own check on top-14 |
| channels between partitions | at most 12 um | 9.9 to 10.4 um | own check on top-14 |
| top clk_core insertion at SS, partitions included | at most 600 ps | routed top-14: 533.1 to 759.2 ps (miss); redesigned tree at the tree stage: 397.0 to 601.8 ps, mean 505.3 (miss by 1.8 ps; global route adds about 25 ps) | own check on top-14; tree-14 |
| clock cells on a register's path | (no limit; the padding behind C1 of the design review) | 24.6 on top-14, 17.8 on the redesigned tree | top-14, tree-11 |
| skew at partition port registers | at most 100 ps | routed top-14: 162.7 to 194.9 ps (miss); redesigned tree: the partitions' registers 41 to 54 ps behind the regions' mean on average | own check on top-14; tree-14 |
| skew schedule at SS | every scheduled latency within 25 ps | top-14: SRAMs -121.4 to -73.4 ps against -100 (miss by 1.6 ps); redesigned tree: read clocks -111.7 to -79.4 ps, write clocks at the mean (-9.5 to +19.2 ps), late registers +89.1 ps | own check on top-14; tree-11, tree-14 |
| flat timing across the hierarchy, both modes | setup and hold not negative, every driver annotated | every driver with a wire annotated; func SS setup -84.3 ps (950 endpoints); hold -28.8 ps SS, -16.7 ps TT, -33.7 ps FF (158), and three FF link-clock endpoints (worst -9.2 ps, top scan inputs into the ports' first link-domain scan flops) | own check on top-14 |
| hold buffers, SLVT share over the hierarchy | under 10%, at most 32% | 3.59%, 6.59% (top alone 6.58%, 7.44%) | own check on top-14 |
| rmg_top after the tree and repair, SS | setup not negative | top-14: -56.4 ps (233 endpoints), hold met with 8,534 buffers; redesigned tree: -42.7 ps (46), hold met with 2,928 | top-14; tree-11 |
| rmg_top global route | no overflow | no overflow; setup -227.4 ps, hold -29.5 ps at FF (top-14); -193.2 ps and -13.8 ps (tree-11) | top-14; tree-11 |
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
`2782731`; the top-level testbench with its twelve runs on eight link phases and the unit benches, coverage and
mutants at both levels, all in CI; two SymbiYosys proofs for mutant survivors (`make formal`); the constraints of
both levels in both modes; the flow through placement of both levels; the port's back end and hand-off views, and
the port's rebuild for the SYNC_ACK fix (backend-04: timing closes, routing, DRC, LVS, IR drop 0.34% and the rest of
its sign-off pass; its clocks are open); the top's routing, DRC, LVS and static IR drop on top-14 (signoff-top-06);
the redesigned clk_core distribution of the top through the tree stage (runs/top_clock.rst), reviewed once (design
review K1 to K4); the top's post-route hold and slew repair written into its ECO stage (runs/top_eco.rst); flat
timing with every driver annotated; `make handoff` and the integration notes (doc/integration.rst); the own
scan-shift and reset simulations of the whole hierarchy.

Open, each listed in signoff/pending or named here:
- The port's clocks after its rebuild (signoff-port-05 on backend-04): the link clock's port-register skew is 71.0 ps
  against 50 ps on 2 of 173 registers, both in one receive-buffer entry whose tree's first-level net the router
  took 295 um around (the cause first found on backend-02), and one clock pin reaches 71.9 ps of slew at TT against
  60 ps. The own backend check also fails on the link skew (115.3 ps over all sinks) and the core clock-pin slew
  (80.3 ps at SS). The earlier layout, before the SYNC_ACK fix, passed both (signoff-port-04). Next: the port's
  tree designed rather than left to the stock builder (a hand-built clk_core tree gave 32 ps of clock-pin slew on
  estimates, runs/top_clock.rst, port-tree-01), with the receive buffer's entry trees spread out.
- Clock insertion at the top: the redesigned tree reaches 601.8 ps at the tree stage, and global routing adds
  about 25 ps. The partitions' registers (pins at about 400 ps plus 125 to 172 ps inside) and the scheduled late
  registers (about 85 ps behind a mean that must stay within about 50 ps of the partitions) meet at the limit.
  Next: a double-width rule on the trunk with clock nets on M6 and M7 (M7 runs vertically; the bare trunk routed
  and timed, trunk-01, gains 40 to 50 ps at the far node), the port's hand-built tree (about 45 ps off the
  partitions' registers, port-tree-01), and balancing again on global-route parasitics. The routed top-14's tree still misses insertion (533.1 to 759.2 ps), port-register skew (163 to 195
  ps; sign-off 68.1 ps against 44.4 ps) and clock-pin slew at TT (68.6 ps on 10 pins).
- Setup at the top: -84.3 ps routed (signoff-top-06, top-14: row register to the bank SRAMs, commit queue, read
  queues' words); on the redesigned tree after repair -34.1 ps (tree-14; -42.7 ps over 46 endpoints on tree-11),
  from the AW queue's read pointer to the banks' write pointers and the row register, outside the rule of about
  20 ps before detailed routing.
- Hold at the top: -34.8 ps at FF on top-14 (signoff-top-06). The ECO stage now repairs hold and slew on the
  extracted parasitics (on a copy of top-14: 1,345 hold and 147 slew buffers, hold +5.0 ps at every corner, no
  slew miss, 7.33% hold share, all on estimates), but its detailed route reroutes the whole die (57 minutes and
  5,622 violations after the first pass on 4 threads) and has not been run to the end.
- Flat timing: three FF link-clock hold endpoints (worst -9.2 ps) are top `scan_in` bits into the ports' first
  link-domain scan flops. The port counts `scan_in_lnk` from the link clock's mean arrival and the top from the
  pin, and the port's timing model carries no derates; the fix is to count them from the pin in the port's SDC.
- Electrical at the top: 55 slew pins at SS on top-14 (worst 442.8 ps against 320 ps).
- Sign-off's port_buffers item counts the 1,392 top pins that run straight into a partition, because it stops at
  the partition's pin; each meets the partition's own port buffer, whose run of the same item passes. It stands as
  a 'tool:' row, and the own check `make checks-port-buffers` (in `make checks`) stands in; it passes on top-14.
- A copy of the write buffer's row register for each bank would take the write data's long nets off the bank
  SRAMs, but adds about 3,480 cells; the RTL keeps one row register.
- The link and core domains of the port meet along a north-south line rather than in bands from the PHY edge.
- Mutant survivors: of the six listed before, four are now killed by new runs (port unit runs `unused_kind`,
  `credit_timeout`, `timeout_phase`, `timeout_raise`; top `test=credits` and `test=errors`) and alloc_valid stuck
  at 1 in the tracker's head-entry reload is proved equal at every output (`make formal`). The inverted
  sync_request is argued harmless after the SYNC_ACK fix, not proved. The read age that no longer saturates is
  killed only by `timeout_raise`, a 1.05 M-cycle run that sign-off's bench does not include, so sign-off still
  counts it.
- Reset tests not yet at the top level: a sweep of the core reset over each cycle of a crossing transfer and
  resets together in different orders (both run at the port level), and a row in the first cycle after a port's
  link reset. `make bench` starts from zeros; random start states come from sign-off's gate-level runs and the
  port unit bench.
- `make signoff` has not yet run as one invocation from an empty build folder.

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
| `make bench` | the twelve top-level bench runs with Verilator |
| `bash tests/port/run.sh` | the port unit bench, 38 runs |
| `make formal` | the SymbiYosys proofs for two mutant survivors (smtbmc with z3) |
| `make handoff`, `make handoff-selftest` | the hand-off views of both levels with their manifest, and the view checks on bad inputs |
| `make model` | both Murphi models (outside CI, about 2.5 minutes) |
| `make place` | both levels through placement (the port first, then its views, then the top) |
| `make signoff` | every level rebuilt to GDS, the sign-off command at each level, and the own checks (`make checks LEVEL=...`) |
| `make backend-rmg_port`, `make gds-rmg_top` | one level's back end from its placed database, a stage at a time (mk/backend.mk) |
| `signoff run signoff/rmg_port.toml` | the project's sign-off of one level |

The documents are in doc/: the specification, the interface, the design review table and the model findings. The
run table and the records of the runs that decided something are in runs/.
