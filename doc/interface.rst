=====================================
dcs_top ports and registers
=====================================

.. sectnum::

Ports
=====

The block has a result port on the west edge, an event port on the east edge, a register
port on the south edge and the clock, reset, rate select and scan pins on the north edge.
The west and east ports run on the core clock (``pll_a_clk`` in ``func_hi``, ``pll_b_clk``
in ``func_lo``), which the block does not export. The register port runs on ``reg_clk``.
The ports are listed below with the external delay that the specification's limits allow
the neighbour, as a fraction of the period and in picoseconds for ``func_hi`` and
``func_lo``.

=====  ===============  ===  =====  ============  ===========================================
Edge   Port             Dir  Width  Clock         External delay
=====  ===============  ===  =====  ============  ===========================================
West   ``res_valid``    in   1      core          45% max (530 ps, 720 ps), 30 ps min
West   ``res_data``     in   64     core          45% max (530 ps, 720 ps), 30 ps min
West   ``res_ready``    out  1      core          40% (470 ps, 640 ps)
East   ``evt_valid``    out  8      core          40% (470 ps, 640 ps)
East   ``evt_data``     out  512    core          40% (470 ps, 640 ps)
South  ``host_req``     in   1      ``reg_clk``   5.0 ns
South  ``host_we``      in   1      ``reg_clk``   5.0 ns
South  ``host_addr``    in   32     ``reg_clk``   5.0 ns
South  ``host_wdata``   in   32     ``reg_clk``   5.0 ns
South  ``host_ack``     out  1      ``reg_clk``   5.0 ns
South  ``host_rdata``   out  32     ``reg_clk``   5.0 ns
South  ``reg_rst_n``    in   1      async         Active low
North  ``pll_a_clk``    in   1      clock         850 MHz
North  ``pll_b_clk``    in   1      clock         625 MHz, asynchronous to ``pll_a_clk``
North  ``reg_clk``      in   1      clock         100 MHz, asynchronous to both PLLs
North  ``scan_clk``     in   1      clock         100 MHz, test only
North  ``rate_sel``     in   1      async         0 selects ``pll_a_clk``, 1 ``pll_b_clk``
North  ``core_rst_n``   in   1      async         Active low
North  ``scan_mode``    in   1      static        1 in test only
North  ``scan_enable``  in   1      ``scan_clk``  40% (4.0 ns) in ``scan_shift``
North  ``scan_in``      in   8      ``scan_clk``  40% (4.0 ns) in ``scan_shift``
North  ``scan_out``     out  8      ``scan_clk``  40% (4.0 ns) in ``scan_shift``
=====  ===============  ===  =====  ============  ===========================================

Budgets count from the mean clock arrival at the block's registers, because the
neighbours are balanced to the same latency. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 5 fF in the constraints. The module port
order is ``pll_a_clk``, ``pll_b_clk``, ``reg_clk``, ``scan_clk``, ``rate_sel``,
``core_rst_n``, ``reg_rst_n``, ``scan_mode``, ``scan_enable``, ``scan_in``, ``scan_out``,
``res_valid``, ``res_data``, ``res_ready``, ``evt_valid``, ``evt_data``, ``host_req``,
``host_we``, ``host_addr``, ``host_wdata``, ``host_ack``, ``host_rdata``. In the RTL
``scan_out`` is tied to 0, and it carries the chains once they are stitched in the
layout.

Word formats
============

Result
------

A result is presented on ``res_data`` with the fields below. Bits 31 to 0 form the
history entry.

=======  ===================================================
Bits     Field
=======  ===================================================
63:32    Timestamp
31:24    Qubit index Q
23:8     Outcome bits O
7:4      Rule number
3        End of round
2:0      Reserved, ignored
=======  ===================================================

Event
-----

Channel c issues its events on ``evt_data[64c+63:64c]`` with the fields below.

