=====================================
dcs_top ports and registers
=====================================

.. sectnum::

Ports
=====

The block has a result port on the west edge, an event port on the east edge, a register
port on the south edge, and the clock, reset, rate select and scan pins on the north edge.
The result and event ports run on the core clock (``pll_a_clk`` in ``func_hi``,
``pll_b_clk`` in ``func_lo``), which the block does not export. The register port runs on
``reg_clk``. The ports are listed below in the order of the module's port list. The reset
value of an output is the value it takes when its own domain is reset.

===============  ====  ===  =====  ============  =====  ========================================================
Port             Edge  Dir  Width  Clock         Reset  Function
===============  ====  ===  =====  ============  =====  ========================================================
``pll_a_clk``    N     in   1      clock                PLL clock, 850 MHz, core clock in ``func_hi``
``pll_b_clk``    N     in   1      clock                PLL clock, 625 MHz, core clock in ``func_lo``,
                                                        asynchronous to ``pll_a_clk``
``reg_clk``      N     in   1      clock                Register port clock, 100 MHz, asynchronous to both PLLs
``scan_clk``     N     in   1      clock                Test clock, 100 MHz, both trees while ``scan_mode`` is 1
``rate_sel``     N     in   1      async                Core clock source, 0 for ``pll_a_clk`` and 1 for
                                                        ``pll_b_clk``. Changed only while paused (section 8).
``core_rst_n``   N     in   1      async                Reset of the core domain, active low
``reg_rst_n``    S     in   1      async                Reset of the register port, active low
``scan_mode``    N     in   1      static               1 in test. Puts ``scan_clk`` on both trees and
                                                        bypasses the reset synchronizers. Changes only
                                                        while ``core_rst_n`` and ``reg_rst_n`` are
                                                        asserted and ``scan_clk`` is low.
``scan_enable``  N     in   1      static               1 while the scan chains shift
``scan_in``      N     in   8      ``scan_clk``         Input of scan chain k on bit k
``scan_out``     N     out  8      ``scan_clk``  none   Output of scan chain k on bit k
``res_valid``    W     in   1      core                 A result stands on ``res_data``
``res_data``     W     in   64     core                 Result (section 2.1)
``res_ready``    W     out  1      core          0      A result is taken at an edge with ``res_valid`` high
``evt_valid``    E     out  8      core          0      Bit c marks an event of channel c in this cycle
``evt_data``     E     out  512    core          0      Event of channel c on bits 64c+63 to 64c (section 2.2)
``host_req``     S     in   1      ``reg_clk``          Access request (section 5)
``host_we``      S     in   1      ``reg_clk``          1 for a write, 0 for a read
``host_addr``    S     in   32     ``reg_clk``          Word address (section 6)
``host_wdata``   S     in   32     ``reg_clk``          Write data
``host_ack``     S     out  1      ``reg_clk``   0      The access completes at this edge
``host_rdata``   S     out  32     ``reg_clk``   0      Read data, valid with ``host_ack``
===============  ====  ===  =====  ============  =====  ========================================================

In the RTL ``scan_out`` is tied to 0. In the layout the chains are stitched and
``scan_out[k]`` is driven by the last flop of chain k, so it has no reset value and toggles
in the functional modes. The timing budgets of the ports are given in section 3 of the
integration notes (integration.rst).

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
31:24    Qubit index Q (bits 28:24 are used)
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

* while the core domain is in reset, and up to the third edge after its release,
* from the first edge after CONTROL.PAUSE is set until the first edge after it is cleared,
* while the pipeline is held because a word that needs a new entry meets a full window,
* in the one cycle in which a host slot enters the pipeline.

A result is accepted in every cycle when none of these applies, which gives the sustained
rate of one result per cycle. A window holds N entries (``PENDING_ENTRIES``, 6 in this
build), and the pipeline holds when a word that needs a new entry meets a full window.
The hold is decided a cycle ahead from the window's count after the current edge, without
a head that issues in the next cycle, so it can also last one cycle in which the window
would have had room (specification, section 7). STATUS.HOLD shows the hold. A rewrite of a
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
cycles from a result on the west pins to its event on the east pins, when the event is
due at once.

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

The port takes ``host_we``, ``host_addr`` and ``host_wdata`` at the first edge, after the
previous access has completed, at which ``host_req`` is high and ``host_ack`` is low. The latency of an
access is not fixed. It includes a two-flop synchronizer in each direction and, for a slot
access, the pipeline from IN to EV and any hold, so the host waits for ``host_ack``. An
access completes only while the core clock runs. ``host_addr`` is a word address.

Registers
=========

The register map is listed below. Every register is in the core clock domain and takes
its reset value at a core reset. Direct registers act at the core edge at which the access
is carried out, without regard to the pipeline. Registers marked slot are reached through
a host slot that travels down the pipeline with the results. An address with
``host_addr[31:16]`` not zero, or one not listed, is unmapped. Unmapped reads and unused
bits return 0, and writes to them or to read-only registers are ignored.

