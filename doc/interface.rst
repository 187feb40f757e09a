==================
Smew-PRC interface
==================

``smew_prc`` takes orders on a valid/ready port, returns one decision per order, in order, on a second valid/ready port,
and is loaded and read over a request/acknowledge register port on its own clock. How an order becomes a decision is
defined in the Smew-PRC specification, section Function.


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
- All ports are driven by BUFx2_ASAP7_75t_R and sees a load of 10 fF.
- All outputs come from flops. ``ord_ready`` and ``dec_ready`` each reach only a few flops.
- In shift mode both clocks run at 10 ns and each data port above has a 4 ns input or output delay.
- ``scan_in[k]`` and ``scan_out[k]`` belong to chain k. Chains 0 to 14 shift on core_clk and chain 15 on cfg_clk.
  ``scan_out`` is low in the RTL, before scan insertion.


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
     - signed two's complement, -2048 to 2047. A negative quantity is a cancel.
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
     - 1 when the order is accepted
   * - [54:33]
     - margin
     - signed two's complement, 22 bits, given whatever the outcome
   * - [57:55]
     - reason
     - 0 accepted within limit, 1 accepted release, 2 rejected over limit. Codes 3 to 7 do not occur.
   * - [60:58]
     - flags
     - the order's flags
   * - [63:61]
     - zero
     -


Order port
==========

A transfer is a cycle in which ``ord_valid`` and ``ord_ready`` are both high.

The upstream must keep ``ord_valid`` high, with ``ord_data`` unchanged, from the cycle it raises ``ord_valid`` until
the transfer. The block checks the order on the pins in the cycle before it raises ``ord_ready`` and relies on this
rule.

``ord_ready`` is low in the cycle after a transfer. For a cycle c without a transfer, ``ord_ready`` is high in cycle
c+1 if and only if ``ord_valid`` is high in cycle c and the order on ``ord_data`` in cycle c meets all of these:

1. The number of transfers before cycle c, less the number of hand-outs before cycle c, is below 8 (the decision
   slots).
2. No order on the same account was transferred in cycles c-4 to c. Transfers on one account are therefore at least 6
   cycles apart.
3. The account's file entry, or a free one, is available. This condition is internal and is described below.
4. No register-port access to the account's row is in progress.

It follows that ``ord_ready`` rises only for an order that is already on the pins, and that an order arriving on idle
pins waits one cycle. ``ord_ready`` is low while the core domain is in reset (section Resets).

Condition 3 concerns the eight-entry file. An account holds an entry from its transfer until 11 cycles after its last
transfer and, if it has an accepted order, until that order's new vector is in its bank. Eight entries carry one order
every 2 cycles on distinct accounts, so condition 3 holds orders back only while write-backs are delayed by
register-port accesses to account rows.

Condition 4 covers the time from the core taking the access, which lies after ``cfg_req`` rises, to its write landing
or its read data being captured, which lies before ``cfg_ack``. Orders on other accounts are not held.


Decision port
=============

- The block gives one decision per transferred order, in transfer order.
- ``dec_valid`` and ``dec_data`` come from flops. Once ``dec_valid`` is high it stays high, with ``dec_data``
  unchanged, until the cycle in which ``dec_ready`` is high (the hand-out). A core reset is the only exception. It drops
  ``dec_valid`` and the decision is lost.
- ``dec_ready`` may stay low for any time and may be high while ``dec_valid`` is low. With 8 decisions outstanding, the
  order port stops (condition 1), so back-pressure does not lose decisions.


Latency and throughput
======================

- Latency. For an order transferred in cycle T, ``dec_valid`` is first high with its decision in cycle
  max(T + 11, H + 1), where H is the hand-out cycle of the decision before it (T + 11 when there is none since the
  last core reset). With ``dec_ready`` high, a decision appears 11 cycles after its transfer, inside the 12 cycles
  allowed.