=======  ===================================================
Bits     Field
=======  ===================================================
15:0     Event time T, bits 15 to 0
27:16    Waveform ID
43:28    Phase
55:44    Amplitude index
59:56    Tag
60       Late
63:61    Zero
=======  ===================================================

Branch word
-----------

Each branch SRAM holds 256 words of 64 bits with the fields below. The event time is
T = timestamp + offset modulo 2\ :sup:`32`, with the offset zero-extended.

=======  ===================================================
Bits     Field
=======  ===================================================
15:0     Time offset
27:16    Waveform ID
43:28    Phase
55:44    Amplitude index
59:56    Tag
60       Valid (a word with this bit clear produces no event)
61       Rewrite
63:62    Reserved, ignored
=======  ===================================================

Rule word and decode entry
--------------------------

A rule word holds one field per lane. Lane l (0 to 3) takes its operation from bits
8l+7 to 8l+4 and its register number from bits 8l+3 to 8l. The operations are defined in
section 5 of the specification (spec.rst). Decode entry i is the pair of words at index i
of table 0 and table 1. Byte k of the table 0 word is the branch address of channel k, and
byte k of the table 1 word that of channel 4+k.

Result port
===========

A result is accepted at each core clock edge at which ``res_valid`` and ``res_ready`` are
both high, and ``res_data`` is sampled at that edge. At other edges the inputs are
ignored, so the block places no rule on ``res_valid`` while ``res_ready`` is low.

``res_ready`` is a registered output. It is high in every cycle except these:

* while the core domain is in reset,
* from the first edge after CONTROL.PAUSE is set until the first edge after it is cleared,
* while the pipeline is held because a word that needs a new entry meets a full window,
* in the one cycle in which a host slot enters the pipeline.

A result is accepted in every cycle when none of these applies, which gives the sustained
rate of one result per cycle. The pipeline holds only when a window would need more than
N entries (``PENDING_ENTRIES``, planned at 8), and STATUS.HOLD shows it. A rewrite of a
pending entry never causes a hold.

Event port
==========

Each channel issues at most one event per cycle. ``evt_valid[c]`` is high for one cycle for
each event, and the event is in ``evt_data`` of the channel in that cycle. The port has no
ready, so the neighbour takes every event. While ``evt_valid[c]`` is low, ``evt_data`` of
the channel holds its last event, and it is zero after a core reset.

The event words of each result enter the windows in the order of the results, and each
channel issues from its window in time order with ties in arrival order. An entry issues
in the first cycle in which the block is not paused, it is the head, and the time counter
has reached its time (signed 32-bit difference). The late flag is set when the entry was
written in a cycle in which the counter had already reached its time, when its rewrite
target had already gone, or when it issues after its time. The exact window, rewrite,
dispatch and miss rules are those of section 6 of the specification. The loop latency is 9
cycles from a result on the west pins to its event on the east pins.

Register port
=============

The register port carries one access at a time, and each access completes in a
handshake with these rules:

1. The host raises ``host_req`` with ``host_we``, ``host_addr`` and ``host_wdata``, and holds
   all four stable until the access completes.
2. The access completes at the ``reg_clk`` edge at which ``host_req`` and ``host_ack`` are
   both high. ``host_ack`` is a registered output and is high for exactly one cycle per
   access.
3. The host may keep ``host_req`` high after that edge to start the next access, with the
   new ``host_we``, ``host_addr`` and ``host_wdata`` presented from that edge.
4. ``host_rdata`` is registered with ``host_ack``, so it carries the read value in the cycle
   in which ``host_ack`` is high, and holds it until the next read completes. A write
   leaves it unchanged. It is zero after a ``reg_rst_n`` reset.
5. ``host_ack`` is low while the ``reg_clk`` domain is in reset and while the core reset,
   synchronized to ``reg_clk``, is asserted.

The latency of an access is not fixed. It includes two synchronizers in each direction
and, for a slot access, the pipeline from IN to EV and any hold, so the host waits for
``host_ack``. ``host_addr`` is a word address.

Registers
=========

