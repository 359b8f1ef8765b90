# Iwerne-RMG

Iwerne-RMG is the remote memory gateway of one DSP cluster. Local AXI4 masters read and write eight peer
clusters and sockets through sixteen address windows. The top level, `rmg_top`, holds the AXI4 slave, the window
table, 32 semaphores, a posted-write buffer of two SRAMs per destination and a 64-entry read reorder buffer, all on
`clk_core` at 1.125 GHz. Each peer sits behind one of eight copies of the hardened link partition `rmg_port`, which
packs requests into 64-bit flits, tracks outstanding reads, checks CRC, runs credit flow control and crosses to its
own 1.0 GHz link clock. The design is built in ASAP7 at the slow corner (0.63 V, 100 C). The partition `rmg_port`
passes the sign-off command. The top is routed, streamed to GDS and run through the whole sign-off command
(signoff-top-02 on the tree of `d9838ea`: SIGNOFF OPEN, 22 checks pass and every miss stands on the pending list).
Its router left 158 violations, 156 of them in one spot of the window table, and its routing, DRC, LVS, timing,
clock, IR-drop and electrical misses keep the design as a whole from being signed off. The RTL is
frozen at commit `09a6522`.

![rmg_top routed, ports P0 to P3 south and P4 to P7 north, SRAMs in the centre band](runs/rmg_top_routed.png)

## Targets and measured results

Function figures come from the sign-off runs on the tree of commit `1d691b6` (bench) and the port's sign-off run
signoff-port-02 on the tree committed as `faa8445`; layout figures come from the runs named in runs/runs.csv, each with its commit, and the top's whole sign-off run signoff-top-02 on the tree of `d9838ea` (top-11; signoff-top-01 on `a539b12` before it).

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
| placed instances after repair, top and eight ports | | 256,501 (68,741 and 8 of 23,470) | own check on top-11, backend-03 |
| rmg_port routed and extracted, worst mode and corner | setup and hold not negative | setup +14.1 ps, hold +3.6 ps, 0 router violations | signoff-port-02 |
| rmg_port power on the workload, IR drop | drop at most 1.0% | 7.46 mW, 0.31% | signoff-port-02 |
| port clock trees at SS | link 350 ps insertion, 80 ps skew | clk_core 160 to 195 ps; clk_lnk 219 to 294 ps, skew 74.9 ps | backend-03 |
| hold buffers, SLVT share (port) | under 10%, at most 32% | 2.65%, 6.25% | backend-03 |
| sign-off, rmg_port | SIGNOFF PASS | SIGNOFF PASS, 26 checks | signoff-port-02, tree of `faa8445` |
| rmg_top placed setup slack at SS, ideal clocks | no worse than -44 ps | -18.3 ps core, +134.0 ps link | top-09 |
| utilization after placement | 58% port, 52% top | 58.5% port, 52.2% top | port-07, own check on top-11 |
| channels between partitions | at most 12 um | 9.9 to 10.4 um | own check on top-11 |
| top clk_core insertion at SS, partitions included | at most 600 ps | 599.4 to 819.4 ps over 33,441 sinks (miss; top registers' mean 707.6 ps) | own check on top-11, extracted |
| skew at partition port registers | at most 100 ps | 63.1 to 169.0 ps (miss at six of eight) | own check on top-11, extracted |
| skew schedule at SS | every scheduled latency within 25 ps | SRAMs -108.1 to +2.3 ps against -100 (miss); tag allocator and retire pointer within | own check on top-11, extracted |
| flat timing across the hierarchy, both modes | setup and hold not negative | func SS setup -147.7 ps (549 endpoints), TT setup met; hold -38.9 ps SS, -57.2 ps TT, -80.7 ps FF (2,898 endpoints), the same in shift mode; links pass but for 6 endpoints of three ports at FF (-0.8 to -9.3 ps) | own check on top-11 with the flat SDC, sign-off's extracted parasitics |
| hold buffers, SLVT share over the hierarchy | under 10%, at most 32% | 2.88%, 6.61% | own check on top-11 |
| rmg_top after the tree and repair, SS | setup not negative | -171.9 ps (32 endpoints, partition resets), hold met | top-11 |
| rmg_top global route | no overflow | no overflow; setup -239.3 ps, hold -13.1 ps at SS and -18.6 ps at FF on its parasitics | top-11 |
| rmg_top detailed route | no violation | 158 after six passes (1.7 hours on 12 threads), 156 of them in the window table's clock-gate spot | top-11 |
| rmg_top routed and extracted, worst mode and corner | setup and hold not negative | setup -108.0 ps (output -97.9 ps), hold -56.9 ps at SS and -81.8 ps at FF | signoff-top-02 |
| rmg_top static IR drop | at most 2% | VDD 3.79%, VSS 5.95% (at bank SRAMs) | signoff-top-02 |
| rmg_top clocks at SS, routed | 600 ps insertion; port-register skew within the limits' 44.4 ps | 551.2 to 805.2 ps (own report); skew 59.0 ps (5 of 2,485 registers over) | top-11, signoff-top-02 |
| own scan shift and reset simulation of the whole hierarchy | every chain shifts, no control output unknown | 52 of 52 chains, 23 of 23 outputs (final netlist) | own checks on top-11 |
| sign-off, rmg_top | SIGNOFF PASS | SIGNOFF OPEN: 22 passed; routing, ir, drc, lvs, slack, clocks and electrical open on the pending list | signoff-top-02 on the tree of `d9838ea` |

## What is closed and what is open

Closed: the specification, the interface document and the design review table (doc/); both Murphi models and the
Python reference model; the whole RTL at full size, frozen at `09a6522`; the top-level testbench with its twelve
runs on eight link phases, coverage and mutants at both levels, all in CI; the constraints of both levels in both
modes; the flow through placement of both levels; the port's back end (scan stitching by clock branch, clock
trees, repair, routing, a timing ECO of SLVT swaps, GDS, hand-off views with one corner a session) and its whole
sign-off run (SIGNOFF PASS, signoff-port-02); the top's scan stitching, designed clk_core trunk to the partitions,
SRAM clocks on the register tree, scheduled late registers, repair after the tree, global route with no overflow,
a detailed route that ends after six passes with its count written, the timing ECO, GDS with the mirrored
partitions in place, and whole sign-off runs (signoff-top-01, signoff-top-02); the own scan-shift and reset simulations of the whole hierarchy (52 chains, 23 control outputs, in minutes);
bump positions as the power analysis's sources.

