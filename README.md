# Smew-PRC

Smew-PRC is the portfolio-margin pre-trade risk checker of one 100GbE order-entry port. Each order names an account, an
instrument and a signed quantity. The block scales the instrument's 16-scenario loss row by the quantity, adds it to the
account's loss vector and the spread credit of the account's tier, takes the worst scenario and compares it with the
account's limit. An accepted order commits the new vector. It is one flat ASAP7 block, `smew_prc`, with sixteen scenario
lanes, an eight-entry in-flight account file and ten SRAM macros, built for a 914 ps `core_clk` (1.09375 GHz) and a
10 ns register-port clock `cfg_clk`.

![smew_prc routed, run r10 (7c53bf9), release 1.0.1, after the vt stage and before fill](runs/r10_routed.png)

![smew_prc final placement coloured by unit, run r10 (7c53bf9)](runs/r10_units.png)

Release 1.0.1 (commit 7c53bf9) is **signed off at level `smew_prc`**: run r10, one build of that commit in a fresh
clone with an empty `build/`, ended in `SIGNOFF PASS smew_prc: 30 passed; not applicable: frozen, antenna, rebuilt,
levels`, and every own check passed; `signoff run signoff/smew_prc.toml --release` on the same build was still
running when this was written (section Release 1.0.1). Release 1.0 (9c15335, run r06) stays signed off. Release 1.1 (the trading halt)
is **not cut**: its ECO flow was corrected on r09's database (run r11), and on r10's database (run r12) every group of
level `smew_prc_halt` passed except `record`, for which the level has no row yet. Every figure
in the table comes from r10 at 7c53bf9 (`runs/r10_release.rst`, `runs/r10_views.rst`) unless its row names another
run. `signoff/pending` is empty.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| `make signoff` from a clean checkout | SIGNOFF PASS | SIGNOFF PASS: 30 groups pass, 4 not applicable (frozen, antenna, rebuilt, levels); every own check passes | r10, 7c53bf9 |
| `signoff run --release` on the same build | SIGNOFF PASS | not yet ended: at 22:30, 25 groups passed and none failed | r10, 7c53bf9 |
| throughput, accounts over both banks | 2 cycles per order | 2.000 | bench workload, r10 sign-off run |
| throughput, one account | 6 cycles per order | 6.000 | bench workload, r10 sign-off run |
| order to decision | 12 cycles at most | 11 | bench workload, r10 sign-off run |
| CI (`bash .ci/run`) | pass, aimed at 20 minutes | 5 of 5 steps in 21 min 18 s, in a fresh clone | 1015624 |
| bench, coverage, mutants | pass | 15 of 15 bench items, 100% lines, 100% branches, mutants 93.3% (control 100%) | r10 sign-off run |
| setup at SS with 5% OCV, 914 ps | slack >= 0 | +16.0 ps (func, `lane[7].u_lane.product_low[13]`); shift mode +5.22 ns | r10 sign-off run |
| hold at SS, TT and FF, both modes | slack >= 0; our target 6 ps for the level above | +8.9 ps at FF, +17.0 ps at TT, +26.1 ps at SS | r10 sign-off run |
| slew, capacitance | within limits | worst slew 0.265 ns (limit 0.32), worst load 12.12 fF (limit 23.04) | r10 sign-off run |
| equivalence, RTL match, structure, crossings, size | pass | pass | r10 sign-off run |
| gate simulation, synthesized and final netlists | pass | pass, 22 items | r10 sign-off run |
| LVS, routing | pass | pass, 0 router violations | r10 sign-off run |
| DRC | no marker | 0 judged markers | r10 sign-off run |
| static IR drop | 3% per rail | 0.78% VDD, 0.91% VSS | r10 sign-off run |
| power, workload at TT | reported | 61.2 mW, of it macros 39.3 mW and clock 10.6 mW | r10 sign-off run |
| clock slew at TT | 60 ps | 26.7 ps | r10 sign-off run |
| port registers at SS (sign-off, from the mean of all registers) | 45.7 ps (5% of the period) | 9.0 ps | r10 sign-off run |
| core_clk skew at SS, flops and macro clock pins (own script, latest minus earliest, SPEF) | 50 ps (Clock tree section of the specification) | 29.1 ps; 45.6 ps at FF; insertion 389 to 418 ps at SS (mean 400) | `make checks`, r10 |
| port registers at SS (own script, from the port registers' own mean) | 30 ps | 8.1 ps (`u_issue.checked_account[6]`) | `make checks`, r10 |
| global-route overflow | none | 0 on every layer | r10 |
| outline | 1.4:1, 54% starting utilization | 233.280 x 166.320 um core (1.403:1), 54.11% | `make checks`, r10 |
| SLVT share | 35% of cells at most | 9.90% | `make checks`, r10 |
| file read port to lane adder | 50 um per net; our target 45 um | 32.40 um routed, lane 0 (26.82 placed); every lane in `runs/r10_release.rst` | `make checks`, r10 |
| scan shift, 16 chains | every chain shifts | pass, 9,746 flops | `make checks`, r10 |
| four-state reset check | no control output unknown | pass: 536 samples of ord_ready, dec_valid and cfg_ack after the resets, none unknown | `make checks`, r10 |
| timing model against flat timing | within the script's tolerances | setup and hold within 0.00 ps, latest clock to output within 0.67 ps at SS and FF; early output tables within 0.1 ps | `scripts/model_compare.tcl`, r10 views |
| placed cells | about 50,000 planned | 86,505 placed, 73,536 synthesized | r10 sign-off run |

r10 was started as `make signoff THREADS=8` at 15:14 and stopped 27 minutes later in the clock-tree stage by a
script of ours aimed at the halt part; `make signoff-prc THREADS=8`, the `smew_prc` part of `make signoff`, resumed it
in the same build, the clock-tree stage ran again from the placed database, and no stage input changed. Its
databases equal r09's byte for byte through the eco stage. The halt part was not run in r10.

## What is closed and what is open

Release 1.0.1, item by item (its run records r09 and r10):

- A build that repeats: **closed**. Two clean builds of different commits with the same stage inputs, r09 (3b2d97d)
  and r10 (7c53bf9), gave byte-equal databases from synthesis through the eco stage's whole-block route, with the
  same router violation count after each iteration. r08 and r09 already agreed through detailed route.
- Forwarding nets with margin: **closed**. Every lane at or under 45 um routed; the longest is 32.40 um in lane 0
  (26.82 um placed), after the read multiplexer of each file slice is moved halfway between its drivers and loads
  after global placement.
- The eco stage keeps the routed wires: **open**. The router, given only the changed nets, stopped on kept pins
  (DRT-1231) in every attempt of r08, so the eco stage of release 1.0.1 removes every signal wire and routes the whole
  block again from its guides (98 minutes, 28.5 GB in r10). It repeats exactly (above), so the last routing no longer
  moves closure from one build to the next, but it is not the incremental route that the item asks for.
- Hold margin for the level above: **closed**. At least 6 ps at SS, TT and FF in both modes on the final database:
  +8.9 ps at FF in r10. The eco stage repairs hold to 14 ps before routing, and the vt stage gives every path still
  under 8 ps one cell one threshold flavour slower (one inverter in r10).
- Hand-off views: **closed**. The models were compared with flat timing on the r10 views, interface by interface at SS
  and FF (`runs/r10_views.rst`), and the earliest clock to output of every output is in a table beside each model,
  which the integration notes tell the level above to use for hold on block outputs.
- Records and README: **closed**. Releases are named by commit (tag `v1.0.1` where the clone has it), wall time and
  memory of the release run are given, and the unit picture is committed beside the routed one.

Also open:

- two mutants survive, the risk and credit output registers loading in every cycle. They are equivalent at every port
  and every stated behaviour, and the specification gives the argument (section Memories). The same two survive at
  level `smew_prc_halt`;
- the timing model carries no OCV (the integration notes give what OCV adds per interface);
- the DRC deck ran on its default draw of windows;
- the hand-off SDC was last compared port by port with the sign-off constraints on the r04 views;
- the integration notes still carry r06's layout figures, except the timing model and the release 1.1 changes;
- release 1.1: its release build from an empty `build/` (both levels at one commit), the first record row of
  `smew_prc_halt`, its `--release` run and the 1.1 model comparison (section Release 1.1). The ECO on release
  1.0.1's database (r12) passed every group of the level but `record`;
- CI takes 21 minutes in a fresh clone, above the 20 aimed at, because the flow to placement alone takes 15 minutes
  on 4 threads (section CI).

Closed:

- the specification, interface, integration notes and design-review documents, and the Murphi models of the
  register-port handshake and the file pipeline (`make model` passes, and each of four broken copies fails on its named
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
at which the step passed, and "N passed, M failed". Any failing step fails CI. A fresh clone of 1015624, with an
empty HOME and an empty `build/`, gave "5 passed, 0 failed" in 21 min 18 s on this 15-core machine, which other
builds shared at the time. Lock was not applicable in that clone, as the command reported.

| step | what it runs | passed after |
| --- | --- | --- |
| ci-halt-bench | lock, design, bench, coverage and mutants of level `smew_prc_halt` | 5 min 18 s |
| ci-bench | lock, design, bench, coverage and mutants of level `smew_prc` | 14 min 23 s |
| ci-floorplan | floorplan and scan check of the placed database | 19 min 6 s |
| ci-early | `signoff run --early` on the placed database | 20 min 56 s |
| ci-flow | synthesis (2 min 3 s), floorplan (5 s), power grid (1 min 43 s), placement (15 min 10 s) and the flow checks (2 min 16 s) | 21 min 18 s |

At 4b330e8 the function groups of `smew_prc_halt` took 31 minutes, although its twelve runs take 8 s together.
Verilator inlines every task of the bench into the process that calls it, so the main process, with all the tests,
was one C++ function of 276,819 lines, and g++ took 32 minutes over it at -O1 in each of the bench, coverage and
mutants builds. The patched bench now forks each test from the main process, which gives each test a function of
its own. The largest is the halt test's, with 50,224 lines, the bench compiles in 95 s, and the groups give the same
results as before: 16 of 16 bench items, 100% of lines and branches, mutants 28 of 30 with the same two survivors
and control 20 of 20. Each of the twelve runs prints the same lines as before, from three different random starts.
The frozen bench of level `smew_prc` keeps its single function of 221,483 lines, which takes about 10 minutes to
compile.

The flow is now the longest step. Placement alone takes 15 minutes on 4 threads, so CI stays a minute above the 20
minutes aimed at.

## Hand-off

`make views` writes the hand-off views into `build/views`: the GDS, a LEF abstract, the netlist without fill and tap
cells, the SPEF, an SDC for each mode and corner, and a Liberty timing model for SS and FF. The SDC is the sign-off
constraints with the clock arrival at the reference registers written in as figures of the routed database, so it needs
nothing of the sign-off installation. Each corner is written in sessions of its own. The Smew-PRC integration notes
(`doc/integration.rst`) cover outline, pins, clocks, resets, the register port, scan, power and the views, with the
figures that rest on estimates.

The timing model equals flat timing of the routed block without derates (r10: setup and hold within 0.00 ps, latest
clock to output within 0.67 ps at SS and FF, `runs/r10_views.rst`). It carries no OCV, which the sign-off's 5% derates
add (up to 37 ps at SS on the order inputs), and only the latest clock to output. `make views` therefore writes beside
each model a table of every output's earliest and latest clock to output, with and without the derates; the level
above uses its "early OCV" column for hold on block outputs, or times the block flat. `make model-compare` compares
the models and tables with flat timing.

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

Release 1.0.1 is commit 7c53bf9 (tag `v1.0.1` where the clone has it). It keeps the RTL of 1.0 and changes the flow:
builds that repeat, forwarding nets with margin, an eco stage that routes the whole block again from its guides, hold
repaired for at least 6 ps at every corner, and hand-off views with the earliest clock to output. Its release run is
r10 (`runs/r10_release.rst`), one build of 7c53bf9 in a fresh clone with an empty `build/`:

    SIGNOFF PASS smew_prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and every own check passed (`make -k checks`). `signoff run signoff/smew_prc.toml --release -j 4` on the same build had
not ended when this was written (at 22:30, after 2 h 9 min beside other runs, 25 groups had passed and none had
failed, with mutants, DRC, routing, goals, faults and record still to run), so release 1.0.1 is not yet tagged. The hand-off is what `make views` writes into `build/views`, as for
release 1.0, with the two early-output tables added.

To rebuild it: `git clone`, `git checkout 7c53bf9`, `make signoff-prc THREADS=8` (the `smew_prc` part of `make
signoff`, which at this commit also runs the halt ECO), then `signoff run signoff/smew_prc.toml --release`. On this
15-core, 47 GB machine r10 took 5 h 7 min from an empty `build/` to the sign-off verdict, with a peak of 30.0 GB in
detailed route; its stages alone take about 4 h 8 min (route 95 min and the eco stage 99 min of it), the sign-off run
about 48 min and the own checks 8 min. Builds at 8 threads repeat:
r09 and r10 gave the same databases byte for byte through the eco stage.

## Release 1.1, trading halt

Release 1.1 adds a halt word (0x0008): while it is 1, an order with a positive quantity that would be accepted with
reason 0 is rejected with reason 3, and cancels are checked as before. A core reset sets it, and the ID word reads
0x5052_4302. The Smew-PRC specification, section Release 1.1, lists the changes and says how the ECO is made. Release
1.1 is a functional ECO on the release 1.0.1 database, so rtl/, model/ and tb/ stay frozen. `make eco-sources`
applies the patches in eco/ to copies under `build/eco/src`, and sign-off level `smew_prc_halt`
(`signoff/smew_prc_halt.toml`, `eco/design.json`) judges the copies with the locked limits.

The ECO flow: `make halt-synth` synthesises the patched RTL with the flow's script; `flow/eco_patch.py` finds the
patch by simulating that netlist and the final netlist of release 1.0.1 on 4,096 random patterns, and proves each
net it reuses from the final netlist with ABC, copying the gate of any match that is not proved; `flow/halt_eco.tcl`
opens the global router's incremental mode, applies the patch to the final database, places the new cells with every
start cell locked, stitches the new registers into core chains 0 to 14, repairs timing and unwires the changed nets;
`flow/eco_route.tcl` routes them; `flow/vt.tcl` with `VT_FROM=routed` makes threshold swaps on the routed ECO database
as on the release's; and `flow/halt_final.tcl` fills and writes the views (`make halt`, `halt-views`, `halt-checks`,
`halt-signoff`; `make signoff` runs both levels). Level `smew_prc_halt` holds a [frozen] table against the release
1.0.1 database, with the removed gates named, and the ECO's own targets as goals.

| item | result | run |
| --- | --- | --- |
| bench on the patched copies, test=halt included | 16 of 16 bench items pass | `make halt-bench` at fb5e390 |
| coverage of the patched RTL | 100% lines, 100% branches | same run |
| mutants on the patched RTL | 93.3% (28 of 30), control 100% (20 of 20); the two survivors are release 1.0's | same run |
| throughput and latency | 2.000 cycles per order over both banks (2.000 with every order halted), 6.000 on one account, 11 cycles order to decision | same run, workload and test=halt |
| first patch, routed, on r09's final database (trial) | sign-off run failed: 78 new nets had no route guide and stayed open, two nets reused from the final netlist were wrong (read data of words 0x0002 and 0x0008), a fill exception matched nothing, 1,525 nets rerouted against a bar of 1,500; 21 groups passed, bench 16 of 16 among them; every own check passed, scan chains 2 and 7 took the seven new flops (review row H5) | r11 (`runs/r11_halt_trial.rst`) |
| proved patch on r09's final database, before routing (trial) | 7 registers and 97 gates added, 58 gates removed, 0 start cells moved or resized; equiv, frozen and rtl pass | r11, at 29f2887 |
| the ECO on release 1.0.1's final database (development run) | `SIGNOFF FAIL smew_prc_halt (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels`; the level had no record row yet. 114 cells added, 58 removed, 4 resized, 0 moved, 1,772 nets rerouted, 0 router violations; setup +11.8 ps (routed -24.2 ps before four threshold swaps), hold +8.0 ps at FF; gate simulation 24 of 24, equiv, rtl, frozen, LVS and DRC pass; every own check passes; new flops in chains 2, 3 and 8, chain 15 unchanged (review row H5) | r12 (`runs/r12_halt_on_r10.rst`), 6150d1b on r10's final database |

Not done yet for release 1.1: its release build (one `make signoff` of both levels from an empty `build/` at one
commit, then `signoff run signoff/smew_prc_halt.toml --release`), the first record of level `smew_prc_halt`, and the
comparison of its timing model with flat timing (`make halt-model-compare`).

## RTL freeze

The RTL was frozen at commit e59d738. The outline that 54% starting utilization and 1.4:1 give at that netlist (8,887
um2 of standard cells beside 12,090 um2 of macros) is a core of 233.280 x 166.320 um (38,799 um2) in a die of 237.600 x
170.640 um (40,544 um2), fixed in the Makefile. After freeze an RTL change needs a reason from a report, a review or a
failing test. Four have been made: f3a7926 decodes the register word select at take, for the worst setup paths of r03;
8adf9ce shortens the order and decision-ready input paths in the issue check, for the worst paths of a global route of
f3a7926; 82d2c3f and ec6d382 make the decision queue's and the lanes' assertions wait for the first reset, because they
fired at time 0 in a run that starts with every flop at 1 (assertions only, no logic).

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
make signoff           # every stage, the views, the sign-off runs and own checks of both levels
make signoff-prc       # the smew_prc part of make signoff: every stage, the views, its sign-off run and own checks
make model-compare     # the Liberty models and early-output tables against flat timing of the final database
make model             # the Murphi protocol models (outside CI)
make eco-sources       # release 1.1: the patched copies of rtl/, model/ and tb/ under build/eco/src
make halt-bench        # release 1.1: lock, design, bench, coverage and mutants of level smew_prc_halt
make halt              # release 1.1: the ECO on the final database, into build/flow/halt
make halt-views        # release 1.1: the hand-off views of the ECO database, into build/views/halt
```

`build/` holds every result and can be a link to a cache folder. Threads are pinned by `THREADS` (8 by default), so a
run repeats exactly.
