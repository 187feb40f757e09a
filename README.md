# Smew-PRC

Smew-PRC is the portfolio-margin pre-trade risk checker of one 100GbE order-entry port. Each order names an account, an
instrument and a signed quantity. The block scales the instrument's 16-scenario loss row by the quantity, adds it to the
account's loss vector and the spread credit of the account's tier, takes the worst scenario and compares it with the
account's limit. An accepted order commits the new vector. It is one flat ASAP7 block, `smew_prc`, with sixteen scenario
lanes, an eight-entry in-flight account file and ten SRAM macros, built for a 914 ps `core_clk` (1.09375 GHz) and a
10 ns register-port clock `cfg_clk`.

![smew_prc routed, run r13, release 1.0.2, after the vt stage and before fill](runs/r13_routed.png)

![smew_prc final placement coloured by unit, run r13](runs/r13_units.png)

Release 1.0.2 is **signed off at level `smew_prc`**: run r13, one build of both levels from an empty `build/` whose
stage inputs are those of adeff4c, ended in `SIGNOFF PASS smew_prc: 30 passed; not applicable: frozen, antenna, rebuilt,
levels`, and every own check passed. `signoff run signoff/smew_prc.toml --release` on the same build gave the same
verdict with the release bars. Release 1.1 (the trading halt), the ECO on r13's final database, is **signed off at level
`smew_prc_halt`** at the same commit: `SIGNOFF PASS smew_prc_halt: 31 passed; not applicable: antenna, rebuilt, levels`
with the release bars, after the level's first run had written its record row. Release 1.0.2 mends two faults of release
1.0.1: the register port took a request held high across an ack given across a core reset two cycles early, with the old
inputs, and the vt stage's hold-margin swaps went one flavour faster instead of slower (sections Release 1.0.2 and RTL
freeze). Every figure in the table comes from r13 (`runs/r13_release.rst`) unless its row names another run.
`signoff/pending` is empty.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| `make signoff` from an empty `build/`, level `smew_prc` | SIGNOFF PASS | SIGNOFF PASS: 30 groups pass, 4 not applicable (frozen, antenna, rebuilt, levels); every own check passes | r13 |
| `make signoff`, level `smew_prc_halt` (release 1.1) | SIGNOFF PASS | SIGNOFF PASS: 30 groups pass, record not applicable in this first run, which wrote the level's row (`--record`); every own check passes | r13 |
| `signoff run --release`, level `smew_prc` | SIGNOFF PASS | SIGNOFF PASS: 30 groups pass, 4 not applicable; level `smew_prc_halt`: SIGNOFF PASS, 31 groups pass, 3 not applicable (antenna, rebuilt, levels), record against the committed row | r13 |
| throughput, accounts over both banks | 2 cycles per order | 2.000 | bench workload, r13 sign-off run |
| throughput, one account | 6 cycles per order | 6.000 | bench workload, r13 sign-off run |
| order to decision | 12 cycles at most | 11 | bench workload, r13 sign-off run |
| CI (`bash .ci/run`) | pass, aimed at 20 minutes | 5 of 5 steps in 9 min 57 s, in a fresh clone with an empty HOME, on an otherwise idle machine | 23a9ccd |
| bench, coverage, mutants | pass | 15 of 15 bench items, 100% lines, 100% branches, mutants 93.3% (control 100%) | r13 sign-off run |
| setup at SS with 5% OCV, 914 ps | slack >= 0 | +12.2 ps (func, `u_risk.risk_row[49]` to `lane[4].u_lane.product_low[15]`); shift mode +5.21 ns | r13 sign-off run |
| hold at SS, TT and FF, both modes | slack >= 0; our target 6 ps for the level above | +9.3 ps at FF, +16.8 ps at TT, +29.0 ps at SS | r13 sign-off run |
| slew, capacitance | within limits | worst slew 0.302 ns (limit 0.32), worst load 15.54 fF (limit 23.04) | r13 sign-off run |
| equivalence, RTL match, structure, crossings, size | pass | pass | r13 sign-off run |
| gate simulation, synthesized and final netlists | pass | pass, 22 items | r13 sign-off run |
| LVS, routing | pass | pass, 0 router violations | r13 sign-off run |
| DRC | no marker | 0 judged markers in each of four draws of 87 of the die's 432 windows (sign-off run, seeds 7, 8, 9) | r13 sign-off run and `--only drc --seed N` runs |
| static IR drop | 3% per rail | 0.78% VDD, 0.91% VSS | r13 sign-off run |
| power, workload at TT | reported | 60.4 mW, of it macros 39.3 mW and clock 9.8 mW | r13 sign-off run |
| clock slew at TT | 60 ps | 21.8 ps | r13 sign-off run |
| port registers at SS (sign-off, from the mean of all registers) | 45.7 ps (5% of the period) | 10.5 ps | r13 sign-off run |
| core_clk skew at SS, flops and macro clock pins (own script, latest minus earliest, SPEF) | 50 ps (Clock tree section of the specification) | 31.4 ps; 45.2 ps at FF; insertion 370 to 402 ps at SS (mean 383) | `make checks`, r13 |
| port registers at SS (own script, from the port registers' own mean) | 30 ps | 10.3 ps (`u_issue.risk_address[7]`) | `make checks`, r13 |
| global-route overflow | none | 0 on every layer | r13 |
| outline | 1.4:1, 54% starting utilization | 233.280 x 166.320 um core (1.403:1), 54.11% | `make checks`, r13 |
| SLVT share | 35% of cells at most | 10.17% | `make checks`, r13 |
| file read port to lane adder | 50 um per net; our target 45 um | 28.25 um routed, lane 0; every lane in `runs/r13_release.rst` | `make checks`, r13 |
| scan shift, 16 chains | every chain shifts | pass, 9,747 flops | `make checks`, r13 |
| four-state reset check | no control output unknown | pass: 536 samples of ord_ready, dec_valid and cfg_ack after the resets, none unknown | `make checks`, r13 |
| timing model against flat timing | within the script's tolerances | setup and hold within 0.00 ps, latest clock to output within 0.69 ps at SS and FF; early output tables within 0.1 ps | `scripts/model_compare.tcl`, r13 views |
| placed cells | about 50,000 planned | 85,489 placed, 73,540 synthesized | r13 sign-off run |

r13 was started as `make -j2 signoff-prc halt-signoff THREADS=12` at 04:53 and its make was stopped in detailed route,
so that each sign-off run could be held to six cores; the router ran on to its end, and `make signoff THREADS=12
HALT_SIGNOFF_FLAGS=--record` then ran every later stage once in the same build. The stages of level `smew_prc` took
87 minutes at 12 threads (r10: about 4 h at 8), with a peak of 31.9 GB in detailed route.

## What is closed and what is open

Release 1.0.2, item by item:

- The register port takes a request held across an ack given across a core reset at its own request edge:
  **closed**. The cfg side leaves WAIT only when `busy_sync` reads low and neither the ack flop nor its one-cycle copy
  is set, in rtl/ and so in both releases. The bench's `test=core_reset` ends with `held_request_after_reset` (88
  iterations: an ID read, a core reset 4 to 14 core cycles after its request edge, `cfg_req` held across the ack and a
  risk-word write put on the port in A + 2 or A + 1). On the previous RTL it failed (BENCH FAIL, 60 errors: acks in
  A and A + 5, the write acknowledged with the ID word and lost); on the mended RTL it passes at both levels, with 51
  reads acknowledged within two cfg_clk cycles after the reset. The Murphi handshake model has the same WAIT and now
  asserts that a request edge comes at the end of A + 3 at the earliest; a copy with the old WAIT fails that
  assertion (`make model`).