- Wait before transfer. An order waits on the pins, with ``ord_ready`` low, for as long as the conditions of section
  Order port fail. On idle pins the wait is one cycle. An order on the same account as a transfer less than 6 cycles
  earlier waits until 6 cycles after that transfer. The wait is not part of the latency.
- Rates. At most one transfer happens every 2 cycles. With orders waiting on the pins, ``dec_ready`` high and no
  account repeating within 6 cycles, the block takes one order every 2 cycles (547 M orders/s at 1.09375 GHz). On a
  single account it takes one order every 6 cycles (182 M orders/s).


Register port
=============

Handshake
---------

- The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and holds all four unchanged until
  ``cfg_ack`` is high. ``cfg_write`` = 1 is a write.
- ``cfg_ack`` is high for one cfg_clk cycle per request. In that cycle ``cfg_rdata`` carries the read data for a read,
  and 0 for a write. Outside that cycle ``cfg_rdata`` is not defined.
- The master may start the next request in the cycle after the ack cycle. ``cfg_req`` still high in that cycle counts
  as a new request, with the address and data then on the port.
- The access time is not fixed. It includes two synchronizer crossings each way (two cycles of the receiving clock per
  crossing) and the core's work. The core needs a few cycles for a register or a table word, while an account word
  also waits for the orders already transferred on that account to finish and be written back. After the core's done
  falls, and after a core reset, the core takes no request for 36 core_clk cycles (32.9 ns), so that the cfg side has
  seen the last done end before a new request can change the read data.
- Writes to read-only or unused addresses are acknowledged and change nothing. Reads of unused addresses return 0.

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
     - ID, 0x5052_4301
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
     - decisions rejected
   * - 0x0005
     - read
     - cancels
   * - 0x0006
     - read
     - check stall cycles
   * - 0x0007
     - write
     - control: writing 1 to bit 0 clears all five counters. Reads 0.
   * - 0x1000 + 8i + w
     - read, write
     - risk row i (0 to 255), word w (0 to 7)
   * - 0x2000 + 8t + w
     - read, write
     - credit row t (0 to 63), word w (0 to 7)
   * - 0x4000 + 32a + w
     - read, write
     - account a (0 to 511), word w (0 to 31)
   * - any other
     -
     - reads 0, writes ignored

Table words
-----------

Every field lies whole in one word. Bits outside the fields read 0 and are ignored on write, so signed fields are not
sign-extended in a read.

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
   * - account a, words 17 to 31
     -
     - read 0, writes ignored

A read of an account word includes the commits of all orders that took effect before the access, whether or not
they had reached the bank when the request was raised.

Counters
--------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - address
     - counter
     - counts
   * - 0x0002
     - orders transferred
     - one per transfer, in the transfer cycle
   * - 0x0003
     - decisions accepted
     - one per accepted order, in its cycle T + 10 (T is its transfer cycle)
   * - 0x0004
     - decisions rejected
     - one per rejected order, in its cycle T + 10
   * - 0x0005
     - cancels
     - one per order with a negative quantity, whatever its outcome, in its cycle T + 10
   * - 0x0006
     - check stall cycles
     - one per cycle c in which ``ord_valid`` is high, ``ord_ready`` is low, cycle c-1 had no transfer, and
       ``ord_ready`` stays low in cycle c+1 (the check failed in cycle c)

