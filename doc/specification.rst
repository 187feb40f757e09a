======================
Smew-PRC specification
======================

Smew-PRC checks each order of one 100GbE order-entry port against its account's portfolio margin before the order
leaves the gateway. The gateway places four instances, one per port. Each is the flat ASAP7 block ``smew_prc``, closed
at 914 ps (1.09375 GHz) on ``core_clk``. It holds ten SRAM macros and 82,918 placed standard cells, not counting fill
and tap cells (run r04, final database).

An order names an account, an instrument and a signed quantity. We scale the instrument's 16-scenario loss row by the
quantity, add it to the account's 16-scenario loss vector, add the spread credit of the account's tier, take the worst
scenario and compare it with the account's limit. An accepted order commits the new vector. Accounts live in two SRAM
banks. An eight-entry file of flops beside the lanes holds each account from its bank read to its write-back, so that
orders on one account follow each other without a trip through the SRAM.


Function
========

Arithmetic is two's complement and saturates at 22 bits, with no rounding. ``sat22`` clamps to
[-2\ :sup:`21`, 2\ :sup:`21` - 1]. For each scenario s from 0 to 15:

.. code-block:: text

   P[s]   = sat22(q * L[s])             fill vector
   V'[s]  = sat22(V[s] + P[s])          new account vector
   W[s]   = sat22(V'[s] + C[tier][s])   with the tier's spread credit
   margin = max over s of W[s]

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - value
     - width
     - source
   * - q (quantity)
     - 12, signed
     - the order
   * - L[s] (loss per contract)
     - 12, signed
     - risk array row of the order's instrument
   * - V[s] (account loss)
     - 22, signed
     - account row, or the file entry that holds it
   * - C[t][s] (spread credit)
     - 16, signed
     - credit row of the account's tier t
   * - limit
     - 22, signed
     - account row
   * - tier
     - 6, unsigned
     - account row

The decision follows these rules:

- An order whose fill vector is nowhere positive (every P[s] <= 0) is a release. It is accepted with reason 1. A zero
  quantity is therefore a release.
- Any other order is accepted with reason 0 when margin <= limit, both signed, and rejected with reason 2 otherwise. A
  negative quantity on a row that holds a negative loss raises that scenario's loss, so it is checked like any order.
- New in release 1.1: while the halt register is 1, an order with a positive quantity that the two rules above
  would accept with reason 0 is rejected with reason 3 (halted). An order with a zero or negative quantity is checked
  as above, so a cancel can still close a position, and an order over its limit keeps reason 2. Halt and the point at
  which each order takes it are given in section Halt.
- An accepted order, with either reason, writes V' into the account. A rejected order leaves V as it was.
- The decision carries the margin whatever the outcome.

The reference model in model/ is the bit-exact definition, and the testbench's scoreboard is built on it.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 18 44 20

   * - interface
     - edge
     - signals
     - clock
   * - order in
     - south, west half
     - ``ord_data[63:0]``, ``ord_valid`` in, ``ord_ready`` out
     - core_clk
   * - decision out
     - south, east half
     - ``dec_data[63:0]``, ``dec_valid`` out, ``dec_ready`` in
     - core_clk
   * - register port
     - west
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]`` in, ``cfg_ack``, ``cfg_rdata[31:0]`` out
     - cfg_clk
   * - scan
     - west
     - ``scan_en``, ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - both, shift mode
   * - clocks and resets
     - west
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - resets asynchronous

Widths, timing budgets, word formats, handshakes and the register map are given in the Smew-PRC interface
specification, from its section Ports onwards. All outputs leave a flop at the pin, except ``ord_ready`` and
``cfg_ack``. Each of these two is its flop ANDed with the synchronized reset of its domain, so that it is low from the
first cycle in which that reset acts.


Pipeline
========

