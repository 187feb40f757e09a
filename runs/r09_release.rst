===========================================================
r09: release 1.0.1 build at 3b2d97d, and a clock-trim trial
===========================================================

Before the release build, two measurements on r08's databases decided how its eco stage works.

Hold lost in routing
====================

r08's eco stage repaired hold 14 ps clear after a 10 ps margin at global route, so it buffered every endpoint between
10 and 14 ps: 2,080 hold buffers, and with their row neighbours and the nets crossing them, 21,855 nets to route again.
Hold at FF on r08's global-route database (global routes) and on its routed database (its extracted SPEF), read in one
session each with the flow's SDC:

.. list-table::
   :header-rows: 1

   * - database
     - endpoints under 20 ps
     - under 0 ps
     - under 6 ps
     - under 10 ps
     - under 14 ps
   * - global route
     - 7,228
     - 0
     - 9
     - 81
     - 1,591
   * - detailed route
     - 7,815
     - 3
     - 57
     - 293
     - 1,847

Of the 6,871 endpoints in both lists, routing took more than 4 ps of hold from 228, more than 8 ps from 11 and more
than 12 ps from 3 (the worst, 16.6 ps, a scan input in lane 4). So a wider hold margin at global route would leave the
eco stage only a few endpoints to buffer.

Clock trim at global route
==========================

The eco stage also lifts early clock branches (265 buffers in r08), because the tree's sinks spread over 69 ps once
routed (378 to 447 ps at SS), against the 20 ps window that the clock-tree stage balances on placement estimates. Those
buffers change clock nets on the routed block. A trial moved the trim into the global-route stage, on the global routes'
parasitics, with hold repaired 16 ps clear there, from r08's clock-tree database at eight threads:

.. list-table::
   :header-rows: 1

   * - global-route stage
     - r08
     - trial
   * - trim buffers
     - none (265 in the eco stage)
     - 233 (sinks 414.9 to 473.3 ps, window 448.2 to 468.2 ps)
   * - setup at SS
     - +10.76 ps
     - -4.91 ps at ``u_issue.outstanding[3]``
   * - hold buffers
     - 203
     - 2,972 (3,067 endpoints under 16 ps, the worst -10.4 ps at a bank macro's address pin)
   * - utilization
     - 59%
     - 60%
   * - stage time
     - 629 s
     - 2,498 s

The first attempt stopped in ``repair_design`` with EST-0104 (inconsistent parasitics state), since the trim adds its
buffers outside the resizer; a placement estimate before the global-route estimate cleared it. The trimmed tree left
setup short and the hold repair took 31 minutes, so the release build keeps r08's global-route stage, and the trim and
the hold margin of 14 ps stay in the eco stage. That stage then changes too many nets for a route of the changed nets
alone, which stopped on DRT-1231 in every r08 attempt, so it removes every signal wire and routes the whole block again
from its guides (``ECO_ROUTE=whole``), as release 1.0 did. Keeping the routed wires stays open.

Release build
=============

r09 is one build of 3b2d97d from a clean clone with an empty ``build/``, ``make signoff THREADS=8`` on the machine of
15 cores and 47 GB, started at 07:51. No input of synthesis, floorplan, grid, placement, clock tree, global route or
detailed route differs between dd330ab (r08) and 3b2d97d, so the two builds should agree up to the eco stage. They do
byte for byte:

.. list-table::
   :header-rows: 1

   * - stage
     - r08 seconds
     - r09 seconds
     - database or netlist, first 12 digits of its MD5
   * - synthesis
     - 90
     - 100
     - d39d699ce359 in both
   * - floorplan, grid
     - 84
     - 93
     - 77604d3753d1 in both (grid)
   * - placement
     - 685
     - 864
     - 7adea6ff72f3 in both
   * - clock tree
     - 540
     - 581
     - cdcab955c2f4 in both
   * - global route
     - 629
     - 706
     - 2d301ff43d63 in both
   * - detailed route
     - 5,608
     - 5,217
     - b74b26a3a77d in both

The eco stage (clock trim 265 buffers, 2,373 cells changed, 13,262 nets changed by the repair with their row
neighbours) removed every signal wire and routed the whole block again in a session of its own: 0 violations after
the 5th optimization iteration. ``make signoff`` then gave, for level ``smew_prc``::

   SIGNOFF PASS smew_prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: setup_slack_ns=0.016036 hold_slack_ns=0.004825 power_mw=61.19 cell_area_um2=11000 wire_length_um=5.7579e+05

Every own check passed: SLVT share 9.90%, clock report, scan shift (16 chains, 9,746 flops), four-state reset,
floorplan, forwarding nets (worst 32.40 um routed, lane 0). Hold is +4.8 ps, below the project's own target of 6 ps,
so item 4 of release 1.0.1 stays open. The ECO part of ``make signoff`` stopped in ``flow/halt_final.tcl`` (not yet
read). ``signoff run --release`` and the model comparison were not run on this build. The whole ``make signoff`` took
23,092 s with 29.8 GB at its peak.
