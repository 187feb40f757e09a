# Smew-PRC

Smew-PRC is the portfolio-margin pre-trade risk checker of one 100GbE order-entry port. Each order names an account, an
instrument and a signed quantity. The block scales the instrument's 16-scenario loss row by the quantity, adds it to the
account's loss vector and the spread credit of the account's tier, takes the worst scenario and compares it with the
account's limit. An accepted order commits the new vector. It is one flat ASAP7 block, `smew_prc`, with sixteen scenario
lanes, an eight-entry in-flight account file and ten SRAM macros, built for a 914 ps `core_clk` (1.09375 GHz) and a
10 ns register-port clock `cfg_clk`.

![smew_prc after routing, run r06](runs/r06_routed.png)

![smew_prc routed, coloured by unit, run r08 (dd330ab) before its eco stage](runs/r08_units.png)

Release 1.0 (commit 9c15335) is **signed off**: in run r06, built from an empty `build/` in a clean checkout and
brought to 9c15335, `make signoff` ends in SIGNOFF PASS, every own check passes, and `signoff run --release` on the same
build passes too. `signoff/pending` is empty. Release 1.0.1 build r09 (3b2d97d, empty `build/`) gave SIGNOFF PASS at `smew_prc` with every own check passing (setup +16.0 ps, hold +4.8 ps, below the 6 ps target; `runs/r09_release.rst`), but `--release` and the model comparison were not run on it, so 1.0.1 is **not cut**. Earlier: its release build (r08, dd330ab, from an
empty `build/`) reached a routed block with every forwarding net at or under 45 um, but its eco stage left 12,967
router violations and saved the database, so the sign-off run was stopped (What is closed and what is open). Release
1.1 (the trading halt) has its function signed off at level `smew_prc_halt` for the function groups, and its ECO flow
has been tried on databases of that build, not yet on a routed and signed-off one. The table gives each target of
release 1.0 with its measured figure and the run and commit that made it; r08 figures are in its run record.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| `make signoff` from a clean checkout | SIGNOFF PASS | SIGNOFF PASS: 30 groups pass, 4 not applicable (frozen, antenna, rebuilt, levels); every own check passes | r06, 9c15335 |
| `signoff run --release` on the same build | SIGNOFF PASS | SIGNOFF PASS: 30 groups pass, 4 not applicable | r06, 9c15335 |
| throughput, accounts over both banks | 2 cycles per order | 2.000 | bench workload, r06 sign-off run |
| throughput, one account | 6 cycles per order | 6.000 | bench workload, r06 sign-off run |
| order to decision | 12 cycles at most | 11 | bench workload, r06 sign-off run |
| CI (`bash .ci/run`) | pass, aimed at 20 minutes | 5 of 5 steps in 21 min 18 s, in a fresh clone | 1015624 |
| bench, coverage, mutants | pass | 15 of 15 bench items, 100% lines, 100% branches, mutants 93.3% (control 100%) | r06 sign-off run |
| setup at SS with 5% OCV, 914 ps | slack >= 0 | +10.3 ps (func); shift mode +5.21 ns | r06 sign-off run |
| hold at SS, TT and FF | slack >= 0 | +2.2 ps at FF, +9.4 ps at TT, +18.4 ps at SS | r06 sign-off run |
| slew, capacitance | within limits | worst slew 0.266 ns (limit 0.32), worst load 13.55 fF (limit 23.04) | r06 sign-off run |
| equivalence, RTL match, structure, crossings, size | pass | pass | r06 sign-off run |
| gate simulation, synthesized and final netlists | pass | pass, 22 items | r06 sign-off run |
| LVS, routing | pass | pass, 0 router violations | r06 sign-off run |
| DRC | no marker | 0 judged markers | r06 sign-off run |
| static IR drop | 3% per rail | 0.78% VDD, 0.91% VSS | r06 sign-off run |
| power, workload at TT | reported | 60.3 mW, of it macros 39.3 mW and clock 9.7 mW | r06 sign-off run |
| clock slew at TT | 60 ps | 23.6 ps | r06 sign-off run |
| port registers at SS (sign-off, from the mean of all registers) | 45.7 ps (5% of the period) | 16.7 ps | r06 sign-off run |
| core_clk skew at SS, flops and macro clock pins (own script, latest minus earliest, SPEF) | 50 ps (Clock tree section of the specification) | 34.8 ps; 44.5 ps at FF; insertion 369 to 404 ps at SS (mean 383) | `make checks`, r06 |
| port registers at SS (own script, from the port registers' own mean) | 30 ps | 16.6 ps (`u_issue.risk_address[0]`) | `make checks`, r06 |
| global-route overflow | none | 0 on every layer | r06 |
| outline | 1.4:1, 54% starting utilization | 233.280 x 166.320 um core (1.403:1), 54.11% | `make checks`, r06 |
| SLVT share | 35% of cells at most | 9.99% | `make checks`, r06 |
| file read port to lane adder | 50 um per net | 41.95 um routed, lane 0 (38.9 placed, 41.2 at global route) | `make checks`, r06 |
| scan shift, 16 chains | every chain shifts | pass, 9,746 flops | `make checks`, r06 |
| four-state reset check | no control output unknown | pass: 536 samples of ord_ready, dec_valid and cfg_ack after the resets, none unknown | `make checks`, r06 |
| placed cells | about 50,000 planned | 84,147 placed, 73,536 synthesized | r06 sign-off run |

Every figure of run r06 comes from one clean clone, built from an empty `build/` by `make signoff` started at 70344e0
and brought forward while it ran to 8b13310, with only the changed stages run again. The run record
`runs/r06_closing.rst` gives each step. 9c15335 changed only the sign-off record and one fault entry's text, so the
last `make signoff` there rebuilt nothing but the views.

## What is closed and what is open

The figures in the table above are release 1.0's, from r06. Since then, on main (run records r07 and r08):

- Builds repeat from synthesis through global route (r07): df43354 sorts the design before ABC's cells are named and
  333e6e4 moves mirroring to the clock-tree stage; three synthesis runs then gave equal netlists, and placement, clock
  tree and global route gave equal databases from equal inputs. In r08 the eco stage's first session, run twice on the
  same routed database (dd330ab and 92eedfc), made the same repair (265 clock-trim buffers, 2,080 hold buffers, 2,373
  cells). Detailed route has not been run twice from one input.
- Forwarding nets, r08 (dd330ab): every lane at or under 45 um routed, the longest 32.48 um in lane 0 (26.82 um placed),
  after the read multiplexer of each file slice is moved halfway between its drivers and loads after global placement.
  Measured on the detailed-routed database before the eco stage.
- **Open: the eco stage does not yet keep the routed wires.** In r08 the router, given only the changed nets, stopped
  on `lane[3].u_lane.slice.g_entry[0].vector[18]$_DFF_P_/SE` (DRT-1231), a pin of a net it was not given, with no new or
  moved cell within 1 um; in dd330ab the whole-block fallback then ran in the same session, made no progress (12,967
  violations over 60 iterations) and the stage saved the database anyway. 92eedfc routes in sessions of their own,
  fails the stage on any violation left, and also routes the nets whose guides cross a moved cell; the same pin stopped
  the router again, also with `pin_access` run over the whole block first (r08). With that pin's net routed as well,
  the router went past that point and stopped an hour later on another kept pin (a scan input). `flow/eco_rounds.sh`
  now gives the changed nets two rounds (the second with the stopping pin's net) and then routes the whole block in a
  session of its own; that form has not yet run to the end on a routed block.
- Hold: the eco stage repairs 14 ps clear for the target of at least 6 ps at every corner; no sign-off run has
  measured it on a clean routed block yet.
- Hand-off views get a table of the earliest and latest clock to output per output and corner, because the Liberty
  model carries only the latest; `make model-compare` compares the models with flat timing. Both ran only on a
  stand-in database, not on a routed block.
- Release 1.1's ECO flow has landed (section Release 1.1) and has been tried on the r08 build's placed and routed
  databases up to routing; it has not produced a routed ECO database yet.

Closed:

- the specification, interface, integration notes and design-review documents, and the Murphi models of the
  register-port handshake and the file pipeline (`make model` passes, and each of four broken copies fails on its named
  check);
- the reference model, the full-size RTL and the self-checking testbench, which holds every macro access to the
  specification's schedule, with coverage and mutants in CI;
- the flow to GDS from a clean checkout: placement with the channels capped so that each lane stays together, a
  clock tree balanced after synthesis and again on the routed block's parasitics, global and detailed routing, an eco
  stage on the routed block's extracted parasitics, and a threshold-swap stage that keeps every wire (run r06);
- timing at every corner in both modes, slew and load, DRC, LVS, IR drop, power, gate simulation and the clock checks
  of the sign-off command;
- the own checks for outline and utilization, Vt mix, forwarding-net length, clock skew and port registers, scan shift
  and the four-state reset, each with a fault entry that makes it fail;
- the hand-off views and the integration notes.

Open, listed here and not in `signoff/pending`, which is empty:

- release 1.0.1: one `make signoff` from an empty `build/` at one commit with an eco stage that routes clean,
  `signoff run --release` on that build, the renewed record and the run record. r08 at dd330ab failed at the eco stage;
- the eco stage keeps the routed wires only where the router does not stop on a pin of a kept net (above);
- two mutants survive, the risk and credit output registers loading in every cycle. They are equivalent at every port
  and every stated behaviour, and the specification gives the argument (section Memories). The same two survive at
  level `smew_prc_halt`;
- in r06, hold at FF has 2.2 ps left, on a bank write enable and the scan paths of lane 15;
- the timing model carries no OCV, and its comparison with flat timing on routed views is the r04 one;
- the DRC deck ran on its default draw of windows;
- release 1.1: a routed ECO database, its sign-off at `smew_prc_halt` ([frozen] table in place, its exception list
  for removed gates still to be written from the patch of the release database), and review row H5 (scan shift on
  the ECO database);
- CI takes 21 minutes in a fresh clone, above the 20 aimed at, because the flow to placement alone takes 19 minutes
  on 4 threads (section CI).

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

The timing model equals flat timing of the routed block without derates (r04: setup and hold within 0.01 ps, clock to
output within 1.4 ps, `runs/views_r04.rst`). It carries no OCV, which the sign-off's 5% derates add, and only the latest
clock to output, so hold at the level above on a block output needs the margins of the integration notes or flat timing.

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

Release 1.0.1 keeps the RTL of 1.0 and carries the flow changes listed under What is closed and what is open. It
is not cut yet. Its release build, r08 (`runs/r08_release_attempt.rst`), cloned dd330ab and ran `make signoff
THREADS=8` from an empty `build/`: 4 h 16 min to the start of the sign-off run, with 32.3 GB at the peak (the eco
stage) on a 15-core, 47 GB machine. Detailed route alone took 93 minutes and 30.3 GB; the eco stage took
118 minutes, most of it a whole-block route in the same session that left 12,967 violations, so no verdict was taken.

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

Not run yet for release 1.1: the route of the proved patch and everything after it (timing, gate simulation, layout
checks, faults and a whole sign-off run of the ECO database), on release 1.0.1's database.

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
make model             # the Murphi protocol models (outside CI)
make eco-sources       # release 1.1: the patched copies of rtl/, model/ and tb/ under build/eco/src
make halt-bench        # release 1.1: lock, design, bench, coverage and mutants of level smew_prc_halt
make halt              # release 1.1: the ECO on the final database, into build/flow/halt
make halt-views        # release 1.1: the hand-off views of the ECO database, into build/views/halt
```

`build/` holds every result and can be a link to a cache folder. Threads are pinned by `THREADS` (8 by default), so a
run repeats exactly.
