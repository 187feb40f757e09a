# Smew-PRC

Smew-PRC is the portfolio-margin pre-trade risk checker of one 100GbE order-entry port. Each order names an account, an
instrument and a signed quantity. The block scales the instrument's 16-scenario loss row by the quantity, adds it to the
account's loss vector and the spread credit of the account's tier, takes the worst scenario and compares it with the
account's limit. An accepted order commits the new vector. It is one flat ASAP7 block, `smew_prc`, with sixteen scenario
lanes, an eight-entry in-flight account file and ten SRAM macros, built for a 914 ps `core_clk` (1.09375 GHz) and a
10 ns register-port clock `cfg_clk`.

![smew_prc after placement, run r02](runs/layout.png)

The design is **not signed off**: the whole `signoff run` has not passed, and the misses stand in `signoff/pending`.
The table gives each target with its latest measured figure and the run and commit that made it.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| throughput, accounts over both banks | 2 cycles per order | 2.000 | bench workload, f3a7926 |
| throughput, one account | 6 cycles per order | 6.000 | bench workload, f3a7926 |
| order to decision | 12 cycles at most | 11 | bench workload, f3a7926 |
| CI (`bash .ci/run`) | pass | 4 of 4 steps in 19 minutes, in a fresh clone | 85ba4f2 |
| bench, coverage, mutants, goals | pass | pass: 10 of 10 runs, 99% lines and branches, both mutant bars | `signoff run --only lock,design,bench,coverage,mutants,goals`, 6a0b703 |
| setup at SS with 5% OCV, 914 ps | slack >= 0 | -125.8 ps extracted (-8.1 ps at global route) | sign-off slack on routed r03, RTL e59d738 |
| hold at SS and FF | slack >= 0 | -14.5 ps at FF, on 87 scan paths | sign-off slack on r03 |
| slew, capacitance, fanout | within limits | slew 1.27 ns on one tie net | sign-off electrical on r03 |
| equivalence, RTL match, structure, crossings, size | pass | pass | sign-off logic on r03 |
| LVS | pass | pass | sign-off decks on r03 |
| routing | no violation | opens and shorts pass; 2 M4 spacing markers at the risk array abutments | sign-off routing on r03 |
| global-route overflow | none | 0 on every layer | r03 |
| outline | 1.4:1, 54% starting utilization | 233.280 x 166.320 um core (1.403:1), 54.1% | r03 floorplan |
| SLVT share | 35% of cells at most | 4.45% | r02 placed database |
| file read port to lane adder | 50 um per net | 38.5 um, half-perimeter before routing | r02 placed database |
| static IR drop | 3% per rail (1% taken by the block) | could not run on r03 (split bus ports) | |
| DRC, power, gate simulation | pass | DRC did not finish; power and gate simulation could not run on r03 | |

## What is closed and what is open

Closed:

- the specification, interface and design-review documents, and the Murphi models of the register-port handshake and
  the file pipeline (`make model` passes, and each of four broken copies fails on its named check);
- the reference model, the full-size RTL and the self-checking testbench, with coverage and mutants in CI;
- the flow to GDS on the designed floorplan (run r03), with no global-route overflow, and the logic checks and LVS of
  sign-off passing on the routed block.

Open, each listed in `signoff/pending`:

- setup (-125.8 ps) and hold (-14.5 ps) after extraction, and the tie-net slew. The RTL fix for the worst setup group
  (f3a7926) and the tie repair (51e0975) are committed but not yet run through the flow; a hold ECO stage is not yet
  written;
- gate simulation, power and IR drop, which need a run from the corrected synthesis (befc2c9);
- DRC and the routing check on a routed database, the hand-off views, and `make signoff` from a clean checkout;
- the own checks on a routed database (Vt mix, forwarding nets, clock skew, scan shift);
- survivors of the mutant check that the bars allow: the risk and credit output-register loads and extra risk reads in
  idle cycles (no port sees them), the core's parity exit from done (needs a core reset inside a window that the bench
  does not reach at the specified clocks) and a bit of the write-back age (changes only the order of write-backs);
- the RTL's overflow assertion in the decision queue fires at time 0 when a simulation starts with every flop at 1.

![smew_prc after routing, run r03](runs/r03_routed.png)

## RTL freeze

The RTL was frozen at commit e59d738. The outline that 54% starting utilization and 1.4:1 give at that netlist (8,887
um2 of standard cells beside 12,090 um2 of macros) is a core of 233.280 x 166.320 um (38,799 um2) in a die of 237.600 x
170.640 um (40,544 um2), fixed in the Makefile. After freeze an RTL change needs a reason from a report, a review or a
failing test. One has been made: f3a7926 decodes the register word select at take, for the worst setup paths of r03.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; `smew_prc` is the top |
| views/ | our behavioural model of fakeram7_64x256, which the kit ships empty |
| model/ | the bit-exact reference model used by the bench, and the Murphi protocol models |
| tb/ | the self-checking testbench |
| doc/ | specification, interface, design review (reStructuredText) |
| flow/ | Yosys and OpenROAD scripts per stage, SDC per mode, the layout picture script |
| scripts/ | own checks for what the sign-off command does not measure |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table, run records, layout picture |

## Tools

The flow needs the machine's installed tools: Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog,
rumur (Debian package, for `make model`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only a `signoff run` whose verdict is SIGNOFF PASS signs the design
off.

## Use

```
make ci          # the test command: lock, design, bench, coverage and mutants; the flow through placement and its
                 # checks; signoff --early on the placed database; the floorplan check
make place       # synthesis, floorplan, power grid and placement; a stage reruns only when its inputs' content changes
make gds         # on through clock trees, routing and GDS
make views       # hand-off views: GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC per mode
make signoff     # every stage, the views, the whole sign-off run and the own checks
make model       # the Murphi protocol models (outside CI)
```

`build/` holds every result and can be a link to a cache folder. Threads are pinned by `THREADS` (8 by default), so a
run repeats exactly.