- The vt stage's hold-margin swaps go one flavour slower, SLVT to LVT and LVT to RVT, with LVT cells as candidates:
  **closed** in the flow. In r13 no path was under the 8 ps trigger at either level, so the swap did not act; hold
  after the vt stage was +29.0, +16.8 and +9.3 ps at SS, TT and FF.
- The eco stage keeps the routed wires: **open**. The router, given only the changed nets, stopped on kept pins
  (DRT-1231) in every attempt of r08, so the eco stage removes every signal wire and routes the whole block again from
  its guides (29 minutes and 30.2 GB at 12 threads in r13).
- A build that repeats: **closed**. A second build of the smew_prc stages at 12 threads, in a fresh clone of b954bc5
  with an empty `build/`, gave the same synth.v and the same databases byte for byte as r13 from pdn.odb through
  final.odb, with the same final.v and final.def, and a final.spef equal but for its date line. r09 and r10 repeated
  at 8 threads before.

Also open:

- two mutants survive, the risk and credit output registers loading in every cycle. They are equivalent at every port
  and every stated behaviour, and the specification gives the argument (section Memories). The same two survive at
  level `smew_prc_halt`;
- the timing model carries no OCV (the integration notes give what OCV adds per interface);
- the DRC deck ran on 87 of the die's 432 windows in each run; on r13's final database four draws (the sign-off run's
  and `--only drc` runs with `--seed` 7, 8 and 9) gave 0 judged markers, but the draws may overlap, so not every
  window has been checked;
