==================================
r01: first placement at full size
==================================

The whole design went through synthesis, floorplan, power grid and placement for the first time (RTL 300cdbb). The
first attempt stopped in detailed placement (DPL-0036, over 1,000 cells not placed, most of them bank write-data muxes
in ``u_bank0`` and ``u_bank1``). The floorplan and placement scripts were changed before they were first committed, and
the second attempt completed. Its figures are below.

.. code-block:: text

   Design area 22108 um^2 57% utilization.
   Total                                 81212   22108.27
   wns max -306.37
   tns max -48486.89

Two groups of paths failed, both in the RTL:

- The check stall counter. The path starts at ``ord_data`` (366 ps of input delay), runs through the account compare of
  the check and ends in the 32-bit increment of counter 0x0006 (-306 ps).
- The write-back choice. ``writeback_entry_q`` fed about thirty gates of age compares (the oldest-first pick over eight
  entries) and then the write-back selects in all sixteen lanes (-257 ps).

The fix (63c675a) registers the stall event before its counter, and chooses each bank's oldest dirty entry a cycle ahead,
so that only a two-way choice between the banks stays in front of the lanes. The bench passed all ten runs on the new
RTL. The result is run r02.
