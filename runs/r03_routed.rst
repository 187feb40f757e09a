=====================================================
r03: detailed routing, GDS and the first sign-off run
=====================================================

The r03 database of the frozen RTL (e59d738) was routed on M2 to M7 in 57 minutes on eight threads (30 GB at most),
filled and streamed to GDS (final.tcl of 6f16dce, with fillers of every threshold flavour). The router ended with two
violations.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2.
   Total wire length = 581305 um.
   Total number of vias = 827282.

Sign-off ran by group on this database (``signoff run ... -D flow=build/flow_r03 --only GROUP``). Of the whole run,
these groups came back:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - size, structure, equiv, rtl, crossings
     - pass
     - the final netlist equals the synthesized one and matches the RTL
   * - lvs
     - pass
     - 7 of 7 items
   * - placement, grid, macros, parasitics, corners
     - pass
     -
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - routing
     - fail
     - opens, shorts and layers pass; 2 M4 spacing markers where routes meet the west pins of the stacked risk arrays
       at their abutments (218.73 um, at 126.50 and 84.50 um)
   * - slack
     - fail
     - setup -125.8 ps at SS (100 of 20,908 endpoints, 2.41 ns in all); hold -14.5 ps at FF on 87 scan paths
   * - electrical
     - fail
     - slew 1.27 ns on 141 to 184 pins, all on one tie net
   * - gatesim, power, ir
     - could not run
     - the netlists carried the top's buses as single-bit ports

The causes, and the fixes committed for the next run:

- Setup. The worst paths run from ``u_cfg_core.latched_address`` through the word select of the 384-bit holding register
  into ``read_data``. The address fans out to every word mux, and extraction added 120 ps to what global routing
  estimated. A second group runs from the risk row register on the east edge to the first multiply stage of lane 2
  (-55 ps). Neither is fixed yet. The word select can be decoded into a registered one-hot select at take, since the
  address is stable from take to done.
- Hold. Scan paths between file entry flops of one lane, each entry on its own clock gate, miss by up to 14.5 ps at
  FF. Hold repair with a margin of 10 ps at global route did not cover the extracted skew between the gated branches.
  An ECO hold repair on the routed database is the planned fix.
- Slew. Synthesis left one TIELO cell for all constant inputs, so its net spanned the die (51e0975 adds
  ``repair_tie_fanout`` in placement).
- Ports. ``splitnets -ports`` after flattening split the top's buses (befc2c9 keeps them whole). This needs a new
  synthesis and therefore a new run of every stage.

- Routing. Both markers lie on the line where two risk arrays abut. A gap between the stacked arrays, or a routing
  blockage along their west edge at the abutment, is the next thing to try. Neither has been tried.

Not run in this session: DRC had not finished when the session's results were collected. The Vt mix, forwarding-net and scan-shift scripts were not run on the routed database.