The register map is listed below. Direct registers act in the core domain at the edge at
which the access is carried out, without regard to the pipeline. Registers marked slot
are reached through a host slot that travels down the pipeline with the results. An
address with ``host_addr[31:16]`` not zero, or one not listed, is unmapped. Unmapped reads
and unused bits return 0, and writes to them or to read-only registers are ignored.

==================  ==================  ======  ==========  ==================================
Address             Name                Access  Reset       Contents
==================  ==================  ======  ==========  ==================================
0x0000              ID                  RO      0x44435301  Block identifier
0x0001              CONTROL             RW      0           Bit 0 PAUSE
0x0002              STATUS              RO      0           State bits, table below
0x0003              MISS_CLEAR          WO                  A 1 in bit c clears the miss
                                                            counter and sticky bit of channel
                                                            c. Reads 0.
0x0004              TIME                RW      0           A read gives the counter value
                                                            when the access is carried out. A
                                                            write loads the counter.
0x0005              HIST_ROUND          RO      0           Last completed round, table below
0x0006              STAGE               RW      0           Upper half of a branch word, or
                                                            the table 1 word of a decode entry
0x0010+c            MISS_COUNT c        RO      0           Bits 15:0 hold the miss counter of
                                                            channel c (c = 0 to 7)
0x0100+i            RULE i              RW      0           Rule word i (i = 0 to 15), slot
0x0200+i            REG i               RW      0           Register file entry i (i = 0 to
                                                            15), slot
0x1000+2i+t         DECODE i, t         RW      kept        Word of table t in decode entry i
                                                            (i = 0 to 255), slot
0x2000+0x200c+2i+h  BRANCH c, i, h      RW      kept        Half h of branch word i of channel
                                                            c, slot
0x4000+0x100b+i     HISTORY b, i        RO      kept        Entry i of history bank b (0 or
                                                            1), slot
==================  ==================  ======  ==========  ==================================

The SRAM contents (decode, branch and history) are kept through a core reset and are
unknown after power-up. The fields of STATUS are listed below.

======  =========  =====================================================================
Bits    Name       Meaning
======  =========  =====================================================================
0       PAUSED     CONTROL.PAUSE delayed by one core clock edge
1       HOLD       The pipeline is held
2       FILL_BANK  The history bank that results are writing
15:8    STICKY     Bit 8+c is the miss sticky bit of channel c
======  =========  =====================================================================

The fields of HIST_ROUND are listed below. The register is updated when a result with
the end-of-round flag writes its entry.

======  =========  =====================================================================
Bits    Name       Meaning
======  =========  =====================================================================
8:0     COUNT      Entries written in the round, saturating at 256
16      BANK       Bank that holds the round
31      VALID      A round has completed since the core reset
======  =========  =====================================================================

Tables are read and written as listed below. A branch word or decode entry is written
whole by one slot, so a result never reads half of one. STAGE is written first and the
commit follows.

====================  ==========================================================================
Access                Effect
====================  ==========================================================================
Read DECODE i, t      Returns the table t word of entry i
Write DECODE i, 0     Writes table 0 with ``host_wdata`` and table 1 with STAGE, both at entry
                      i, in one slot
Write DECODE i, 1     Ignored, completes without a slot
Read BRANCH c, i, h   Returns bits 31:0 (h = 0) or 63:32 (h = 1) of the word
Write BRANCH c, i, 0  Writes the word as {STAGE, ``host_wdata``} in one slot
Write BRANCH c, i, 1  Ignored, completes without a slot
Read HISTORY b, i     Returns entry i of bank b
====================  ==========================================================================

The history banks alternate by round. Each result writes its entry into the filling bank
at the next position (wrapping at 256). A result with the end-of-round flag writes its
entry and then makes the other bank the filling bank, from position 0.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each passes a two-flop
synchronizer on its own domain's clock in assertion and in release. The domain's
registers take their reset values at the third rising edge of its clock after the input
falls, and leave reset at the third rising edge after it rises. Either may come one edge
later when the input changes within the setup window of an edge. Outputs therefore change
only at edges of their own clock. Each reset must be held for at least 4 cycles of its
domain's clock while that clock runs, and ``core_rst_n`` also for at least 4 cycles of
``reg_clk`` (40 ns). In ``scan_mode`` the synchronizers are bypassed. The effect of each
reset alone is listed below.

