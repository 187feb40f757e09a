==================
Smew-PRC interface
==================

``smew_prc`` takes orders on a valid/ready port, checks each against its account's portfolio margin, and returns one
decision per order, in order, on a second valid/ready port. It is loaded and read over a request/acknowledge register
port on its own clock.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 16 52

   * - port
     - dir
     - width
     - clock
     - timing budget (func)
   * - ``core_clk``
     - in
     - 1
     -
     - 914 ps period
   * - ``cfg_clk``
     - in
     - 1
     -
     - 10 ns period, asynchronous to core_clk
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - active low, synchronized in the core_clk domain
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - active low, synchronized in the cfg_clk domain
   * - ``ord_data``
     - in
     - 64
     - core_clk
     - 366 ps input delay
   * - ``ord_valid``
     - in
     - 1
     - core_clk
     - 366 ps input delay
   * - ``ord_ready``
     - out
     - 1
     - core_clk
     - 366 ps output delay
   * - ``dec_data``
     - out
     - 64
     - core_clk
     - 457 ps output delay
   * - ``dec_valid``
     - out
     - 1
     - core_clk
     - 457 ps output delay
   * - ``dec_ready``
     - in
     - 1
     - core_clk
     - 457 ps input delay
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - 4 ns input delay
   * - ``cfg_write``
     - in
     - 1
     - cfg_clk
     - 4 ns input delay
   * - ``cfg_addr``
     - in
     - 16
     - cfg_clk
     - 4 ns input delay
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - 4 ns input delay
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - 4 ns output delay
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - 4 ns output delay
   * - ``scan_en``
     - in
     - 1
     - shift mode only
     - 0 in func, 1 in shift
   * - ``scan_in``
     - in
     - 16
     - shift mode only
     - 4 ns input delay in shift
   * - ``scan_out``
     - out
     - 16
     - shift mode only
     - 4 ns output delay in shift

- Input and output delays count from the mean clock arrival at the block's registers. Minimum delays are 0.
- Inputs are driven by a BUFx2_ASAP7_75t_R, and outputs see a load of 10 fF.
- All outputs come from flops. ``ord_ready`` and ``cfg_ack`` pass an AND with their domain's synchronized reset after
  the flop. ``ord_ready`` and ``dec_ready`` each reach only a few flops.
- In shift mode both clocks run at 10 ns and each data port above has a 4 ns input or output delay.
- ``scan_in[k]`` and ``scan_out[k]`` belong to chain k. Chains 0 to 14 shift on core_clk and chain 15 on cfg_clk.
- ``scan_en`` must be 0 in functional operation. With ``scan_en`` at 0 the block ignores ``scan_in``, and a functional
  testbench may drive it freely. With ``scan_en`` at 1 all clock gates are open. The RTL then reloads each file entry
  in each cycle and the scanned netlist shifts its chains, and the block's state, the table contents included, is
  lost. Software reloads the tables after shift mode.
- ``scan_out`` is 0 in the RTL. After scan insertion it follows the last flop of its chain, and in functional mode it
  is not defined.


Order word
==========

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - encoding
   * - [8:0]
     - account
     - unsigned, 0 to 511. Bit 0 selects the bank.
   * - [16:9]
     - instrument
     - unsigned, 0 to 255, the risk row
   * - [28:17]
     - quantity
     - signed two's complement, -2048 to 2047. A negative quantity is a cancel. -2048 is an ordinary value.
   * - [60:29]
     - tag
     - returned in the decision
   * - [63:61]
     - flags
     - returned in the decision, no effect on the check


Decision word
=============

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - encoding
   * - [31:0]
     - tag
     - the order's tag
   * - [32]
     - accept
     - 1 when the order is accepted, which is when reason is 0 or 1
   * - [54:33]
     - margin
     - signed two's complement, 22 bits, given whatever the outcome
   * - [57:55]
     - reason
     - 0 accepted within limit, 1 accepted release, 2 rejected over limit, 3 rejected while halted (new in release
       1.1). Codes 4 to 7 do not occur.
   * - [60:58]
     - flags
     - the order's flags
   * - [63:61]
     - zero
     -


