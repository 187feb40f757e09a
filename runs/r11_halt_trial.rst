=====================================================
r11: the release 1.1 ECO on r09's final database
=====================================================

A trial, not a release run: the halt ECO of release 1.1 on the final database of r09 (3b2d97d, the release 1.0.1
build whose hold was below target), to find what stops the ECO flow before it runs on the release 1.0.1 database.
The halt part of r09's ``make signoff`` had made the patch, the ECO and its route (``halt_eco``, 89 minutes, 28.0 GB)
and stopped in ``flow/halt_final.tcl``. Everything below ran on 2026-12-24 in clones of their own, on copies of r09's
``build/``, with the commit named at each step. Timing figures are the flow's own reports (SS and FF, 5% derates) unless
a sign-off run is named.

Steps and findings
==================

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - step
     - result
     - consequence
   * - ``halt_final.tcl`` on r09's routed ECO database
     - stopped at ``sta::db_pin_to_sta``, a command that does not exist
     - 2e079e4 finds the added cells' pins through the timing graph; the session then completed: setup +0.43 ps
       (``u_cfg_core.read_data[9]``, a register-port read path through a new gate), hold +6.96 ps
   * - ``make halt-views`` and ``make halt-checks`` on that database (with ``make -o`` so that nothing before them
       was rebuilt)
     - views written; every own check passed: floor plan, SLVT 9.90%, longest forwarding net 32.40 um (lane 0),
       core_clk skew 28.5 ps at SS and 45.5 ps at FF, port registers 8.0 ps from their mean, scan shift through all
       16 chains (9,753 flops), four-state reset check
     - review row H5: the seven new core_clk flops joined chain 2 (six) and chain 7 (one); chain 15 (cfg_clk) kept its
       93 flops. Chain lengths below
   * - ``signoff run signoff/smew_prc_halt.toml`` at 7c53bf9 on that database
     - FAIL. Passed: lock, size, structure, design, grid, placement, electrical, slack, corners, crossings, bench (16 of
       16), exceptions, constrained, clocks, sdc, coverage, macros, drc, mutants, power, ir. Failed: frozen, parasitics,
       lvs, routing, equiv, rtl, gatesim, goals (listed below)
     - four faults of the ECO flow, each fixed below; the goal bar was reset from the new patch
   * - frozen
     - ``frozen.except names that match no change: FILLER*``; the frozen check ignores fill
     - a847586 drops that exception
   * - parasitics, lvs, routing
     - 78 nets open: every net that the patch creates (``eco_net_*``) had no route guide and no wire. The global
       router's incremental mode was opened after the patch had created them, so it never routed them; the detailed
       router then left them unrouted and reported no violation
     - a847586 opens the incremental mode before the patch and stops the ECO if a changed net has no guide. Rerun of
       the ECO session alone: 1,908 changed nets, all guided
   * - equiv
     - ``u_cfg_core.read_data[0]`` and ``[1]`` differ from the patched synthesis. Simulation with the register
       address held at 0x0002 and at 0x0008 showed two taps of the patch wrong: database nets ``u_cfg_core._5578_``
       and ``_6019_`` had the values of the new netlist's ``_7015_`` and ``_6965_`` on all 4,096 random patterns, and
       differed from them on 5 and 7 patterns with those addresses
     - 29f2887 proves every signature match with ABC and copies the gate of any match that is not proved. On r09's
       final netlist ABC refuted exactly those two of 92 matches; the second attempt had 119 matches, all proved. The
       patch grew from 72 to 97 new gates and 58 instead of 62 removed gates
   * - rtl
     - 491 of 9,629 registers' next states differ from the RTL (``u_cfg_core.busy``, ``done``, ``guard`` and more)
     - with the proved patch (next rows) rtl passes; the cause was not studied further
   * - gatesim
     - the final netlist fails test=counters, test=core_reset and test=halt (counter and halt-word reads wrong), from
       every seed; the synthesized netlist passes
     - consistent with the two wrong taps; not rerun on a routed database of the proved patch yet
   * - goals
     - ``nets_rerouted: 1525 (at most 1500)``; cells added, removed, resized and moved within their bars
     - f2b378f sets the bar from the proved patch before its layout run: 2,000
   * - ``flow/vt.tcl`` with ``VT_FROM=routed`` on r09's routed ECO database
     - 3 threshold swaps; setup +0.43 to +11.53 ps, hold +6.96 ps unchanged
     - 29f2887 adds these swaps to the halt flow, since the ECO's repair times its new nets before they have wires
   * - proved patch on r09's final database, ECO session only (no route), then ``signoff run --only equiv,frozen`` and
       ``--only rtl`` at 29f2887
     - 115 cells added (7 registers), 58 removed, 0 start cells resized or moved, 1,908 nets to route again; equiv 6
       of 6, frozen 6 of 6, rtl 7 of 7 passed (rtl: 480 of 29,954 compare points rest on random cycles, as the check
       notes)
     - the patch is right before routing; the routed ECO database of the proved patch is the next run

Scan chains on the ECO database (review row H5)
===============================================

From ``make halt-checks`` (``scripts/scan_shift``) on r09's routed ECO database, first patch. Release 1.0.1 has 643 or
644 flops in each of chains 0 to 14.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - new flops
   * - 2
     - core_clk
     - 649
     - ``u_issue.decide_halted`` and ``u_issue.stage_halted[4]`` to ``[8]``
   * - 7
     - core_clk
     - 645
     - ``u_cfg_core.halt``
   * - 0, 1, 3 to 6, 8 to 14
     - core_clk
     - 643 or 644, unchanged
     -
   * - 15
     - cfg_clk
     - 93, unchanged
     -

Not run
=======

The route of the proved patch, its timing and hold on extracted parasitics, gate simulation of its final netlist, the
fault entries of level ``smew_prc_halt`` on it, and a whole sign-off run of it.
