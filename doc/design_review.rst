======================
Smew-PRC design review
======================

The plan was reviewed against the requirements by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's hazards. Each
row is a fault shown by a failing case. R1 to R10 were found in the first plan, and R11 to R13 when the revised plan
was reviewed the same way. R14 and R15 were found while the specification was written, and R16 to R20 when the
specification was checked against the frozen RTL. R21 and R22 were shown by the r04 layout. The plan was changed for
R1 to R15 and R21 to R22, and the specification's text for R16 to R20. The specification describes the fixed design.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - The macros have no write mask. A file entry held only the vector, so the write-back of an accepted order wrote
       zeros over the limit and tier in bank part 2. The next order on that account was checked against limit 0 with
       tier 0's credits.
     - Each entry holds the whole row (vector, limit, tier), filled on allocation, and a write-back writes all 384 bits
       in one cycle.
     - bench run test=random, bench run test=tables (rows read back after eviction), ``make model`` (file pipeline)
   * - R2
     - high
     - A register write to an account with a clean file entry waited for the entry to leave the file. Only issue could
       reuse the entry, and issue held orders for that account, so both ports hung. With no traffic the write hung as
       well.
     - A taken account-row access frees the account's clean idle entry and waits only for a busy or dirty one, which
       ends after its last commit and write-back.
     - bench run test=account_race (with and without traffic), ``make model`` (deadlock)
   * - R3
     - medium
     - A register write to an account with no entry was not ordered against an order on that account issued in the next
       cycle. The order read the old row, and its write-back then erased the register write.
     - Orders on the account are held from the take until the write has landed, and the access waits for an order
       transferred in the cycle after the take.
     - bench run test=account_race (an order in each cycle of the window), ``make model``
   * - R4
     - high
     - A cfg reset while the core held a taken request let the cfg side read the handshake as idle, take the next
       request and take the old request's acknowledge as its own. The new write was lost and the old one used
       the new data. A core reset acknowledged register accesses at once, so the port accepted transfers while the
       logic behind it was in reset.
     - The core latches address and data at the take and returns a busy level until the request falls. The cfg side's
       busy synchronizer resets to busy, and the cfg side takes nothing new until it reads idle. No access is
       acknowledged while the core is in reset.
     - bench run test=cfg_reset, bench run test=core_reset (access pending, access in the first cycle after), ``make
       model`` (handshake)
   * - R5
     - high
     - With a cancel always accepted, q = -2048 on a row with one negative loss raised that scenario's loss by 204,800
       per order and drove the account far over its limit.
     - An order whose fill vector is nowhere positive is a release and is always accepted. Any other order, a negative
       quantity included, needs margin <= limit.
     - bench run test=corners, bench run test=random (mixed-sign rows, negative quantities)
   * - R6
     - medium
     - On one account at one order per six cycles the entry did not go idle, so it was not written back. A core reset
       then lost all commits since the account entered the file.
     - Each commit is written back within 32 cycles, even while its entry stays busy, so a core reset loses only the
       commits of the last 32 cycles.
     - bench run test=core_reset (single-account stream, bank rows checked against the model)
   * - R7
     - medium
     - A two-entry skid buffer took orders faster than issue. At the full rate each order waited two extra cycles, and
       its decision came 13 cycles after its transfer.
     - ``ord_ready`` is low in the cycle after each transfer and while the order on the pins cannot issue.
     - bench run test=workload (FIGURE max_latency_cycles, at most 12)
   * - R8
     - medium
     - A table write is a read-modify-write over two macro cycles. At the full order rate an order's read fell between
       them and overwrote the shared output register, so a risk row was written back with another row's data.
     - The access holds the row in a register of its own between the read and the write.
     - bench run test=tables (table writes under full-rate traffic, read back and used by the next orders)
   * - R9
     - medium
     - The issue decision stood in front of the macro enables, about 310 um from the risk arrays on the east edge. That
       path took about 810 ps at SS.
     - Macro addresses come straight from the input register and enables from flops. Issue sits in the centre.
     - placed timing at SS (issue to macro pins), then sign-off timing
   * - R10
     - medium
     - The add stage (8:1 entry select, 22-bit add, saturation) and max1 were estimated at about 860 ps in LVT at SS,
       over budget with a shared select net or two chained compares.
     - The entry select and accept flops are copied into each lane. max1 uses six parallel compares and a one-hot
       select.
     - placed timing at SS (loop stages), then sign-off timing
   * - R11
     - high
     - An order held at issue repeated its bank read in each cycle it waited, so write-backs to that bank found no free
       cycle. When the order was waiting for a file entry that only a write-back could free, the order port hung.
     - No read is repeated. The check runs before the transfer, each bank read belongs to a transferred order, and
       transfers are at least two cycles apart, so each bank is free at least once in two cycles.
     - bench run test=account_race and bench run test=random, with a full file and back-pressure
   * - R12
     - medium
     - The account map packed the 384-bit row into 32-bit words, so a 22-bit loss straddled two words. A live update
       let orders see a loss with one half new and the other old.
     - Each field lies whole in one word. An account takes a stride of 32 words, with one word per loss and one for
       limit and tier.
     - bench run test=tables
   * - R13
     - medium
     - When two orders on one account were sent back to back, the second was transferred two cycles after the first but
       could issue only six cycles after it. Its decision came 15 cycles after its transfer, over the 12 allowed.
     - The check runs in the cycle before the transfer and keeps ``ord_ready`` low until the order can issue. Every
       transferred order issues at once, and its decision comes 11 cycles later with ``dec_ready`` high.
     - bench run test=workload (FIGURE max_latency_cycles)
   * - R14
     - medium
     - Write-back took the lowest-index dirty entry. In a stream of misses on one bank, each free cycle of that bank went
       to a lower-index entry committed two cycles before, so a higher-index dirty entry stayed dirty for as long as the
       stream lasted. A core reset then lost that commit however old it was, and a register access to the account
       waited as long.
     - The control picks the entry whose oldest commit not yet in the bank is oldest, so every commit reaches its bank
       within 32 cycles.
     - bench run test=core_reset (rows checked after the reset), ``make model`` (file pipeline)
   * - R15
     - high
     - A core reset drops the core's busy level without the core having seen the request fall. The cfg side could then
       leave its wait, start the next request, and take the done of a repeated execution of the previous request as its
       own acknowledge.
     - The cfg side toggles a request parity with each request, held with address and data. The core returns the parity
       of the request it executed, and the cfg side acknowledges only a matching one. The core also leaves its done
       state when a newer parity arrives.
     - ``make model`` (handshake), bench run test=core_reset
   * - R16
     - low
     - The specification said that every output leaves a flop. Read against the RTL, ``ord_ready`` is its flop ANDed
       with the synchronized core reset, as ``cfg_ack`` is with the cfg reset, so that it is low in the first reset
       cycle while the flop still holds its old value.
     - Sections Ports and Check before transfer name both exceptions. The RTL is unchanged.
     - bench run test=core_reset (``ord_ready`` low in every core reset cycle)
   * - R17
     - low
     - Section Protocol models said that a request completed just before a core reset can be executed again after its
       acknowledge. Worked through at the stated clock periods, the late acknowledge lowers the request at most 20 ns
       after the first reset cycle, and the take guard allows no take for 33.8 ns, so the RTL cannot do this. Only
       the untimed model can.
     - The section says that the model allows the repeat and the timed design excludes it, with the figures.
     - ``make model`` (handshake) reaches the untimed case. The bench allows a repeat after any core reset, so no test
       shows the exclusion.
   * - R18
     - medium
     - Section Bank port schedule said that no register operation needs to hold the order port. Read against the bank
       schedule in the RTL, the bank cycles of an account-word access take turns with write-backs, so a write-back,
       and the clean state of its entry, can come later. A miss on any account can then fail check c inside the
       access window, and a checker built from the old text would call that stall an error.
     - The section states this effect and its window. Risk and credit operations still hold no order.
     - bench run test=race and test=tables (accesses under traffic, outcomes checked). The bench does not predict
       ``ord_ready`` cycle by cycle.
   * - R19
     - medium
     - Step 4 of an account-row access said that the hold of a read ends when the read data is captured. Read against
       the register-port state machine in the RTL, the hold ends one cycle earlier, when the row reaches the holding
       register, so an order on the account can be checked one cycle sooner than the text allowed.
     - Step 4 ends the hold of a read when the row reaches the holding register.
     - bench run test=race (orders in each cycle around an account-word access, outcomes checked). The bench does not
       predict ``ord_ready`` cycle by cycle.
   * - R20
     - low
     - Section Write-back gave only the bound of 32 cycles from commit to bank. A probe over the ten bench runs saw
       at most 4 cycles without register-port bank cycles and at most 7 with them.
     - The section keeps 32 as the bound that the reset rule uses and gives the tighter figures as what the RTL does,
       the second as observed only.
     - every bench run (no commit outside its bank 32 cycles after its commit cycle). The probe is not part of the
       bench.
   * - R21
     - high
     - The plan kept each lane to a region by instance name, which the flow dropped in r03. r04 then put the file
       slices of lanes 4 and 10 up the channels between the band's macros, and lane 10's forwarding net was 82.5 um
       against the 50 um limit. Fences for the lanes, tried in r05, cost 240 to 330 ps of setup before repair.
     - Section Standard-cell placement: the lanes are not fenced, and the channels are capped at 30% during global
       placement.
     - ``scripts/forwarding_nets.tcl`` on the placed, globally routed and final databases; fault entry
       lane_adder_moved_away
   * - R22
     - high
     - The plan said gated and ungated sinks are balanced together, but the tree builder gave the 130 gates a macro
       tree of their own whose arrivals spread over 60 ps, and the risk and credit macros joined to leaves made those
       leaves late. r04 ended with 78 ps of skew over the flops against the 50 ps target.
     - Section Clock tree: a buffer for each macro clock pin, gate clusters of eight, and leaf branches balanced into
       a 20 ps window after the tree.
     - ``scripts/clock_report.tcl`` on the final database; fault entry decision_leaf_buffer_downsized