Open, each listed in signoff/pending or named here:
- The top's detailed route (top-11) ends after six passes with 158 violations, 156 of them where the window
  table's 48 clock gates, their branch roots and leaf buffers stand at about 75% cell density: the tree builder puts
  each gate at its registers' centroid, and the 48 fields' registers interleave. Sign-off's routing (100 markers, 29
  shorts), drc (2 rules) and lvs (12 shorts) misses all lie there. The committed tree script now gives each gate
  and its root a lattice slot of its own after the tree (tried to global route on a scratch copy: 16 of the 48
  gates left in the spot, no overflow). Top-12, built on that tree (commit `75aa4db`), routed with 6 violations
  after six passes, against 158; it has not yet been through the ECO, the GDS or sign-off (runs/top_backend.rst).
- Static IR drop at the top reads 3.79% on VDD and 5.95% on VSS against 2%, worst at the bank SRAMs, after denser
  M5 straps over the SRAMs (from 4.74% and 6.40%).
- No hold ECO after routing yet: a scratch trial on a routed copy of the top repaired FF hold from -61.4 to -22.3 ps
  with 4,057 buffers, then stopped in the router with DRT-1231 on a neighbouring register's pin.
- Top timing misses, routed and extracted (signoff-top-02): setup -108.0 ps at SS on the error-ready register to
  the partitions' core resets and on read-queue clock-gate enables; output setup -97.9 ps at scan_out[3]; hold
  -56.9 ps at SS and -81.8 ps at FF over 1,382 endpoints, the worst into the partitions' pins (scan inputs and
  request data, whose views ask for hold that the top's tree does not give after routing). Repair on the global
  route's parasitics could not run, since the incremental route after it stops with an edge usage underflow.
- The top's register tree reaches a mean of 708 ps against 600 ps; the partitions' port registers spread 63 to
  169 ps; the SRAMs land -108 to +2 ps from the mean instead of -100 ps (own checks on top-11).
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