Decision
========

An order is checked against its account's row as left by the orders and register writes on that account that took
effect before it (sections Order port and Where requests meet). The inputs are the order's quantity q, the risk row L
of its instrument, the account's vector V, limit and tier, and the credit row C of that tier. All values are signed
two's complement, except the tier. Products and sums are exact before ``sat22``, which clamps to [-2\ :sup:`21`,
2\ :sup:`21` - 1], and nothing is rounded. For each scenario s from 0 to 15:

.. code-block:: text

   P[s]   = sat22(q * L[s])            12 x 12 bits
   V'[s]  = sat22(V[s] + P[s])         22 + 22 bits
   W[s]   = sat22(V'[s] + C[s])        22 + 16 bits
   margin = max over s of W[s]         signed

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - case
     - accept
     - reason
     - account after the order
   * - every P[s] <= 0 (a release)
     - 1
     - 1
     - vector V'
   * - some P[s] > 0 and margin <= limit, signed, and not halted
     - 1
     - 0
     - vector V'
   * - some P[s] > 0 and margin <= limit, signed, halted and q > 0 (release 1.1)
     - 0
     - 3
     - vector V, unchanged
   * - some P[s] > 0 and margin > limit, signed
     - 0
     - 2
     - vector V, unchanged

- Orders never change the limit or the tier.
- A zero quantity is a release, and its V' equals V.
- A cancel is a release only when no scenario's loss rises. A negative quantity on a row that holds a negative loss
  raises that scenario's loss, so it is checked like any order.
- q = -2048 with L[s] = -2048 gives P[s] = 2\ :sup:`21` - 1.
- New in release 1.1: halted means that the order took halt = 1 (section Where requests meet). Halt stops only
  orders with a positive quantity that would be accepted with reason 0. A cancel on a row of mixed signs raises some
  losses, and it is checked exactly as without halt, so that a position can still be closed. A release keeps
  reason 1, and an order over its limit keeps reason 2. The margin is given as computed.

This is the rule of the Smew-PRC specification, section Function, where the reference model is named as the bit-exact
definition.


Order port
==========

We count cycles on the clock of each port's domain. A signal's value in a cycle is the value that the rising edge
ending that cycle samples. A transfer is a cycle in which ``ord_valid`` and ``ord_ready`` are both high, and T denotes
an order's transfer cycle.

The upstream must keep ``ord_valid`` high, with ``ord_data`` unchanged, from the cycle it raises ``ord_valid`` until
the transfer. The block relies on this rule. It checks the order on the pins in the cycle before it raises
``ord_ready``, and it takes ``ord_data`` as an order in each cycle in which ``ord_ready`` is high. If the upstream
breaks the rule, the decisions and account rows that follow are not defined. A testbench must hold the rule as an
assumption. In core reset cycles ``ord_valid`` and ``ord_data`` are free, and the rule applies again from cycle 1
after reset.

Ready rule
----------

``ord_ready`` is low in each core reset cycle, in the first cycle after a core reset (section Resets), and in the
cycle after a transfer. For a cycle c that is not a reset cycle and in which ``ord_ready`` is low, ``ord_ready`` is
high in cycle c+1 if and only if c+1 is not a reset cycle, ``ord_valid`` is high in cycle c, and the order on
``ord_data`` in cycle c meets all of these:

1. Decision slots. The transfers before cycle c, less the hand-outs before cycle c, both counted from the first cycle
   after the last core reset, are fewer than 8.
2. Spacing. No order on the same account was transferred in cycles c-4 to c-1 since the last core reset. Transfers on
   one account are therefore at least 6 cycles apart.
3. File space. The account holds a file entry, or a free entry exists.
4. Register hold. No access to words 0 to 16 of the account's row holds orders.

It follows that ``ord_ready`` rises only for an order that is already on the pins, that an order arriving on idle
pins waits one cycle, and that, under the upstream rule, each cycle with ``ord_ready`` high is a transfer.

Conditions 3 and 4 depend on state inside the block. Both hold at each check outside the access window (section
Register port) of an access to words 0 to 16 of an account row. An access abandoned by a cfg reset has the window
given in section Resets. A checker can therefore predict ``ord_ready`` from the pins alone outside those windows.
Inside such a window, for an access to account a:

- Condition 4 fails for orders on account a during one unbroken run of cycles, which starts two or more core cycles
  after the request edge and ends before the ack cycle. It does not fail for orders on other accounts.
- Condition 3 can fail for an order on any account that had no transfer in cycles c-10 to c-1, because only such an
  account can be without a file entry.

Accesses to registers, unused addresses, risk words, credit words and account words 17 to 31 do not affect
``ord_ready``.

Condition 3 concerns the eight-entry file. An account holds an entry from its transfer until the entry is reused or
freed. The entry can be reused once it is idle, 11 cycles after the account's last transfer, and clean, with all
commits of the account in its bank. Because transfers are at least 2 cycles apart, at most five entries are busy.
Without register-port bank cycles each commit is in its bank by cycle T + 14 of its order. At most two idle entries
then wait for a write-back, and one entry is free. An account-word access reads its row in one bank cycle and, for a
write, writes it in another. Each of these can delay one write-back by one free bank cycle. They lie between the
request edge and the core's done. Every commit reaches its bank within 32 core_clk cycles of its commit cycle
(Smew-PRC specification, section Write-back), so condition 3 holds again 32 core_clk cycles after the core's done at
the latest, and the ack cycle ends more than three cfg_clk cycles after that done. With a cfg_clk period p, counted
in core_clk periods, under 32/3 (9.75 ns at 914 ps), condition 3 can also fail for up to 32 - 3p core_clk cycles
after the ack cycle.


Decision port
=============

- The block gives one decision per transferred order, in transfer order. The only orders without a decision are those
  lost at a core reset (section Resets).
- ``dec_valid`` and ``dec_data`` come from flops. Once ``dec_valid`` is high it stays high, with ``dec_data``
  unchanged, until the cycle in which ``dec_ready`` is high (the hand-out). A core reset is the only exception.
- ``dec_data`` is not defined while ``dec_valid`` is low.
- ``dec_ready`` may stay low for any time and may be high while ``dec_valid`` is low. With 8 decisions outstanding the
  order port stops (condition 1), so back-pressure loses no decision. Back-pressure has no effect on register
  accesses, because commits and write-backs do not wait for the hand-out.


Latency and throughput
======================

- Latency. For an order transferred in cycle T, ``dec_valid`` is first high with its decision in cycle
  max(T + 11, H + 1), where H is the hand-out cycle of the decision before it (T + 11 when there is none since the
  last core reset). With ``dec_ready`` high, a decision appears 11 cycles after its transfer, inside the 12 cycles
  allowed.
- Wait before transfer. An order waits on the pins, with ``ord_ready`` low, for as long as the conditions of section
  Order port fail. On idle pins the wait is one cycle. An order on the same account as a transfer less than 6 cycles
  earlier waits until 6 cycles after that transfer. The wait is not part of the latency.
- Rates. At most one transfer happens every 2 cycles. With orders waiting on the pins, ``dec_ready`` high, no account
  repeating within 6 cycles and no account-word access in progress, the block takes one order every 2 cycles (547 M
  orders/s at 1.09375 GHz). On a single account it takes one order every 6 cycles (182 M orders/s).


Register port
=============

Handshake
---------

- The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. ``cfg_write`` = 1 is a write. It
  holds all four unchanged from that cycle through the ack cycle, which is the one cfg_clk cycle in which ``cfg_ack``
  is high.
- The port samples the four inputs at one edge per request, the request edge. This is the first cfg_clk edge at which
  ``cfg_req`` is high while the port is idle, and the cycle it ends is the request cycle Q. The port is busy from a
  request edge to the end of the second cycle after the ack cycle, and after a cfg reset (section Resets). With a
  cfg_clk faster than 10 ns the port can stay busy longer, up to the third cfg_clk edge after 4 core_clk cycles past
  the start of the ack cycle. A request raised while the port is idle therefore has its request edge at the end of the
  cycle in which ``cfg_req`` rises.
- The port ignores all four inputs while it is busy, the ack cycle included. A new request may be raised from the
  cycle after the ack cycle. ``cfg_req`` held high across the ack cycle counts as a new request, with the address and
  data on the port at its request edge. For an ack cycle A, the next request edge ends cycle A + 3 at the earliest,
  so two ack cycles are at least 7 cfg_clk cycles apart.
- ``cfg_clk`` may be stopped while no request is in progress.
- A request gets one ack cycle, except one abandoned by a cfg reset, which gets none. In the ack cycle
  ``cfg_rdata`` carries the read data for a read, and 0 for a write. Outside it ``cfg_rdata`` is not defined.
- The access window of a request runs from its request edge to the end of its ack cycle.
- Writes to read-only or unused addresses are acknowledged and change nothing. Reads of unused addresses return 0.

Access time
-----------

At the stated clock periods, ``cfg_ack`` is high in these cycles for a request with request cycle Q:

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - access
     - core cycles, take to done
     - ack cycle
   * - register, unused address, account words 17 to 31
     - 1
     - Q + 4 to Q + 5
   * - risk or credit word, read
     - 6 to 7
     - Q + 4 to Q + 5
   * - risk or credit word, write
     - 7 to 9
     - Q + 4 to Q + 6
   * - account words 0 to 16, read
     - 7 to 25
     - Q + 4 to Q + 7
   * - account words 0 to 16, write
     - 8 to 29
     - Q + 4 to Q + 7

The figures are derived from the RTL as follows.

- The port raises its request level at the request edge. The core samples it through two flops and takes the request
  in the second core cycle that starts after the request edge, or the third when the first flop resolves late.
- After the take the core works for the cycles in the table and then raises done. A risk or credit access waits at
  most one cycle for a cycle without an order's read of that table, once for the row read and once for the write. An
  account access first holds orders on its account until the last order on it, transferred at most one cycle after the
  take, is idle and written back. That is at most 16 cycles after the take, and 1 cycle when no order on the account is
  in flight, so the minimum figures apply. Its row read and its row write each wait at most 3 cycles, behind issue
  reads and one write-back.
- The port samples done through two flops and raises ``cfg_ack`` at the third cfg_clk edge after done rises, or the
  fourth when the first flop resolves late. Done rises at most 3 + 29 core cycles (29.2 ns) after the request edge.
- After the core leaves done it takes no request for 36 core_clk cycles (32.9 ns), so that the port has seen the last
  done end before a new take can change the read data. In normal operation this guard has run out 40 core cycles
  (36.6 ns) after an ack cycle begins, before the next request edge can come.
- After a core reset the core takes no request before cycle 37 after reset. After a cfg reset that abandoned an access
  the core had taken, the first request can be taken up to 2 core cycles later than above, which can add one cfg_clk
  cycle to its ack (section Resets).

Register map
------------

``cfg_addr`` is a word address, and each word is 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - address
     - access
     - content
   * - 0x0000
     - read
     - ID, 0x5052_4302 (release 1.0: 0x5052_4301)
   * - 0x0001
     - read
     - configuration: [7:0] lanes (16), [15:8] file entries (8), [23:16] decision slots (8), [31:24] zero
   * - 0x0002
     - read
     - orders transferred
   * - 0x0003
     - read
     - decisions accepted
   * - 0x0004
     - read
     - decisions rejected, halted orders included
   * - 0x0005
     - read
     - cancels
   * - 0x0006
     - read
     - check stall cycles
   * - 0x0007
     - write
     - control: writing 1 to bit 0 clears all five counters. Reads 0.
   * - 0x0008
     - read, write
     - halt (new in release 1.1): bit 0 ``halt``. Other bits read 0 and are ignored on write. A core reset sets it to
       1.
   * - 0x1000 + 8i + w
     - read, write
     - risk row i (0 to 255), word w (0 to 7)
   * - 0x2000 + 8t + w
     - read, write
     - credit row t (0 to 63), word w (0 to 7)
   * - 0x4000 + 32a + w
     - read, write
     - account a (0 to 511), word w (0 to 16)
   * - 0x4000 + 32a + w, w from 17 to 31
     -
     - unused
   * - any other
     -
     - unused

Unused addresses read 0 and ignore writes. An access to one is handled like a register, so it takes the register's
access time and holds no order.

Table words
-----------

Every field lies whole in one word. Bits outside the fields read 0 and are ignored on write, so signed fields are not
sign-extended in a read. A word write is a read-modify-write of its row, so it changes only the fields of its word.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - word
     - bits
     - field
   * - risk row i, word w
     - [11:0], [27:16]
     - L[2w] and L[2w+1], signed 12 bits (loss per contract of scenario 2w and 2w+1)
   * - credit row t, word w
     - [15:0], [31:16]
     - C[2w] and C[2w+1], signed 16 bits (spread credit of scenario 2w and 2w+1)
   * - account a, words 0 to 15
     - [21:0]
     - V[w], signed 22 bits (the account's loss in scenario w)
   * - account a, word 16
     - [21:0], [27:22]
     - limit, signed 22 bits, and tier, unsigned 6 bits (the credit row)

The tables power up with any content and survive both resets, and a word is not defined until it is written. A read
of such a word returns an undefined value. An order uses all words of its instrument's risk row, words 0 to 16 of its
account, and all words of the credit row of its account's tier. If one of them was not written, the order's decision
and its account row after it are not defined. In simulation the memory models treat an unknown tier as an unknown
address and then make the whole credit table unknown. Software therefore loads all rows that orders will use before
it sends them.

Counters
--------

.. list-table::
   :header-rows: 1
   :widths: 12 22 46 20

   * - address
     - counter
     - one count per
     - event cycle
   * - 0x0002
     - orders transferred
     - transfer
     - T
   * - 0x0003
     - decisions accepted
     - accepted order
     - T + 10
   * - 0x0004
     - decisions rejected
     - rejected order, reason 2 or 3
     - T + 10
   * - 0x0005
     - cancels
     - order with a negative quantity, whatever its outcome
     - T + 10
   * - 0x0006
     - check stall cycles
     - cycle c, not a reset cycle, in which ``ord_valid`` is high and ``ord_ready`` is low, cycle c-1 had no
       transfer, and ``ord_ready`` is still low in cycle c+1
     - c + 1

- A count is added at the end of its event cycle. A failed check in the cycle after a transfer is not a check stall
  cycle.
- The counters are 32 bits wide and wrap to 0.
- A core reset clears them in each reset cycle, so events whose event cycle is a reset cycle are not counted.
- The core takes a register request in one core cycle, the take cycle, which lies inside the access window. A counter
  read returns the count of the events whose event cycle is before the take cycle. A clear leaves the counters with
  the events after its take cycle, so the event of the take cycle itself is lost.


Where requests meet
===================

A register access acts at one point against the orders on its account or table. Each order that the access could
affect falls wholly before or wholly after that point, and the orders before it are a prefix of them in transfer order.
A core reset can make an access act twice (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - two orders on one account
     - The second is transferred at least 6 cycles after the first. If the first is accepted, the second is checked
       against the vector that includes the first's commit. Orders on one account take effect in transfer order, and
       all decisions come out in transfer order.
   * - register read or write of account words 0 to 16, against orders on that account
     - The access takes effect after the orders on the account transferred up to and including the cycle after its
       take cycle, and before all later ones. Orders whose transfer cycle ends no later than the request edge are
       therefore before it, and orders transferred after the ack cycle begins are after it. In between the split is
       free. A read returns the row as the orders before the split left it, whether or not their commits had reached
       the bank when the request was raised. A write changes only the fields of its word, whole, and word 16 changes
       the limit and the tier together. There is no atomic update of a row across words, so orders between two word
       writes run on the partly written row.
   * - register read or write of account words 0 to 16, against orders on other accounts
     - Their decisions are not affected. Their transfers can be delayed by condition 3 inside the access window.
   * - register write of a risk word, against orders on that instrument
     - The word changes in one core cycle inside the access window, and an order reads it in its cycle T + 1. The
       orders that use the old word are therefore a prefix in transfer order. They include each order whose transfer
       cycle ends no later than the request edge, and no order transferred after the ack cycle begins. The two losses
       of a word change together, and a row changes one word at a time.
   * - register write of a credit word, against orders whose account has that tier
     - As for a risk word, with the word read in cycle T + 3 of an order.
   * - register read of a risk or credit word, against orders
     - Orders do not write these words, so a read returns the last written value.
   * - register access to a register, an unused address, a risk word or a credit word, against orders
     - Orders are not held and their transfers are not delayed.
   * - counter read while the counter counts
     - The value counts the events whose event cycle is before the take cycle. Events in cycles that end before the
       request edge are included, and events in cycles after the ack cycle begins are not. In between the split is
       free, and the included events are a prefix in event-cycle order.
   * - halt write against orders (release 1.1)
     - Each order takes halt in its cycle T + 3, and a halt write lands at the end of its take cycle K. The orders
       transferred up to cycle K - 3 are therefore decided with the old value, and the orders transferred from cycle
       K - 2 on with the new one. The take is the second core cycle that starts after the request edge, or the third
       when the first synchronizer flop resolves late (section Access time), except that after a core reset no take
       comes before cycle 37 after reset. Orders whose transfer cycle ends no later than the request edge are
       therefore decided with the old value, and orders transferred after the ack cycle begins with the new one. When
       the take guard has run out, which in normal operation it has by the request edge, the order transferred in the
       core cycle in which the request edge falls may take either value, and every order transferred in a later cycle
       takes the new one.
   * - halt write against a counter clear (release 1.1)
     - Independent. The control word 0x0007 clears the counters and never changes halt, and a halt write never
       changes a counter.
   * - counter clear against a count
     - The counter then holds the events after the take cycle. The event of the take cycle is lost. Events after the
       ack cycle begins are counted, and for those in between the split is free, as for a read.
   * - two register requests
     - They cannot meet, because the handshake carries one request at a time.
   * - decision back-pressure against new orders
     - Orders stop at 8 outstanding decisions (condition 1), and no decision is lost.
   * - decision back-pressure against register accesses
     - No effect. An account-word access completes within its access time whatever ``dec_ready`` does.
   * - register access against a reset
     - Given in section Resets.


Resets
======

Reset cycles
------------

Both resets are active low and asynchronous at the pin, and each is synchronized by two flops of the clock of its
domain. That clock must run while the reset is low, and the reset must stay low for at least two cycles of it.

When the rising edge that ends cycle n samples the reset pin low, cycle n+2 is a reset cycle of the domain. The
domain's flops with a reset are cleared at the end of each reset cycle. The first cycle after the last reset cycle
is cycle 1 after reset, and later cycles are numbered on from it. The first reset cycle is cycle n+2 for the first such
cycle n. The risk, credit and account tables survive both resets.

At power-up the outputs are not defined until their domain has had a reset cycle. ``ord_ready`` and ``cfg_ack`` are
known from the first reset cycle of their domain, and ``dec_valid`` from the cycle after the first core reset cycle.
No control output is unknown after that. Both resets must be applied after power-up. At power-up the first cfg reset
cycle must come before ``core_rst_n`` is released.

Core reset alone
----------------

``core_rst_n`` goes low in mid-traffic while ``cfg_rst_n`` stays high. Let X be the first core reset cycle.

- ``ord_ready`` is low in each reset cycle and in cycle 1 after reset, and no order is transferred in these cycles.
  In cycle 1 after reset an order on the pins is checked, and it can be transferred in cycle 2, as on idle pins.
- ``dec_valid`` is low from cycle X + 1 on, and it rises again only for orders transferred after the reset. A decision
  still shown in cycle X can be handed out in that cycle. Any other order transferred before the reset and not yet
  handed out is lost and gets no decision.
- The counts of conditions 1 and 2 of section Order port restart, and the counters read 0.
- New in release 1.1: halt is 1 from the first reset cycle on, so every order transferred after the reset is decided
  as halted until a halt write is taken, in cycle 37 after reset at the earliest. A halt write in progress at the
  reset is handled like any other access in progress (items below). It may be performed before the reset, and unless
  its acknowledge comes during the reset it is performed after it.
- Each account row holds the result of a prefix of the account's history, which is its accepted orders and its
  register writes in the order in which they took effect, with vector, limit and tier consistent. The prefix includes
  each accepted order whose cycle T + 10 is at least 32 cycles before cycle X, and each write that was
  acknowledged. Later orders and writes may or may not be included.
- ``cfg_ack`` can still rise at the first or second cfg_clk edge after the end of cycle X, for an access that the core
  had completed before the reset. That access is complete and is not performed again, because by cycle 37 after reset
  the port has lowered its request.
- Any other access in progress, and any request raised while the core is in reset, is taken by the core in cycle 37
  after reset, when the take guard runs out, or later if its request edge comes later. It then runs and is
  acknowledged once, like any access.
- An access of the previous item that the core had already performed before the reset is thus performed twice. This
  cannot be seen at the pins, and a checker allows both outcomes. A second write of a risk word, a credit word or
  account word 16 changes nothing that orders see, because orders do not write those fields. A repeated clear also
  drops the events of cycles 1 to 37 after reset. A repeated read returns the value of the second performance.
- A repeated write to account word w from 0 to 15 lands again after the orders on the account transferred up to cycle
  38 after reset, and V[w] then holds the written value. Each order that took effect between the two performances
  keeps its decision and its commits to the other words, but loses its contribution to V[w].

cfg reset alone
---------------

``cfg_rst_n`` goes low while ``core_rst_n`` stays high. Let Y be the first cfg reset cycle.

- ``cfg_ack`` is low in each reset cycle. An access in progress without an ack cycle before Y is abandoned at the
  port and gets no ``cfg_ack``.
- Inside, the abandoned access takes effect once, whole, or not at all. It takes effect if the core took it, which
  can happen up to 3 core cycles after the end of cycle Y, and it then runs to completion like any access. Its effect
  comes, and its hold on the account ends, no later than 32 core cycles after the end of cycle Y. For orders it is an
  access with an unknown take cycle, whose access window runs from its request edge to the later of that point and
  the end of cycle 4 after the reset.
- Orders, decisions and counters carry on unaffected, and so does halt (release 1.1).
- The port samples ``cfg_req`` from the end of cycle 4 after reset on, and up to three cycles later while the core still
  completes an abandoned access. A ``cfg_req`` high then, whether held through the reset or raised after it, is a new
  request with the inputs then on the port. A master that holds the abandoned request therefore has it performed once
  more as a new request. The abandoned access does not acknowledge the new one.

Both resets
-----------

After the power-up resets (section Reset cycles), the resets may be asserted and released in any order and may
overlap in any way. Each domain behaves as above, and the block then starts as after a power-up reset, except for the
table contents.

- When both reset pins are low at a common time, an access in progress that has not been acknowledged is performed at
  most once, by the core before its reset, whole or not at all. It gets no ``cfg_ack`` and is not performed after the
  resets.
- When the resets do not overlap, the rules of the two sections above apply one after the other. An access can then
  be performed twice by a core reset and be abandoned by a later cfg reset.
- If the cfg domain leaves reset first, a request is taken on the cfg side and waits for the core. The core takes it
  in cycle 37 after its reset at the earliest.
- An order or a request presented in the first cycle after both resets is handled as in the two cases above.
