================================================================
r07: repeat tests, forwarding nets and the eco's kept wires
================================================================

r07 is a set of stage runs on one machine, eight threads each, taken from a build of 9b9cb45 (the release 1.0 flow)
made from an empty ``build/``. Each test starts a stage from a database of that build, in a folder of its own, with
the flow scripts named below. Several runs went side by side, so their times are longer than a stage alone takes.

Repeat tests
============

Each stage was run twice from the same input database and the two results were compared by their logs, their reports
and the bytes of the database written (``cmp``).

.. list-table::
   :header-rows: 1

   * - stage
     - input
     - result
   * - placement (9b9cb45)
     - ``pdn.odb``
     - logs equal up to ``optimize_mirroring``, which flipped 26,301 cells in one run and 26,302 in the other. The
       databases differ in one orientation, ``lane[11].u_lane.slice._2731_`` (FS against S), HPWL 476,199.4 against
       476,199.1 um
   * - ``optimize_mirroring`` alone, five times, one and eight threads
     - ``place.odb`` read from disk
     - five equal databases
   * - clock tree (9b9cb45)
     - ``place.odb``
     - equal databases
   * - global route (9b9cb45)
     - ``cts.odb``
     - equal databases

Synthesis was compared over three builds from an empty ``build/`` at the same RTL and scripts (9b9cb45, ea043b3 and
7f3185c) and three more runs of ``flow/synth.tcl`` alone. Every run gave 73,536 cells and a netlist of other bytes,
also under ``setarch -R`` (no address randomization) and with ``read_slang --threads 1``. The cells were the same and
their names were not: ``yosys rename -enumerate`` numbered ABC's cells in the order in which they came back, which
changed from run to run. With ``sort`` in front of it, three runs gave equal netlists of 73,536 cells (df43354). A
``sort`` straight after reading, or after every step, did not serve: the first still changed, the second changed ABC's
mapping (75,263 cells).

Detailed routing and the eco stage were not run twice. Each takes about 30 GB, and two do not fit side by side. The
first stage whose result differed is therefore synthesis, in its names, and then placement, in its last step. A cell flipped differently changes the
legal sites of every cell placed after it, so the difference grows through every later stage. 333e6e4 moves
``optimize_mirroring`` to the start of the clock-tree stage, which reads the placed database from disk, where it
repeated.

Two stamps missed an input. The clock-tree stage sources ``flow/scan.tcl``, which its stamp did not hold, and no stamp
held the thread count. Neither explains the rebuild of 22ff644 that the README figures were checked against, because
no stage input changed between r06 and that rebuild. Also, the r06 record gives lane 0's longest forwarding net as
38.92 um placed, while both placements here gave 45.32 um from the same inputs. That difference between the r06
machine and this one was not found.

Two builds of one flow
======================

ea043b3 and 7f3185c differ only in the eco stage, so their builds from an empty ``build/`` ran the same stage inputs
up to global route, apart from synthesis's names. Their global-routed databases show the spread that a build without
df43354 has:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - ea043b3
     - 7f3185c
   * - worst setup (20 ps asked)
     - -20.78 ps (``u_issue.outstanding[3]``)
     - +10.53 ps (``lane[5].u_lane.product_high[12]``)
   * - cells, area
     - 88,273, 22,861 um2
     - 87,463, 22,930 um2
   * - longest forwarding net (HPWL)
     - 22.09 um, lane 7
     - 30.02 um, lane 0

Forwarding nets at placement
============================

The longest forwarding net, lane 0's ``lane[0].u_lane._28_``, runs from the last read-multiplexer cell
``lane[0].u_lane.slice._2765_`` (AO221x1, at x = 75.9 um) to three adder inputs at x = 33.2 to 33.6 um. The
placement picture shows why. Each file slice sits north of its lane, toward the bank channel that fills it and takes
its write-back, while the lane's multiplier and adder sit south, toward the issue stage. Global placement left the
whole multiplexer at the slice and one long net to the adder.

333e6e4 moves each combinational cell on a forwarding path, after global placement, to the midpoint between the
mean of its data drivers and the mean of its loads, four passes over the 4,224 cells. Select nets, which fan out
across the slice, are left out. Detailed placement then legalizes them with the rest.

.. list-table::
   :header-rows: 1

   * - figure
     - 9b9cb45
     - 333e6e4
   * - longest forwarding net, placed (HPWL)
     - 45.32 um, lane 0
     - 26.24 um, lane 0
   * - longest forwarding net, global route (HPWL)
     - 45.51 um, lane 0
     - 25.94 um, lane 0
   * - worst setup at placement
     - -13.67 ps
     - -16.64 ps
   * - worst setup at global route (20 ps asked)
     - +20.01 ps
     - +9.11 ps (``lane[6].u_lane.product_high[16]``)
   * - global-route overflow
     - 0
     - 0

The worst paths at both stages are the multipliers' product registers, not the forwarding paths. ``r07_placed_units.png``
(``flow/unit_picture.py`` on this placement) shows each slice north of its lane's logic.

Each lane's longest forwarding net at placement with 333e6e4, in um (HPWL):

.. list-table::
   :header-rows: 1

   * - lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - 9b9cb45
     - 45.32
     - 20.47
     - 29.78
     - 24.96
     - 18.54
     - 36.62
     - 36.42
     - 33.10
     - 15.13
     - 18.98
     - 15.73
     - 34.85
     - 17.94
     - 16.43
     - 15.07
     - 14.27
   * - 333e6e4
     - 26.24
     - 14.63
     - 19.15
     - 15.17
     - 14.51
     - 23.15
     - 23.47
     - 20.92
     - 9.76
     - 12.01
     - 11.45
     - 22.09
     - 11.00
     - 12.72
     - 9.77
     - 9.19

The eco stage's kept wires
==========================

The eco stage of release 1.0 removed every signal wire and routed the block again. Its new form keeps the wires of
every net whose pins and cells did not change, and was tried on the routed database of 9b9cb45:

- ea043b3 unwired only the changed nets, but the router still took every net with route guides, which was every net
  (732,624 guides, against 722,538 in the route stage), and drew the whole block again. The run was stopped.
- e579061 clears the guides of the kept nets. The router then took 24,410 guides for 3,400 nets (1,772 cells added,
  resized or moved, 1,575 of them hold buffers), and stopped in its first pass with
  ``[ERROR DRT-1231] Pin lane\[8\].u_lane.slice.g_entry\[4\].vector\[7\]$_DFF_P_/SE does not have access point``.
  That pin's net was kept, and a hold buffer had been placed beside its flop. The stage then routed the whole block,
  as its fallback says.
- 7f3185c also routes again the signal nets of every cell that abuts a new or moved cell in its row. On a trial of the
  same script without parasitics this added 10,443 nets to 6,932. Its result is in the release run's record.

Unchecked here: detailed routing and the eco stage were not repeated, and no sign-off check ran on these databases.
