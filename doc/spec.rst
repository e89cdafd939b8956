=================================
dcs_top event scheduler
=================================

.. sectnum::

Function
========

The block ``dcs_top`` is one event scheduler of the qubit control chip. It takes one
64-bit measurement result per core cycle from the readout discriminator on its west
edge and runs a four-lane coprocessor step on it. The resulting 8-bit syndrome selects a
decode entry, which gives one branch address for each of eight channels. Each channel
reads one precompiled event word from its own branch memory and writes it into its
pending window, and the window issues the event to the pulse generator on the east edge
when the time counter reaches the event time. A register port on the south edge, clocked
by ``reg_clk``, loads the tables and reads status. The sustained rate is one result in
and eight events out per cycle.

The block is built in ASAP7 as one flat level at 850 MHz (``func_hi``) and 625 MHz
(``func_lo``). It holds about 50,000 placed cells and 12 SRAM macros. A flat tree is
used because the insertion limit of 350 ps has to be met from one clock pin.

The ports, word formats, register map and port protocols are given in the interface
document (interface.rst). This document gives the design behind them.

Units
=====

The design is divided into the units below, one module per file. SRAMs, clock gates,
clock muxes and synchronizers are reached only through the wrappers of section 12.

=================  ====================================================  ===========================
Unit               Module (instance)                                     Contents
=================  ====================================================  ===========================
Clock and reset    ``clock_control`` (``u_clock_control``)               PLL select synchronizers,
                                                                         clock gates, core clock
                                                                         select, test mux, reset
                                                                         synchronizers
Host port          ``host_port`` (``u_host_port``)                       ``reg_clk`` side of the
                                                                         register port
Host access        ``host_access`` (``u_host_access``)                   Core side of the
                                                                         handshake, direct
                                                                         registers, slot requests
Result intake      ``result_intake`` (``u_intake``)                      West port register,
                                                                         ``res_ready``, hold
                                                                         register, slot admission,
                                                                         history SRAMs
Coprocessor        ``coprocessor``, ``coproc_lane`` (``u_coprocessor``)  Rule table and register
                                                                         file in flops, four lanes
Decode lookup      ``decode_lookup`` (``u_decode``)                      Two 256x32 decode SRAMs
Branch store       ``branch_store`` (``u_branch``)                       Eight 256x64 branch SRAMs,
                                                                         BR and EV slot registers
Event queue        ``event_queue`` (``g_channel[c].u_queue``)            EV register, window, WR
                                                                         and hold request of one
                                                                         channel
Dispatch           ``dispatch_channel`` (``g_channel[c].u_dispatch``)    Head compare, east output
                                                                         register and miss counter
                                                                         of one channel
Time counter       ``time_counter`` (``u_time``)                         32-bit time counter
=================  ====================================================  ===========================

The size parameter is ``PENDING_ENTRIES`` (N) in ``dcs_pkg``, planned at 8 and accepted
from 6 to 12. It is set once after the first synthesis so that the placed cell count
comes nearest 50,000. Rates and loop latency do not depend on it.

Pipeline
========

Every accepted result passes through the nine stages below. Edge En is the clock edge
at which a stage registers its result, counted from E0, where the west port register
captures the result.

====  =====  ==================================  ===============================================
Edge  Stage  Module                              Work
====  =====  ==================================  ===============================================
E0    IN     ``result_intake``                   West port register captures ``res_data`` or a
                                                 host slot
E1    OP     ``coprocessor``, ``result_intake``  Rule table read by rule number and lane
                                                 operations registered. History SRAM clocked
                                                 with the IN content (a result write or a host
                                                 read).
E2    EX     ``coprocessor``                     Four lanes read the register file, execute and
                                                 write back. Lane results and syndrome
                                                 registered.
E3    LK     ``decode_lookup``                   Both decode SRAMs clocked with the syndrome.
                                                 Timestamp and slot registered alongside.
E4    DC     ``decode_lookup``                   Decode data registered as eight branch
                                                 addresses with the timestamp
E5    BR     ``branch_store``                    Each branch SRAM clocked with its channel
                                                 address
E6    EV     ``event_queue``, ``branch_store``   Branch word registered at its queue with event
                                                 time T = timestamp + offset
E7    WR     ``event_queue``                     Window insert or rewrite and slack check
E8    DS     ``dispatch_channel``                Head compared with the time counter and issued
                                                 into the east output register
====  =====  ==================================  ===============================================

The loop latency is counted from the cycle in which a result stands on the west pins
with ``res_valid`` and ``res_ready`` high to the cycle in which its event stands on the
east pins. The first of these cycles ends at E0. E1 to E8 follow at one edge per cycle,
and the event is in the east output register from E8, so it stands on the east pins in
the ninth cycle after the first. The loop latency is therefore 9 cycles against the
specification's limit of 10. The spare cycle is kept for a distribution register on
the branch address or on the event bus, which is added only when a run shows the need.
An on-time event reaches this latency when its time is exactly one more than the counter
value in its WR cycle. A late event issues at the same edge with its late flag set.