==================  ==============  =====  ========  ==========  ==========================================================
Address             Name            Width  Access    Reset       Contents
==================  ==============  =====  ========  ==========  ==========================================================
0x0000              ID              32     RO        0x44435301  Block identifier
0x0001              CONTROL         1      RW        0           Bit 0 PAUSE. Stops dispatch and the time counter and
                                                                 lowers ``res_ready`` (section 8).
0x0002              STATUS          11     RO        0           State bits, table below
0x0003              MISS_CLEAR      8      WO                    A 1 in bit c clears the miss counter and sticky bit of
                                                                 channel c. Reads 0.
0x0004              TIME            32     RW        0           A read gives the counter value in the cycle in which the
                                                                 access is carried out. A write loads the counter.
0x0005              HIST_ROUND      11     RO        0           Last completed round, table below
0x0006              STAGE           32     RW        0           Upper half of a branch word, or the table 1 word of a
                                                                 decode entry, for the next commit
0x0010+c            MISS_COUNT c    16     RO        0           Bits 15:0 hold the miss counter of channel c (c = 0 to 7),
                                                                 saturating at 0xFFFF
0x0100+i            RULE i          32     RW, slot  0           Rule word i (i = 0 to 15)
0x0200+i            REG i           32     RW, slot  0           Register file entry i (i = 0 to 15)
0x1000+2i+t         DECODE i, t     32     RW, slot  kept        Word of table t in decode entry i (i = 0 to 255)
0x2000+0x200c+2i+h  BRANCH c, i, h  32     RW, slot  kept        Half h of branch word i of channel c
0x4000+0x100b+i     HISTORY b, i    32     RO, slot  kept        Entry i of history bank b (0 or 1)
==================  ==============  =====  ========  ==========  ==========================================================

The SRAM contents (decode, branch and history) are kept through a core reset and are
unknown after power-up. The fields of STATUS are listed below. The other bits read 0.

======  =========  =====================================================================
Bits    Name       Meaning
======  =========  =====================================================================
0       PAUSED     CONTROL.PAUSE delayed by one core clock edge
1       HOLD       The pipeline is held
2       FILL_BANK  The history bank that results are writing
15:8    STICKY     Bit 8+c is the miss sticky bit of channel c
======  =========  =====================================================================

The fields of HIST_ROUND are listed below. The other bits read 0. The register is updated
at the edge at which a result with the end-of-round flag writes its entry.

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
Write HISTORY b, i    Ignored, completes without a slot
====================  ==========================================================================

The history banks alternate by round. Each result writes its entry into the filling bank
at the next position, wrapping at 256, so a round of more than 256 results overwrites the
start of its own bank. A result with the end-of-round flag writes its entry and then makes
the other bank the filling bank, from position 0.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each passes a two-flop
synchronizer on its own domain's clock in assertion and in release. The domain's
registers take their reset values at the third rising edge of its clock after the input
falls, and leave reset at the third rising edge after it rises. Either may come one edge
later when the input changes within the setup window of an edge. The pipeline stages behind
the stage clock gates take their reset values one edge later still when the pipeline is held
as the reset arrives. The ports reset at the third edge in every case. Outputs therefore change
only at edges of their own clock. Each reset must be held for at least 4 cycles of its
domain's clock while that clock runs, and ``core_rst_n`` also for at least 4 cycles of
``reg_clk`` (40 ns). In ``scan_mode`` the synchronizers are bypassed. The effect of each
reset alone is listed below.

==============  ==========================================================================
Reset           Seen at the ports
==============  ==========================================================================
``core_rst_n``  ``res_ready`` and ``evt_valid`` low, ``evt_data`` zero. Every core control
                register is cleared, as are STAGE, the rule table and the register file.
                Data registers behind a valid bit keep their contents, and so do the SRAMs.
                ``host_ack`` stays low while the reg domain sees the reset. A pending
                access waits and is carried out after release. An access that the core had
                already carried out, but whose ``host_ack`` had not been given, is carried
                out again after release. An SRAM access that a stage presents at the edge
                at which the reset takes effect is still carried out, one edge later when
                the pipeline is held.
``reg_rst_n``   ``host_ack`` low and ``host_rdata`` zero. The core clears its side of the
                handshake and otherwise runs on, with results and events unaffected. A slot
                access in flight, issued or not, is still carried out, a write included,
                and only its acknowledge is dropped. An access taken after release waits
                in the core until that slot has left the pipeline.
==============  ==========================================================================

Writes are idempotent except two. A TIME load takes effect twice when it is repeated after
a core reset. A DECODE or BRANCH commit that is carried out after a core reset, pending or
repeated, takes zero from the cleared STAGE for table 1 or the upper half of the word.
Software therefore writes STAGE and the commit again after a core reset that met one.

``res_ready`` rises at the first edge at which the core is out of reset and not paused,
held or taking a slot, which is the third edge after release. An access
may start in the first ``reg_clk`` cycle after either reset ends.

