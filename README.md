# Iwerne-RMG

Iwerne-RMG is the remote memory gateway of one DSP cluster. Local AXI4 masters read and write eight peer
clusters and sockets through sixteen address windows. The top level, `rmg_top`, holds the AXI4 slave, the window
table, 32 semaphores, a posted-write buffer of two SRAMs per destination and a 64-entry read reorder buffer, all on
`clk_core` at 1.125 GHz. Each peer sits behind one of eight copies of the hardened link partition `rmg_port`, which
packs requests into 64-bit flits, tracks outstanding reads, checks CRC, runs credit flow control and crosses to its
own 1.0 GHz link clock. The design is built in ASAP7 at the slow corner (0.63 V, 100 C). The partition `rmg_port`
passes the sign-off command; the top is placed but not yet routed, so the design as a whole is not signed off.

![rmg_top placed, ports P0 to P3 south and P4 to P7 north, SRAMs in the centre band](runs/rmg_top_place.png)

## Targets and measured results

Function figures come from the sign-off runs on the tree of commit `09a6522`, layout figures from the runs named
in runs/runs.csv; each run record in runs/ says which tree it ran on.

| target | specification | measured | run |
|---|---|---|---|
| write beats per kcycle | at least 1000 | 1000 | bench `test=workload` under sign-off |
| read beats per kcycle | at least 1000 | 1000 | same |
| link flits per kcycle, lowest port | at least 1000 | 1000 | same |
| bench runs | 12 of 12 pass, under 40 s | 12 of 12, 12 s of CPU | sign-off bench at both levels |
| line and branch coverage | 90% and 90% | top 99.4% and 98.2% (476a914), port 99.3% and 98.7% | sign-off coverage, signoff-port-01 |
| mutants caught, all and control | 26 of 30 and 14 of 20 | top 28 and 16, port 29 and 19 | sign-off mutants in CI and signoff-port-01 |
| rmg_port cells at synthesis | nearest 20,000, TRACKER_DEPTH 8 to 24 | 20,314 at TRACKER_DEPTH 10 | port-07 |
| rmg_top cells at synthesis | estimate 17,000; sign-off size limit 51,000 | 54,472 (sign-off size check passes) | top-03 |
| instances at synthesis, top and eight ports | about 177,000 | about 217,000 | port-07, top-03 |
| rmg_port placed setup slack at SS, ideal clocks | no worse than -44 ps core, -50 ps link | +89.9 ps core, +190.4 ps link | port-07 |
| rmg_top placed setup slack at SS, ideal clocks | no worse than -44 ps | -31.9 ps core, +484.9 ps link | top-03 |
| utilization after placement | 58% port, 52% top | 58.5% port, 52.1% top | port-07, top-03 |
| channels between partitions | at most 12 um | 9.9 to 10.4 um | top-03 |
| rmg_port routed and extracted, worst mode and corner | setup and hold not negative | setup +33.1 ps, hold +4.2 ps, 0 router violations | signoff-port-01 |
| rmg_port power on the workload | | 7.42 mW | signoff-port-01 |
| port clock trees at SS | link 350 ps insertion, 80 ps skew | clk_core 165 to 196 ps; clk_lnk 217 to 315 ps, skew 97.6 ps (miss) | backend-02 |
| hold buffers, SLVT share (port) | under 10%, at most 32% | 2.48%, 8.33% | backend-02 |
| sign-off, rmg_port | SIGNOFF PASS | SIGNOFF PASS, 26 checks | signoff-port-01, commit 09a6522 |
| sign-off, rmg_top | SIGNOFF PASS | not run: the top stops at placement | |

## What is closed and what is open

Closed: the specification, the interface document and the design review table (doc/); both Murphi models and the
Python reference model; the whole RTL at full size; the top-level testbench with its twelve runs and mutants at both
levels; the constraints of both levels in both modes; the flow through placement of both levels on the designed
floorplan; the port's scan stitching, clock trees, repair, detailed routing, GDS and hand-off views, and its whole
sign-off run (SIGNOFF PASS, signoff-port-01).

Open, each listed in signoff/pending or named here:
- The top's clock tree, routing and GDS, and so every layout and timing check of the top.
- The port's link tree misses the specification's 80 ps of skew (97.6 ps at SS); our own clock check fails on it,
  while the sign-off command's clocks check passes.
- The top is over three times its instance estimate of 17,000 (doc/specification.rst says why); no function was cut.
- The link and core domains of the port meet along a north-south line rather than in bands from the PHY edge.
- Mutant survivors without a test: a SYNC number wrap after 64 SYNCs on one link, two completions on one port within
  the crossing time, and an INIT sent before the transmit FIFO drains with an instant remote.
- The bench drives two link clock phases, not eight, to stay under 40 s.

## Using it

The project needs the machine's EDA tools: `signoff` (the project's sign-off command), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and rumur, with the ASAP7 platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, sign-off function checks with mutants at both levels, the port through global placement, early sign-off of both levels and the floorplan target check |
| `make bench` | the twelve top-level bench runs with Verilator |
| `make model` | both Murphi models (outside CI, about 2.5 minutes) |
| `make place` | both levels through placement (the port first, then its views, then the top) |
| `make signoff` | every level rebuilt as far as the flow goes, the sign-off command at each level, and the own checks |
| `signoff run signoff/rmg_port.toml` | the project's sign-off of one level |

The documents are in doc/: the specification, the interface, the design review table and the model findings. The
run table and the records of the runs that decided something are in runs/.