- the hand-off SDC was last compared port by port with the sign-off constraints on the r04 views;
- the integration notes carry r13's layout figures, but their checks of the hand-off files in shift mode (scan-input
  hold, untimed endpoints, the shift-mode model's ports) are still r06's;

Closed:

- the specification, interface, integration notes and design-review documents, and the Murphi models of the
  register-port handshake and the file pipeline (`make model` passes, and each of five broken copies fails on its named
  check);
- the reference model, the full-size RTL and the self-checking testbench, which holds every macro access to the
  specification's schedule, with coverage and mutants in CI;
- the flow to GDS from a clean checkout: placement with the channels capped so that each lane stays together, a
  clock tree balanced after synthesis and again on the routed block's parasitics, global and detailed routing, an eco
  stage on the routed block's extracted parasitics, and a threshold-swap stage that keeps every wire;
- timing at every corner in both modes, slew and load, DRC, LVS, IR drop, power, gate simulation and the clock checks
  of the sign-off command;
- the own checks for outline and utilization, Vt mix, forwarding-net length, clock skew and port registers, scan shift
  and the four-state reset, each with a fault entry that makes it fail;
- the hand-off views and the integration notes.

## CI

`.ci/run` installs what it needs, sets an empty HOME and runs the five steps of `make ci` side by side, with the flow
on 4 threads and the function groups at a lower priority. It prints a PASS or FAIL line for each step with the time
at which the step passed, and "N passed, M failed". Any failing step fails CI. A fresh clone of 23a9ccd, with an
empty HOME and an empty `build/`, gave "5 passed, 0 failed" in 9 min 57 s on this 15-core machine, with nothing else
running. An earlier clone, of 1015624, took 21 min 18 s beside other builds, so the time depends on the machine's load.

| step | what it runs | passed after |
| --- | --- | --- |
| ci-halt-bench | lock, design, bench, coverage and mutants of level `smew_prc_halt` | 2 min 30 s |
| ci-bench | lock, design, bench, coverage and mutants of level `smew_prc` | 7 min 8 s |
| ci-floorplan | floorplan and scan check of the placed database | 8 min 44 s |
| ci-early | `signoff run --early` on the placed database | 9 min 36 s |
| ci-flow | synthesis (50 s), floorplan (3 s), power grid (54 s), placement (6 min 55 s) and the flow checks (1 min 14 s) | 9 min 57 s |

At 4b330e8 the function groups of `smew_prc_halt` took 31 minutes, although its twelve runs take 8 s together.
Verilator inlines every task of the bench into the process that calls it, so the main process, with all the tests,
was one C++ function of 276,819 lines, and g++ took 32 minutes over it at -O1 in each of the bench, coverage and
mutants builds. The patched bench forks each test from the main process, which gives each test a function of its
own. The frozen bench of level `smew_prc` keeps its single function, which is the longest compile of CI.

