=====================================================
r13: the release 1.0.2 build and its release 1.1 ECO
=====================================================

r13 is one build of both sign-off levels from an empty ``build/`` (a link to an empty folder on a machine that had
just been replaced), on the machine of 15 cores and 47 GB, on 2026-12-25, at 12 threads. It carries two mends of
release 1.0.1: the register port's cfg side stays in WAIT through cycle A + 2 of an ack cycle A (dfe924b), and the
vt stage's hold-margin swaps go one flavour slower, SLVT to LVT and LVT to RVT, with LVT cells as candidates
(3490b90). Every stage input of the build equals that of commit adeff4c; the files committed after the build
started (testbench, handshake model, documents, Makefile sign-off targets, the frozen table of level
``smew_prc_halt``) are read by no stage before the sign-off runs, and each was committed before the run that reads
it began.

The build
=========

``make -j2 signoff-prc halt-signoff THREADS=12`` started at 04:53:55 in the working tree, with the RTL mend, the vt
stage change and the thread count already in it, unchanged since. At about 05:23, in detailed route, the make alone
was stopped (SIGKILL, so that the router ran on to its end) to give each sign-off run a bounded number of cores. After
the router had written ``route.odb`` (05:48:21), ``make signoff THREADS=12 HALT_SIGNOFF_FLAGS=--record`` ran in the
same build: it found every stage through route up to date and ran the rest once, the halt ECO beside the first
level's views and sign-off run (``make -j2``), each sign-off run on 6 cores.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - peak memory (GB)
     - result
   * - synth, halt_synth (side by side)
     - 70, 71
     - 0.4, 0.5
     - 73,540 cells (release 1.0.1: 73,536; the ack flop's copy and its logic)
   * - floorplan, pdn
     - 4, 55
     - 0.3, 1.0
     -
   * - place
     - 496
     - 1.6
     - setup -3.7 ps, estimated parasitics
   * - cts
     - 317
     - 1.8
     - setup +3.7, hold +3.4 ps
   * - grt
     - 346
     - 2.7
     - setup +14.6, hold +10.0 ps; no overflow on any layer
   * - route
     - 1,961
     - 31.9
     - 0 violations after 5 iterations
   * - eco_extract, eco (the whole block routed again)
     - 28, 1,737
     - 0.4, 30.2
     - routed and extracted before: setup -28.7, hold +0.5 ps. Repair: 35 buffers and 3 resizes for setup, 1,899
       hold buffers to 14 ps; 2,103 cells new, resized or moved; whole block routed again, 0 violations
   * - vt, vt_apply
     - 109, 2
     - 3.1, 0.4
     - routed and extracted: setup -48.7, hold +9.3 ps. 20 threshold swaps to SLVT (18 LVT, 2 RVT): setup +12.2 ps.
       No hold-margin swap: no path under 8 ps
   * - final, gds
     - 102, 10
     - 3.0, 0.7
     - setup +12.21, hold +9.28 ps in the flow's final report
   * - views, four sessions
     - 41 to 57 each
     - 2.1 at most
     -
   * - sign-off run (6 cores) and own checks
     - about 2,600 and about 500
     - the machine kept 9 GB free
     - beside the halt ECO

The stages of level ``smew_prc`` add up to 5,226 s (87 minutes), against about 4 h in r10 at 8 threads: detailed
route took 1,961 s (r10: 5,708) and the eco stage 1,737 s (r10: 5,946). Peak memory was 31.9 GB, in detailed route.
The halt ECO's detailed route (30.0 GB) and the first level's sign-off run were in memory together, and the machine
kept at least 9 GB free (a log of ``free`` every 30 s).

Databases (sha256, first 12 hex digits): synth.v 15a2238edb63, place.odb 25b442b8f265, route.odb 96882336f2ca,
eco.odb b1ca6c7ebee4, final.odb 17ed8729cd65. A second build, ``make final`` in a fresh clone of b954bc5 (the same
stage inputs) with an empty ``build/``, from 08:21 to 09:52 on the otherwise quiet machine beside three DRC runs,
gave every one of these files byte for byte, and pdn.odb, cts.odb, grt.odb, vt.odb, final.v and final.def too;
final.spef differed only in its ``*DATE`` line. Its route took 1,772 s and its eco stage 2,096 s.

Hold after the vt stage
=======================

Sign-off hold at each corner (functional and shift mode alike): +29.0 ps at SS, +16.8 ps at TT and +9.3 ps at FF,
all on ``u_credit.credit_row[205]`` into the scan input of ``u_credit.credit_row[101]``. The vt stage made no
hold-margin swap, since no path was under its 8 ps trigger, and no launching-flop swap. Its 20 swaps were all for
setup, to SLVT: ``place14469`` BUFx10 LVT, ``lane[4].u_lane._4489_`` INVx1, ``_4838_`` XOR2x2, ``_4866_``,
``_4874_``, ``_4875_``, ``_4877_``, ``_4878_``, ``_4936_`` (LVT), ``u_cfg_core._14824_`` INVx2 RVT,
``u_cfg_core._15275_`` and ``_15366_`` AO21x1 LVT, ``place14470`` to ``place14472`` BUFx5 LVT,
``u_cfg_core._18301_`` NOR2x1 LVT, ``place11879`` and ``place12354`` BUFx3 LVT, ``wire21511`` BUFx2 LVT and
``load_slew21515`` BUFx16f RVT (``build/flow/reports/vt/swaps.txt``).

Level smew_prc
==============

``signoff run signoff/smew_prc.toml -j 6`` (from ``make signoff``) gave::

    SIGNOFF PASS smew_prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r10 (release 1.0.1)
   * - setup at SS, functional
     - +12.2 ps, ``u_risk.risk_row[49]`` to ``lane[4].u_lane.product_low[15]``
     - +16.0 ps
   * - hold at SS, TT, FF
     - +29.0, +16.8, +9.3 ps
     - +26.1, +17.0, +8.9 ps
   * - shift mode setup at SS
     - +5.21 ns
     - +5.22 ns
   * - worst slew, worst load
     - 0.302 ns (limit 0.32), 15.54 fF (limit 23.04)
     - 0.265 ns, 12.12 fF
   * - power, workload at TT
     - 60.40 mW (macros 39.34, clock 9.83)
     - 61.19 mW
   * - static IR drop
     - 0.91% (6.37 mV)
     - 0.91% VSS
   * - clock slew at TT
     - 21.8 ps
     - 26.7 ps
   * - port registers at SS (sign-off)
     - 10.5 ps (limit 45.7)
     - 9.0 ps
   * - placed cells, synthesized cells, registers
     - 85,489, 73,540, 9,747
     - 86,505, 73,536, 9,746
   * - wire length, vias
     - 575,995 um, 836,082
     - not compared
   * - router violations, DRC markers judged
     - 0, 0 (87 of 432 windows)
     - 0, 0
   * - bench, coverage, mutants
     - 15 of 15 items; 100% lines and branches; 93.3%, control 100%, the same two survivors
     - the same

The record group passed against the row of ``runs/signoff.csv`` (r06's figures), every figure within 2%.

DRC on other windows: ``signoff run signoff/smew_prc.toml --only drc --seed N`` on the same final database, for N = 7,
8 and 9 (each a partial run, no sign-off), drew 87 other windows each and passed with 0 judged markers (48,795, 47,613
and 48,997 markers in the rules that stock blocks break too, not judged).

Own checks (``make -k checks``), all PASS:

- outline 233.280 x 166.320 um core (1.4026:1), 54.11% starting utilization (57.61% in the placed database);
- SLVT share 10.17% (limit 35%), LVT 81.68%;
- forwarding nets: longest 28.25 um routed, lane 0 (``lane[0].u_lane.slice._1265_``); lanes 1 to 15 from 9.29 to
  23.46 um;
- core_clk skew 31.4 ps at SS over 9,663 clock pins (insertion 370.2 to 401.6 ps, mean 383.0), 45.2 ps at FF; port
  registers within 10.3 ps of their mean at SS (``u_issue.risk_address[7]``), cfg_clk 4.8 ps skew;
- scan shift: 16 chains, 9,747 flops, chain 15 with 94 cfg_clk flops;
- four-state reset check: 536 samples of ord_ready, dec_valid and cfg_ack after the resets, none unknown.

Timing model
------------

``scripts/model_compare.tcl`` (the recipe of ``make model-compare``, run directly in the same build so that the views
were not written again while the sign-off runs read them) compared each Liberty model with flat timing of
``final.odb`` and ``final.spef`` port by port at SS and FF, and ended in ``model_compare: PASS``. The table is the
output of ``scripts/model_compare_summary.py`` on that script's output: the largest model minus flat difference, what
the sign-off's derates add over flat timing, and the largest gap between the model's clock to output and the
earliest path with the early derate.

.. list-table::
   :header-rows: 1

   * - interface, corner
     - ports: setup, hold, outputs
     - model minus flat, setup / hold / latest output (ps)
     - OCV adds up to, setup / hold / latest output (ps)
     - earliest output below the model, with early OCV (ps)
   * - order, SS
     - 65, 65, 1
     - 0.00 / 0.00 / -0.51
     - 36.54 / 26.34 / 34.63
     - 75.4 (``ord_ready``)
   * - decision, SS
     - 1, 1, 65
     - 0.00 / 0.00 / -0.57
     - 32.52 / 23.46 / 27.83
     - 45.8 (``dec_valid``)
   * - register port, SS
     - 51, 50, 33
     - 0.00 / 0.00 / -0.69
     - 23.36 / 8.24 / 17.60
     - 109.5 (``cfg_ack``)
   * - scan, SS
     - 16, 16, 16
     - 0.00 / 0.00 / -0.56
     - 25.51 / 25.22 / 30.03
     - 49.3 (``scan_out[14]``)
   * - ``core_rst_n``, SS
     - 1, 0, 0
     - 0.00 / - / -
     - 18.91 / - / -
     - -
   * - order, FF
     - 65, 65, 1
     - 0.00 / 0.00 / -0.53
     - 21.89 / 15.27 / 20.50
     - 41.7 (``ord_ready``)
   * - decision, FF
     - 1, 1, 65
     - 0.00 / 0.00 / -0.55
     - 20.02 / 14.38 / 16.22
     - 25.1 (``dec_valid``)
   * - register port, FF
     - 51, 50, 33
     - 0.00 / 0.00 / -0.69
     - 13.30 / 4.59 / 9.51
     - 60.5 (``cfg_ack``)
   * - scan, FF
     - 16, 16, 16
     - 0.00 / 0.00 / -0.55
     - 15.12 / 15.50 / 18.50
     - 27.9 (``scan_out[14]``)
   * - ``core_rst_n``, FF
     - 1, 0, 0
     - 0.00 / - / -
     - 11.73 / - / -
     - -

The early-output tables agreed with flat timing within 0.1 ps (115 rows at each corner). Without derates, the model's
clock to output at ``cfg_ack`` is 97.3 ps (SS) and 53.9 ps (FF) later than the earliest path.

Release run
-----------

``signoff run signoff/smew_prc.toml --release -j 6`` on the same build, at d95b27a (its stage inputs and the
configuration of level ``smew_prc`` equal ``adeff4c``'s), beside the halt level's runs, took about 48 minutes::

    SIGNOFF PASS smew_prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the release bars applied (report.json: release true, nothing not run), record passing against the row of
``runs/signoff.csv`` (24 of 24 figures).

Level smew_prc_halt (release 1.1)
=================================

The halt ECO ran on r13's final database inside the same ``make signoff``, beside the first level's views and
sign-off run.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - peak (GB)
     - result
   * - halt_patch
     - 34
     - 0.5
     - 119 signature matches proved by ABC, 2 refuted and copied instead; 1 net rectified (``commit_accept``), 12
       register inputs changed, 7 registers and 97 gates new, 59 database gates removed
   * - halt_eco (ECO session and route of the changed nets, two rounds)
     - 1,959
     - 30.0
     - 117 cells added (7 registers), 59 removed, 0 start cells resized or moved; 1,974 nets to route again. Round 1's
       route stopped on DRT-1231 at a kept pin (``lane[4].u_lane.slice.g_entry[4].vector[18]`` scan enable); round 2,
       with that pin's net unwired too, routed with 0 violations
   * - halt_vt, halt_vt_apply
     - 119, 2
     - 3.3, 0.5
     - routed and extracted: setup -10.05, hold +9.22 ps. Four threshold swaps, LVT to SLVT
       (``u_cfg_core._19201_`` and ``_19259_`` OA21x2, ``place14450`` BUFx3, ``place12296`` BUFx2): setup +12.60 ps.
       No hold-margin swap: no path under 8 ps
   * - halt_final, gds, views
     - 110, 11, 41 to 57 each
     - 3.2
     - setup +12.60, hold +9.22 ps in the flow's final report

The first sign-off run of the level wrote its figures (``make signoff HALT_SIGNOFF_FLAGS=--record``), since
``runs/signoff.csv`` had no row for it::

    SIGNOFF PASS smew_prc_halt: 30 passed; not applicable: antenna, rebuilt, levels, record

Its record group said "23 figures were written to runs/signoff.csv, not compared". Figures of that run: setup
+12.6 ps at SS (``u_risk.risk_row[49]`` to ``lane[4].u_lane.product_low[15]``); hold +29.0 ps at SS, +16.8 ps at TT
and +9.2 ps at FF (at FF ``lane[11].u_lane.slice.g_entry[2].vector[12]`` into the scan input of the new flop
``u_issue.stage_halted[6]``); power 60.41 mW; 85,547 placed cells, 9,754 registers; bench 16 of 16 items, coverage
100% of lines and branches, mutants 93.3% with the same two survivors, control 100%; gate simulation 24 of 24; goals
10 of 10 (117 cells added of 160 allowed, 59 removed of 80, 4 resized of 40, 0 moved, 1,865 nets rerouted of 2,000);
frozen 6 of 6 (pins, pin order, outline, clock tree and placement unchanged but for the listed exceptions, and every
listed name matched a change).

Own checks (``make halt-checks``), all PASS: outline and pins; SLVT 10.18%; forwarding nets 28.25 um in lane 0; core_clk
skew 31.1 ps at SS and 45.3 ps at FF, port registers within 10.0 ps of their mean; scan shift of all 16 chains (9,754
flops), the seven new flops in chains 2 (647), 3 (646) and 7 (645), chain 15 keeping its 94 cfg_clk flops (review row
H5); four-state reset check on the patched netlist, 536 samples, none unknown.

Timing model: ``scripts/model_compare.tcl`` on the halt views (``build/views/halt``) against flat timing of the ECO's
database ended in ``model_compare: PASS``: setup and hold within 0.00 ps and the latest clock to output within 0.69 ps
at SS and FF, the early-output tables within 0.1 ps (115 rows at each corner). Per interface
(``scripts/model_compare_summary.py``) every figure lies within 2.0 ps of the release 1.0.2 model's above; the largest
earliest-output gap with early OCV is 109.3 ps at ``cfg_ack`` (SS) and 60.4 ps (FF).

After the level's row had been committed (adeff4c), ``signoff run signoff/smew_prc_halt.toml --release -j 6`` on the
same build gave::

    SIGNOFF PASS smew_prc_halt: 31 passed; not applicable: antenna, rebuilt, levels

with the release bars applied and record passing against that row (25 of 25 figures).

Pictures
========

``r13_routed.png`` is the routed database after the vt stage (``vt.odb``, the final wires without fill), drawn by
``flow/picture.py`` from a DEF that OpenROAD wrote from it. ``r13_units.png`` is the final placement coloured by unit,
drawn by ``flow/unit_picture.py`` from ``final.def``.