The register file is written at E2 and read in the EX stage of the next result, so
back-to-back dependent results need no bypass. The SRAM read paths set the stage
lengths. At 850 MHz the branch SRAM output appears about 240 ps after E5 (218 ps in the
typical-only model with a 10% derate). With 35 ps of setup uncertainty this leaves about
900 ps, less the flop setup, for the route to the queue and the 32-bit add of the event
time. The DC register drives the branch addresses with about 1,090 ps, less its own
clock-to-output delay, for the route to the eight macros after the 50 ps macro setup and
the uncertainty.

Data formats
============

A result holds a 32-bit timestamp, an 8-bit qubit index Q, 16 outcome bits O, a 4-bit
rule number and an end-of-round flag. Its low 32 bits form the history entry. A rule word
holds one 8-bit field for each lane (a 4-bit operation and a 4-bit register number). A
decode entry is the pair of 32-bit words read from both tables at the syndrome, with
one 8-bit branch address per channel. A branch word holds a 16-bit time offset, a 12-bit
waveform ID, a 16-bit phase, a 12-bit amplitude index, a 4-bit tag, a valid bit and a
rewrite bit. An issued event carries the low 16 bits of the event time, the waveform,
phase, amplitude and tag of its entry and a late flag. The bit positions of every word
are given in section 2 of the interface document.

Coprocessor
===========

The OP stage reads the rule word selected by the result's rule number, and each of the
four lanes takes an operation and a register number from its own field of that word. Each
lane reads R = RF[reg] and produces a 32-bit value y as listed below.