- The counters are 32 bits wide and wrap to 0.
- A core reset clears them, and so does a write of 1 to bit 0 of 0x0007. A count in the same cycle as the clear is lost.
- A read returns the counter's value in the cycle the core takes the request, without the count of that cycle. That
  cycle lies after ``cfg_req`` rises and before ``cfg_ack``.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - two orders on one account
     - The second is transferred at least 6 cycles after the first. If the first is accepted, the second is checked
       against the vector that includes the first's commit. Orders on one account take effect in transfer order, and
       all decisions come out in transfer order.
   * - register write or read of an account word, against orders on the same account
     - An order transferred before ``cfg_req`` rose takes effect before the access. An order transferred after
       ``cfg_ack`` takes effect after it. An order transferred in between may fall on either side, so that order is
       free, but each order falls wholly on one side. A write changes only the fields of its word, whole. There is
       no atomic update of a row across words, so orders between two word writes run on the partly written row.
   * - register write of a risk word, against orders on that instrument
     - The word is read in cycle T + 1 of an order. Orders transferred before ``cfg_req`` rose use the old word and
       orders transferred after ``cfg_ack`` the new one. In between either, so the order is free. The two losses of a
       word change together. A row changes one word at a time.
   * - register write of a credit word, against orders whose account has that tier
     - As for a risk word, with the word read in cycle T + 3 of an order.
   * - register write of account word 16, against orders on that account
     - As for an account word. The limit and the tier change together.
   * - register read of a table word, against order traffic
     - Orders do not write risk and credit words, so a read returns the last written value.
   * - counter read while the counter counts
     - The value includes all counts before the take cycle. Events between ``cfg_req`` rising and ``cfg_ack`` may or
       may not be included, so that order is free.
   * - counter clear against a count
     - A count in the clear cycle is lost. Events between ``cfg_req`` rising and ``cfg_ack`` may or may not survive the
       clear, so that order is free. Events after ``cfg_ack`` are counted.
   * - two register requests
     - They cannot meet, because the handshake carries one request at a time.
   * - decision back-pressure against new orders
     - Orders stop at 8 outstanding decisions (condition 1 of section Order port), and no decision is lost.


Resets
======

Both resets are active low and asynchronous at the pin, and each is synchronized by two flops of the clock of its
domain. Its clock must run while the reset is low, and the reset must stay low for at least two cycles of that clock.

Counting the rising edges at which the reset pin is sampled low, the domain's flops are cleared at the third such edge
and at each edge after it, up to and including the second edge at which the pin is sampled high again. The cycle after
that second edge is the domain's first cycle after reset. The risk, credit and account tables survive both resets.

Core reset alone
----------------

``core_rst_n`` goes low in mid-traffic while ``cfg_rst_n`` stays high.

- ``ord_ready`` and ``dec_valid`` are low from the third edge on, through the first cycle after reset. No order is
  transferred while the core is in reset.
- Orders transferred and not yet handed out are lost and get no decision. ``dec_valid`` drops even if a decision was
  waiting for ``dec_ready``.
- Each account row holds the account after some prefix of its accepted orders, with vector, limit and tier consistent.
  An accepted order whose cycle T + 10 came 32 or more cycles before the domain entered reset is always included. Later
  ones may or may not be.
- The counters read 0.
- A register access in progress gets no ``cfg_ack`` while the core is in reset and completes after it. The one
  exception is an access that the core completed just before the reset: its acknowledge can still arrive in the first
  cfg_clk cycles of the reset. An access that the core performed before the reset may be performed a second time after
  it. A write then lands twice with the same
  data, a counter clear also clears what was counted in the first cycles after the reset, and a read returns the value
  of either performance. A request raised while the core is in reset waits and completes after it.
- In the first cycle after reset an order on the pins is checked, and it can be transferred in the next cycle, as on
  idle pins. A register request that is waiting is taken 36 core cycles later, when the take guard has run out.

cfg reset alone
---------------

``cfg_rst_n`` goes low while ``core_rst_n`` stays high.

- ``cfg_ack`` is low from the third edge on. An access in progress is abandoned at the port. Inside, it takes effect
  once or not at all, and not in part.
- Orders and decisions carry on unaffected. An account hold for an abandoned access ends when the core completes it.
- After the reset the port takes a new request only once the core's idle level has crossed, at least two cfg_clk
  cycles after the reset. A request raised in the first cycle after reset waits that long and is then handled as
  usual.

Both resets
-----------

Each domain behaves as above. The block then starts as after a power-up reset, except for the table contents. The resets
may be released in either order. If the cfg domain leaves reset first, a request is taken on the cfg side and waits for
the core to leave reset. An order or a request presented in the first cycle after both resets is handled as in the two
cases above.
