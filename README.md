# Iwerne-RMG

Iwerne-RMG is the remote memory gateway of one DSP cluster. Local AXI4 masters read and write eight peer
clusters and sockets through sixteen address windows. The top level, `rmg_top`, holds the AXI4 slave, the window
table, 32 semaphores, a posted-write buffer of two SRAMs per destination and a 64-entry read reorder buffer, all on
`clk_core` at 1.125 GHz. Each peer sits behind one of eight copies of the hardened link partition `rmg_port`, which
packs requests into 64-bit flits, tracks outstanding reads, checks CRC, runs credit flow control and crosses to its
own 1.0 GHz link clock. The design is built in ASAP7 at the slow corner (0.63 V, 100 C).

Status: {PORT_STATUS} The routed top is still top-14, whose whole sign-off run ends SIGNOFF OPEN
(signoff-top-06: 26 checks pass, among them routing, DRC, LVS and IR drop; setup misses by 84.3 ps, hold by 34.8 ps
at FF, and its clock tree misses insertion and port-register skew). The top's clock distribution has since been
redesigned and judged at the tree stage on top-14's placement (runs/top_clock.rst, tree-14): insertion 397.0 to
601.8 ps at SS against top-14's 490.7 to 774.7, and 2,928 hold buffers after repair against 8,534. It still misses
the 600 ps limit by the width of global routing's extra delay, so it was not routed. The design as a whole is not
signed off. The RTL is frozen at commit `2782731` (the SYNC_ACK fix below; see the specification, section RTL
freeze).

![rmg_top routed, ports P0 to P3 south and P4 to P7 north, SRAMs in the centre band](runs/rmg_top_routed.png)

## Targets and measured results

Function figures come from the whole sign-off runs signoff-top-06 and signoff-port-04, both on the tree of commit
`08ef091` (`make bench` there too); layout figures come from the runs named in runs/runs.csv, each with its commit:
top-14 was built on the trees of `27822bf` (to the clock tree) and `93f9759` (repair onward), and its own checks
and sign-off runs read it from a clean clone of `08ef091`, which changes only the bench. Earlier runs (top-13 and
signoff-top-04 on `2d6ef81`, and before) are in runs/top_backend.rst.

