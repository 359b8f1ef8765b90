# Iwerne-RMG

Iwerne-RMG is the remote memory gateway of one DSP cluster. Local AXI4 masters read and write eight peer
clusters and sockets through sixteen address windows. The top level, `rmg_top`, holds the AXI4 slave, the window
table, 32 semaphores, a posted-write buffer of two SRAMs per destination and a 64-entry read reorder buffer, all on
`clk_core` at 1.125 GHz. Each peer sits behind one of eight copies of the hardened link partition `rmg_port`, which
packs requests into 64-bit flits, tracks outstanding reads, checks CRC, runs credit flow control and crosses to its
own 1.0 GHz link clock. The design is built in ASAP7 at the slow corner (0.63 V, 100 C). It is not signed off.

![rmg_top placed, ports P0 to P3 south and P4 to P7 north, SRAMs in the centre band](runs/rmg_top_place.png)

## Targets and measured results

The RTL, bench and flow figures below were measured on the tree of commit `476a914` (function) and of the runs
named in runs/runs.csv (layout). Each run record in runs/ says which tree it ran on.

| target | specification | measured | run |
|---|---|---|---|
| write beats per kcycle | at least 1000 | 1000 | bench `test=workload` under sign-off |
| read beats per kcycle | at least 1000 | 1000 | same |
| link flits per kcycle, lowest port | at least 1000 | 1000 | same |
| bench runs | 12 of 12 pass, under 40 s | 12 of 12, 12 s of CPU | sign-off bench at both levels |
| line and branch coverage | 90% and 90% | top 99.4% and 98.2%, port 99.3% and 98.7% | sign-off coverage |
| mutants caught, all and control | 26 of 30 and 14 of 20 | top 27 and 16, port 29 and 19 | sign-off mutants |
| rmg_port cells at synthesis | nearest 20,000, TRACKER_DEPTH 8 to 24 | 20,314 at TRACKER_DEPTH 10 | port-07 |
| rmg_top cells at synthesis | estimate 17,000; sign-off size limit 51,000 | 54,472 (sign-off size check passes) | top-03 |
| instances at synthesis, top and eight ports | about 177,000 | about 217,000 | port-07, top-03 |
| rmg_port placed setup slack at SS, ideal clocks | no worse than -44 ps core, -50 ps link | +89.9 ps core, +190.4 ps link | port-07 |
| rmg_top placed setup slack at SS, ideal clocks | no worse than -44 ps | -31.9 ps core, +484.9 ps link | top-03 |
| utilization after placement | 58% port, 52% top | 58.5% port, 52.1% top | port-07, top-03 |
| channels between partitions | at most 12 um | 9.9 to 10.4 um | top-03 |
| rmg_port routed | no overflow, no DRC marker | routed with 0 router violations | backend-01 |
| port link clock tree | 350 ps insertion, 80 ps skew | 367 ps, 130 ps after global route (miss) | backend-01 |
| hold buffers, SLVT share (port) | under 10%, at most 32% | 2.48%, 8.33% | backend-01 |
| sign-off | SIGNOFF PASS at both levels | not signed off | |

## What is closed and what is open

Closed: the specification, the interface document and the design review table (doc/); both Murphi models and the
Python reference model; the whole RTL at full size; the top-level testbench with its twelve runs and mutants at both
levels; the constraints of both levels in both modes; the flow through placement of both levels on the designed
floorplan; the port's scan stitching, clock trees, repair and detailed routing.

Open, each listed in signoff/pending or named here:
- The top's clock tree, routing and GDS, and so every layout and timing check of the top.
- The port's link tree misses its 350 ps insertion and 80 ps skew, and its whole sign-off run is not finished.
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
