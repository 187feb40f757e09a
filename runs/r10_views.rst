==========================================
r10_views: the release 1.0.1 timing model
==========================================

The hand-off views of r10 (commit 7c53bf9, the release 1.0.1 build) were written by ``make views`` inside its
``make signoff``, each corner in two OpenROAD sessions of its own. ``scripts/model_compare.tcl`` (the recipe of ``make
model-compare``, run directly in the same build so that the views were not written again while the sign-off run read
them) then compared each Liberty model with flat timing of ``build/flow/final.odb`` and ``final.spef``, port by port,
at SS and FF. It ended in ``model_compare: PASS``. Its full output is ``build/checks/model_compare.txt`` of that build;
the figures below are read from it.

Model against flat timing
=========================

Flat timing is taken without derates, as the model carries none, and again with the sign-off's derates (5% on cells
and nets, 10% on the SRAMs) to show what on-chip variation adds. "Largest model minus flat" is the largest difference
of any port of the interface, with the tolerances of the script (0.05 ps for setup and hold, 2 ps for the latest clock
to output, where flat timing also has the output net's own wire). ``cfg_rst_n`` is counted with the register port,
``core_rst_n`` under resets; both have setup only, and ``scan_en`` has no arc.

.. list-table::
   :header-rows: 1
   :widths: 16 8 14 20 22 20

   * - interface
     - corner
     - ports: setup, hold, outputs
     - largest model minus flat, setup / hold / latest output (ps)
     - OCV adds up to, setup / hold / latest output (ps)
     - earliest output below the model, with early OCV (ps)
   * - order (``ord_*``)
     - SS
     - 65, 65, 1
     - 0.00 / 0.00 / -0.51
     - 37.0 / 26.3 / 36.4
     - 85.8
   * - order
     - FF
     - 65, 65, 1
     - 0.00 / 0.00 / -0.53
     - 22.4 / 15.8 / 20.9
     - 39.6
   * - decision (``dec_*``)
     - SS
     - 1, 1, 65
     - 0.00 / 0.00 / -0.57
     - 32.6 / 25.0 / 29.0
     - 46.8
   * - decision
     - FF
     - 1, 1, 65
     - 0.00 / 0.00 / -0.55
     - 21.2 / 15.2 / 16.7
     - 25.6
   * - register port (``cfg_*``)
     - SS
     - 51, 50, 33
     - 0.00 / 0.00 / -0.67
     - 21.4 / 8.2 / 18.8
     - 154.8 (``cfg_ack``)
   * - register port
     - FF
     - 51, 50, 33
     - 0.00 / 0.00 / -0.67
     - 14.3 / 4.6 / 10.1
     - 82.7 (``cfg_ack``)
   * - scan (``scan_*``)
     - SS
     - 16, 16, 16
     - 0.00 / 0.00 / -0.67
     - 26.7 / 26.1 / 30.1
     - 55.9
   * - scan
     - FF
     - 16, 16, 16
     - 0.00 / 0.00 / -0.61
     - 15.3 / 15.5 / 17.6
     - 29.5
   * - reset (``core_rst_n``)
     - SS
     - 1, 0, 0
     - 0.00 / - / -
     - 19.6 / - / -
     - -
   * - reset
     - FF
     - 1, 0, 0
     - 0.00 / - / -
     - 12.1 / - / -
     - -

The per-interface figures were gathered from the port lines of ``model_compare.txt`` by a short script run once for
this record and not kept. The script's own summary lines, for the record::

   summary SS setup    largest model - flat    +0.00 ps at ord_data[10]   (tolerance 0.05 ps), OCV adds up to  36.98 ps at ord_data[5]
   summary SS hold     largest model - flat    +0.00 ps at ord_data[15]   (tolerance 0.05 ps), OCV adds up to  26.28 ps at ord_data[13]
   summary SS latest   largest model - flat    -0.67 ps at scan_out[1]    (tolerance 2.00 ps), OCV adds up to  36.38 ps at ord_ready
   summary SS earliest largest model - flat  +143.56 ps at cfg_ack        (not judged, the model has no early arc), OCV adds up to  33.01 ps at ord_ready
   summary SS early output table: 115 rows, within 0.1 ps of flat timing
   summary FF setup    largest model - flat    +0.00 ps at cfg_wdata[4]   (tolerance 0.05 ps), OCV adds up to  22.38 ps at ord_data[5]
   summary FF hold     largest model - flat    +0.00 ps at cfg_req        (tolerance 0.05 ps), OCV adds up to  15.80 ps at ord_data[5]
   summary FF latest   largest model - flat    -0.67 ps at cfg_rdata[12]  (tolerance 2.00 ps), OCV adds up to  20.90 ps at ord_ready
   summary FF earliest largest model - flat   +76.59 ps at cfg_ack        (not judged, the model has no early arc), OCV adds up to  19.41 ps at ord_ready
   summary FF early output table: 115 rows, within 0.1 ps of flat timing

Earliest clock to output
========================

``write_timing_model`` gives one clock to output per edge, the latest. ``make views`` therefore writes beside each
model ``smew_prc_slow_early_outputs.txt`` and ``smew_prc_fast_early_outputs.txt``: for each of the 115 outputs its
clock, edge, and earliest and latest clock to output at 10 fF from flat timing, without derates and with the
sign-off's early and late derates. On r10 both tables agree with flat timing within 0.1 ps. Three rows of them:

.. list-table::
   :header-rows: 1

   * - output
     - corner
     - earliest
     - earliest, early OCV
     - latest
     - latest, late OCV
   * - ``cfg_ack``
     - SS
     - 224.4
     - 213.2
     - 376.1
     - 394.9
   * - ``cfg_ack``
     - FF
     - 123.2
     - 117.0
     - 202.8
     - 213.0
   * - ``dec_valid``
     - SS
     - 546.7
     - 519.3
     - 574.1
     - 602.8
   * - ``dec_valid``
     - FF
     - 323.2
     - 307.1
     - 333.6
     - 350.3
   * - ``ord_ready``
     - SS
     - 660.2
     - 627.2
     - 727.6
     - 764.0
   * - ``ord_ready``
     - FF
     - 388.3
     - 368.8
     - 418.0
     - 438.9

The level above should use the model for setup, for hold at the block's inputs and for the latest clock to output,
and the table's column "early OCV" as the earliest clock to output for hold on every block output, or time the block
flat with the netlist and SPEF. ``cfg_ack`` has the widest gap: its earliest path, gated by the reset, is 143.6 ps
(SS) and 76.6 ps (FF) earlier than the model's single clock to output, before derates.

Not compared here: the hand-off SDC port by port against the sign-off constraints (last done on the r04 views), and
the shift-mode constraints.