Pause and rate switch
=====================

CONTROL.PAUSE takes effect at the edge of its write. From the next cycle dispatch stops
and the time counter stands, and ``res_ready`` falls at the next edge. A result offered in
the cycle after the edge at which PAUSE is set can still be accepted. While STATUS.PAUSED
reads 1, ``res_ready`` and every ``evt_valid`` bit are low. The pipeline, the window
writes and host accesses go on, so the pipeline drains into the windows.

No entry leaves a window while the block is paused, so a hold that arises then lasts until
PAUSE is cleared. A slot access waits for the hold to end, and because the port carries
one access at a time, CONTROL could then not be written and only a core reset would end
the wait. While the block is paused, software must therefore read STATUS once more after
STATUS.PAUSED reads 1, and start a slot access only when that read gives HOLD = 0. Direct
registers never wait.

``rate_sel`` may change only while STATUS.PAUSED reads 1. The core clock then stops for at
most 6 cycles of the slower PLL clock and restarts from the other PLL without a short
phase. The system sequence is given in section 5 of the integration notes and section 11
of the specification.

Requests that meet
==================

The outcome of every case in which two requests meet on one address or resource is
listed below.

============================  ===========================================================================
Case                          Outcome
============================  ===========================================================================
Slot and results              Ordered by pipeline position. A slot takes the place of one result, so no
                              table and no SRAM sees a slot and a result in the same cycle. Every memory
                              sees the results ahead of the slot, then the slot, then the results behind
                              it. A slot read returns the state after the writes of every earlier result
                              and before those of every later one, and every later result sees a slot
                              write.
Slot and hold                 A slot enters the pipeline only in a cycle that is not held, and a slot
                              in the held stages is held with the results. Its access completes after
                              the hold.
Direct register and results   Not ordered. A direct register acts at the core edge of its access,
                              whatever results are in the pipeline. A read returns the value of the
                              cycle in which the access is carried out, before any update at that edge.
Two channels, one SRAM        Never. Each channel has its own branch SRAM, and a branch slot clocks only
                              the SRAM of its channel. Both decode tables are read at one address for all
                              eight channels.
Host staging                  One STAGE register serves branch and decode commits. A commit uses the
                              value STAGE holds when the commit is carried out, which is the last value
                              written. A commit does not clear STAGE, and a core reset does
                              (section 7).
Two host accesses             Never meet. The port carries one access at a time, and a slot has finished
                              before its access completes.
Request withdrawn             An access whose ``host_req`` falls after the port has taken it is still
                              carried out and acknowledged. The host raises ``host_req`` again only
                              after that acknowledge.
Slot and lanes, one register  Never in one cycle, because a slot and a result are never in one stage.
                              Ordered as slot and results.
Two lanes, one register       The highest-numbered lane's value is written. All lanes of a result read
                              the register file as it was before that result's writes.
Full window                   The pipeline holds until the window has room. No word is dropped, and the
                              other channels' words wait in EV.
Rewrite and target issue      When the target is the head and issues in the same cycle, the head issues
                              unchanged, the rewrite is inserted as a new entry with the late flag, and
                              a miss is counted.
Repeated tags                 A rewrite takes the earliest pending entry of its tag. The others stay.
Equal event times             A new entry is placed after every pending entry of the same time.
Bank swap and host read       Banks are addressed by number. A read of the filling bank returns the
                              entry as written by the results ahead of the slot. A completed bank keeps
                              its round until the end of the next round.
Miss clear and miss           The clear comes first. The counter then holds the number of misses of
                              that cycle (0, 1 or 2), and the sticky bit is set if it is not 0.
WR and dispatch misses        Both are counted in the same cycle, and the counter adds 2, saturating at
                              0xFFFF.
TIME load and counting        The load wins. The counter holds the written value after the edge, and the
                              windows compare against it from the next cycle. While paused the counter
                              takes the value and stands.
PAUSE and a result            A result can be accepted at the first edge after PAUSE is set. None is
                              accepted while STATUS.PAUSED reads 1.
PAUSE and a rewrite           Window writes go on while paused and no entry issues, so a rewrite whose
                              target is pending replaces it. The rewrite is on time only when its time is
                              after the stopped counter, and is otherwise inserted late and counted.
PAUSE and a hold              The hold lasts until PAUSE is cleared, and a slot access waits with it
                              (section 8).
``rate_sel`` and transfers    ``rate_sel`` changes only while paused, when no port carries a transfer. A
                              change at another time can repeat or lose a transfer at a neighbour that
                              switches on another edge.
Core reset alone              As in section 7. Pending host accesses wait and are carried out after
                              release.
Host reset alone              As in section 7. Results and events continue, and an open slot access is
                              still carried out without an acknowledge. A direct write that the core
                              has carried out keeps its effect without an acknowledge.
Both resets                   Each domain resets as in section 7, and an access in flight is lost.
============================  ===========================================================================
