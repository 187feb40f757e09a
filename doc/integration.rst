==========================
Smew-PRC integration notes
==========================

``smew_prc`` is a hardened ASAP7 block, placed four times in the clearing gateway, once for each 100GbE order-entry
port. Each instance takes orders from the order decoder that abuts it, sends decisions to the order router across the
die, and is loaded and read over its own register port. These notes give the top-level owner what is needed to place,
connect, clock, reset, test and power it, and how the hand-off views relate to the block's sign-off.

Every figure of a layout comes from run r13, the build of release 1.0.2 and of its release 1.1 ECO, and names it,
except where a figure names another run: the hand-off SDC was compared port by port with the sign-off constraints
once, on the r04 views, and some checks of the hand-off files and of shift mode (sections Scan, Constraints and Timing
model) are r06's (release 1.0) and were not repeated on r13. On the r13 build ``make signoff`` and ``signoff run
--release`` gave SIGNOFF PASS at both levels, and every own check passed. The limits are the specification's.


Outline and placement
=====================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - die (the abstract's size)
     - 237.600 x 170.640 um, 40,544 um\ :sup:`2`, origin at the south-west corner
   * - core
     - 233.280 x 166.320 um, 2.16 um inside the die on every side
   * - orientation
     - R0. The abstract declares no symmetry, and the pin edges must face the neighbours as below.
   * - layers
     - signals on M1 to M7, power on M8 and M9

The outline is frozen with the RTL (the Smew-PRC specification, sections Floorplan and RTL freeze). The abstract
obstructs M1 to M9 over the block from x = 0 to 235.440 um and y = 0 to 169.529 um (r13), because the block's own
wiring and power mesh occupy every layer. The level above therefore routes nothing over the block, reaches it only at
its pins, and treats the whole outline as the block's.


Pins
====

All signal pins sit on the die edge, south pins on M5 (0.024 x 0.192 um) and west pins on M4 (0.192 x 0.024 um), on
the tracks of their layer. The north and east edges have none. Positions are pin centres from the abstract (r13, the
same as r06's).

South edge, west to east, in the neighbours' shared-channel order, at a pitch of 1.344 to 1.392 um:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - group
     - pins, west to east
     - x (um)
   * - order port
     - ``ord_data[0]`` to ``ord_data[63]``, ``ord_valid``, ``ord_ready``
     - 20.796 to 109.452
   * - decision port
     - ``dec_data[0]`` to ``dec_data[63]``, ``dec_valid``, ``dec_ready``
     - 128.124 to 216.732

West edge, north to south, at a pitch of 0.912 to 0.960 um, below the credit macro:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - group
     - pins, north to south
     - y (um)
   * - register port
     - ``cfg_req``, ``cfg_write``, ``cfg_ack``, ``cfg_addr[0]`` to ``[15]``, ``cfg_wdata[0]`` to ``[31]``,
       ``cfg_rdata[0]`` to ``[31]``
     - 117.660 to 40.812
   * - clocks and resets
     - ``cfg_clk``, ``cfg_rst_n``, ``core_clk``, ``core_rst_n``
     - 39.852 to 37.068
   * - scan
     - ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` side by side for k = 0 to 15
     - 36.108 to 6.156

The supply pins are described under Power.


Clocks
======

Both clocks enter on the west edge. ``core_clk`` drives one tree to the 9,653 core registers, the 130 clock gates and
the ten SRAM clock pins, and ``cfg_clk`` a small tree to the 94 registers of the register port (r13). The periods and
uncertainties are the specification's (section Clocks and modes), with periods of 914 ps and 10 ns in functional
mode and 10 ns for both in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure (ps), r13
     - core_clk SS
     - core_clk FF
     - cfg_clk SS
     - cfg_clk FF
   * - insertion delay over the registers, min to max
     - 370.2 to 401.6
     - 219.0 to 249.9
     - 87.4 to 92.2
     - 48.6 to 52.4
   * - mean insertion delay
     - 383.0
     - 233.4
     - 89.8
     - 50.3
   * - skew over the registers and SRAM clock pins
     - 31.4
     - 45.2
     - 4.8
     - 3.9
   * - SRAM clock pins, min to max
     - 373.5 to 399.0
     - 229.1 to 264.2
     -
     -
   * - reference register, early and late arrival
     - 358.3, 407.7
     - 217.4, 249.5
     - 83.0, 97.0
     - 46.6, 54.0
   * - clock tree path of the timing model, min to max
     - 342.3 to 387.8
     - 207.1 to 258.3
     - 57.8 to 66.4
     - 36.9 to 42.8

The first four rows come from our clock script (``make checks``), the reference registers from the hand-off SDC and
the clock tree path from the timing model. Like sign-off, the clock script counts from the clock edge at the input of
the BUFx2 driving cell that the constraints put on each clock port, with each arrival midway between its early and
late value under the 5% derates. The clock tree path of the timing model counts from the block's pin, with no driving
cell and no derate. The skew of 31.4 ps at SS meets our own target of 50 ps (the specification, section Clock tree).
At FF the latest clock pin is that of bank 0 part 0, and over the flops alone the skew is 30.9 ps. The port registers
lie within 10.3 ps of their mean at SS (``u_issue.risk_address[7]``) in our clock script, against its limit of 30 ps,
and within 10.5 ps in the r13 sign-off run, against 45.7 ps.

Port budgets
------------

The specification's input and output delays count from the mean clock arrival at the block's registers, not from
the clock pin. The sign-off constraints place each budget at the register whose arrival is nearest that mean, at each
corner. The hand-off constraints write that register's arrival as a figure, late for maximum delays and early for
minimum ones. At SS in r13 the order inputs thus get a maximum input delay of 366 + 407.7 = 773.7 ps and a minimum of
358.3 ps after the core_clk edge, and the decision outputs a maximum output delay of 457 - 407.7 = 49.3 ps and a
minimum of -358.3 ps.

For the level above this means that an order word must reach the pins no later than 366 ps after core_clk reaches
the block's registers, and must not change before the earliest of those registers has seen the edge. A decision
leaves the block at least 457 ps before the next edge at its registers. Because the budgets move with the block's
insertion delay, the upstream and downstream registers are balanced against the block's registers, whose insertion
delay from the pin the model's clock tree path gives.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - interface
     - budget (func)
     - reference clock
   * - order in, ``ord_ready``
     - 366 ps
     - core_clk
   * - decision out, ``dec_ready``
     - 457 ps
     - core_clk
   * - register port
     - 4 ns
     - cfg_clk
   * - scan chains 0 to 14
     - 457 ps in func, 4 ns in shift
     - core_clk
   * - scan chain 15
     - 4 ns
     - cfg_clk

Minimum delays are 0, and each port is assumed to be driven by BUFx2_ASAP7_75t_R and to see 10 fF (the Smew-PRC
interface specification, section Ports).


Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pin. Each enters only the two-flop
synchronizer of its own domain, and each flop with a reset uses the synchronized reset synchronously. A domain's clock
must run while its reset is low, the reset must stay low for at least two cycles of that clock, and both resets must
be applied after power-up. At power-up the first cfg reset cycle must come before ``core_rst_n`` is released, and after
that the resets may come in any order. The tables in the SRAMs
survive both resets.

- A core reset alone clears the pipeline, the in-flight file, the decision queue and the counters without write-back.
  Orders in flight are lost with their decisions, and so may be the commits of the last 32 cycles before the reset.
  ``ord_ready`` is low from the first reset cycle, and ``dec_valid`` from the cycle after it, through the first cycle
  after reset. A register access in progress completes after the reset. Only one that the core had completed just
  before the reset can still be acknowledged during it.
- A cfg reset alone keeps ``cfg_ack`` low and abandons an access in progress at the port. Inside, that access takes
  effect whole or not at all. Orders and decisions carry on.
- No port accepts a transfer while the logic behind it is in reset. The order port holds ``ord_ready`` low, the
  decision port offers nothing, the register port samples no request until after its own reset, and a request that
  reaches a core in reset waits for it.

The cycle-exact behaviour, including the first cycle after each reset, is given in the Smew-PRC interface
specification, section Resets. For timing, each raw reset is bounded by one period of its clock with
``set_max_delay -ignore_clock_latency`` and has no hold check. The timing model gives each raw reset a setup arc to its
clock (the path to the synchronizer's first stage) and no hold arc, so the level above keeps both resets asynchronous
with the same bound.


Register port
=============

``cfg_clk`` is asynchronous to ``core_clk``. A request crosses into ``core_clk`` through a 4-phase handshake with
two-flop synchronizers on the request, busy and done levels, and the address, write data and read data cross in
holding registers that stay stable while the other side reads them. Each crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of one core_clk period (914 ps) with no hold check, and the two clocks are
not timed against each other.

The access time is not fixed. It includes two synchronizer crossings each way and the core's work, and an account
word also waits for the orders on its account. After each completed access, and after a core reset, the core takes no
request for 36 core_clk cycles (32.9 ns), which covers three cfg_clk cycles with margin. That guard is sized for the
two periods, so the ratio of the cfg_clk period to the core_clk period must not exceed that of 10 ns to 914 ps (the
Smew-PRC specification, sections Register port and Protocol models).

The register map starts in the Smew-PRC interface specification, section Register map. The ID word at address 0x0000
reads 0x5052_4301 in release 1.0 and 0x5052_4302 in release 1.1, and the configuration word at 0x0001 gives the
lanes, file entries and decision slots, so a first read there shows that the block and the port are alive. The
handshake and the access times are in section Register port of the same document.


Release 1.1: the trading halt
=============================

Release 1.1 changes the block's function and nothing at its boundary: pins, pin order, outline, clock tree and
placement are those of release 1.0.2, which the sign-off level ``smew_prc_halt`` holds in its frozen table, so the
abstract, the floorplan of the level above and the port budgets stay as they are. The interface specification, sections
Register map, Decision and Where requests meet, gives the behaviour. For the level above it changes four things:

- Halt word 0x0008, read and write, bit 0 ``halt``. While it is 1, an order with a positive quantity that would be
  accepted with reason 0 is rejected with reason 3. A zero or negative quantity is checked exactly as in release 1.0,
  so a position can still be closed, and an order over its limit still gets reason 2. The control word 0x0007 keeps
  its release 1.0 meaning and never changes halt.
- A core reset sets halt to 1. Every order transferred after a core reset is decided as halted until software writes
  0 to 0x0008, which the block takes in cycle 37 after the reset at the earliest. The boot sequence of the level above
  therefore ends with that write, after the tables have been loaded and checked. A cfg reset alone leaves halt as it
  is.
- Reason 3 (rejected while halted) is new in the decision's reason field. A halted order has accept 0, the margin as
  computed and the account unchanged, and it counts in the rejected counter (0x0004).
- The ID word at 0x0000 reads 0x5052_4302 (release 1.0: 0x5052_4301), so software can tell the two apart.

A halt write acts like every register access: each order takes halt in its cycle T + 3, so orders transferred up to
the request edge are decided with the old value and orders transferred after the ack cycle begins with the new one.
Rates and latency are those of release 1.0.

The hand-off views of release 1.1 are made as those of release 1.0.2, from the ECO's database, by ``make halt-views``
into ``build/views/halt``. In r13 its setup was +12.6 ps at SS, its hold +9.2 ps at FF, its power 60.4 mW and its
core_clk skew 31.1 ps at SS, and its timing model lay within 2.0 ps of release 1.0.2's in every figure of section
Timing model; the r13 run record gives them in full.


Scan
====

Every flop is a scan flop. Sixteen chains were stitched by location after global placement, and none crosses a
clock domain. Both modes hold ``scan_en`` constant by case analysis, at 0 in functional mode and 1 in shift mode. A change
of ``scan_en`` is therefore timed in neither mode, and the timing model gives it no arc. A test procedure changes it
only while both clocks are stopped. Shift runs at 100 MHz on both clocks, with 300 ps setup and 8 ps hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - chains
     - clock
     - flops per chain (r13)
     - data at ``scan_out``
   * - 0, 2, 4, 6, 8, 10, 12
     - core_clk
     - 643
     - inverted
   * - 1, 3, 5, 7, 9, 11, 13
     - core_clk
     - 644
     - true
   * - 14
     - core_clk
     - 644
     - true
   * - 15
     - cfg_clk
     - 94
     - true

The figures come from our shift simulation of the final netlist (``make checks``, r13), which shifts a pattern
through every chain. A load of the longest chain takes 644 cycles, 6.44 us at 100 MHz. In the r13 sign-off run, shift
mode met setup by 5.21 ns at SS, and hold by 29.0 ps at SS and 9.3 ps at FF. The worst hold path at FF runs inside
the block, from ``u_credit.credit_row[205]`` into the scan input of ``u_credit.credit_row[101]``. Under the hand-off
shift constraints of r06 the worst hold slack from a scan input was 23.8 ps at SS (``scan_in[14]``) and 7.7 ps at FF
(``scan_in[9]``, into the issue stage), so the scan inputs have little hold margin against their minimum input delay
of 0; that analysis was not repeated on r13.

OpenSTA with the kit's clock-gate view passes no clock edge through a gate whose enable or test enable is held at 1.
In shift mode it therefore leaves the gated registers untimed. With the hand-off shift constraints, ``check_setup``
reports 2,816 unconstrained endpoints at r06, ``scan_out[14]`` and 2,815 scan inputs, most of them in the file
entries. Sign-off times them. A level above that signs off shift mode in OpenSTA meets the same gap.


Power
=====

``VDD`` and ``VSS`` are the M9 straps of the block's mesh, 11 per net, each 1.6 um wide and running north to south
from y = 2.151 to 168.489 um. The straps of one net are 21.6 um apart, VSS at x = 4.36 + 21.6 k um and VDD at x =
7.56 + 21.6 k um (k = 0 to 10, left edges). An M8 mesh of the same width and pitch runs east to west below them.
The level above joins its supply to these shapes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - value (r13 sign-off run)
   * - static IR drop, VDD
     - 0.78% (5.44 mV of 0.70 V, at risk array part 1)
   * - static IR drop, VSS
     - 0.91% (6.37 mV, at risk array part 0)
   * - left to the level above, of 3% per rail
     - 2.22% on VDD and 2.09% on VSS (15.6 mV and 14.6 mV)
   * - workload power at TT
     - 60.4 mW, about 86 mA per rail
   * - of it, the ten SRAMs
     - 39.3 mW (65%)
   * - of it, the clock network
     - 9.8 mW
   * - of it, leakage
     - 1.5 mW

The drop was computed with ideal supplies at the M9 pin shapes and the workload run's power. The drops of the levels
add, so the level above must keep its own drop, from the bumps to these pins, within the 3% rail budget less the
block's share. The specification's plan (section Power grid) gives the block 1% and the chip grid 2%, and r13 stays
within that split. The power is that of the testbench's workload run, 1,200 orders spread over both banks at one
every two cycles followed by 200 orders on one account at one every six.

The SRAM figures are estimates. The kit's SRAM views are abstract and typical-only, and their power is what their
Liberty and the specification's figures for IR analysis give (3.0 mW per 256x128, 1.8 mW per 256x64 and 2.2 mW for
the 64x256 at full read rate). The macro share of the power, and the drop that follows from it, rest on them.


Hand-off views
==============

``make views`` writes every view into ``build/views`` from the final database of the flow (``build/flow``), after the
stages before it. Each corner is written in two OpenROAD sessions of its own, one for the constraints and the layout
views and one for the timing model.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``smew_prc.gds``
     - the layout, copied from the flow's GDS
   * - ``smew_prc.lef``
     - abstract with the outline, signal pins, M9 supply pins and obstructions on M1 to M9
   * - ``smew_prc.v``
     - final netlist, without fillers and taps
   * - ``smew_prc.spef``
     - extracted parasitics of the routed block. The kit has one set of extraction rules, so this file serves both
       corners.
   * - ``smew_prc_func_slow.sdc``, ``_func_fast``, ``_shift_slow``, ``_shift_fast``
     - plain SDC per mode and corner
   * - ``smew_prc_slow.lib``, ``smew_prc_fast.lib``
     - timing model per corner (SS and FF)

Constraints
-----------

The sign-off reads ``flow/func.sdc`` and ``flow/shift.sdc``. They use a helper of the sign-off installation, which
the level above does not have, to place each port budget at the reference register. The hand-off SDC is generated from
``flow/views_func.sdc`` and ``flow/views_shift.sdc``, which hold the same clocks, uncertainties, case analysis,
derates, drivers, loads, budgets and exceptions, with the reference register's arrival written in as figures from the
database that the views are built from. It therefore comes in one file per mode and corner, and it is written again
whenever the views are. Shift mode uses the functional mode's reference registers, because both trees serve it
unchanged and sign-off chose the same registers in both modes. In r04 the worst slack of every port path under the
hand-off SDC equalled that under the sign-off constraints within 0.05 ps at SS and FF in functional mode (the run
record of the r04 views). That port-by-port comparison was not repeated on r06. With the r06 hand-off files alone,
the worst slacks in functional mode are those of the r06 sign-off run within 0.01 ps, a setup slack of 10.33 ps at SS
and hold slacks of 18.42 ps at SS and 2.25 ps at FF.

Timing model
------------

The model is OpenROAD's ``write_timing_model`` of the routed block with its extracted parasitics, one corner per
session, from the functional constraints without the port drivers (a driving cell on the clock port would be counted
into every arc). It carries setup and hold for every data input, a setup arc for each raw reset, clock to output for
every output, and the clock tree path of both clocks. ``scan_en`` has no arc, because both modes hold it. A model
written in shift mode from the r04 views had the same arcs with the same values, but lacked those of chains 12 and 13,
whose end registers were gated and so untimed by OpenSTA in shift mode. Of the r06 ports, OpenSTA leaves only
``scan_out[14]`` untimed in that mode, and no shift model was written from r06. The functional model therefore serves
both modes.

Its arcs count from the block's clock pins and include the insertion delay. With propagated clocks at the level above,
OpenSTA uses them as written. With ideal clocks it takes the model's clock tree path off them, so that an ideal clock
stands for the edge at the block's registers.

The model was compared with flat timing on the r13 views (the run record of r13). It agreed with flat timing of the
routed block without derates within 0.00 ps for setup and hold and 0.69 ps for the latest clock to output, at SS and
FF. It has two limits that the level above must cover, with the r13 figures below:

- It carries no on-chip variation. ``write_timing_model`` sets the derates aside, so each arc is the nominal value at
  its corner. Under the sign-off's 5% and 10% derates, flat timing is worse than the model by up to the figures
  below.
- It has one clock to output per edge, from the latest path. The earliest path to an output can be shorter, most of
  all at ``cfg_ack``, whose value is gated by the reset. A hold check at the level above on a block output is
  optimistic by that difference.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - interface (ps, r13)
     - OCV on setup, SS / FF
     - OCV on hold, SS / FF
     - OCV on latest output, SS / FF
     - earliest output below model, SS / FF
   * - order in, ``ord_ready``
     - 36.5 / 21.9
     - 26.3 / 15.3
     - 34.6 / 20.5
     - 75.4 / 41.7
   * - decision out, ``dec_ready``
     - 32.5 / 20.0
     - 23.5 / 14.4
     - 27.8 / 16.2
     - 45.8 / 25.1
   * - register port
     - 23.4 / 13.3
     - 8.2 / 4.6
     - 17.6 / 9.5
     - 109.5 / 60.5
   * - scan chains
     - 25.5 / 15.1
     - 25.2 / 15.5
     - 30.0 / 18.5
     - 49.3 / 27.9

The last column includes the early derate on the earliest path. A flat timing run at the level above, with this
netlist and SPEF, has neither limit.

Earliest clock to output
------------------------

``write_timing_model`` writes only the latest clock to output, so ``make views`` writes beside each model a table,
``smew_prc_slow_early_outputs.txt`` and ``smew_prc_fast_early_outputs.txt``: for every output, its clock and edge,
the earliest and latest clock to output at 10 fF from flat timing of the same database, without derates and with the
sign-off's early and late derates. The level above should use the model for setup, hold at the block's inputs and the
latest clock to output, and the table's column "early OCV" as the earliest clock to output for hold on every block
output (for example as a minimum output delay budget at the receiving register), or time the block flat. On the r13
views (release 1.0.2) the tables agreed with flat timing within 0.1 ps at SS and FF, and the model's single clock to
output at ``cfg_ack`` was 97.3 ps (SS) and 53.9 ps (FF) later than the earliest path, the largest gap of any
output.

What rests on estimates
-----------------------

- SRAM timing. The kit's SRAM views are typical-only (218 ps clock to output), and sign-off derates them by 10% at
  every corner. Setup and hold inside the block rest on them. No port path passes an SRAM (r06), so the port figures
  of the model do not.
- Power and IR drop, through the SRAM share, as described under Power.
- Cell counts in the requirements and the plan. r13 placed 85,489 cells, 73,540 of them from synthesis.
