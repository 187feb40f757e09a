# Smew-PRC

Smew-PRC is the portfolio-margin pre-trade risk checker of one 100GbE order-entry port. Each order names an account, an
instrument and a signed quantity. The block scales the instrument's 16-scenario loss row by the quantity, adds it to the
account's loss vector and the spread credit of the account's tier, takes the worst scenario and compares it with the
account's limit. An accepted order commits the new vector. It is one flat ASAP7 block, `smew_prc`, with sixteen scenario
lanes, an eight-entry in-flight account file and ten SRAM macros, built for a 914 ps `core_clk` (1.09375 GHz) and a
10 ns register-port clock `cfg_clk`.

![smew_prc after routing, run r04](runs/r04_routed.png)

The design is **not signed off**. `make signoff` was run from a clean checkout (run r04). Every group of the sign-off
passes except one fault entry, which waits on the one own check that still fails: a forwarding net of lane 10 is
82.5 um long against a limit of 50 um. The core_clk skew also misses our own target (78.2 ps against 50 ps). All three
stand in `signoff/pending`. The table gives each target with its measured figure and the run and commit that made it.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| `make signoff` from a clean checkout | SIGNOFF PASS | SIGNOFF OPEN: 29 groups pass, `faults` open on one entry, 4 not applicable. The own forwarding-net check fails, so `make signoff` exits 1 | r04, a6ccb38 |
| throughput, accounts over both banks | 2 cycles per order | 2.000 | bench workload, r04 |
| throughput, one account | 6 cycles per order | 6.000 | bench workload, r04 |
| order to decision | 12 cycles at most | 11 | bench workload, r04 |
| CI (`bash .ci/run`) | pass | 4 of 4 steps in 19 minutes, in a fresh clone | 9d2b91e |
| bench, coverage, mutants | pass | pass: 14 of 14 bench items, 99.2% lines, 99.1% branches, mutants 90% (control 95%) | r04 sign-off run, 1599cce |
| setup at SS with 5% OCV, 914 ps | slack >= 0 | +10.2 ps (func); shift mode +5.2 ns | r04 sign-off run, 1599cce |
| hold at SS, TT and FF | slack >= 0 | +5.6 ps at FF, +13.2 ps at TT, +19.1 ps at SS | r04 sign-off run, 1599cce |
| slew, capacitance | within limits | worst slew 0.270 ns (limit 0.32), worst load 11.1 fF (limit 23.04) | r04 sign-off run, 1599cce |
| equivalence, RTL match, structure, crossings, size | pass | pass | r04 sign-off run, 1599cce |
| gate simulation, synthesized and final netlists | pass | pass, 10 tests each | r04 sign-off run, 1599cce |
| LVS, routing | pass | pass, 0 router violations | r04 sign-off run, 1599cce |
| DRC | no marker | 0 judged markers (87 of 432 windows) | r04 sign-off run, 1599cce |
| static IR drop | 3% per rail | 0.85% VDD, 0.91% VSS | r04 sign-off run, 1599cce |
| power, workload at TT | reported | 59.5 mW, of it macros 39.3 mW and clock 8.9 mW | r04 sign-off run, 1599cce |
| clock tree | port skew 5% of the period | port registers within 23.8 ps of the mean at SS | r04 sign-off run, 1599cce |
| clock skew at SS, all registers | 50 ps (Clock tree section of the specification) | **78.2 ps** for core_clk, insertion 383 to 462 ps | `make checks`, r04 |
| global-route overflow | none | 0 on every layer | r04 |
| outline | 1.4:1, 54% starting utilization | 233.280 x 166.320 um core (1.403:1), 54.1% | `make checks`, r04 |
| SLVT share | 35% of cells at most | 9.86% | `make checks`, r04 |
| file read port to lane adder | 50 um per net | **82.5 um** routed, lane 10 (the other lanes 45 um at most) | `make checks`, r04 |
| scan shift, 16 chains | every chain shifts | pass, 9,746 flops | `make checks`, r04 |
| four-state reset check | no control output unknown | pass: 536 samples of ord_ready, dec_valid and cfg_ack after the resets, none unknown | `make checks`, r04 |

## What is closed and what is open

Closed:

- the specification, interface and design-review documents, and the Murphi models of the register-port handshake and
  the file pipeline (`make model` passes, and each of four broken copies fails on its named check);
- the reference model, the full-size RTL and the self-checking testbench, with coverage and mutants in CI;
- the flow to GDS from a clean checkout, with placement, clock trees, global and detailed routing, an eco stage on
  the routed block's extracted parasitics and a threshold-swap stage that keeps every wire (run r04);
- timing at every corner in both modes, slew and load, DRC, LVS, IR drop, power, gate simulation and the clock checks
  of the sign-off command;
- the own checks for utilization and outline, Vt mix, clock skew and insertion delay, scan shift and the four-state
  reset, each with a fault entry that makes it fail (the clock script fails on a missing tree or an unclocked flop or
  macro, not on skew).

Open (the first three stand in `signoff/pending`, the last two are listed here only):

- the forwarding net of lane 10 (82.5 um). One read-multiplexer bit and its repair buffer are placed at the north
  edge, 73 um from the lane's adder. A placement region or group per lane has not yet been tried;
- the fault entry for the forwarding-net check, which can't turn a pass into a fail while the check fails;
- core_clk skew of 78.2 ps at SS against our target of 50 ps. The port registers, which the sign-off command judges,
  are within 23.8 ps of their mean, and setup and hold are met with this skew. The own clock script prints skew and
  does not judge it;
- survivors of the mutant check that the bars allow: the risk and credit output-register loads and extra risk reads in
  idle cycles (no port sees them);
- the RTL's overflow assertion in the decision queue fires at time 0 when a simulation starts with every flop at 1.

Setup has 10.2 ps left after the threshold swaps. A change that routes the block again can move paths by 19 ps or more
(r04), so the vt stage must always run after it.

## RTL freeze

The RTL was frozen at commit e59d738. The outline that 54% starting utilization and 1.4:1 give at that netlist (8,887
um2 of standard cells beside 12,090 um2 of macros) is a core of 233.280 x 166.320 um (38,799 um2) in a die of 237.600 x
170.640 um (40,544 um2), fixed in the Makefile. After freeze an RTL change needs a reason from a report, a review or a
failing test. Two have been made: f3a7926 decodes the register word select at take, for the worst setup paths of r03,
and 8adf9ce shortens the order and decision-ready input paths in the issue check, for the worst paths of a global
route of f3a7926.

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
| tests/faults/ | damage that the sign-off run's fault check plants in a copy, one for each own check |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table, run records, layout pictures, the sign-off record (`signoff.csv`) |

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
make gds         # on through clock trees, routing, the eco and vt stages, and GDS
make views       # hand-off views: GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC per mode
make signoff     # every stage, the views, the whole sign-off run and the own checks
make model       # the Murphi protocol models (outside CI)
```

`build/` holds every result and can be a link to a cache folder. Threads are pinned by `THREADS` (8 by default), so a
run repeats exactly.