## Hand-off

`make views` writes the hand-off views into `build/views`: the GDS, a LEF abstract, the netlist without fill and tap
cells, the SPEF, an SDC for each mode and corner, and a Liberty timing model for SS and FF. The SDC is the sign-off
constraints with the clock arrival at the reference registers written in as figures of the routed database, so it needs
nothing of the sign-off installation. Each corner is written in sessions of its own. The Smew-PRC integration notes
(`doc/integration.rst`) cover outline, pins, clocks, resets, the register port, scan, power and the views, with the
figures that rest on estimates.

The timing model equals flat timing of the routed block without derates (r13: setup and hold within 0.00 ps, latest
clock to output within 0.69 ps at SS and FF, `runs/r13_release.rst`). It carries no OCV, which the sign-off's 5% derates
add (up to 36.5 ps at SS on the order inputs), and only the latest clock to output. `make views` therefore writes beside
each model a table of every output's earliest and latest clock to output, with and without the derates; the level above
uses its "early OCV" column for hold on block outputs, or times the block flat. `make model-compare` compares the models
and tables with flat timing.

## Release 1.0

Release 1.0 is commit 9c15335, tagged `v1.0`. On the r06 build, brought to that commit, `make signoff` gave
`SIGNOFF PASS smew_prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels` and then ran every own check to a
pass, and `signoff run signoff/smew_prc.toml --release` gave the same verdict with the release bars. The hand-off is
what `make views` writes into `build/views` from a clean checkout of the tag (`make signoff` builds it first):

| view | file |
| --- | --- |
| layout | `smew_prc.gds` |
| LEF abstract | `smew_prc.lef` |
| final netlist, without fill and tap cells | `smew_prc.v` |
| parasitics | `smew_prc.spef` |
| timing models, SS and FF | `smew_prc_slow.lib`, `smew_prc_fast.lib` |
| constraints, functional and shift mode, per corner | `smew_prc_func_slow.sdc`, `smew_prc_func_fast.sdc`, `smew_prc_shift_slow.sdc`, `smew_prc_shift_fast.sdc` |

To rebuild it: `git clone`, `git checkout 9c15335` (tag `v1.0` where the clone has it), `make signoff THREADS=8`, or
`make views` for the views alone. Its build is not one that repeats: synthesis and placement of 9c15335 give another
layout in every build. The routing stages take up to 31 GB of memory. The whole rebuild was not timed here in one run.



## Release 1.0.1

Release 1.0.1 is commit 7c53bf9 (run r10, `runs/r10_release.rst`): `SIGNOFF PASS smew_prc: 30 passed; not
applicable: frozen, antenna, rebuilt, levels` on one build from an empty `build/`, with every own check passing. Its
`signoff run --release` did not end: the machine that ran it was replaced before its verdict, and the build with it.
It was not tagged, and release 1.0.2 replaces it: its register port takes a request held across an ack given across
a core reset two cycles early, and its vt stage makes hold-margin swaps one flavour faster.

## Release 1.0.2

Release 1.0.2 is release 1.0.1 with two mends: the register port's cfg side stays in WAIT through cycle A + 2 of an
ack cycle A even when a core reset has cleared the core's busy early, so a request held across that ack gets its own
request edge (at the end of A + 3 at the earliest) with the inputs then on the port; and the vt stage's hold-margin
swaps go SLVT to LVT and LVT to RVT, with LVT cells as candidates. Its build is r13 (`runs/r13_release.rst`), which
gave

    SIGNOFF PASS smew_prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with every own check passing. `signoff run signoff/smew_prc.toml --release -j 6` on the same build gave the same verdict
with the release bars. The hand-off is what `make views` writes into `build/views`, as for release 1.0, with the two
early-output tables.

