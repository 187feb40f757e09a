# Smew-PRC

Smew-PRC is the portfolio-margin pre-trade risk checker of one 100GbE order-entry port. Each order names an account, an
instrument and a signed quantity. The block scales the instrument's 16-scenario loss row by the quantity, adds it to the
account's loss vector and the spread credit of the account's tier, takes the worst scenario and compares it with the
account's limit. An accepted order commits the new vector. It is one flat ASAP7 block, `smew_prc`, with sixteen scenario
lanes and ten SRAM macros, built for a 914 ps `core_clk` (1.09375 GHz) and a 10 ns register-port clock `cfg_clk`.

![smew_prc after placement](runs/layout.png)

The design is **not signed off**. The table gives each target with its latest measured figure and the run that made it.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| throughput, accounts over both banks | 2 cycles per order | 2.000 | bench workload, 41290bc |
| throughput, one account | 6 cycles per order | 6.000 | bench workload, 41290bc |
| order to decision | 12 cycles at most | 11 | bench workload, 41290bc |
| bench on RTL | 10 runs pass | 10 of 10 | `signoff run --only lock,design,bench`, 41290bc |
| setup at SS with OCV, core_clk 914 ps | slack >= 0 | see runs/index.rst | placed database only |
| hold at SS and FF | slack >= 0 | not yet measured | |
| static IR drop | 3% per rail | not yet measured | |
| SLVT share | 35% of cells at most | not yet measured | |
| file read port to lane adder | 50 um per net | not yet measured | |
| outline | 1.4:1, 54% starting utilization | see runs/index.rst | floorplan |
| DRC, LVS, antennas | clean | not yet run | |

## What is closed and what is open

Closed: the specification and interface documents, the design-review table, the reference model, the full-size RTL,
the self-checking testbench (all ten runs pass on the RTL) and the flow through placement on the designed floorplan.

Open: timing closure at placement, clock trees, routing, GDS and the whole sign-off run. Each open item of the sign-off
is listed in `signoff/pending` with its figure. runs/index.rst keeps every run with its figures.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; `smew_prc` is the top |
| views/ | our behavioural model of fakeram7_64x256, which the kit ships empty |
| model/ | the bit-exact reference model used by the bench, and the Murphi protocol models |
| tb/ | the self-checking testbench |
| doc/ | specification, interface, design review (reStructuredText) |
| flow/ | Yosys and OpenROAD scripts per stage, SDC per mode |
| scripts/ | own checks for what the sign-off command does not measure |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table, run records, layout picture and report excerpts |

## Tools

The flow needs the machine's installed tools: Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
Only a `signoff run` whose verdict is SIGNOFF PASS signs the design off.

## Use

```
make ci          # the test command: lock, design and bench checks, the flow through global placement, early checks
make place       # synthesis, floorplan, power grid and placement; each stage reruns only when its inputs change
make gds         # on through clock trees, routing and GDS
make signoff     # every stage from a clean checkout, then the whole sign-off run and the own checks
make model       # the Murphi protocol models (outside CI)
```

`build/` holds every result and can be a link to a cache folder. Threads are pinned by `THREADS` (8 by default), so a
run repeats exactly.
