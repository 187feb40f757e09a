======================================================
r04: routed with the eco and vt stages, whole sign-off
======================================================

r04 is the first run of every stage from a clean checkout (``make signoff``), on the RTL of 8adf9ce with the floorplan
of c4c30a6 (2.16 um between the stacked risk arrays). All stages ran on eight threads in one clean clone.

Synthesis to detailed route ran once, at 98c2717. The eco stage ran three times, because its first two versions
failed or missed. Each time the clone was brought to the fixing commit and ``make signoff`` was run again, and only
the changed stage and those after it ran. A stage reruns only when the content of its inputs changes, so the build is
the one that ``make signoff`` gives from scratch at 4196c92 or later. The last whole ``signoff run`` of this build ran at
1599cce, and the figures below come from it unless a line says otherwise.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - peak memory (GB)
   * - synthesis, floorplan, grid, placement
     - 10.5
     - 1.6
   * - clock tree
     - 10.1
     - 1.9
   * - global route and repair
     - 17.3
     - 2.6
   * - detailed route
     - 38.4
     - 29.8
   * - eco (repair, then the whole block routed again)
     - 37.9
     - 31.4
   * - vt, final, GDS, views
     - 5.1
     - 3.1

Global route ended with no overflow on any layer and one setup miss (-14.5 ps, ``dec_ready`` to the issue check's
outstanding count). The router ended with no violation. Extraction of the routed block gave -19.8 ps and 27 endpoints,
with hold at -11.7 ps on 470 endpoints.

Eco and vt
==========

- The first eco kept the routed wires and ran ``detailed_route`` on the changed nets. A router in a new session drew
  every net again over the kept wires (2.5 million violations in its first pass) and crashed (abfa120 removes every
  signal wire before routing, and keeps the guides).
- The second eco closed setup on its own estimate (+5.1 ps), but the new routing moved other paths. The extracted
  block missed by -18.8 ps on 8 endpoints, all from ``u_issue.mul_quantity[7]`` into lane 4's multiplier, and
  27 pins were over the 0.32 ns slew limit, on long nets with small drivers. That whole sign-off run (abfa120) found no
  other miss.
- 4196c92 repairs slew and capacitance with a 20% margin before the timing repair: 37 slew misses were found and 42
  buffers inserted. Hold repair inserted 326 buffers.
- cf36cc7 adds the vt stage. On the eco's own routing and extraction it swaps threshold flavours only (same footprint
  and pins), so that no wire changes. One session picks the swaps and a second session applies them to the routed
  database. This is needed because the repair removes the wires of every net that it touches. In r04 it swapped 14
  cells and took setup from +2.9 ps to +10.2 ps.

.. code-block:: text

   [INFO RSZ-0034] Found 37 slew violations.
   [INFO RSZ-0038] Inserted 42 buffers in 35 nets.
   [INFO RSZ-0032] Inserted 326 hold buffers.
   vt: 14 cells swapped, 0 signal nets without wires

Sign-off
========

.. list-table::
   :header-rows: 1

   * - figure
     - abfa120 (eco, no vt)
     - 1599cce (eco with slew repair, vt)
   * - setup at SS, func
     - -18.8 ps, 8 endpoints
     - +10.2 ps
   * - hold, worst corner
     - +6.9 ps
     - +5.6 ps at FF (scan_in[13] into a lane 3 file entry)
   * - slew over 0.32 ns
     - 27 pins at SS, worst 0.387 ns
     - 0, worst 0.270 ns
   * - routing, DRC, LVS
     - pass
     - pass (0 router violations, 0 markers judged)
   * - static IR drop
     - pass
     - 0.85% VDD, 0.91% VSS
   * - power, workload at TT
     - 59.5 mW
     - 59.5 mW (macros 39.3 mW)
   * - gate simulation, synthesized and final netlists
     - pass
     - pass, 10 tests each

Every group of the sign-off passed at 1599cce except ``faults`` (one entry, see below) and ``record`` (no
``runs/signoff.csv`` yet). The other groups failed only on pending rows under which nothing failed any more. d0e22b6
removed those rows. The figures were recorded at d0e22b6 (``signoff run --record``), and ``make signoff`` ran once more
at a6ccb38 on the same build. Only the views were written again:

.. code-block:: text

   OPEN  faults       6 of 7 items passed, 283 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN smew_prc (not signed off): 29 passed; open: faults; not applicable: frozen, antenna, rebuilt, levels

Own checks (``make -k checks`` on the same build, at a6ccb38)
=============================================================

.. code-block:: text

   check_floorplan: PASS                  (54.10% starting utilization, 233.280 x 166.320 um core)
   PASS SLVT share 9.86% (limit 35%)
   clock core_clk  9653 registers  insertion min 383.2  mean 418.1  max 461.5 ps  skew 78.2 ps   (SS)
   clock core_clk  9653 registers  insertion min 232.4  mean 252.2  max 283.8 ps  skew 51.3 ps   (FF)
   FAIL worst 82.51 um (routed) in lane 10, net12731; limit 50 um; 1 lanes over
   PASS 16 chains shift, 9746 flops in all
   PASS no control output unknown after reset

The forwarding-net check fails, so ``make signoff`` exits 1.

Open
====

- Forwarding net. One read-multiplexer bit of lane 10 (``lane[10].u_lane.slice._2477_``, with repair buffer
  ``place12731``) is placed at y = 138 um, and its adder inputs are at y = 65 um. The other 15 lanes are at 45 um or
  below. The placement keeps no lane together. A placement region or cell group per lane, judged at placement, is the
  next thing to try. It has not been tried.
- The fault entry ``lane_adder_moved_away`` can't show a pass turning into a fail until that net is fixed.
- Setup has 10 ps left after the vt stage, and rerouting the whole block moved paths by 19 ps or more. Any later change
  that routes the block again needs the vt stage after it.

Not looked at in this run: the DRC deck's other windows (it ran on 87 of 432, the default draw).
