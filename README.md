# Iwerne-RMG

Iwerne-RMG is the remote memory gateway of one DSP cluster. Local AXI4 masters read and write eight peer
clusters and sockets through sixteen address windows. The top level, `rmg_top`, holds the AXI4 slave, the window
table, 32 semaphores, a posted-write buffer of two SRAMs per destination and a 64-entry read reorder buffer, all on
`clk_core` at 1.125 GHz. Each peer sits behind one of eight copies of the hardened link partition `rmg_port`, which
packs requests into 64-bit flits, tracks outstanding reads, checks CRC, runs credit flow control and crosses to its
own 1.0 GHz link clock. The design is built in ASAP7 at the slow corner (0.63 V, 100 C). The partition `rmg_port`
passes the sign-off command. The top is routed, streamed to GDS and run through the whole sign-off command
(signoff-top-04 on the tree of `2d6ef81`, top-13: 22 checks pass, and IR drop and DRC meet every limit but were
counted as failed, because their pending rows had nothing left under them; the run recorded SIGNOFF FAIL for that
alone, and the list is updated since).
Its router left 23 violations in the window table, and its routing, LVS, timing, clock and electrical misses keep
the design as a whole from being signed off. The RTL is frozen at commit `09a6522`.

![rmg_top routed, ports P0 to P3 south and P4 to P7 north, SRAMs in the centre band](runs/rmg_top_routed.png)

## Targets and measured results

Function figures come from the sign-off runs on the tree of commit `1d691b6` (bench) and the port's sign-off run
signoff-port-02 on the tree committed as `faa8445`; layout figures come from the runs named in runs/runs.csv, each
with its commit, and the top's whole sign-off run signoff-top-04 on the tree of `2d6ef81` (top-13; signoff-top-03 on
top-12, the tree of `75aa4db`, and signoff-top-02 on top-11, the tree of `d9838ea`, before it).

