==============================
r02: placement meets 914 ps
==============================

RTL 63c675a, flow 0ee1614. The same floorplan as r01 (core 232.8 x 166.3 um, 54.1% starting utilization), with timing
repair after global placement.

.. code-block:: text

   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -51.936 |     -535.5 |    -2388.0 |    189
    final |       0 |     141 |        6 |      0 |     3 |    +0.0% |   10.378 |        0.0 |        0.0 |      0
   Design area 22100 um^2 57% utilization.
   worst slack max 4.82
   worst slack min -4.87

Before repair the worst endpoint was the registered stall event, still fed from the order pins through the check. Sizing
141 cells closed it. The checks of the project's own scripts on this database:

.. code-block:: text

   check_floorplan: PASS   (die 237.600 x 170.640 um, 54.05% from the synthesized area, 16 chains)
   vt_mix: SLVT 4.45%, LVT 94.85%, RVT 0.69% of 75,314 cells
   forwarding_nets: worst 38.51 um (lane 6), half-perimeter, not routed

The hold figure is with ideal clocks and means little before the tree. The earlier database of r01 had one forwarding
net of 96 um, where a scan chain ended on a file entry flop and ran to the west edge. That depends on placement and is
listed as a weakness until the routed check passes. Clock tree synthesis stopped at once on this database
(CTS-0118), which is the next work.