| target | specification | measured | run |
|---|---|---|---|
| write beats per kcycle | at least 1000 | 1000 | bench `test=workload` under sign-off |
| read beats per kcycle | at least 1000 | 1000 | same |
| link flits per kcycle, lowest port | at least 1000 | 1000 | same |
| bench runs | 12 of 12 pass, under 40 s | 12 of 12, 27.3 s of CPU | `make bench` on `08ef091`, signoff-top-06 |
| line and branch coverage | 90% and 90% | top 99.6% and 98.5%, port 99.6% and 99.1% | signoff-top-06, signoff-port-04 |
| mutants caught, all and control | 26 of 30 and 14 of 20 | top 28 and 18, port 29 and 19 | signoff-top-06, signoff-port-04 |
| rmg_port cells at synthesis | nearest 20,000, TRACKER_DEPTH 8 to 24 | 20,248 at TRACKER_DEPTH 10 | backend-03 |
| rmg_top cells at synthesis | estimate 17,000; sign-off size limit 51,000 | 54,468; 50,525 without buffers and ties (sign-off size check passes) | top-14, signoff-top-06 |
| instances at synthesis, top and eight ports | about 177,000 | about 216,000 | backend-03, top-03 |
| placed instances after repair, top and eight ports | | 261,445 (73,685 and 8 of 23,470) | own check on top-14, backend-03 |
| rmg_port routed and extracted, worst mode and corner | setup and hold not negative | setup +14.1 ps, hold +3.6 ps, 0 router violations | signoff-port-04 |
| rmg_port power on the workload, IR drop | drop at most 1.0% | 7.46 mW, 0.31% | signoff-port-02 (power 7.46 mW again in signoff-port-04) |
| port clock trees at SS | link 350 ps insertion, 80 ps skew | clk_core 160 to 195 ps; clk_lnk 219 to 294 ps, skew 74.9 ps | backend-03 |
| hold buffers, SLVT share (port) | under 10%, at most 32% | 2.65%, 6.25% | backend-03 |
| sign-off, rmg_port | SIGNOFF PASS | SIGNOFF PASS, 27 checks | signoff-port-04, tree of `08ef091` |
| rmg_top placed setup slack at SS, ideal clocks | no worse than -44 ps | -8.6 ps core, +134.0 ps link | top-14 |
| utilization after placement | 58% port, 52% top | 58.5% port, 52.2% top | port-07, own check on top-14 |
| channels between partitions | at most 12 um | 9.9 to 10.4 um | own check on top-14 |
| top clk_core insertion at SS, partitions included | at most 600 ps | 533.1 to 759.2 ps over 33,449 sinks (miss; top registers' mean 654.4 ps) | own check on top-14, extracted |
| skew at partition port registers | at most 100 ps | 162.7 to 194.9 ps (miss at all eight) | own check on top-14, extracted |
| skew schedule at SS | every scheduled latency within 25 ps | SRAMs -121.4 to -73.4 ps against -100 (miss by 1.6 ps); tag allocator and retire pointer within 4.7 ps | own check on top-14, extracted |
| flat timing across the hierarchy, both modes | setup and hold not negative | func SS setup -84.3 ps (950 endpoints), TT met; hold -28.8 ps SS, -16.7 ps TT, -33.7 ps FF (158 endpoints), the same in shift mode; link clocks: one FF hold endpoint in each of three partitions, worst -9.2 ps | own check on top-14 with the flat SDC, sign-off's extracted parasitics |
| hold buffers, SLVT share over the hierarchy | under 10%, at most 32% | 3.59%, 6.59% (top alone 6.58%, 7.44%) | own check on top-14 |
| rmg_top after the tree and repair, SS | setup not negative | -56.4 ps (233 endpoints), hold met | top-14 |
| rmg_top global route | no overflow | no overflow; setup -227.4 ps, hold -19.4 ps at SS and -29.5 ps at FF on its parasitics | top-14 |
| rmg_top detailed route | no violation | 0 after nine passes (about 2 hours on 12 threads); sign-off routing, DRC and LVS pass | top-14, signoff-top-06 |
| rmg_top routed and extracted, worst mode and corner | setup and hold not negative | setup -84.3 ps (811 endpoints), hold -26.4 ps at SS and -34.8 ps at FF (170 endpoints) | signoff-top-06 |
| rmg_top static IR drop | at most 2% | VDD 1.62%, VSS 1.95% (pass) | signoff-top-06 |
| rmg_top clocks at SS, routed | 600 ps insertion; port-register skew within the limits' 44.4 ps; clock-pin slew 60 ps at TT | 533.1 to 759.2 ps; skew 68.1 ps (527 of 2,480 registers over); slew 68.6 ps on 10 pins | own check on top-14, signoff-top-06 |
| own scan shift and reset simulation of the whole hierarchy | every chain shifts, no control output unknown | 52 of 52 chains, 23 of 23 outputs (final netlist) | own checks on top-14 |
| a buffer at every switching pin (own check, standing in for sign-off's port_buffers at the top) | every pin | 539 at the top, 1,400 inside a partition; no miss | own check on top-14 |
| sign-off, rmg_top | SIGNOFF PASS | SIGNOFF OPEN: 26 passed; slack, clocks and electrical open on the pending list | signoff-top-06 on the tree of `08ef091` |

## What is closed and what is open

Closed: the specification, the interface document and the design review table (doc/); both Murphi models and the
Python reference model; the whole RTL at full size, frozen at `d2ef3f0`; the top-level testbench with its twelve
runs on eight link phases, coverage and mutants at both levels, all in CI; the constraints of both levels in both
modes; the flow through placement of both levels; the port's back end (scan stitching by clock branch, clock
trees, repair, routing, a timing ECO of SLVT swaps, GDS, hand-off views with one corner a session) and its whole
sign-off run (SIGNOFF PASS, signoff-port-04); the top's scan stitching in bands that start and end at its west-edge ports, designed clk_core trunk to the partitions,
SRAM clocks on the register tree, scheduled late registers, repair after the tree, global route with no overflow,
a detailed route with no violation after nine passes, the timing ECO of SLVT and RVT swaps, GDS with the mirrored
partitions in place, and whole sign-off runs (signoff-top-01 to signoff-top-06); the top's routing, DRC and LVS
(signoff-top-06); the top's static IR drop (VDD 1.62%, VSS 1.95% against 2%, signoff-top-06) on a grid whose bumps
land on groups of M9 straps over a fine M8 mesh; the steps of `make signoff` run in order from a clean clone (runs/top_backend.rst, section Top-14), whose last top
run ends SIGNOFF OPEN; the own scan-shift and reset simulations of the whole hierarchy (52 chains, 23 control outputs, in
minutes); bump positions as the power analysis's sources.

Open, each listed in signoff/pending or named here:
- Setup at the top, routed and extracted (signoff-top-06): -84.3 ps at SS over 811 endpoints, from the write
  buffer's one row register to the sixteen bank SRAMs, whose clock pins lead the registers by the schedule's
  100 ps, the commit queue and the read queues' words. No output or shift-mode path misses. Repair on the global
  route's parasitics could not run, since the incremental route after it stops with an edge usage underflow.
- Hold at the top: -26.4 ps at SS and -34.8 ps at FF over 170 endpoints (signoff-top-06), on the AXI and scan
  inputs into lookup_address, whose registers the tree clocks late. No post-route hold buffering yet: a scratch
  trial on a routed copy of the top stopped in the router with DRT-1231 on a neighbouring register's pin. Flat
  timing also finds one link-clock hold endpoint at FF in each of three partitions (worst -9.2 ps; the port alone
  meets hold by 3.6 ps), whose path was not read.
- Clocks: the register tree reaches 533.1 to 759.2 ps against 600 ps, the partitions' port registers spread 163 to
  195 ps, the SRAMs land -121 to -73 ps from the mean instead of -100 ps (own checks on top-14); sign-off's
  port-register skew is 68.1 ps against 44.4 ps and 10 clock pins reach 68.6 ps of slew at TT against 60 ps. The
  tree builder puts the 273 clock gates on a tree of their own and pads the ungated registers with about eight
  delay buffers each to meet them, and the root wire from the southwest pin takes six repeaters (runs/top_backend.rst,
  Top-14).
- Electrical: 55 slew pins at SS (worst 442.8 ps against 320 ps) after repair with a 25% slew margin on estimated
  wires.
- Sign-off's port_buffers item counts the 1,392 top pins that run straight into a partition, because it stops at
  the partition's pin; each meets the partition's own port buffer, whose run of the same item passes. It stands as
  a 'tool:' row (tried again under sign-off 1.6d on top-13 and in signoff-top-06, with the same count), and the own
  check `make checks-port-buffers` (in `make checks`) stands in; it passes on top-14.
- A copy of the write buffer's row register for each bank would take the write data's long nets off the bank
  SRAMs (the bench passes 12 of 12 with it), but adds 1,057 flops and about 3,480 cells, over the sign-off size
  limit of 51,000 logic cells (50,525 now), so the RTL keeps one row register.
- The top is over three times its instance estimate of 17,000 (the specification says why); no function was cut.
- The link and core domains of the port meet along a north-south line rather than in bands from the PHY edge.
- Mutant survivors: signoff-top-04 listed three, all in the port's RTL, and none changes what the interface fixes
  at the pins. A row kind of 3 in the transmit packer is never driven (the interface calls it unused); link_up stuck
  at 1 in the transmit FIFO's go term differs for one link cycle after a link down, which the interface does not
  fix; an inverted sync_request toggles only while sync_done is low on both sides. Each was built by hand in all
  eight ports and the twelve runs pass on it. The port's own run (signoff-port-04) lists two more, both in the
  tracker's timeout clock: the age no longer stops at all ones, which no read reaches before it times out,
  and the prescaler's reset value 8 in place of 0, which moves every timeout by less than its 16-cycle step. The
  link control's init_lost now has a test (link_down). signoff-top-06, whose mutant draw changed with the RTL,
  lists the same three and one more, alloc_valid stuck at 1 where the tracker reloads its head entry: it differs
  only when the order queue is empty, and the tracker's own pop of the head entry needs head_valid (the tracker was
  read; the head entry's users outside it were not, and nothing was proved).
- Found by reading the transmit link, not simulated: a SYNC_ACK that matches in the same cycle as a SYNC retry
  would leave the retried SYNC outstanding with no request from the core; no run has reached that cycle.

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