| target | specification | measured | run |
|---|---|---|---|
| write beats per kcycle | at least 1000 | 1000 | bench `test=workload` under sign-off |
| read beats per kcycle | at least 1000 | 1000 | same |
| link flits per kcycle, lowest port | at least 1000 | 1000 | same |
| bench runs | 12 of 12 pass, under 40 s | 12 of 12, 27 s of CPU (14.5 s in sign-off's build) | `make bench`, bench2_top_after |
| line and branch coverage | 90% and 90% | top 99.4% and 98.3%, port 99.3% and 98.7% | bench2_top_after, signoff-port-02 |
| mutants caught, all and control | 26 of 30 and 14 of 20 | top 29 and 18, port 29 and 19 | bench2_top_after, signoff-port-02 |
| rmg_port cells at synthesis | nearest 20,000, TRACKER_DEPTH 8 to 24 | 20,248 at TRACKER_DEPTH 10 | backend-03 |
| rmg_top cells at synthesis | estimate 17,000; sign-off size limit 51,000 | 54,472 (sign-off size check passes) | top-03 |
| instances at synthesis, top and eight ports | about 177,000 | about 216,000 | backend-03, top-03 |
| placed instances after repair, top and eight ports | | 258,195 (70,435 and 8 of 23,470) | own check on top-13, backend-03 |
| rmg_port routed and extracted, worst mode and corner | setup and hold not negative | setup +14.1 ps, hold +3.6 ps, 0 router violations | signoff-port-02 |
| rmg_port power on the workload, IR drop | drop at most 1.0% | 7.46 mW, 0.31% | signoff-port-02 |
| port clock trees at SS | link 350 ps insertion, 80 ps skew | clk_core 160 to 195 ps; clk_lnk 219 to 294 ps, skew 74.9 ps | backend-03 |
| hold buffers, SLVT share (port) | under 10%, at most 32% | 2.65%, 6.25% | backend-03 |
| sign-off, rmg_port | SIGNOFF PASS | SIGNOFF PASS, 26 checks | signoff-port-02, tree of `faa8445` |
| rmg_top placed setup slack at SS, ideal clocks | no worse than -44 ps | -9.6 ps core, +134.0 ps link | top-13 |
| utilization after placement | 58% port, 52% top | 58.5% port, 52.2% top | port-07, own check on top-13 |
| channels between partitions | at most 12 um | 9.9 to 10.4 um | own check on top-13 |
| top clk_core insertion at SS, partitions included | at most 600 ps | 545.8 to 798.3 ps over 33,449 sinks (miss; top registers' mean 677.0 ps) | own check on top-13, extracted |
| skew at partition port registers | at most 100 ps | 154.2 to 203.5 ps (miss at all eight) | own check on top-13, extracted |
| skew schedule at SS | every scheduled latency within 25 ps | SRAMs -131.2 to -72.0 ps against -100 (miss by 6.2 ps); tag allocator and retire pointer within | own check on top-13, extracted |
| flat timing across the hierarchy, both modes | setup and hold not negative | func SS setup -239.7 ps (1,037 endpoints), TT -60.3 ps on one; hold -9.8 ps SS, -12.9 ps TT, -19.5 ps FF (200 endpoints), the same in shift mode; the link clocks pass | own check on top-13 with the flat SDC, sign-off's extracted parasitics |
| hold buffers, SLVT share over the hierarchy | under 10%, at most 32% | 3.06%, 6.81% (top alone 4.41%, 8.30%) | own check on top-13 |
| rmg_top after the tree and repair, SS | setup not negative | -273.2 ps (295 endpoints), hold met | top-13 |
| rmg_top global route | no overflow | no overflow; setup -387.0 ps, hold -16.8 ps at SS and -28.2 ps at FF on its parasitics | top-13 |
| rmg_top detailed route | no violation | 23 after nine passes (2.25 hours on 12 threads), all in the window table | top-13 |
| rmg_top routed and extracted, worst mode and corner | setup and hold not negative | setup -239.8 ps (output -190.5 ps), hold -17.0 ps at SS and -24.5 ps at FF (181 endpoints) | signoff-top-04 |
| rmg_top static IR drop | at most 2% | VDD 1.62%, VSS 1.98% (pass) | signoff-top-04 |
| rmg_top clocks at SS, routed | 600 ps insertion; port-register skew within the limits' 44.4 ps; clock-pin slew 60 ps at TT | 545.8 to 798.3 ps; skew 105.2 ps (124 of 2,485 registers over); slew 141.4 ps on 13 pins | own check on top-13, signoff-top-04 |
| own scan shift and reset simulation of the whole hierarchy | every chain shifts, no control output unknown | 52 of 52 chains, 23 of 23 outputs (final netlist) | own checks on top-13 |
| a buffer at every switching pin (own check, standing in for sign-off's port_buffers at the top) | every pin | 554 at the top, 1,384 inside a partition; one miss (scan_en) | own check on top-13 |
| sign-off, rmg_top | SIGNOFF PASS | 22 passed; ir and drc meet their limits (recorded as failed on stale pending rows, since removed); routing, lvs, slack, clocks and electrical open on the pending list | signoff-top-04 on the tree of `2d6ef81` |

## What is closed and what is open

Closed: the specification, the interface document and the design review table (doc/); both Murphi models and the
Python reference model; the whole RTL at full size, frozen at `09a6522`; the top-level testbench with its twelve
runs on eight link phases, coverage and mutants at both levels, all in CI; the constraints of both levels in both
modes; the flow through placement of both levels; the port's back end (scan stitching by clock branch, clock
trees, repair, routing, a timing ECO of SLVT swaps, GDS, hand-off views with one corner a session) and its whole
sign-off run (SIGNOFF PASS, signoff-port-02); the top's scan stitching, designed clk_core trunk to the partitions,
SRAM clocks on the register tree, scheduled late registers, repair after the tree, global route with no overflow,
a detailed route that ends after nine passes with its count written, the timing ECO of SLVT and RVT swaps, GDS
with the mirrored partitions in place, and whole sign-off runs (signoff-top-01 to signoff-top-04); the top's static
IR drop (VDD 1.62%, VSS 1.98% against 2%, signoff-top-04) on a grid whose bumps land on groups of M9 straps over a
fine M8 mesh; the own scan-shift and reset simulations of the whole hierarchy (52 chains, 23 control outputs, in
minutes); bump positions as the power analysis's sources.

Open, each listed in signoff/pending or named here:
- The top's detailed route (top-13) ends after nine passes with 23 violations, all in the window table (x 29 to 63
  um, y 109 to 127 um, most near (62, 123) um); sign-off reads 19 rule markers and 3 shorts there, and LVS 4 shorts.
  Top-12, with the same lattice slots for the clock gates but an older grid and tree, had 6 after six passes.
- Setup at the top, routed and extracted (signoff-top-04): -239.8 ps at SS over 1,011 endpoints, from the AR
  queue's read pointer to the clock-gate enables of the read queues in all eight banks, where a gate's clock leaves
  the tree about 200 ps before the launching register's; output setup -190.5 ps at scan_out[3], whose chain ends at
  the east end of the die. Top-12 read -86.0 ps: the balanced trunk took away the 67 ps by which its partitions'
  clocks came late, which its paths into the partitions had used. Repair on the global route's parasitics could not
  run, since the incremental route after it stops with an edge usage underflow.
- Hold at the top: -17.0 ps at SS and -24.5 ps at FF over 181 endpoints (signoff-top-04), down from -84.6 ps over
  1,213 (signoff-top-03) with the repeated trunk, the hold margin at the partitions' pins and the ECO's RVT swaps.
  No post-route hold buffering yet: a scratch trial on a routed copy of the top stopped in the router with DRT-1231
  on a neighbouring register's pin.
- Clocks: the register tree reaches 545.8 to 798.3 ps against 600 ps, the partitions' port registers spread 154 to
  204 ps, the SRAMs land -131 to -72 ps from the mean instead of -100 ps (own checks on top-13); sign-off's
  port-register skew is 105.2 ps against 44.4 ps and 13 clock pins reach 141.4 ps of slew at TT against 60 ps.
- Electrical: 145 slew pins at SS (worst 406.5 ps against 320 ps) after repair with a 25% slew margin on estimated
  wires, and one output at 25.47 fF against 23.04 fF. scan_en also drives one register's SE pin ahead of its port
  buffer (the own port-buffer check's miss).
- Sign-off's port_buffers item counts the 1,376 top pins that run straight into a partition, because it stops at
  the partition's pin; each meets the partition's own port buffer, whose run of the same item passes. It stands as
  a 'tool:' row, and the own check `make checks-port-buffers` (in `make checks`) stands in.
- A copy of the write buffer's row register for each bank would take the write data's long nets off the bank
  SRAMs (the bench passes 12 of 12 with it), but adds 1,057 flops and about 3,480 cells, over the sign-off size
  limit of 51,000 logic cells (50,494 now), so the RTL keeps one row register.
- The top is over three times its instance estimate of 17,000 (the specification says why); no function was cut.
- The link and core domains of the port meet along a north-south line rather than in bands from the PHY edge.
- Five mutant survivors change nothing that the interface forbids at the pins (two at the top, two at the port, one
  equivalent that the prover could not settle); `init_lost` has no test.

## Using it

The project needs the machine's EDA tools: `signoff` (the project's sign-off command), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and rumur, with the ASAP7 platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, sign-off function checks with coverage and mutants at both levels, the port through global placement, early sign-off of both levels and the floorplan target check |
| `make bench` | the twelve top-level bench runs with Verilator |
| `make model` | both Murphi models (outside CI, about 2.5 minutes) |
| `make place` | both levels through placement (the port first, then its views, then the top) |
| `make signoff` | every level rebuilt to GDS, the sign-off command at each level, and the own checks (`make checks LEVEL=...`) |
| `make backend-rmg_port`, `make gds-rmg_top` | one level's back end from its placed database, a stage at a time (mk/backend.mk) |
| `signoff run signoff/rmg_port.toml` | the project's sign-off of one level |

The documents are in doc/: the specification, the interface, the design review table and the model findings. The
run table and the records of the runs that decided something are in runs/.