Cycle 0 is the transfer cycle, in which ``ord_valid`` and ``ord_ready`` are both high. The order is checked in the cycle
before (cycle -1), while it waits on the pins.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - cycle
     - stage
     - work
   * - -1
     - check
     - Account match against the file tags, spacing, file space, decision slots and register hold. The result sets
       ``ord_ready`` for cycle 0.
   * - 0
     - in
     - The input register loads the order with the check's hit, entry index and bank-read flag. At the end of the cycle
       the file entry is allocated or matched.
   * - 1
     - issue
     - Bank ``account[0]`` is read at row ``account[8:1]`` when the order missed. The risk array is read at row
       ``instrument`` for each order. Addresses come straight from the input register, and enables from flops.
   * - 2
     - mem
     - Macro outputs are registered beside the macros. Each bank part's 2:1 bank select sits in its channel, ahead of
       that register.
   * - 3
     - fill, mul1
     - On a miss, write port 1 fills the entry (vector to the lanes, limit and tier to the control). The credit table
       is read at the tier, taken from the bank register on a miss and from the entry on a hit. The limit is taken the
       same way. First half of the multiply. The order takes the halt register into its halt flag (release 1.1).
   * - 4
     - mul2
     - P is saturated and registered. The credit row is registered beside the credit macro.
   * - 5
     - add
     - Read port 1 selects the entry through a select flop copied into each lane. V' = sat22(V + P) is registered. C
       is registered in the lane.
   * - 6
     - credit
     - W = sat22(V' + C) is registered.
   * - 7
     - max1
     - 16 to 4 inside each lane quad, by six parallel compares and a one-hot select.
   * - 8
     - max2
     - 4 to 1 in the reduce unit.
   * - 9
     - decide
     - Limit compare, release rule (OR of the lanes' P > 0 flags, pipelined), halt rule (release 1.1) and reason. The
       accept bit is registered and copied into each lane.
   * - 10
     - commit
     - On accept, write port 2 writes V' (carried from cycle 5) into the entry, which turns dirty. The decision word
       enters the output stage.
   * - 11
     - out
     - ``dec_valid`` and ``dec_data`` are driven from the output register.

The multiply is outside the account loop, so it gets two stages. The max tree is split by lane quad, so only four
22-bit values travel to the reduce unit in the centre.

The account loop closes from the commit of one order (its cycle 10) to the add stage of the next order on the same
account (that order's cycle 5). Transfers on one account are therefore at least six cycles apart, and an order
transferred six cycles after its predecessor reads the committed vector from the file at its add stage. This is the only
bypass. The requirements allow this spacing and put the bypass select and the scenario add in one cycle. The latency,
the rates and the wait before the transfer, as the ports see them, are given in the Smew-PRC interface specification,
section Latency and throughput.

Stage budgets at SS are 914 - 27 = 887 ps after setup uncertainty, less roughly 40 ps for the 5% derates. The add stage
(8:1 entry select, 22-bit add, saturation) and max1 were estimated at about 860 ps in LVT. For that reason the select
and accept flops are copied into each lane, max1 compares in parallel, and these paths are the first to get SLVT cells.
The memory stage starts with 218 ps of clock to output, 240 ps with the 10% derate of a typical-only view. No issue
decision lies in front of a macro pin, because addresses come from the input register and enables from registered
schedule state.


Check before transfer
=====================

``ord_ready`` is a flop ANDed with the synchronized core reset. The AND keeps it low in the first core reset cycle,
before the reset has cleared the flop. The flop is low in the cycle after a transfer. After any other cycle it is
loaded with ``ord_valid`` and the result of the check, which runs on the order on ``ord_data``. The upstream holds that
order until it is transferred, so the order checked is the order transferred in the next cycle. The check passes when
all of these hold:

a. Decision slots. Fewer than eight orders are transferred and not yet handed out at the decision port.
b. Account spacing. If a file entry holds the account, its age is at least 5, so the coming transfer is at least six
   cycles after the last one on that account. Age counts the cycles since the entry's last transfer. It is 1 in the
   cycle after that transfer and saturates at 15.
c. File space. If no entry holds the account, some entry is free, or idle and clean.
d. Register hold. No account-row register access to this account is in progress.

Beside ``ord_ready`` the check registers the hit, the entry index (the hit entry, otherwise the lowest-index entry
that can be allocated), the bank-read flag (a miss) and the bank. At the transfer the file writes tag, valid and age 1
into that entry at the end of the cycle, so the check in the next cycle already sees it.

The check sits before the transfer because of the latency limit. The requirements allow 12 cycles from order to
decision, and allow two orders on one account to issue six cycles apart. If an order waited after its transfer, the
second of two orders on one account sent back to back would be transferred two cycles after the first, issue six
cycles after it, and be decided 15 cycles after its transfer. With the check in front, all waiting happens while the
upstream still holds the order, and a transferred order always issues in the next cycle. The cost is one cycle for an
order that arrives on idle pins, since it is checked before ``ord_ready`` rises.

The check's path starts at the pins and has 914 - 366 - 27 = 521 ps before derates. It holds a 9-bit compare against
eight tags, the age and state tests and the ready flop.


In-flight account file
======================

The file has eight entries. The control (``prc_issue``) keeps, for each entry, valid, the account tag (9 bits), age (4
bits), dirty, the limit (22 bits) and the tier (6 bits). Each lane keeps, in its ``prc_file_slice``, one 22-bit vector
slice per entry, in flops without reset, clock gated per entry. An entry thus holds the whole bank row, so a write-back
writes all 384 bits in one cycle. The macros have no write mask. The slices sit in the lanes beside the adders, so that
each net from read port 1 to a lane adder stays under the specification's 50 um limit.

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - port
     - use
     - cycle
     - data
   * - write 1
     - fill
     - cycle 3 of an order that missed
     - bank row into the newly allocated entry
   * - write 2
     - commit
     - cycle 10 of an accepted order
     - V' into the order's entry
   * - read 1
     - add
     - cycle 5 of each order
     - the entry's vector to the lane adders
   * - read 2
     - write-back
     - the cycle the write-back scheduler picks
     - the whole row to the bank

Entry states
------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - state
     - condition
     - meaning
   * - free
     - valid = 0
     - holds no account and can be allocated
   * - busy
     - valid, age <= 10
     - orders on the account are in flight, so the entry cannot be reused
   * - idle
     - valid, age >= 11
     - no order in flight. A new order on the account matches it. It can be reused for another account only when clean.
   * - dirty (flag)
     - valid, with a commit newer than the bank
     - set by a commit, cleared by the write-back that carries it

The entry moves between these states as follows:

- At a transfer, a hit sets the entry's age to 1. A miss takes the lowest-index entry that is free, or idle and clean,
  writes the account tag, sets valid and age 1, and clears dirty.
- The age counts up by one each cycle. A busy entry becomes idle 11 cycles after its last transfer, one cycle after that
  order's commit.
- A commit sets dirty. A write-back clears it, unless a commit to the same entry lands in the same cycle.
- An account-row register access frees its account's entry once that entry is idle and clean.
- A core reset frees all entries without write-back.

Because an entry is reused only when idle and clean, the bank is not read for a row that the file holds, and a miss
always reads the latest row.

Write-back
----------

A commit is written back in a free bank cycle even while its entry stays busy, so that a core reset loses only
recent commits.

- In cycle w-1 the control picks one dirty entry whose bank is free in cycle w. A bank is free in w when it has no
  issue read in w and no register operation is chosen for it in w. An issue read in w belongs to the order transferred
  in w-1, so ``ord_ready`` and the registered bank-read flag and bank already tell it in w-1.
- Among those entries the control picks the one whose oldest commit not yet in the bank is oldest. A tie goes to the
  lower index.
- In cycle w read port 2 delivers the row (the vector from the lanes, limit at [373:352], tier at [379:374], zeros at
  [383:380]) to bank ``account[0]`` at row ``account[8:1]``.
- Read port 2 is a single port, so there is at most one write-back per cycle over both banks.

Every commit reaches its bank within 32 cycles of its commit cycle. At most eight entries are dirty, so with the
oldest-first pick at most seven write-backs can go ahead of a commit. Its bank is free at least once in two cycles, and
one register access takes at most two of those cycles (the read and the write of its row), while the next access is
tens of cycles away because of the clock crossing. So the eight write-backs fit in the first 20 cycles after the
commit, and 32 cycles leaves margin. A lowest-index pick would give no bound. In a sustained stream of misses on one
bank, each free cycle of that bank then goes to the lower-index entry committed two cycles before, and a higher-index
dirty entry waits for as long as the stream lasts.

The bound of 32 cycles is the one that the reset rule (section Resets) and the testbench use. The RTL writes back much
sooner. Counted from the commit cycle to the cycle at whose end the bank is written, a commit waits at most 4 cycles
when no register operation takes a bank cycle, so the commit of an order transferred in cycle T is written in cycle
T + 14 at the latest (Smew-PRC interface specification, section Order port). Account-word accesses make the wait
longer. A probe that we ran over the ten bench runs on the frozen RTL, outside the bench, saw at most 7 cycles (8 when
counted to the first cycle in which the bank holds the row). That figure is observed, not derived.

Bank port schedule
------------------

Each bank sees three kinds of operation: issue reads (cycle 1 of an order that missed), write-backs, and register
operations (the read and the write of an account row). Issue reads go first. Write-backs and register operations take
the other cycles and alternate when both wait, so whichever did not go last goes.

No bank read is repeated, because each bank read belongs to a transferred order. Transfers are at least two cycles
apart, so each bank has a free cycle at least every second cycle. The risk arrays are read in cycle 1 and the credit
table in cycle 3 of each order, so they too are free at least once in two cycles. A register operation on a risk or
credit macro therefore takes the next free cycle of that macro and never holds an order.

The bank cycles of an account-word access (words 0 to 16) can hold orders on any account. Each of them can take a
free bank cycle that a waiting write-back would otherwise have had, so that write-back, and the return of its entry
to clean, come later. An order that misses can then find no entry free, or idle and clean, and check c holds it. This
happens only inside that access's window, as given in the Smew-PRC interface specification, section Order port.
The access's own hold on its account (check d) is described under Performing an access.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - resource
     - requests
     - outcome and order
   * - one file entry
     - commit of one order, add-stage read of the next order on the account
     - They cannot fall in one cycle. The next order reads at least one cycle after the commit and sees it.
   * - one file entry
     - commit and write-back in one cycle
     - The write-back carries the row before the commit. Dirty stays set, and a later write-back carries the commit.
   * - one file entry
     - fill against commit or write-back
     - They cannot meet. A fill goes only to an entry just allocated, which was free, or idle and clean.
   * - one bank row
     - issue read and write-back of the same account
     - They cannot meet. A row is read only when no entry holds the account, and an entry is given up only after its
       last write-back has landed.
   * - one bank row
     - register access and orders on the account
     - Ordered by the register hold. Orders transferred up to the cycle after the take go first. Later ones read the
       row after the register write has landed.
   * - one bank
     - issue read, write-back and register operation on different rows
     - Issue read first. Write-back and register operation alternate.
   * - one risk or credit row
     - register write and order reads
     - The word changes in one cycle. An order reading the row (cycle 1 for risk, cycle 3 for credit) after that cycle
       uses the new word, and one reading before uses the old. Each field changes whole, but a row changes one word at
       a time.
   * - halt register (release 1.1)
     - halt write and orders
     - The write lands at the end of its take cycle K, and each order reads halt in its cycle T + 3. Orders transferred
       up to cycle K - 3 are decided with the old value, and orders transferred from cycle K - 2 on with the new one.
   * - one counter
     - count and clear in one cycle
     - The clear wins, and the event is not counted.
   * - one counter
     - count and read
     - The read returns the value in the cycle the core takes the request, before that cycle's count.

The port-visible form of these outcomes is given in the Smew-PRC interface specification, section Where requests meet.


Register port
=============

Handshake
---------

``cfg_clk`` runs at 100 MHz and is asynchronous to ``core_clk``. The cfg side (``prc_cfg_port``) and the core side
(``prc_cfg_core``) are linked by a 4-phase handshake. The request level ``xreq`` goes from cfg to core, and the
``busy`` and ``done`` levels go from core to cfg, each through a two-flop synchronizer (``prc_sync``). Address, write
data and the write bit cross in holding registers of the cfg side, and read data in a holding register of the core
side. Each holding register is stable for as long as the other side may read it, so it crosses as qualified data.

The cfg side has three states:

- IDLE. On ``cfg_req``, it latches ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, toggles its request parity and raises
  ``xreq``.
- REQ. When ``done_sync`` is high and the core's ``done_parity`` equals its own parity, it captures the read data, raises
  ``cfg_ack`` for one cycle with ``cfg_rdata`` and lowers ``xreq``.
- WAIT. It returns to IDLE when ``busy_sync`` reads low and neither the ack flop nor its one-cycle copy is set, so
  for an ack cycle A the cfg side is in WAIT through cycle A + 2 even when a core reset has cleared ``busy`` early,
  and the next request edge ends cycle A + 3 at the earliest.

The core side takes a request when ``xreq_sync`` is high, it is idle and its take guard has run out. It latches address,
data, the write bit and the parity, sets ``busy``, performs the access, then sets ``done`` and holds the read data and
``done_parity``. It leaves done when ``xreq_sync`` is low, or when the parity, through its own synchronizer, differs from
the one it latched (a newer request whose low phase it did not see during a core reset). Leaving done clears ``busy`` and
``done`` and starts the take guard of 36 core_clk cycles, three cfg_clk cycles with margin, in which the cfg side may
still read the last done.

Reset values make the handshake safe across independent resets. ``xreq`` and the core's ``xreq_sync`` reset to 0, and
the core's ``busy`` and ``done`` to 0. A core reset also starts the take guard. In the cfg domain the ``busy``
synchronizer resets to 1 and the ``done`` synchronizer to 0, and the cfg side leaves reset in WAIT. After a cfg reset the
cfg side therefore takes nothing new until the core's idle level has crossed. A core reset can drop ``busy`` before the
core has seen the request fall, and the core then takes the request again. The parity keeps the done of such a repeat
from acknowledging a later request, and the guard keeps a new take from changing the read data while the cfg side may
still act on the last done. ``cfg_ack`` is its flop gated by the cfg domain's synchronized reset, so no acknowledge is
given in the cycle in which a cfg reset takes effect.

Performing an access
--------------------

- Registers at 0x0000 to 0x0008 take one core cycle. A counter read captures the counter in the take cycle.
- A risk or credit word is a read-modify-write of the whole macro row (192 bits over three risk parts, 256 bits of
  credit). The row is read in a free cycle of that table into a 384-bit holding register kept for register accesses, not
  the register that orders use, merged with the word, and written in a later free cycle. A word read reads the row in a
  free cycle.
- An account word is the same read-modify-write on the bank, ordered against orders on that account as below.

An account-row access runs in four steps:

1. From the take the access holds orders on its account (check d). The hold acts on the check from the cycle after
   the take, so an order on the account may still be transferred in that cycle.
2. From the cycle after the take, the access waits until the account has no busy or dirty entry and no order on it is
   transferred in that cycle. This includes the order transferred in the cycle after the take.
3. It frees the account's entry, if there is one (it is now idle and clean), reads the bank row in a free bank cycle,
   merges the word and writes the row in a later free bank cycle.
4. The hold ends when the write has landed, or for a read when the row reaches the holding register, one cycle
   before the read data is captured. The next order on the account misses and reads the new row.

The wait in step 2 ends because the hold stops new orders on the account. The last one goes idle 11 cycles after its
transfer, and its commit is in the bank within 32 cycles. Starting the access in the take cycle itself would race with
an order checked before the hold and transferred in the cycle after the take, whose write-back would then erase the
register write.

Halt
----

New in release 1.1. The halt register is one flop in ``prc_cfg_core``, read and written at word 0x0008, bit 0. A
write loads bit 0 of its data at the end of its take cycle, and the other bits are ignored. A core reset sets halt to
1, so that the port takes no new risk after power-up or after a core reset until software has checked the account rows
(a core reset can lose the last commits, section Resets) and written 0. A cfg reset alone leaves halt as it is. The
control word 0x0007 keeps its release 1.0 meaning, so clearing the counters never changes halt.

Each order takes halt in its cycle 3, ANDed with the inverted sign bit of its quantity, into a flag that travels with
it beside its cancel flag to the decide stage. Cycle 3 is the latest cycle that keeps every order transferred before
the request edge on the old value (section Where requests meet, and the Smew-PRC interface specification, section
Where requests meet). At decide the accept term is

.. code-block:: text

   accept = release OR (within limit AND NOT halted)

The halted flag comes from a flop, so it joins the limit compare's result in the same AND-OR gate, and the path from
the compare to the lanes' accept copies gets no extra level. Reason 3 is encoded in the reason register, which does
not feed accept. A zero quantity is a release, so the sign bit alone tells a positive quantity apart here. A halted
order is rejected, so it counts in the rejected counter and commits nothing.

Counters
--------

Five 32-bit counters in ``core_clk`` (orders, accepts, rejects, cancels and check stall cycles) count and wrap. An order
counts in its transfer cycle, and its decision in its commit cycle. A read copies the counter into the read-data holding
register in the take cycle. The definitions are in the Smew-PRC interface specification, section Counters.

Crossing constraints
--------------------

``xreq``, ``busy``, ``done`` and both resets cross through synchronizers. The holding registers cross as qualified
data, enabled from a synchronized signal of the receiving domain. Each crossing path is bounded by ``set_max_delay``
of 914 ps, ignoring clock latency, with its hold check false. The qualifying level reaches the receiving side's logic
at least two receiving-clock edges after the data was launched, and one core_clk period lies well inside that in both
directions.


Resets
======

Each domain has a two-flop reset synchronizer (``prc_reset_sync``) on its raw reset, and each flop with a reset uses
its output synchronously. Data-path flops (lane vectors, pipeline data, holding registers) have no reset. The clocks run
through reset, and macro contents survive both resets.

Core reset alone
   The pipeline, the file (valid, dirty, age), the decision queue and output, and the counters clear, without
   write-back. Orders in flight are lost with their decisions. Commits not yet written back are lost too, and these can
   only be commits of the last 32 cycles before the reset. Each bank row holds the account after some prefix of its
   accepted orders, because a write-back writes the whole row in one cycle. ``busy`` and ``done`` clear, so a register
   access in progress is taken again after the reset, and one already performed may be performed a second time.
   In release 1.1 the halt register is set to 1.

cfg reset alone
   ``cfg_ack`` stays low and ``xreq`` drops. The core finishes any request it has taken. A request that the core was
   taking at that moment takes effect or not, but never in part. The cfg side takes a new request only once
   ``busy_sync`` reads idle. Orders are unaffected, and so is the halt register (release 1.1).

Both resets
   Each domain behaves as above, and the block starts clean apart from the macro contents.

What each reset looks like at the ports, including the first cycle after it, is given in the Smew-PRC interface
specification, section Resets.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 16 26 40

   * - table
     - rows x bits
     - macros and wrapper
     - row layout
   * - account bank 0 (even accounts) and bank 1 (odd)
     - 256 x 384 each, row ``account[8:1]``
     - 3 x fakeram_256x128 per bank, part k holds bits [128k+127:128k], ``prc_sram_256x128`` in ``prc_bank``
     - V[s] at [22s+21:22s], limit at [373:352], tier at [379:374], [383:380] zero
   * - risk array
     - 256 x 192, row ``instrument``
     - 3 x fakeram_256x64, part k holds bits [64k+63:64k], ``prc_sram_256x64`` in ``prc_risk_array``
     - L[s] at [12s+11:12s]
   * - spread credit
     - 64 x 256, row ``tier``
     - 1 x fakeram7_64x256, ``prc_sram_64x256`` in ``prc_credit_table``
     - C[s] at [16s+15:16s]

All are single-port with synchronous read and no write mask. The kit gives abstract views and a typical Liberty only
(218 ps clock to output, 50 ps setup), so the figures that rest on them are estimates. The kit's model of
fakeram7_64x256 is an empty stub. In the sign-off simulations the testbench's own models stand in for all three macros,
because they also record each access for the bench's schedule checks. The model in views/ serves the four-state reset
check, which runs without the testbench.

The testbench holds every access at the macro pins to the schedule of sections Pipeline, Bank port schedule and
Write-back:

- Each order reads the risk array at its instrument in cycle 1 and the credit table at its account's tier in cycle 3.
  A bank read in cycle 1 must be that order's read on a miss, at row account[8:1] of bank account[0].
- Any other read is a register operation. Each register request allows one read of the row that it names, and a write
  request one write of that row after the read. A core reset allows the request in progress once more.
- Any other bank write is a write-back, and it must carry a commit of its account that is not yet in the bank. There
  is at most one write-back per cycle over both banks, and every commit reaches its bank within 32 cycles of its
  commit cycle.
- A bank's macros see a clock edge only with chip enable, and the parts of one table see the same access.

An extra read or write in an idle cycle therefore fails the bench. Two mutants of the bench's mutant run survive, and
we keep them listed: the risk array's output register loading in every cycle, and the same for the credit table. Both
are equivalent at every port and at every behaviour stated here. Orders take the risk row in their cycle 3 and the
credit row in their cycle 5, and the register port takes either row two cycles after its own read of the table. Each
of those points lies two cycles after a read of the macro, so the register holds the data of that read whether it
loads only then or in every cycle. The extra loads change no macro pin. They cost power, because the 192 flops of the
risk register and the 256 of the credit register are not clock gated.

Bank part 0 holds V[0] to V[4] and the low 18 bits of V[5]. Part 1 holds the high 4 bits of V[5], V[6] to V[10] and the
low 14 bits of V[11]. Part 2 holds the high 8 bits of V[11], V[12] to V[15], the limit and the tier. The lanes are
placed by this split.

For IR analysis at full read rate the macros draw 3.0 mW per 256x128, 1.8 mW per 256x64 and 2.2 mW for the 64x256,
25.6 mW in all.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - mode
     - core_clk
     - cfg_clk
     - settings
   * - func
     - 914 ps, uncertainty 27 ps setup, 8 ps hold
     - 10 ns, uncertainty 300 ps setup, 8 ps hold
     - clocks asynchronous, ``scan_en`` = 0 by case analysis
   * - shift
     - 10 ns, 300 ps setup, 8 ps hold
     - 10 ns, 300 ps setup, 8 ps hold
     - ``scan_en`` = 1 by case analysis

``core_clk`` is seven times the 156.25 MHz Ethernet reference and comes from the chip PLL. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF, with extracted parasitics. Each corner carries derates of 5%, early and late, on
cells and nets, and 10% on the SRAM instances, which have only a typical view. Port budgets count from the mean clock
arrival at the block's registers. The hand-off SDC writes the clock arrival at the reference register as a figure,
given in the Smew-PRC integration notes, section Clocks. The two clocks are not timed against each other, and each
crossing and reset input keeps the 914 ps bound of section Register port.

In shift mode the case analysis holds the clock gates' SE at 1. OpenSTA then passes no clock edge through them, so the
flow's timing leaves the gated registers out in that mode. Sign-off times them.


Scan
====

- All flops become scan flops (SDFH cells, synchronous reset, no asynchronous pins). Synthesis maps flops only to
  cells with a scan equivalent, so DFFHQx4 is barred.
- Sixteen chains are stitched by location after global placement. Chains 0 to 14 hold the core_clk flops and are
  balanced in length. Chain 15 holds the cfg_clk flops. No chain crosses a domain.
- No chain ends on a synchronizer's first stage, so a first stage does not drive a ``scan_out`` port and feeds only its
  second stage in functional mode.
- The SRAMs are outside the chains. Clock gates pass the clock during shift because SE is ``scan_en``.
- The scan ports are declared in the RTL, with ``scan_out`` tied low until insertion. Equivalence compares the scanned
  netlist with ``scan_en`` held at 0.
- A shift simulation of ours passes a pattern through each chain.


Clock gating
============

``prc_clock_gate`` wraps ICGx1_ASAP7_75t_R (pins CLK, ENA, SE, GCLK), with SE on ``scan_en``.

- File: one gate per entry per lane, 128 in all, each clocking one entry's 22-bit slice in one lane. It is enabled for
  a fill or a commit to that entry. The enables come from flops (the entry index carried down the pipeline and the
  lane's copy of the accept bit).
- Banks: one gate per bank, clocking its three macros. It is enabled in a cycle with an issue read, a write-back or a
  register operation on that bank, the same condition that drives the macros' chip enable.
- The risk and credit macros and all other flops are not gated.


Floorplan
=========

Outline
-------

The outline is a rectangle with width:height = 1.4:1. Starting utilization is 54%, counted as standard cells plus macros
over the core area. The macros take 6 x 16.72 x 84.0 + 3 x 16.72 x 42.0 + 33.25 x 46.8 = 12,090 um\ :sup:`2`, so:

.. code-block:: text

   core area   A = (A_cells + 12,090 um2) / 0.54
   core width  = sqrt(1.4 x A)
   core height = core width / 1.4

The outline is fixed from the standard-cell area of the first full synthesis. Synthesis at SS gives 73,660 cells
and 8,887 um\ :sup:`2` of standard cells (RTL 7111020), so the core is 38,799 um\ :sup:`2`, and on the site and M5
pitch grid it is 233.280 x 166.320 um (1.403:1, 54.1%). The die adds 2.16 um on each side, a whole number of rows and
of M4 and M5 pitches, for 237.600 x 170.640 um.

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 233.280
     - 166.320
     - 38,799
   * - die
     - 237.600
     - 170.640
     - 40,544

The north band needs at least 200.3 um of width: the credit macro (33.25 um), a channel of at least 10 um, three bank
pairs of 2 x 16.72 + 10 = 43.44 um, a second channel of at least 10 um and the risk column (16.72 um). At 1.4:1 that
width needs a core of 28,660 um\ :sup:`2`, which the utilization gives for any cell area above about 3,400
um\ :sup:`2`. The synthesized cell area is well above that, so the utilization sets the outline, and the five channels of
the band share the spare width equally (16.6 um each). The core is then at least 143 um high, which leaves at least 59 um under the
84 um band for lanes and control, and at least 17 um under the 126 um risk column for the decision queue.

Macro placement
---------------

.. code-block:: text

   north
   +---------+---+------+-----+------+------+-----+------+------+-----+------+---+----------+
   |  credit |   | B0.0 |     | B1.0 | B0.1 |     | B1.1 | B0.2 |     | B1.2 |   |   RA0    |
   |   (MY)  | C | (MY) | ch0 | (R0) | (MY) | ch1 | (R0) | (MY) | ch2 | (R0) | R |   (R0)   |
   +---------+   |      |     |      |      |     |      |      |     |      |   +----------+
   |   cfg   |   |      |     |      |      |     |      |      |     |      |   | RA1 (R0) |
   |   port  +---+------+-----+------+------+-----+------+------+-----+------+---+----------+
   |  logic  |           lanes 0..5      lanes 6..11      lanes 12..15           |   RA2    |
   |         |                    file slices inside the lanes                   |   (R0)   |
   |         |                 issue, reduce and decide (centre)                 +----------+
   |         | input register                                               decision queue |
   +---------+------------------------------------------------------------------------------+
   west pins     south pins: ord[0..63] ord_valid ord_ready | dec[0..63] dec_valid dec_ready

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 28

   * - macro
     - orientation
     - place
     - pins face
   * - credit (fakeram7_64x256)
     - MY
     - north-west corner, against the north and west core edges
     - east, into channel C
   * - bank 0 part k (fakeram_256x128)
     - MY
     - north band, west side of pair k
     - east, into channel k
   * - bank 1 part k (fakeram_256x128)
     - R0
     - north band, east side of pair k
     - west, into channel k
   * - risk parts 0 to 2 (fakeram_256x64)
     - R0
     - stacked down the east edge from the north-east corner
     - west, parts 0 and 1 into channel R, part 2 into the core

- The three pairs form one block of 130.3 um, in which the backs of neighbouring pairs abut (B1.0 against B0.1, B1.1
  against B0.2). The block is centred between the credit macro and the risk column, so channels C and R share the spare
  width and are each at least 10 um.
- The 2:1 bank select and fill register for a third of the row sit in channel k, between the two parts that hold it.
- Macros are placed only in R0 and MY, so their M4 pins stay on a vertical edge on the track grid, and on the
  placement grid.
- Each macro has a 2.16 um halo in which no rows are placed. Tap and end cells close the rows at each halo.

A 10 um channel leaves 6 um x 84 um = 504 um\ :sup:`2` of rows between two halos. Channel k holds the 128-bit fill
register (128 x 0.36 = 47 um\ :sup:`2`), the bank select (about 15 um\ :sup:`2`), and room for up to five BUFx2 hold
buffers on each of the 2 x 138 macro inputs (101 um\ :sup:`2`), because the kit's SRAM inputs need about 50 ps of hold
fixing at every corner. That is about a third of the rows. About 270 nets leave the channel at its south end (128 fill
outputs, 128 write-data bits shared by both banks, address and enables). M3, M5 and M7 give about 64 vertical tracks
per um, so 10 um carries them with room for the power straps. Channel C holds the 256-bit credit register (93
um\ :sup:`2`) and hold buffers for 264 inputs (96 um\ :sup:`2`). Channel R holds the registers of risk parts 0 and 1.

Standard-cell placement
-----------------------

- The lanes lie in the open area south of the band, where the global placer puts each one as a cluster of its file
  slice, adders, credit add and commit select. Lanes are not fenced. In r05 a fence for each lane, as 16 columns or as
  eight columns of two, cost 240 to 330 ps of setup before repair at placement. In the 16-column trial the multiplier
  of lane 15 sat 50 to 60 um south of the risk-row registers that feed it. The legalizer's own handling of fences (brick
  placement and annealing inside each group) raised the wire length by 16% and was not used either.
- During global placement the channels between the band's macros carry a soft blockage that lets them fill to 30%.
  Without it the placer pushed lane logic up the channels, away from the rest of its lane (r04: the file slices of
  lanes 4 and 10, which gave lane 10 a forwarding net of 82.5 um). The blockage is removed before legalization, so
  the hold buffers at the macro pins and the tree's buffers can still use the channels.
- The forwarding nets stay inside the lane. Each file slice sits north of its lane, toward the bank channel that fills
  it and takes its write-back, and the lane's multiplier and adder sit south of it, toward issue. After global
  placement each combinational cell on a forwarding path is moved halfway between its data drivers and its loads, so
  that the slice-to-adder distance is shared by the multiplexer's stages. That took lane 0's longest net from 45.3 to
  26.2 um at placement (r07). Every lane must stay at or under 45 um routed, which leaves 5 um of the 50 um limit for
  the spread between builds. A script of ours measures them on the placed, the globally routed and the final
  database.
- max1 sits inside its quad. Reduce and decide sit in the centre.
- Issue (check, file control, write-back and bank schedule) sits in the centre just under the band, within about 150
  um of each macro pin. Address flops are copied toward the risk column if placed timing asks for it.
- The input register lies along the order pins in the south-west, and the decision queue and output register along the
  decision pins in the south-east.
- The register port logic (both sides, the counters and the 384-bit holding register) sits in the west under the credit
  macro, next to its pins.

Pins
----

- South edge, on M5, in this order from west to east: ``ord_data[0]`` to ``ord_data[63]``, ``ord_valid``, ``ord_ready``,
  ``dec_data[0]`` to ``dec_data[63]``, ``dec_valid``, ``dec_ready``. This is the neighbours' shared-channel order. The
  order group is spread evenly from 8% to 46% of the core width and the decision group from 54% to 92%, on the M5
  track grid, at a pitch of 1.344 to 1.392 um at the minimum width.
- West edge, on M4, north to south: ``cfg_req``, ``cfg_write``, ``cfg_ack``, ``cfg_addr[0]`` to ``cfg_addr[15]``,
  ``cfg_wdata[0]`` to ``cfg_wdata[31]``, ``cfg_rdata[0]`` to ``cfg_rdata[31]``, ``cfg_clk``, ``cfg_rst_n``,
  ``core_clk``, ``core_rst_n``, ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` side by side for each chain k
  from 0 to 15. The 120 pins are spread evenly from 4 um below the credit macro down to 4 um above the core's south
  edge, on the M4 track grid, at a pitch of 0.912 to 0.960 um. The register port comes first, so it lies next to its
  logic under the credit macro.
- The north and east edges carry no pins.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 14 38

   * - layer
     - direction
     - width
     - spacing
     - pitch per net
     - use
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.252 um
     - 0.54 um
     - rails on all rows
   * - M5
     - vertical
     - 0.12 um
     - 0.072 um
     - 5.4 um
     - straps, also across the macros onto their M4 supply pins
   * - M6
     - horizontal
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - straps
   * - M7
     - vertical
     - 0.544 um
     - 0.544 um
     - 10.8 um
     - straps
   * - M8
     - horizontal
     - 1.6 um
     - 1.6 um
     - 21.6 um
     - mesh
   * - M9
     - vertical
     - 1.6 um
     - 1.6 um
     - 21.6 um
     - mesh, the block's VDD and VSS pins (11 straps per net)

The spacing is the gap between a VDD strap and the VSS strap beside it. Signals are routed on M2 to M7, and M8 and M9
carry power only. The macros block M1 to M4 and have their supply pins on M4, so rows and rails stop at their halos and
the M5 straps reach them through V4. The via arrays between M6 and M7 and between M8 and M9 get a cut pitch of their
own, because the tool's default arrays there break the kit's via spacing.

The requirements allow 3% of static drop per rail. The drops of the levels add, so we share that budget with the level
above. We take 1% (7 mV at 0.7 V) from the block's M9 pins to any cell, and leave 2% to the chip grid, which carries
four instances' current from the bumps. We size the grid for 200 mA per rail spread over the smallest core that the
band allows (28,660 um\ :sup:`2`), an upper planning figure well above the macros' 25.6 mW plus the logic. Each
layer's worst point, with the sheet resistances of the kit's RC table, gives 0.4 mV on the rails, 0.5 mV on M5, 0.7
mV on M6, 1.5 mV on M7 and 0.4 mV on M8, 3.5 mV in all (0.5%). Vias and uneven current are left out of that
estimate. These layer figures were made for narrower straps on M7, M8 and M9 than the grid above, and the drop that
sign-off measures from the workload run's power supersedes them.

Clock tree
----------

- ``core_clk`` enters on the west edge and drives one tree to the registers, the 130 clock gates and the ten macro clock
  pins.
- The macros hang on the register tree. The risk and credit macros are taken off the net before tree synthesis, and
  each gets a buffer of its own at its clock pin after it, fed from the net above the nearest leaf. A macro clock pin
  is 25 fF, and joined to a leaf it made that leaf's flops late (r05). The tree builder would otherwise give the macros
  a separate tree, offset from the flops, and hold repair would pay for the offset. The bank macros hang on their
  bank's gated branch.
- The clock gates are sinks of the tree builder's macro tree, clustered by eight within 40 um. Against the default
  clusters of four up to 168 um across, that took 80 ps off the insertion delay (r05). The gates' arrivals still spread
  over 60 to 80 ps, which the balance step below takes out.
- After the tree, leaf branches are balanced into a 20 ps window of SS arrivals below the latest. A branch that ends
  above it is fed from one level higher, and a branch that starts below it gets delay buffers (``BUFx2``, about 20 ps
  each) in front of its leaf buffer. Gated and ungated sinks are balanced together in this way, so a gate's delay does
  not show as skew.
- Clock wires are estimated with M5's resistance and capacitance (19.3 ohm/um and 0.17 fF/um) instead of the
  platform's clock average of 51.4 ohm/um, because the tree is routed on M5 and M6.
- Targets at SS are a skew of at most 50 ps over all core_clk registers and macro clock pins, and port registers
  within 30 ps of their mean arrival. Clock-pin slew stays at or under 60 ps at the typical corner, which the sign-off
  command checks. A script of ours measures skew and the port registers on the final database with its extracted
  parasitics and fails on a miss.
- ``cfg_clk`` drives a small tree for the cfg-side flops, near its pin in the west.
- Both trees serve shift mode unchanged at 10 ns.

Routing and repair after routing
--------------------------------

- The eco stage repairs slew, setup and hold on the routed block with its extracted parasitics, removes every signal
  wire and routes the whole block again from the updated guides, in a session of its own. A route of only the changed
  nets, their row neighbours and the nets crossing moved cells stopped on DRT-1231 (a kept pin without an access
  point) in every attempt of r08, so keeping the other wires is not part of release 1.0.2. The same code, without the
  whole-block switch, routes the release 1.1 ECO.
- Hold is repaired to 14 ps at SS and FF. Our target is at least 6 ps of hold slack at SS, TT and FF in both modes on
  the final database, because the level above reads a block's hold a few ps worse than the block alone (its port slews
  and clock-pin driver differ). That target is the project's own, not a limit of the sign-off configuration. The
  eco stage's routing takes up to about 9 ps from a few of the repaired paths (r09: 4.8 ps at FF into the credit
  macro's write data), so the vt stage, on the routed and extracted block, gives every path still under 8 ps one cell
  of its data path one flavour slower (SLVT to LVT, LVT to RVT): the cell whose output has the most setup slack at SS,
  if above 40 ps. The swap keeps the footprint and every wire. On r09's eco database that was one inverter, and hold
  at FF went from 4.8 to 8.9 ps with setup unchanged.

Threshold voltages
------------------

- LVT is the default. Synthesis maps logic to LVT first, so flops and clock-tree buffers are LVT.
- SLVT goes only where timing repair needs it, the add and max1 stages first. It stays at or under 35% of cells, which
  a script of ours counts in the final netlist. The vt stage after the eco swaps cells to SLVT on the routed block,
  because a swap keeps the footprint and every wire.
- RVT is used for the file entries' clock gates, which the RTL instantiates as ``ICGx1_ASAP7_75t_R``, and where the
  repair picks it: hold buffers and the slew and wire buffers of ``repair_design``. In r04 that was 7.3% of cells, and
  4,995 of them were hold buffers.


RTL freeze
==========

The RTL was frozen at commit e59d738, with the outline given under Floorplan (core 233.280 x 166.320 um, die 237.600 x
170.640 um), which the Makefile now fixes. After freeze an RTL change needs a reason from a report, a review or a
failing test. Four such changes have been made.

- f3a7926 decodes the register word select at take, because the routed block's worst setup paths ran through the
  binary decode of the latched address.
- 8adf9ce shortens the order and decision-ready inputs' paths in the issue check, because the global-route timing
  report of the f3a7926 netlist put them last (order data to the stall count at -24.3 ps, decision ready to the
  outstanding count at -9.6 ps). The spacing match is one-hot, both next values of the outstanding count are formed
  ahead of the ready input, and the stall count reads a registered candidate in the same cycle as before.
- 82d2c3f waits for the first reset before the decision queue's overflow assertion is checked, because the assertion
  fired at time 0 in a run that starts with every flop at 1. Only the assertion changed. Its flag drives no logic and
  synthesis removes it, but Yosys orders the netlist differently, so the r05 netlist is not r04's gate for gate.
- ec6d382 makes the lanes' write-port assertion wait for the first reset as well, for the same reason. It
  fired at time 0 in the bench run that starts with every flop at 1, once the decision queue's assertion no longer
  stopped that run first. Only the assertion changed.


Release 1.1
===========

Release 1.1 adds the trading halt (sections Function, Halt, Where requests meet and Resets, and in the Smew-PRC
interface specification the decision word, the register map, section Where requests meet and section Resets). It is
built as a functional ECO on the routed database of release 1.0.2, whose RTL is that of release 1.0 with the register
port's WAIT mend. The frozen rtl/, model/ and tb/ stay as they are, so that make still rebuilds release 1.0.2. The
change is a patch in eco/, which ``make eco-sources`` applies to copies of the three folders under build/eco/src, and
sign-off level ``smew_prc_halt`` judges those copies (eco/design.json) under the same locked limits.

The patch adds these cells to the netlist. Gate counts are our estimate before synthesis.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - item
     - cells
     - logic
   * - ``u_cfg_core.halt``
     - 1 flop
     - halt register, set by the core reset
   * - ``u_issue.stage_halted[4]`` to ``[9]``
     - 6 flops
     - each order's halted flag, cycles 4 to 9
   * - halt write decode
     - 2 gates
     - word 0x0008 from the take, shared with the counter clear's decode of 0x0007
   * - halt next state
     - 2 gates
     - load on a write, 1 on reset
   * - read-back
     - 2 gates
     - bit 0 of the control read data at 0x0008
   * - ID word
     - 0 to 1 gate
     - bits 0 and 1 of the ID swap their decode
   * - halted flag
     - 1 gate
     - halt AND NOT the sign of the quantity, in front of stage 4
   * - accept
     - 1 gate
     - the OR of release and within limit becomes an AND-OR with the halted flag
   * - reason
     - 2 gates
     - reason bits 0 and 1 take the halted flag

That is 7 scan flops and about 11 gates. The flops join core_clk chains 0 to 14.

So far the patched copies have been judged by ``signoff run signoff/smew_prc_halt.toml --only
lock,design,bench,coverage,mutants``, which passed these five groups: every bench run, bench run test=halt included,
100% of lines and branches, and 27 of 30 mutants with 20 of 20 in control logic. No mutant of that draw fell in the
halt logic, so the halt steps of the testbench are shown by their own checks only. The workload run kept 2.000
cycles per order over both banks, 6.000 on one account and 11 cycles from order to decision, and test=halt measured
2.000 cycles per order with every order halted. Synthesis, the ECO itself, timing, the layout checks and the scan
check of the ECO database are not run yet.

How the ECO is made
-------------------

No tool here computes a functional patch, so the flow finds it by simulation (``flow/eco_patch.py``). The patched
RTL is synthesised by the flow's own script (``make halt-synth``). Synthesis maps each module alone and then
flattens, so the unchanged modules come out cell for cell as in release 1.0.2, while ``u_cfg_core``, ``u_issue`` and
``u_reduce`` are mapped anew and their cells numbered anew. The script simulates that netlist and the signed-off final
netlist on the same 4,096 random patterns: every register, input port and macro output gets the same random values
in both, by name, and ``scan_en`` is held at 0. Registers that synthesis left without a register name (the register
block's recoded state) are paired by their order within the module.

- A net that keeps its name in both netlists and whose function changed is rectified where it is: its loads move to
  the new logic. This is the accept decision ``commit_accept``, read by the 16 lanes and the issue unit, so the
  lanes' own gates stay.
- Every register input, clock-gate enable, macro input and output port whose function still differs, or that only
  the new netlist has, is given the new netlist's logic, gate by gate backwards, until a net of the final database
  with the same values on all patterns is found. A net whose values hold fewer than 24 ones or zeros in the 4,096
  patterns is never matched this way; its gate is copied instead.
- Equal values only suggest an equal function. Each such match is proved by ABC (``sat`` on a miter of the two
  cones, over the registers, ports and macro outputs that both netlists share by name); a match that is not proved
  is dropped, its gate copied, and the patch made again. On r09's final netlist 2 of 92 matches were refuted: two
  nets of the read multiplexer that differ from the new ones only when the register address is 0x0002 or 0x0008,
  which left ``read_data[0]`` and ``read_data[1]`` different from the patched synthesis in the sign-off's
  equivalence check of the first ECO database.
- Gates of the final database that then drive nothing are removed.

The patch is a list of cells, connections and removals, which ``flow/halt_eco.tcl`` applies to the final database by
name. New registers become scan flops, take the leaf clock net and scan-enable net of the nearest register on the
same clock root, and join core chains 0 to 14 after the nearest chain member that is neither a chain end nor a
synchronizer's first stage. Start cells keep their places: they are locked while the new cells are legalized. Timing
is repaired with a 5 ps setup margin and an 8 ps hold margin. The nets that changed are routed again, with the nets of
row neighbours of new cells and every net whose route guides on M1 to M3 cross a new cell. The global router's
incremental mode is opened before the patch, so that every net the patch creates gets route guides; opened after it,
the router never saw the 78 new nets, the detailed router left them without wires and reported no violation, and the
sign-off's LVS found them open. The ECO stops if a changed net has no guide. The repair times the new nets before they
have wires, so the routed ECO database then takes threshold swaps as the vt stage makes them on the release's
(``flow/vt.tcl`` with ``VT_FROM=routed``): on r09's ECO database three swaps took setup from +0.43 to +11.53 ps. The random simulation
only finds the patch; the equivalence check of sign-off level ``smew_prc_halt``, against the resynthesised patched
RTL, decides whether it is right.

The patch is larger than the estimate above, because the changed modules are mapped anew: the compare of
``u_reduce`` behind the accept decision and the read multiplexer of ``u_cfg_core`` come out in a new structure, and
where the final database has no net of the same function, the patch copies the new gates and removes the old ones.
On the release build's placed database (a trial, not the final one) the patch rectified one net, changed 12 register
inputs, and added 7 registers and 72 gates while removing 62 gates.


Sizing parameter
================

``LANES`` in ``prc_pkg`` sets the number of scenario lanes. The requirements accept 8 to 16, and at 8 each order would
take the grid in two beats and both rates would halve.

We keep 16 lanes because the full rates are the design's target. At 8 lanes the block would take one order every 4
cycles (273 M orders/s) with accounts over both banks, and one every 12 cycles (91 M orders/s) on a single account,
which is half the rate that the requirements place above a 100GbE port's minimum-size order rate. Eight lanes are
accepted, but they meet only the halved rates.

Size gives no reason to go down. The first full synthesis at 16 lanes gave 73,660 cells, above the requirements'
estimate of about 50,000 placed cells but within the specification's ceiling of 100,000. In run r04 the placed
database holds 76,450 standard cells and the final database 82,918, counted without the ten macros, the 5,121 tap
cells and the fill cells. At placement the 16 lanes hold 47,983 of them, 2,999 per lane on average (3,073 in lane 0
and 2,994 in each of the others). Scaled by that figure, the block would hold about 76,450 - 8 x 2,999 = 52,460
cells at placement with 8 lanes. That is a low estimate. The file keeps 16 x 22 bits per entry at any lane count, so each of the eight
lanes would hold two file slices, and a slice is 904 cells in r04. With the second slices the estimate is about
59,700 cells, about 17,000 fewer than at 16 lanes, for half the rates. The 8-lane variant is not built, synthesized
or tested.


Protocol models
===============

The register-port handshake and the in-flight file pipeline are model-checked in Murphi by ``make model``, which runs
outside CI. Each verifier is built with ``cc -O2 -mcx16``, runs on two threads and fails past 300 s. The same target runs
four copies with one rule broken on purpose, and each copy must stop on the check named for it. Both models are at the
smallest size at which requests collide, idle fields are undefined, and liveness is checked with resets stopped.

.. list-table::
   :header-rows: 1
   :widths: 30 12 8 50

   * - model
     - states
     - time
     - result
   * - handshake
     - 219,063
     - 9 s
     - pass, seven covers hit
   * - file pipeline
     - 749,784
     - 129 s
     - pass, ten covers hit
   * - handshake, parity ignored by the cfg side
     - 71,987
     - 1 s
     - fails as intended: stale acknowledge
   * - handshake, take guard of two cfg_clk cycles
     - 20,926
     - 0 s
     - fails as intended: read data changes while the cfg side captures it
   * - handshake, ``cfg_ack`` not gated by the reset
     - 8,608
     - 0 s
     - fails as intended: ``cfg_ack`` high in cfg reset
   * - file pipeline, spacing at age 4
     - 88,183
     - 2 s
     - fails as intended: add reads a stale vector

The figures come from ``make model`` on the commit that added the take guard.

Register-port handshake
-----------------------

The handshake model holds the master, the cfg side with its request parity, the core side with the parity it latched,
and the four two-flop synchronizers, each a pair of flops in the receiving clock that may resolve late once. Either reset
falls at any edge. It checks that every acknowledge belongs to the master's current request and carries its result,
that an executed request is the current one or one given up at a reset, that qualified data is stable when it is
sampled, that ``cfg_ack`` is low in cfg reset, and that every request completes once resets stop.

The model found that request parity alone is not enough. After done falls, the cfg side can still act on done_sync for
up to three cfg_clk edges, while a core that was reset may already have taken the request again and reloaded its read
data, or taken a newer request and changed done_parity. In the shortest case the core completes request R, a core reset
follows, the core takes R again after the reset and reloads its read data, and the cfg side acknowledges R from the first
done while the read data is changing. We therefore added a take guard. After done falls, on leaving done or at a core
reset, the core takes no request for 36 core_clk cycles (32.9 ns, three cfg_clk cycles with margin). With the guard the
model passes, and with a guard of two cfg_clk cycles it fails again. The guard rests on the func clocks, so the ratio of
the two clock periods must not exceed the one it is sized for.

The model also reaches these outcomes. The interface states the first and the third. The second comes from the model
having no clock periods, and the timed design excludes it.

- A request that the core completed just before a core reset can be acknowledged while the core is in reset.
- In the model, such a request can be executed once more after its acknowledge, and the repeat's done is ignored. In
  the RTL at the stated clock periods, the late acknowledge comes at most 20 ns after the first core reset cycle ends,
  and the cfg side lowers the request at the same edge. The falling request reaches the core within three core_clk
  cycles (2.7 ns). The take guard allows no take before the end of cycle 37 after reset, at least 33.8 ns after the
  first reset cycle ends, so the core sees the request low before it could take it again.
- A request that the master gave up at a cfg reset can still be executed.

In-flight file pipeline
-----------------------

The pipeline model runs the check, the file and the bank port cycle by cycle with two accounts in one bank, two entries
and one register write to an account row. Rows are abstract (a count of accepted orders and one limit bit). It checks
ownership (at most one entry per account, every order in flight owns its entry), data (entry or bank plus the orders in
flight equal the reference, and every commit reaches the bank within 32 cycles), order (each add reads its
predecessor's commit, each order sees the limit in force at its transfer) and deadlock.

The model found one case that the register-access rules left open. An access frees the clean idle entry of its account
in the cycle in which a transfer allocates that entry to another account, because the check chose it before the take was
visible. The allocation wins, and the free applies only to an entry that still holds the access's account. The RTL
writes the free first and the allocation after it in the same cycle, so the allocation wins.

What the models leave out:

- the decision FIFO credit, the risk and credit tables and the second bank;
- a third account or entry, so file-full stalls, queued write-backs and the 32-cycle bound at eight entries are not
  reached;
- register reads of an account row, and register writes to a vector word;
- a metastable done_parity that resolves differently in the several flops that the acknowledge decision feeds.

A register write to a vector word that the core executes again after a core reset overwrites that scenario's value, so
orders decided between the two executions lose their part of it. Orders in flight at the reset are lost as well, so we
leave this as stated in the interface.