Release 1.1: trading halt
=========================

The halt change was reviewed in the same way, against the requirements, the plan and the documents of release 1.0,
for ordinary operation, limits and mode changes, and budgets. The plan was changed for each row, and the
specification describes the fixed design. The testbench steps named below are parts of bench run test=halt on the
patched copies (sign-off level ``smew_prc_halt``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - H1
     - high
     - A cancel is a release only when no loss rises. An account at V = 0 with limit 1,000 and an instrument with
       L = +100 in scenarios 0 to 7 and -100 in 8 to 15: a buy of q = +5 is accepted, halt is set, and the cancel
       q = -5 raises scenarios 8 to 15, is within the limit and got reason 3, so the position could not be closed.
     - Halt rejects only orders with a positive quantity. A zero or negative quantity is checked exactly as without
       halt.
     - bench run test=halt, step halt_cancels (that case, then cancels and buys of mixed-sign rows on twelve accounts
       while halted, with every reason seen)
   * - H2
     - high
     - Halt shared the control word. A release 1.0 program clears the counters by writing 0x0000_0001, which wrote
       halt to 0, and the next buy within its limit was accepted.
     - Halt has its own word, 0x0008. The control word keeps its release 1.0 meaning.
     - bench run test=halt, step halt_counter_clear (clears with halt 1 and 0, halt read back, the next buy's reason
       and the counters)
   * - H3
     - high
     - A core reset cleared halt. About 18 orders transferred before the take guard lets software write halt again
       (cycle 37 after reset) were checked without it, and a halt write acknowledged just before the reset was undone.
     - A core reset sets halt to 1, and software clears it after checking the tables.
     - bench run test=halt, step halt_core_reset (reset in mid-traffic with halt 0 and with halt 1, the first order
       after the reset, a read and a write raised in the first cycle after it), step halt_cfg_reset (a cfg reset
       leaves halt)
   * - H4
     - medium
     - A single halt copy beside the decide logic halts an order transferred before the request edge, because the
       order decides up to nine cycles after its transfer.
     - Each order takes halt in its cycle 3, the latest cycle that keeps every order transferred before the request
       edge on the old value, and carries it in flags of its own to decide. The flags are counted in the ECO's cells.
     - bench run test=halt, step halt_write_sweep (48 halt writes against a stream at the full rate, every order held
       to the split of section Where requests meet)
   * - H5
     - medium
     - Stitching the new flops into the nearest chain can put a core_clk flop into chain 15, on cfg_clk, where shift
       hold is not timed across the clocks.
     - New core_clk flops join chains 0 to 14 only, and never follow a synchronizer's first stage.
     - scan shift check on the ECO database, with the chain lengths in its run record. Run r11 (a trial ECO on the
       final database of r09, first patch): the six new issue flops joined chain 2 (649 flops) and ``halt`` chain 7
       (645), chain 15 kept its 93 cfg_clk flops, and all 16 chains shifted. Run r12 (the ECO on the release
       1.0.1 database): the new flops joined chains 2 (648), 3 (645) and 8 (644), chain 15 kept its 93 flops, and
       all 16 chains shifted (9,753 flops). Run r13 (release 1.1 on the release 1.0.2 database): the new flops
       joined chains 2 (647), 3 (646) and 7 (645), chain 15 kept its 94 cfg_clk flops, and all 16 chains shifted
       (9,754 flops).
