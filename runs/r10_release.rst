================================
r10: the release 1.0.1 build
================================

r10 is one build of commit 7c53bf9 in a fresh clone of main with an empty ``build/`` (a link to an empty folder), on
the machine of 15 cores and 47 GB, on 2026-12-24. 7c53bf9 differs from r09's 3b2d97d in the vt stage, which now also
gives hold paths under 8 ps one cell one threshold flavour slower (the Smew-PRC specification, section Clock tree and
timing closure), and in files that no stage of level ``smew_prc`` reads (the halt flow's final script and the
configuration of level ``smew_prc_halt``).

The build
=========

``make signoff THREADS=8`` started at 15:14:15. At 15:41:51, while the clock-tree stage ran, a script of ours meant
to stop the halt part of ``make signoff`` when it began matched the make's own echoed recipe instead, and stopped the
make. It was resumed at 15:42:01 in the same clone and build with ``make signoff-prc THREADS=8``, which is the
``smew_prc`` part of ``make signoff``: the clock-tree stage ran again from the placed database, and every later stage
ran once. The halt part was not run in this build; run r12 runs it on this build's final database. No stage input
changed between the two commands.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - peak memory (GB)
   * - synth
     - 114
     - 0.4
   * - floorplan, pdn
     - 7, 96
     - 0.3, 1.0
   * - place
     - 896
     - 1.6
   * - cts (again after the stop)
     - 602
     - 1.8
   * - grt
     - 604
     - 2.7
   * - route
     - 5,708
     - 30.0
   * - eco_extract, eco (the whole block routed again)
     - 47, 5,946
     - 0.4, 28.5
   * - vt, vt_apply, final, gds
     - 196, 4, 201, 19
     - 3.1, 0.4, 3.0, 0.7
   * - views, four sessions
     - 101 to 110 each
     - 2.1 at most
   * - sign-off run and own checks
     - about 2,900 and about 600
     - 14 at most (the sign-off run's Python process, 9 GB, with four compilers)

From the start to the sign-off verdict took 5 h 7 min of wall time, including the 27 minutes before the stop and the
repeated clock-tree stage; the stages alone add up to about 4 h. The peak was 30.0 GB, in detailed route. Route and
eco ran beside development runs of other clones (r11), which slowed them by about 8% against r09 (5,217 and 5,871 s).

Repeat
======

Every database up to the eco stage is byte for byte that of r09 (sha256 of the first 12 hex digits):

.. list-table::
   :header-rows: 1

   * - file
     - r09 (3b2d97d)
     - r10 (7c53bf9)
   * - synth.v
     - 2165b1d64f05
     - 2165b1d64f05
   * - pdn.odb
     - eca4877c351b
     - eca4877c351b
   * - place.odb
     - 9d4bea992f8f
     - 9d4bea992f8f
   * - cts.odb
     - 41d7f4a5991e
     - 41d7f4a5991e
   * - grt.odb
     - 1ee510d58fe4
     - 1ee510d58fe4
   * - route.odb
     - d0439e9040a2
     - d0439e9040a2
   * - eco.odb
     - f63b775e25f8
     - f63b775e25f8

So the eco stage's whole-block route repeats too, with the same violation count after each of its iterations
(24,692, 4,582, 3,836, 207, 23, 0).

Hold margin
===========

The vt stage found one path under 8 ps, ``u_cfg_core.register_row[91]`` into ``u_risk.u_part1.memory/wd_in[27]`` at
4.82 ps (FF), and gave its inverter ``u_cfg_core._14406_`` RVT instead of SLVT; that cell's output had 259 ps of
setup slack. The worst hold of the flow's final report went from 4.82 to 8.90 ps, and setup stayed at +16.04 ps.

Sign-off
========

``make signoff-prc`` gave::

   SIGNOFF PASS smew_prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - r10
   * - setup slack, functional mode, SS / TT / FF
     - +16.0 / +128.7 / +173.2 ps
   * - hold slack, SS / TT / FF (both modes)
     - +26.1 / +17.0 / +8.9 ps
   * - setup slack, shift mode, SS
     - +5.22 ns
   * - worst slew, worst load
     - 0.265 ns (limit 0.32), 12.12 fF (limit 23.04)
   * - clock slew at TT, port registers at SS
     - 26.7 ps (limit 60), 9.0 ps from the mean (limit 45.7)
   * - static IR drop
     - 0.78% VDD, 0.91% VSS (limit 3%)
   * - power, workload at TT
     - 61.19 mW, of it macros 39.34 mW and clock 10.62 mW
   * - placed cells, synthesized cells, cell area
     - 86,505, 73,536, 11,000 um2 (60% utilization with macros)
   * - wire, vias, router violations, DRC markers judged
     - 575,787 um, 843,707, 0, 0
   * - bench, coverage, mutants, gate simulation
     - 15 of 15, 100% lines and branches, 93.3% (control 100%), 22 of 22
   * - rates
     - 2.000 cycles per order over both banks, 6.000 on one account, 11 cycles order to decision

The record check passed against the record of r06 (24 of 24 within 2%).

Own checks
==========

``make -k checks`` on the same build:

- floor plan: PASS (core 233.280 x 166.320 um, 54.11% starting utilization, macros, keep-outs, pins);
- Vt mix: SLVT 9.90%, LVT 81.47%, RVT 8.63% of 86,505 cells;
- clock tree: core_clk skew 29.1 ps at SS (limit 50 ps), 45.6 ps at FF; insertion 388.9 to 418.0 ps at SS (mean
  400.0); port registers 8.1 ps from their mean at SS (limit 30 ps);
- scan shift through all 16 chains, 9,746 flops; the four-state reset check: no control output unknown.

Forwarding nets
===============

The longest net from each file slice's read port to its lane's adder, from ``scripts/forwarding_nets.tcl``: half
perimeter on the placed and the globally routed databases, routed length on the final database. Limit 50 um; the
target of release 1.0.1 is 45 um.

.. list-table::
   :header-rows: 1

   * - lane
     - placed
     - global route
     - routed
   * - 0
     - 26.82
     - 26.82
     - 32.40
   * - 1
     - 15.07
     - 15.10
     - 15.68
   * - 2
     - 16.47
     - 16.47
     - 17.83
   * - 3
     - 16.61
     - 16.61
     - 17.68
   * - 4
     - 12.64
     - 10.35
     - 11.88
   * - 5
     - 20.75
     - 20.75
     - 23.14
   * - 6
     - 20.41
     - 20.41
     - 20.97
   * - 7
     - 20.16
     - 20.70
     - 21.29
   * - 8
     - 6.28
     - 3.94
     - 4.14
   * - 9
     - 10.38
     - 10.38
     - 11.76
   * - 10
     - 12.04
     - 12.35
     - 13.43
   * - 11
     - 20.81
     - 20.81
     - 21.58
   * - 12
     - 11.32
     - 11.32
     - 12.08
   * - 13
     - 9.44
     - 9.44
     - 10.19
   * - 14
     - 7.76
     - 7.76
     - 7.90
   * - 15
     - 12.94
     - 13.01
     - 13.57

Pictures
========

``r10_routed.png`` is the routed database after the vt stage (``vt.odb``, the final wires without fill), drawn by
``flow/picture.py``; drawn from ``final.def`` the fill covers the cells. ``r10_units.png`` is the final placement
coloured by unit, drawn by ``flow/unit_picture.py`` (``make unit-picture``).

The timing model against flat timing and the earliest clock to output are in the record of the r10 views.

Release run
===========

``signoff run signoff/smew_prc.toml --release`` on the same build, with ``-j 4`` so that it fitted beside r12's
route in memory: the verdict line is in the README's release 1.0.1 section.