==============  ==========================================================================
Reset           Seen at the ports
==============  ==========================================================================
``core_rst_n``  ``res_ready`` and ``evt_valid`` low, ``evt_data`` zero. Every core register
                is cleared, the rule table and register file to zero. SRAM contents are
                kept. ``host_ack`` stays low while the reg domain sees the reset. A pending
                access waits and is carried out after release. An access that the core had
                already carried out, but whose ``host_ack`` had not been given, is carried
                out again after release.
``reg_rst_n``   ``host_ack`` low and ``host_rdata`` zero. The core clears its side of the
                handshake and otherwise runs on, with results and events unaffected. A slot
                still in the pipeline is cancelled and its response discarded. The first
                access after release waits until that slot has left the pipeline.
==============  ==========================================================================

Writes are idempotent except a TIME load, which takes effect twice when it is repeated
after a core reset. ``res_ready`` rises at the first edge at which the core is out of reset
and not paused, held or taking a slot, which is the third edge after release. An access
may start in the first ``reg_clk`` cycle after either reset ends.

Pause and rate switch
=====================

While STATUS.PAUSED reads 1, ``res_ready`` and every ``evt_valid`` bit are low, the time
counter stands and the pipeline drains into the windows. Host accesses continue.
``rate_sel`` may change only while the block is paused. The core clock then stops for at
most 6 cycles of the slower PLL clock and restarts from the other PLL without a short
phase. The system sequence is given in section 11 of the specification. A result offered
in the cycle after the edge at which PAUSE is set can still be accepted.

Requests that meet
==================

The outcome of every case in which two requests meet on one address or resource is
listed below.

===========================  =====================================================================
Case                         Outcome
===========================  =====================================================================
Slot and results             Ordered by pipeline position. A slot takes the place of one result,
                             and every memory sees the results ahead of it, then the slot, then
                             the results behind it. A slot read returns the state after the
                             writes of every earlier result and before those of every later one.
Direct register and results  Not ordered. A direct register acts at the core edge of its access,
                             whatever results are in the pipeline.
Host staging                 One STAGE register serves branch and decode commits. A commit uses
                             the value STAGE holds when the commit is carried out, which is the
                             last value written. A commit does not clear STAGE.
Two host accesses            Never meet. The port carries one access at a time, and a slot has
                             finished before its access completes.
Two lanes, one register      The highest-numbered lane's value is written. All lanes of a result
                             read the register file as it was before that result's writes.
Rewrite and target issue     When the target is the head and issues in the same cycle, the head
                             issues unchanged, the rewrite is inserted as a new entry with the
                             late flag, and a miss is counted.
Repeated tags                A rewrite takes the earliest pending entry of its tag. The others
                             stay.
Equal event times            A new entry is placed after every pending entry of the same time.
Bank swap and host read      Banks are addressed by number. A read of the filling bank returns
                             the entry as written by the results ahead of the slot. A completed
                             bank keeps its round until the end of the next round.
Miss clear and miss          The clear comes first. The counter then holds the number of misses
                             of that cycle (0, 1 or 2), and the sticky bit is set if it is not 0.
WR and dispatch misses       Both are counted in the same cycle, and the counter adds 2.
TIME load and counting       The load wins. The counter holds the written value after the edge,
                             and the windows compare against it from the next cycle.
PAUSE and a result           A result can be accepted at the first edge after PAUSE is set. None
                             is accepted while STATUS.PAUSED reads 1.
Core reset alone             As in section 7. Pending host accesses wait and are carried out
                             after release.
Host reset alone             As in section 7. Results and events continue, and an open slot is
                             cancelled.
===========================  =====================================================================