========  ========  ============================================  ==============
Op        Name      y                                             Writes RF[reg]
========  ========  ============================================  ==============
0         NOP       ``R``                                         no
1         PAR       ``{31'b0, ^(O & R[15:0])}``                   no
2         POPC      ``{27'b0, popcount(O & R[15:0])}``            no
3         MATCH     ``{31'b0, ((O ^ R[15:0]) & R[31:16]) == 0}``  no
4         ADD       ``R + {16'b0, O}``                            yes
5         INC       ``R + 1``                                     yes
6         SHPAR     ``{R[30:0], ^O}``                             yes
7         XOR       ``R ^ {16'b0, O}``                            yes
8         CLR       ``32'b0``                                     yes
9         LTU       ``{31'b0, {16'b0, O} < R}`` (unsigned)        no
10        QBIT      ``{31'b0, R[Q[4:0]]}``                        no
11        QSET      ``R | (32'b1 << Q[4:0])``                     yes
12 to 15  reserved  ``R``                                         no
========  ========  ============================================  ==============

All lanes of a result read the register file as it was before that result's own writes.
When two or more lanes write one register in the same cycle, the value of the
highest-numbered lane is written. The syndrome is
S = {y3[1:0], y2[1:0], y1[1:0], y0[1:0]}, and it selects decode entry S.

Pending window and dispatch
===========================

Each channel has a window of N entries in flops. An entry holds a valid bit, the 32-bit
event time, waveform, phase, amplitude, tag and a late bit, 78 bits in all. Entries 0 to
count-1 are valid and sorted by time, with entry 0 as the head and ties in arrival order.
Every time comparison uses the signed difference ``sd(a, b) = $signed(a - b)`` on 32 bits,
so the order holds across the wrap of the counter. C is the counter value in the cycle.

Dispatch
--------

A channel issues in every cycle in which ``!pause & valid[0] & sd(C, time[0]) >= 0``. At
the edge, ``evt_valid[c]`` is set, ``evt_data`` takes entry 0 with its late flag set to
``late[0] | (sd(C, time[0]) > 0)``, and entry 0 leaves the window. Without an issue
``evt_valid[c]`` is cleared and ``evt_data`` holds. A dispatch miss is counted when an
entry issues after its time without its late bit already set
(``!late[0] & sd(C, time[0]) > 0``). An on-time entry that is delayed behind a late one,
or behind another entry of the same time, is therefore issued with the late flag and
counted.

Window write
------------

The WR stage acts in a cycle where ``hold_q`` is low and the EV word of the channel is a
result word with its valid bit set. A word with the rewrite bit clear is inserted. It is
on time when ``sd(C, T) < 0`` and is marked late otherwise.

A word with the rewrite bit set looks for its target, which is the lowest-indexed valid
entry with the same tag (the earliest entry of that tag). When a target exists and is not
entry 0 issuing in the same cycle, the target is removed and the word is inserted in
order, on time when ``sd(C, T) < 0``. When there is no target, or the target is entry 0
issuing in that cycle, the word is inserted in order and marked late whatever its time.

An insert in order places the new entry before the first remaining entry e with
``sd(T, e.time) < 0``, or last when there is none. A WR miss is counted when the new entry is
marked late. Late words are never dropped. Both WR and dispatch use the window as it
stands at the start of the cycle, so removing the issued head, removing a rewrite target
and inserting can all happen at one edge, and a new word can issue in the next cycle at
the earliest.

Miss counters
-------------

Each channel has a 16-bit miss counter, saturating at 0xFFFF, and a sticky bit. In one
cycle the counter adds the number of misses of that cycle, which is 2 when a WR miss and a
dispatch miss coincide. Any miss sets the sticky bit. A host clear resets both at the edge
of the access, and misses of the same cycle are then counted from zero.

Pipeline hold
=============

Flow control is one register, ``hold_q``. While it is high the stage registers IN to EV and
the history, decode and branch SRAMs receive no clock edge, the rule table and register
file are not written, and WR does nothing. The windows, their counts, dispatch, the time
counter and the miss counters stay on the free-running core clock, so the windows drain
and the hold releases. No result or event is dropped for lack of space.

Each stage register and each SRAM of the held stages sits behind a ``clock_gate`` whose
enable is ``!hold_q``. An SRAM whose clock does not pulse keeps its read data at the macro
output, so a read that a hold interrupts is still valid when the hold ends and is not
repeated. The hold rule is exact and is evaluated for each channel c in every cycle:

* The incoming word is the held EV word when ``hold_q`` is high, and otherwise the word
  that enters EV at this edge (the branch SRAM output when BR holds a result).
  ``present`` says that there is such a word, and ``valid``, ``rewrite`` and the tag are
  its fields.
* ``tag_present_c`` is true when a valid entry of window c has the word's tag, not
  counting entry 0 when it issues in this cycle.
* ``need_c = present & valid & !(rewrite & tag_present_c)``.
* ``count_after_c = count_c + add_c - issue_c``, where ``add_c`` is 1 when WR adds an entry
  in this cycle (an insert, or a rewrite without a usable target) and 0 otherwise.
* ``hold_next`` is the OR over the channels of ``need_c & (count_after_c == N)``, and
  ``hold_q`` takes it at the edge. Core reset clears it.

The pipeline therefore holds only when a word that adds an entry meets a window that will
be full. A rewrite of a pending entry never holds, and a program whose windows never need
more than N - 1 entries never holds. The hold is shared by all channels, so while one channel
holds, the words of the other channels wait in EV with it.

``res_ready`` is a register loaded with ``!pause_q & !hold_next & !slot_next`` while the
core is out of reset. It is loaded from the same next state as ``hold_q``, so it is low in
every cycle in which ``hold_q`` is high and no result can arrive at a held IN stage. No skid
buffer is needed. The hold path runs from the branch SRAM outputs through the tag compare
to ``hold_q`` and ``res_ready`` in one cycle, so ``hold_q`` drives the gate enables through
one inverter only.

Register port crossing
======================

``host_port`` on ``reg_clk`` and ``host_access`` on the core clock exchange each access by
a four-phase level handshake. ``req_lvl`` rises with the address, direction and write data
held, the core carries out the access, ``ack_lvl`` rises with the read data held,
``req_lvl`` falls and ``ack_lvl`` falls. Each level passes a two-flop ``sync_cell`` on the
receiving clock. A new request is raised only when the synchronized ``ack_lvl`` is low.
Each domain also receives the other's synchronized reset, so a reset of one side alone
leaves both sides idle and in phase (section 14).

Direct registers (ID to MISS_COUNT) are served by ``host_access`` in the core domain
without a slot, as are ignored writes and unmapped accesses. Every other access takes a
slot.

Host slots
==========

Host accesses to the rule table, register file and SRAMs travel down the pipeline in a
slot. ``host_access`` raises a slot request, and intake computes
``slot_next = request & !hold_next & !slot_go_q`` and registers it in ``slot_go_q``. In a
cycle where ``slot_go_q`` is high, ``res_ready`` is low and ``hold_q`` is low, so IN captures
the slot at the end of the cycle and ``host_access`` drops its request at the same edge.

A slot travels IN to EV like a result, is held like a result, and meets each memory at
the stage that owns its port. The table below lists where each memory is accessed.

=============  =====  ========================  ===============
Memory         Stage  Access                    Read data taken
=============  =====  ========================  ===============
Rule table     OP     Write at E1               E1
History SRAMs  OP     Read only, clocked at E1  E2
Register file  EX     Write at E2               E2
Decode SRAMs   LK     Clocked at E3             E4
Branch SRAMs   BR     Clocked at E5             E6
=============  =====  ========================  ===============

A slot completes when it leaves EV after E6, and its read data then returns to
``host_access``. Write data comes from the ``wdata_q`` and ``stage_q`` registers of
``host_access``, which stay stable while the slot is in flight because only one access is
open at a time. A branch word or a decode entry is written whole in one slot from STAGE
and the write data, so a result never sees half of an entry. Memory accesses of results
and slots happen in pipeline order.

After a ``reg_clk`` domain reset, a slot access in flight is marked cancelled. It is still
issued and carried out, a write included, but its acknowledge is dropped, and no new access
starts in the core until it has returned.

History banks
=============

Each result writes its low 32 bits at OP into the filling history bank at the write
pointer, and the pointer advances, wrapping at 256. A result with the end-of-round flag
makes the other bank the filling bank and clears the pointer. HIST_ROUND then records
the completed bank and the number of entries written in the round (saturating at 256)
and sets its valid bit. The completed bank is overwritten only after the next round
ends, so the host has one round to read it.

Pause, rate switch and time counter
===================================

The time counter is 32 bits wide and counts up by one at every edge unless ``pause_q`` is
high. A host TIME write loads it at the edge of the access, and the load takes precedence
over counting. Its reset value is 0.

``pause_q`` (CONTROL.PAUSE) lowers ``res_ready`` at the next edge and stops dispatch and
the time counter. The pipeline, WR, the hold and host slots keep running. STATUS.PAUSED is
``pause_q`` delayed by one edge, so when it reads 1 neither port carries a transfer.

The core clock source is changed only while the block is paused, in this order:

1. Set CONTROL.PAUSE and wait until STATUS.PAUSED reads 1.
2. Change ``rate_sel``.
3. Wait at least 10 cycles of the slower clock.
4. Reload TIME if the time base of the neighbours requires it.
5. Clear CONTROL.PAUSE.

The old source gives its last edge within 4 of its cycles and passes the token at the
next, and the new source gives its first edge within 5 of its own cycles after that, so the
switch ends within 13.9 ns, or 8.7 cycles of ``pll_b``. The wait of 10 cycles leaves 2.1 ns
of margin. Neighbours that switch on other edges see no transfer,
because both ports are idle while paused. When TIME is reloaded, events whose time fell
within the pause are issued after it with the late flag and counted as misses.

Memories
========

All twelve SRAMs are fakeram macros of the kit, single port, with registered read data
218 ps after the clock edge and 50 ps of setup and hold on every input. The model is
typical only, so timing applies a 10% derate and the figures that rest on it are
estimates. The pins are on the left edge of the LEF view on M4, and the macros obstruct M1
to M4. The table gives the placement of each group.

=============================  ===================  ============  =====  ========================
Group                          Macro                Size (um)     Count  Orientation
=============================  ===================  ============  =====  ========================
History (``u_intake``)         ``fakeram7_256x32``  8.36 x 42.0   2      MY, pins east toward
                                                                         intake
Decode (``u_decode``)          ``fakeram7_256x32``  8.36 x 42.0   2      R0, pins west toward the
                                                                         coprocessor
Branch, channels 0, 2, 4, 6    ``fakeram_256x64``   16.72 x 42.0  4      MY, pins east toward the
                                                                         queues
Branch, channels 1, 3, 5, 7    ``fakeram_256x64``   16.72 x 42.0  4      R0, pins west toward the
                                                                         queues
=============================  ===================  ============  =====  ========================

The macro area is 4 x 351.12 um2 plus 8 x 702.24 um2, or 7,022 um2. The kit model makes the
read data unknown after an edge with the chip enable low, so a macro is clocked only when
its stage holds an access or a result. The wrappers map to kit cells as listed below.

================================  ==============================================================
Wrapper                           Implementation
================================  ==============================================================
``clock_gate``                    ``ICGx1_ASAP7_75t_SL`` (``u_icg``), test enable on
                                  ``scan_enable``, at the stage gates
``pll_gate``                      ``ICGx4DC_ASAP7_75t_SL`` (``u_icg``) with its test enable
                                  tied low, behind an ``AND2x2`` scan cut (``u_cut``)
``clock_select``                  ``NOR2x1p5_ASAP7_75t_L`` (``u_or``), ``NAND2x2`` scan gate,
                                  ``NAND2x1p5`` root (``u_out``) and an INV on the select
``clock_mux2``                    ``AO22x2_ASAP7_75t_SL`` (``u_out``) and an INV on the select,
                                  in SLVT
``sync_cell``, ``reset_sync``     Two behavioural flops, without reset
``sram_256x32``, ``sram_256x64``  ``fakeram7_256x32`` and ``fakeram_256x64`` (``u_ram``)
================================  ==============================================================

Clocks and modes
================

The core clock is made in ``clock_control``. Each of ``pll_a_clk`` and ``pll_b_clk`` passes
a clock gate whose enable is a flop on its own clock. The two sides pass a token between
them with a toggle flop each, which the other side sees through a two-flop synchronizer,
and each side takes ``rate_sel`` through a two-flop synchronizer of its own. A side opens
its gate only while it holds the token and gives the token up only once its enable is low,
so the two gates are never open together, however ``rate_sel`` moves. A ``rate_sel`` pulse
or a switch cancelled at once can stop the clock for some cycles but cannot shorten a phase.
A NOR combines the two gated clocks, and a NAND at the root of the core tree
(``u_core_mux.u_out``) passes it, or ``scan_clk`` when ``scan_mode`` is high (section
Select ECO). The ``reg_clk`` path has one AND-OR test mux. The twelve select flops have no
reset. They settle within 10 cycles of the slower PLL once both PLLs run, with the
unselected side at 0. The clocks defined by the constraints are listed below.

============  ======================  ========================  ===================================
Clock         Period                  Modes                     Source
============  ======================  ========================  ===================================
``pll_a``     1176.47 ps              all                       Port ``pll_a_clk``
``pll_b``     1600 ps                 all                       Port ``pll_b_clk``
``core_clk``  1176.47 ps or 1600 ps   ``func_hi``, ``func_lo``  Generated at the output of
                                                                ``u_core_mux``, master ``pll_a`` in
                                                                ``func_hi`` and ``pll_b`` in
                                                                ``func_lo``
``reg_clk``   10 ns                   ``func_hi``, ``func_lo``  Port ``reg_clk``
``scan_clk``  10 ns                   ``scan_shift``            Port ``scan_clk``, both trees
============  ======================  ========================  ===================================

The three modes use one netlist and one layout, as listed below. In the functional modes
``scan_mode`` and ``scan_enable`` are held at 0 by case analysis, and the enable of the
unselected gate is held off at its enable pin.

==============  =====================  =====================  ================================
Mode            Core tree              Register tree          Use
==============  =====================  =====================  ================================
``func_hi``     ``pll_a``, 850 MHz     ``reg_clk``, 100 MHz   Main mode, power and IR analysis
``func_lo``     ``pll_b``, 625 MHz     ``reg_clk``, 100 MHz   Low rate
``scan_shift``  ``scan_clk``, 100 MHz  ``scan_clk``, 100 MHz  Shift through both trees
==============  =====================  =====================  ================================

The half period of ``pll_a`` is 588.24 ps, so the specification's floor of 588 ps for a
phase at the root leaves 0.24 ps for duty loss from the PLL pin through the clock gate and
the select. The loss is measured on the routed netlist with SDF at SS and FF, and a phase
under 588 ps is reported as a miss with its figure.

Select ECO
----------

Release 1.3 replaces the select of release 1.2 by a functional ECO on its routed database.
The specification gives every port without a budget of its own, ``pll_a_clk`` and
``pll_b_clk`` among them, the driver ``BUFx4_ASAP7_75t_R``, and the rate switch test
applies it. The select is balanced for that driver. The new structure is listed below.

========================================  ============================  =======================
Instance (``u_clock_control.``)           Cell                          Connection
========================================  ============================  =======================
``u_gate_a.u_cut``, ``u_gate_b.u_cut``    ``AND2x2_ASAP7_75t_SL``       Enable and
                                                                        ``scan_mode_n``
``u_gate_a.u_icg``, ``u_gate_b.u_icg``    ``ICGx4DC_ASAP7_75t_SL``      Resized from ``ICGx1``
``u_core_mux.u_or``                       ``NOR2x1p5_ASAP7_75t_L``      ``gated_a`` on A,
                                                                        ``gated_b`` on B
``u_core_mux.u_scan_gate``                ``NAND2x2_ASAP7_75t_SL``      ``scan_clk`` and
                                                                        ``scan_mode``
``u_core_mux.u_out``                      ``NAND2x1p5_ASAP7_75t_SL``    ``scan_n`` on A, PLL
                                                                        NOR on B, root net
``u_core_mux.u_select_inv``               ``INVx1_ASAP7_75t_SL``        Unchanged
========================================  ============================  =======================

The NOR and the NAND at the root form two inverting stages whose rise and fall delays,
together with the clock gate's, cancel from the PLL pin to the root. In a scan mode each
PLL leg is cut at its clock gate's enable, after the enable flop, so that the gate closes
on its next low phase and exactly one leg can reach the root in every mode. A cut at the
select synchronizer's input would let a PLL leg run for up to four of its cycles after
``scan_mode`` rises. The scan clock passes the NAND gate ``u_scan_gate`` and the root
NAND, two fast stages in place of the AND-OR input of release 1.2, so that the scan tree
insertion moves little against the register tree.

The structure was chosen by ``make duty-study-routed``. It times each candidate in
OpenSTA under the conditions of the routed test: the specified driver on the PLL pin,
the routed parasitics of the PLL pin net, the gated clock net and the root net taken from
release 1.2's extraction, the root buffer as load, the max column at SS and the min column
at FF, and the clock gate's arcs resolved as the rate switch test resolves them. The
release 1.2 select comes out at 7.208 ps of loss at SS and 2.576 ps at FF, equal to the
test's figures. The sweep covered 110,970 combinations of gate size, stage kinds, sizes,
pins and flavours. The structure chosen and the best of the two other kinds with a scan leg
are listed below, in ps.

==========================================================  =====  =====  ============  =========
Gate, first stage (clock pin), root (clock pin)             SS     FF     Wire 0.05 to  Insertion
                                                                          0.3 fF        at SS
==========================================================  =====  =====  ============  =========
``ICGx1``, ``AO222x2`` (release 1.2)                        7.208  2.576  n/a           0
``ICGx4DC_SL``, ``NOR2x1p5_L`` (A), ``NAND2x1p5_SL`` (B)    0.011  0.041  0.144         +5.6
``ICGx5p33DC_SL``, ``NOR3x2_L`` (A), ``INVx4_R``            0.029  0.013  0.095         +8.9
``ICGx2p67DC_SL``, ``NOR2x1p5_L`` (B), ``AOI21x1_SL`` (A1)  0.098  0.096  0.257         +7.3
==========================================================  =====  =====  ============  =========

The NAND root was chosen over the NOR3 and inverter, although the latter is less
sensitive to the first stage's wire, because its scan path has two fast stages, and a scan
tree made later by its slower NOR3 input would move the mean arrival of ``scan_clk`` and
take the 5 ps of hold margin at the register port outputs in ``scan_shift`` at FF.

The loss holds only for the edge that the driver gives. The window below gives, for each
corner, how far the transitions at the clock gate's pin may move from the driver's
(42.3 ps rising and 36.5 ps falling at SS, 16.8 ps and 15.4 ps at FF) while the loss
stays under 0.235 ps, for both edges moving together and for each alone. The falling
edge sets the window, at about 0.16 ps of loss per ps. The clock must also have an exact
50% duty cycle at the driver's input, since a duty error at the pin passes to the root
one for one. These figures are from the study on release 1.2's parasitics. Those of the
routed ECO are given in its run record.

========  =========  ============  =============  ============  ======================
Corner    Loss (ps)  Both edges    Rising alone   Falling       Insertion change (ps)
                     (ps)          (ps)           alone (ps)
========  =========  ============  =============  ============  ======================
SS        0.011      −1.9 to +2.1  beyond ±4.0    −1.3 to +1.5  +5.6
FF        0.041      −2.4 to +3.4  −4.0 to +2.9   −1.3 to +1.9  −1.8
========  =========  ============  =============  ============  ======================

``scan_mode`` acts on the clock gates' enables and on the root without synchronization,
as it did on the AND-OR select of release 1.2. It is a static input and may change only
while ``core_rst_n`` and ``reg_rst_n`` are asserted and ``scan_clk`` is low. The register
tree's test mux is an AND-OR cell without a clock gate, so a change while ``reg_clk`` is
high cuts a phase of the register tree short. That phase then falls in the register
port's reset. The test enables (SE) of both PLL
gates stay on their tie-low cells.

The new cells are placed beside the root buffer, in the fill and decap of the rows around
the select. The resized gates are one to two sites wider and are moved to the nearest free
rows. No other cell moves, fill is taken out only within 3 um and one row of an edited
cell and put back afterwards, and only the nets whose pins changed are routed again (the
PLL pin nets, the gated clock nets, the enables, the scan clock and scan mode nets into
the select, the root net and the new nets), with every net whose wire on M1 or M2, or a
via landing there, crosses an edited cell. The resized gate has pins and obstructions on
M2, and a wire left across it is a short. Insertion changes by the same amount at every
sink of a mode, so skew stays as it was, and both functional modes move by about the same
amount, which leaves the mean difference of 1.9 ps nearly unchanged. The 15.9 ps of
insertion margin of release 1.2 covers the +5.6 ps at SS.

Resets
======

Each domain has its own active-low asynchronous reset input. A two-flop ``reset_sync`` on
the domain's clock synchronizes both assertion and release, so the logic and the outputs
of a domain enter and leave reset on one edge of their own clock and never change between
edges. The flops use the synchronized reset synchronously, because no ASAP7 scan flop has
an asynchronous reset. In ``scan_mode`` the synchronizers are bypassed and the reset ports
drive the domains directly. A reset must be held for at least 4 cycles of its domain's
clock, and that clock must run during the reset. A core reset must also last at least 4
cycles of ``reg_clk`` so that the host port sees it. The effect of each reset is listed
below.

==============  ===========================================================================
Reset           Effect
==============  ===========================================================================
``core_rst_n``  Clears the pipeline, slots, hold, windows and counts, time counter, miss
                counters, CONTROL, STAGE, handshake state, fill bank, history pointer and
                HIST_ROUND. The rule table and register file are cleared to zero,
                ``res_ready`` and ``evt_valid`` go low and ``evt_data`` goes to zero. SRAM
                contents are kept. The host port keeps ``host_ack`` low, and a pending
                request waits until the core is released.
``reg_rst_n``   Clears ``host_port``, with ``host_ack`` low and ``host_rdata`` zero. The core
                clears its side of the handshake and drops the acknowledge of a slot in
                flight, which is still carried out, and its logic otherwise runs on.
==============  ===========================================================================

An access that the core had completed before a core reset, but whose acknowledge had not
reached the host port, is carried out again after release. Every write is idempotent
except a TIME load, which then takes effect twice, and a DECODE or BRANCH commit, which
then takes zero from the cleared STAGE for table 1 or the upper half of the word.

Floorplan
=========

The outline is a rectangle 1.3 tall to 1 wide at the specification's 53% utilization
(cells, taps and macros over the core). It is derived from the routed layout of run 4
(``scripts/outline.tcl``), whose areas are listed below.

=================================  ==============
Item                               Area (um2)
=================================  ==============
Standard cells (53,354)            7,616.9
Taps (3,699)                       107.9
Macros (12)                        7,022.4
Total                              14,747.2
Core at 53%                        27,862.8
=================================  ==============

At 1.3 to 1 the core is 146.40 um wide by 190.32 um tall. With a 2 um margin on each
side the die is 150.40 um by 194.32 um, or 29,225.7 um2. This outline is fixed. Cells
that timing repair adds after run 4 raise the utilization above 53%, and the figure of
each run is given in its record.

Data flows west to east through five vertical strips. The macro columns take their
widths from the LEF sizes plus a 2 um keep-out on each pin side. The queue strip is sized
for 12 entries, where the window flops (7,488 scan flops of 0.36 um2) and their insert
selects take about 3,700 um2, or 49% of the strip, and the compare logic brings the local
density to about 55%. The west and center strips share the remaining 54 um. The strips
are listed from west to east.

========  =======  =============================================================================
Strip     Width    Contents
========  =======  =============================================================================
West      18 um    West pins at mid-height, intake logic, history SRAMs stacked flush with the
                   west core edge above the pins (8.36 um plus the 2 um keep-out)
Center    36 um    Rule table, lanes, register file, host access, ``host_port`` at the south
                   edge, clock mux cluster at the north edge by the clock pins
Column A  29.1 um  Decode SRAMs stacked at mid-height, back to back with the branch SRAMs of
                   channels 0, 2, 4 and 6 (8.36 + 16.72 um plus 2 um on each pin side)
Queue     41 um    Branch address bus, eight event queues and dispatch channels in four rows,
                   each row beside its two branch SRAMs
Column B  18.7 um  Branch SRAMs of channels 1, 3, 5 and 7 flush with the east core edge (16.72
                   um plus 2 um), rows aligned with column A
========  =======  =============================================================================

The four branch rows (4 x 42 um) are stacked flush with the north core edge with gaps of
1.44 um (30 M4 tracks) between them, 172.3 um in all, which leaves 18 um of rows at the
south, above the 14 um below which a sliver of rows would be left unusable. The gap keeps
the bit-0 read pin at each macro's foot clear of the macro below, which broke the M4
spacing rule where the stacks abutted in run 4. Each macro carries a hard keep-out of 2 um on its exposed
edges, and soft blockages cover the channels between macros.

The 520 east pins lie on M6 across column B, with channel 0 at the north end and each
channel's valid bit followed by its data bits 0 to 63. Over the 168 um of branch rows
this is one pin every 0.32 um, or one in five M6 tracks, and the M6 power straps are kept
off the pin tracks. The 66 west pins lie at mid-height, the register port on the south
edge below ``host_port``, and the clock, reset, rate select and scan pins on the north
edge.

Clock tree
==========

The core clock select sits at the north edge within 10 um of the clock pins, at the east
end of the center strip, so only short wires above it differ between the modes. The PLL
ports drive their clock gates directly. The tree is built for ``core_clk`` from the
select output with wires estimated on M5, so gated and free branches are balanced
together. Each SRAM clock pin is driven by its own copy of its stage's clock gate, placed
beside the pin, so that the SRAMs are sinks of the register tree like the flops. The port
registers are balanced to within 30 ps of the mean arrival. The select flops hang
on their own buffers at each clock pin, away from the path into the clock gates.

Every cell on the clock path (clock gates, select, test mux, tree buffers) is SLVT, with
one exception in release 1.3. These cells are few, so the SLVT share stays far below 35%.
The select ECO's NOR (``u_core_mux.u_or``) is ``NOR2x1p5_ASAP7_75t_L``, an LVT cell,
because the duty study found no SLVT first stage that cancels the rise and fall delays of
the SLVT clock gate and root NAND as closely. The balance therefore assumes that the LVT
and SLVT cells track each other within a corner, as the kit's corner libraries are
characterized. No check in the block measures a skew between the two flavours, and a
flavour shift of the NOR alone moves the duty cycle at the root.

The platform bars the fractional drive strengths (``*x1p*``, ``*xp*``) and the ICG cells
from the flow's own sizing and repair, to ease routing congestion. The clock gates,
``NOR2x1p5`` and ``NAND2x1p5`` are instantiated by name in the RTL or placed by the ECO,
so the bar does not reach them. They are few, their pins were routed without violations,
and DRC and LVS of sign-off pass on them.

The insertion is budgeted at SS with the late derate of 5%, from the clock pin to the
latest flop or SRAM clock pin, on extracted parasitics. The budget below splits the path
of the latest sink into its parts. Run 5 is measured on its routed database at
``u_intake.in_data[31]`` (393.0 ps), where the select was an OR of two inverting stages
followed by a two-level NAND mux and the tree builder had put two buffers between each PLL
port and its clock gate. Run 6 is measured on its detailed route at the latest sink, the
decode SRAM ``u_decode.u_table0`` (334.0 ps), with the PLL ports driving their gates, the
one-cell select and a root buffer beside it. The plan aims at 340 ps for the latest sink,
so that the sign-off corners keep margin.

===========================================  ===========  ===========  ===========
Part of the latest sink's clock path         Run 5        Planned      Run 6
===========================================  ===========  ===========  ===========
Pin and port buffers                         50 ps        12 ps        11 ps
PLL clock gate                               17 ps        17 ps        15 ps
Select (OR stage and test mux in run 5)      72 ps        30 ps        30 ps
Root buffer beside the select, with wire     17 ps        20 ps        21 ps
Trunk (first two levels)                     58 ps        60 ps        60 ps
Delay buffers that balance the branch        87 ps        75 ps        109 ps
Stage clock gate or SRAM gate copy           23 ps        23 ps        57 ps
Branch and leaf buffers with wires           67 ps        70 ps        31 ps
Total                                        393 ps       307 ps       334 ps
===========================================  ===========  ===========  ===========

In run 5 the root wire of 17 ps was driven by the mux itself. The latest sink of run 6 is
an SRAM, whose 25 fF clock pin takes 54 ps from its ``ICGx3`` gate copy, so its branch
carries more delay buffers and fewer leaf levels than a flop branch.

The gated branches are one clock gate and two buffer levels deeper than the free ones, and
the tree builder pads the shallower branches with delay buffers to balance them. The
deepest branch, the coprocessor's stage gate with 1,361 flops, carries no pad, so the
insertion follows from the levels ahead of it. The limits and their margins are listed
below.

=======================================  ===========  ======  ==========
Quantity                                 Planned      Limit   Margin
=======================================  ===========  ======  ==========
Insertion, pin to flop or SRAM           340 ps       350 ps  10 ps
Skew within ``core_clk``                 60 ps        80 ps   20 ps
Mean insertion difference between modes  under 10 ps  20 ps   over 10 ps
=======================================  ===========  ======  ==========

Power grid
==========

The grid uses M1 and M2 rails, M5, M6 and M7 straps, and M8 and M9 straps that carry
only power. The M5 straps cross the macros and connect to their M4 supply pins. M6 and M8
both run horizontally, so each M8 strap lies over an M6 strap at the same pitch and
offset. Signals route on M2 to M7.

M7 carries continuous vertical straps, a VDD and a VSS strap of 0.544 um every 10.8 um,
which join every M6 and M8 strap they cross. The plan had short M7 landing arrays at each
M6 and M8 pair instead, to leave M7 to signals. The straps are kept, because signals do not
need that layer. The figures that decide it are listed below.

===========================================  ============  ============
Figure                                       Run 5         Run 6
===========================================  ============  ============
M7 signal use at global route                2.00%         1.56%
Static IR drop, VDD (limit 3%)               1.40%
Static IR drop, VSS (limit 3%)               1.27%
===========================================  ============  ============

The straps take about a tenth of the M7 tracks, and global routing uses under 2% of the
rest, so landing arrays would free tracks that no net uses, at the cost of a longer path
from the M8 straps to the M6 straps.

The supplies are fed at bump sites over the block, one per rail every 50 um in each
direction, which gives 12 sites per rail over the core. Each site is taken as the M9 strap
points under a 16 um pad. The static IR analysis runs in ``func_hi`` with 3 mW per 256x64
macro and 2 mW per 256x32 macro, 32 mW in all, and the cell power from the activity of
the workload run. The drop must stay within 3% per rail.

Scan
====

Eight scan chains run on ``scan_clk`` in ``scan_shift``, from ``scan_in[k]`` to
``scan_out[k]``. Every functional flop is a scan flop except the twelve select flops on
``pll_a`` and ``pll_b``. Clock gates take ``scan_enable`` as their test enable. The
``reg_clk`` flops lead one chain, and a lockup latch (``DLLx1``, clocked by the
``reg_clk`` tree) sits where that chain passes into the ``core_clk`` tree. The latch holds
the last ``reg_clk`` bit for half a ``scan_clk`` period (5 ns). This covers any difference
between the two trees, since each is below 350 ps. Chains are stitched by placement and
never end on the first stage of a synchronizer. A chain inverts where the scan flop has
only a QN output. The RTL ties ``scan_out`` to 0, and the chains are stitched in the
layout.

Targets
=======

The targets and the place where each is measured are listed below. The ``signoff`` command
measures what its limits hold, the testbench prints the figures named in the table, and
the project's own scripts measure the rest.

=================================  ========================  ======================================
Target                             Measured by               Value
=================================  ========================  ======================================
``core_clk`` frequency             ``signoff``               850 MHz in ``func_hi``, 625 MHz in
                                                             ``func_lo``, at SS with 5% OCV, hold
                                                             also at FF
Clock uncertainty                  ``signoff``               35 ps setup, 10 ps hold
Insertion, pin to flop or SRAM     own script                350 ps or less in both functional
                                                             modes
Mean insertion, mode to mode       own script                20 ps or less difference
Skew within ``core_clk``           own script                80 ps or less in both modes
Loop latency, port to port         ``loop_latency_cycles``   10 cycles or less (design 9)
Sustained rate                     ``results_per_cycle``,    1 result and 8 events per cycle
                                   ``events_per_cycle``
SLVT share                         own script                35% of cells or less
Utilization                        own script                53%
Routing layers                     ``signoff``               M1 to M7 for signals, M8 and M9 for
                                                             power
Static IR drop                     ``signoff``               3% per rail or less
Rate switch                        ``test=rate``, own        No phase under 588 ps at the mux
                                   script on RTL, netlist    output, no result or event lost
                                   with SDF at SS and FF
=================================  ========================  ======================================
