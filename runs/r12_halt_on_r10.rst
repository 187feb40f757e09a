==================================================
r12: the release 1.1 ECO on r10's final database
==================================================

A development run of the release 1.1 ECO, not its release run: a fresh clone of 6150d1b, with the final database of
r10 (release 1.0.1, 7c53bf9) copied into its ``build/flow`` (``final.odb``, ``final.v``, ``final.spef``,
``final.def``). It ran ``make -o build/flow/final.odb THREADS=8 halt-views`` (so that make rebuilt nothing of level
``smew_prc``), then ``signoff run signoff/smew_prc_halt.toml``, then ``make -o build/flow/final.odb halt-checks``,
on 2026-12-24 from 19:25 to 21:42, beside r10's own sign-off runs. The flow scripts that it used are those of
6150d1b; no stage script of the halt flow changed after it.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - peak (GB)
     - result
   * - halt_synth
     - 117
     - 0.5
     - 73,556 cells
   * - halt_patch
     - 73
     - 0.6
     - attempt 1: 92 signature matches, 2 refuted by ABC; attempt 2: 119, all proved. 1 net rectified
       (``commit_accept``), 12 register inputs changed, 7 registers and 97 gates new, 58 gates removed: the same patch
       as on r09's database (r11)
   * - halt_eco (ECO session and route of the changed nets)
     - 4,285
     - 28.7
     - 114 cells added (7 registers), 58 removed, 0 start cells resized or moved by the ECO, 1,886 nets unwired and
       routed again from their guides in round 1, 0 router violations
   * - halt_vt, halt_vt_apply
     - 228, 5
     - 3.3
     - routed and extracted: setup -24.22 ps, hold +7.98 ps. Four threshold swaps to SLVT
       (``u_cfg_core._14831_``, ``place15566``, ``u_cfg_core._18654_``, ``u_cfg_core._19728_``) on the register-port
       read paths: setup +11.77 ps. No hold swap, although the worst hold path, at 7.98 ps, was under the
       8 ps trigger: that vt stage took only SLVT and RVT cells as hold candidates, mapped them to RVT and LVT,
       and found none with over 40 ps of setup slack on the path (one flavour slower is SLVT to LVT and LVT to
       RVT, and LVT cells are candidates, from the vt stage of a later commit)
   * - halt_final, gds, views
     - 279, then about 500
     - 3.2
     - setup +11.77, hold +7.98 ps in the flow's final report

The ECO's own repair times the new nets before they have wires; routed, the read paths through the new read
multiplexer gates missed setup by 24 ps, which the threshold swaps on the routed database recovered without moving a
wire.

Sign-off
========

::

   SIGNOFF FAIL smew_prc_halt (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The one failure is ``record``: ``runs/signoff.csv has no row for smew_prc_halt: run once with --record, and commit
it``. The level has never been recorded; no ``--record`` run of it was made in this session. Every other group passed,
among them equiv, rtl, frozen (6 of 6, with the 7 new clock sinks and 58 removed gates named), gatesim (24 of 24),
bench (16 of 16), coverage, mutants, lvs, routing, parasitics, drc, slack, corners, goals (10 of 10) and faults (8 of
8).

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (ECO)
     - r10 (release 1.0.1)
   * - setup slack, SS
     - +11.8 ps
     - +16.0 ps
   * - hold slack, SS / TT / FF
     - +24.0 / +15.6 / +8.0 ps
     - +26.1 / +17.0 / +8.9 ps
   * - setup slack, shift mode, SS
     - +5.22 ns
     - +5.22 ns
   * - power, workload at TT
     - 61.20 mW
     - 61.19 mW
   * - placed cells
     - 86,561
     - 86,505
   * - cells added, removed, resized, moved (sign-off's count; goals)
     - 114, 58, 4, 0 (at most 160, 80, 40, 0)
     - -
   * - nets rerouted (sign-off's count; goal)
     - 1,772 (at most 2,000)
     - -
   * - rates, bench workload
     - 2.000 cycles per order over both banks (2.000 with every order halted), 6.000 on one account, 11 cycles order
       to decision
     - 2.000, 6.000, 11

Worst paths through the new cells
=================================

From ``reports/final/new_cells_paths.txt`` of ``flow/halt_final.tcl`` (flow's report, 5% derates): setup at SS is
tightest from ``u_cfg_core.word_select[2]`` to ``u_cfg_core.read_data[1]`` (+14.3 ps), then the accept decision from
``u_reduce.max2.maximum[21]`` to ``lane[15].u_lane.commit_valid`` (+35.8 ps); the register-port crossings into
``read_data[0]`` and ``[1]`` keep over 200 ps of their 914 ps bound. Hold at FF is tightest on the scan path into
``u_issue.stage_halted[8]`` (+15.9 ps) and from ``u_issue.decide_halted`` (+21.2 ps).

Own checks on the ECO database
==============================

``make halt-checks``: every check passed. Floor plan PASS; SLVT 9.91%; longest forwarding net 32.40 um routed in lane
0; core_clk skew 30.2 ps at SS (limit 50 ps) and 45.6 ps at FF, port registers 8.2 ps from their mean at SS; scan
shift through all 16 chains, 9,753 flops; the four-state reset check on the patched netlist: no control output
unknown.

Scan chains (review row H5)
---------------------------

The ECO put the new core_clk flops into chains 2, 3 and 8, each after its nearest chain member that is neither a chain
end nor a synchronizer's first stage; chain 15 (cfg_clk) is unchanged.

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.0.1 (r10)
     - ECO (r12)
     - new flops
   * - 2
     - 643
     - 648
     - ``u_issue.decide_halted``, ``u_issue.stage_halted[5]`` to ``[8]``
   * - 3
     - 644
     - 645
     - ``u_issue.stage_halted[4]``
   * - 8
     - 643
     - 644
     - ``u_cfg_core.halt``
   * - 0, 1, 4 to 7, 9 to 14
     - 643 or 644
     - unchanged
     -
   * - 15 (cfg_clk)
     - 93
     - 93
     -

Not done
========

The ``--record`` run of level ``smew_prc_halt``; the 1.1 timing model against flat timing (``make
halt-model-compare``); and the release 1.1 build itself, one ``make signoff`` of both levels from an empty ``build/``
at one commit followed by ``signoff run signoff/smew_prc_halt.toml --release``.