To rebuild it: `git clone`, `git checkout adeff4c`, `make signoff` (12 threads by default; it builds both levels,
running the halt ECO beside the first level's views and sign-off run), then `signoff run signoff/smew_prc.toml
--release` and `signoff run signoff/smew_prc_halt.toml --release`. Tags `v1.0.2` and `v1.1` name adeff4c where the clone
has them. On this 15-core, 47 GB machine r13's stages of level `smew_prc` took 87 minutes from an empty `build/`, with a
peak of 31.9 GB in detailed route; its sign-off run took about 43 minutes on 6 cores beside the halt ECO, and the own
checks about 8 minutes. The thread count is pinned by `THREADS`; a second build at 12 threads gave r13's databases byte
for byte.


## Release 1.1, trading halt

Release 1.1 adds a halt word (0x0008): while it is 1, an order with a positive quantity that would be accepted with
reason 0 is rejected with reason 3, and cancels are checked as before. A core reset sets it, and the ID word reads
0x5052_4302. The Smew-PRC specification, section Release 1.1, lists the changes and says how the ECO is made. Release
1.1 is a functional ECO on the release 1.0.2 database, so rtl/, model/ and tb/ stay release 1.0.2's, the register
port mend included. `make eco-sources` applies the patches in eco/ to copies under `build/eco/src`, and sign-off
level `smew_prc_halt` (`signoff/smew_prc_halt.toml`, `eco/design.json`) judges the copies with the locked limits.

The ECO flow: `make halt-synth` synthesises the patched RTL with the flow's script; `flow/eco_patch.py` finds the
patch by simulating that netlist and the final netlist of release 1.0.2 on 4,096 random patterns, and proves each
net it reuses from the final netlist with ABC, copying the gate of any match that is not proved; `flow/halt_eco.tcl`
opens the global router's incremental mode, applies the patch to the final database, places the new cells with every
start cell locked, stitches the new registers into core chains 0 to 14, repairs timing and unwires the changed nets;
`flow/eco_route.tcl` routes them; `flow/vt.tcl` with `VT_FROM=routed` makes threshold swaps on the routed ECO database
as on the release's; and `flow/halt_final.tcl` fills and writes the views (`make halt`, `halt-views`, `halt-checks`,
`halt-signoff`; `make signoff` runs both levels). Level `smew_prc_halt` holds a [frozen] table against the release
1.0.2 database, with the removed gates named as the patch report of r13 names them, and the ECO's own targets as
goals.

Its build is r13's (`runs/r13_release.rst`), at the same commit as release 1.0.2. The level's first sign-off run
wrote its row into `runs/signoff.csv`:

    SIGNOFF PASS smew_prc_halt: 30 passed; not applicable: antenna, rebuilt, levels, record

and every own check of the ECO's database passed. With that row committed (adeff4c), `signoff run
signoff/smew_prc_halt.toml --release` on the same build gave `SIGNOFF PASS smew_prc_halt: 31 passed; not applicable:
antenna, rebuilt, levels`, its record group passing against the row.

| item | result | run |
| --- | --- | --- |
| bench on the patched copies, test=halt included | 16 of 16 bench items pass | r13 sign-off run of `smew_prc_halt` |
| coverage, mutants | 100% lines and branches; mutants 93.3% (28 of 30), control 100%; the two survivors are release 1.0's | same run |
| throughput and latency | 2.000 cycles per order over both banks (2.000 with every order halted), 6.000 on one account, 11 cycles order to decision | same run |
| ECO size | 117 cells added (7 registers), 59 removed, 4 resized (threshold swaps), 0 moved, 1,865 nets rerouted, 0 router violations; frozen 6 of 6 | same run |
| setup at SS, hold at SS, TT, FF | +12.6 ps (routed -10.1 ps before four threshold swaps); +29.0, +16.8, +9.2 ps | same run |
| power, workload at TT | 60.4 mW | same run |
| equiv, rtl, gate simulation, LVS, DRC | pass; gate simulation 24 of 24 | same run |
| own checks | all pass; SLVT 10.18%, forwarding 28.25 um, core_clk skew 31.1 ps at SS, 9,754 flops shift in 16 chains, the new flops in chains 2, 3 and 7 (review row H5) | `make halt-checks`, r13 |
| timing model against flat timing | setup and hold within 0.00 ps, latest clock to output within 0.69 ps at SS and FF; early output tables within 0.1 ps | `scripts/model_compare.tcl`, r13 halt views |

The development runs of the ECO, r11 on r09's database and r12 on r10's, are in `runs/` and the run table.

## RTL freeze

The RTL was frozen at commit e59d738. The outline that 54% starting utilization and 1.4:1 give at that netlist (8,887
um2 of standard cells beside 12,090 um2 of macros) is a core of 233.280 x 166.320 um (38,799 um2) in a die of 237.600 x
170.640 um (40,544 um2), fixed in the Makefile. After freeze an RTL change needs a reason from a report, a review or a
failing test. Five have been made: f3a7926 decodes the register word select at take, for the worst setup paths of r03;
8adf9ce shortens the order and decision-ready input paths in the issue check, for the worst paths of a global route of
f3a7926; 82d2c3f and ec6d382 make the decision queue's and the lanes' assertions wait for the first reset, because they
fired at time 0 in a run that starts with every flop at 1 (assertions only, no logic); dfe924b keeps the register
port's cfg side in WAIT through cycle A + 2 of an ack cycle A, for a failing bench case (a request held across an ack
given across a core reset was sampled at the end of A + 1 with the old inputs), and adds one flop.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; `smew_prc` is the top |
| views/ | our behavioural model of fakeram7_64x256, which the kit ships empty, for the four-state reset check |
| model/ | the bit-exact reference model used by the bench, and the Murphi protocol models |
| tb/ | the self-checking testbench and its macro models, which record every access at the macro pins |
| eco/ | release 1.1 as patches on rtl/, model/ and tb/, and the design description of its copies |
| doc/ | specification, interface, design review, integration notes (reStructuredText) |
| flow/ | Yosys and OpenROAD scripts per stage, SDC per mode, templates of the hand-off SDC, the layout picture script |
| scripts/ | own checks for what the sign-off command does not measure, and the slack table of a run |
| tests/faults/ | damage that the sign-off run's fault check plants in a copy, for each own check |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | run table, run records, layout pictures, the sign-off record (`signoff.csv`) |

## Tools

The flow needs the machine's installed tools: Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog,
rumur (Debian package, for `make model`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only a `signoff run` whose verdict is SIGNOFF PASS signs the design
off.

## Use

```
make -j5 ci THREADS=4  # the test command: lock, design, bench, coverage and mutants of both levels, the flow
                       # through placement and its checks, signoff --early on the placed database, the floorplan check
make place             # synthesis, floorplan, power grid and placement; a stage reruns only when its inputs' content changes
make gds               # on through clock trees, routing, the eco and vt stages, and GDS
make views             # hand-off views: GDS, LEF abstract, netlist, SPEF, SDC per mode and corner, Liberty per corner
make signoff           # every stage, the views, the sign-off runs and own checks of both levels, the halt ECO
                       # beside the first level's sign-off run; each sign-off run on SIGNOFF_JOBS cores (6)
make signoff-prc       # the smew_prc part of make signoff: every stage, the views, its sign-off run and own checks
make model-compare     # the Liberty models and early-output tables against flat timing of the final database
make model             # the Murphi protocol models (outside CI)
make eco-sources       # release 1.1: the patched copies of rtl/, model/ and tb/ under build/eco/src
make halt-bench        # release 1.1: lock, design, bench, coverage and mutants of level smew_prc_halt
make halt              # release 1.1: the ECO on the final database, into build/flow/halt
make halt-views        # release 1.1: the hand-off views of the ECO database, into build/views/halt
```

`build/` holds every result and can be a link to a cache folder. Threads are pinned by `THREADS` (12 by default, the
count of r13), since the routers' results depend on it. Builds repeat exactly at a fixed count: r09 and r10 at 8
threads, r13 and a second build of its stages at 12. `make signoff HALT_SIGNOFF_FLAGS=--record` writes the figures of
level `smew_prc_halt` into `runs/signoff.csv`, as r13 did for the level's first row.