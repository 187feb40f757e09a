====================================================
r03: frozen RTL through clock trees and global route
====================================================

RTL e59d738 (the register read word taken from the holding register), flow 8e417b7, eight threads. This is the run
that goes on to detailed routing.

Placement closed to -3.1 ps with estimated parasitics. After the tree, repair on the propagated clocks brought setup
from -60.1 ps to +10.0 ps, and hold repair resized 4,338 cells for a margin of 10 ps at SS and FF. Global routing found
no overflow on any layer, with M2 and M3 the most used at 33% and 32%.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              734071        239646           32.65%             0 /  0 /  0
   M3              982016        315515           32.13%             0 /  0 /  0
   Total          4656968        993420           21.33%             0 /  0 /  0

Repair on global-route parasitics started from -84.3 ps at ``u_cfg_core.read_data`` and ended at -8.1 ps on the
registered check stall event, which is still fed from the order pins through the check.

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -84.321 |    -2759.1 |    -8025.6 |    379
    final |       5 |    2154 |      157 |      5 |   426 |    +0.1% |   -8.077 |      -18.4 |       -8.1 |      2
   Design area 22972 um^2 59% utilization.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - run time (s)
   * - place
     - -3.1
     - -3.6 (ideal clock)
     - 504
   * - cts
     - +4.1
     - +5.3
     - 530
   * - grt
     - -8.1
     - +10.0
     - 765

The cfg_clk tree has 66 ps of skew between the request holding registers and the reset synchronizer. No figure here is
from extracted parasitics.
