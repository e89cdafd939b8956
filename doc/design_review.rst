=====================================
dcs_top design review
=====================================

.. sectnum::

Review of the plan
==================

The implementation plan was read against the requirements before design work, and
concrete cases were worked through it. Each fault that a case could show is listed with
that case. The plan was fixed, and the tables below keep the result. A later change of the architecture is reviewed in the same way and
entered in section 3. Tests are runs of the top-level testbench (``test=<name>``), and
physical checks are records in ``runs/``.

The findings of the first review are listed below.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "R1", "A window full of far-future events holds the pipeline for about 190 cycles. On release the held words of other channels fail the slack check and are dropped.", "serious", "The slack check flags and never drops. A late word is written, issued with its late flag and counted.", "``test=window``"
   "R2", "A rewrite of the head arrives in the cycle the head issues. The rewrite passes its check on the new time, so the correction is lost or two pulses go out unflagged.", "serious", "A rewrite is on time only when its target is pending and not issuing in that cycle. Otherwise it is inserted late and counted.", "``test=rewrite``"
   "R3", "A rewrite in place moves entry 100 to 110 ahead of entry 105, which then issues 6 cycles late.", "serious", "The target is removed and the new word inserted in time order at one edge.", "``test=rewrite``"
   "R4", "A 32-bit host write to a 64-bit branch word or one half of a decode entry lets a result read a half-new entry.", "serious", "STAGE holds the other half, and the whole entry is committed in one slot.", "``test=tables``"
   "R5", "Latency counted from E0 hides two cycles. With two spare registers the loop would be 11 cycles port to port.", "serious", "Latency is 9 cycles port to port with one spare cycle.", "``test=workload``, figure ``loop_latency_cycles``"
   "R6", "The hold gated the windows, so the head was issued every cycle without leaving and the hold never released.", "serious", "The hold stops only IN to EV and WR. Windows, dispatch and the counter run on the free clock.", "``test=window``"
   "R7", "A reset of one domain left the toggle handshake out of phase, so the core ran an access the host never made.", "serious", "Four-phase level handshake. Each domain's reset clears both sides, and a new request waits for a low acknowledge.", "``test=reset_core``, ``test=reset_reg``"
   "R8", "A port completed a transfer at the edge after its reset asserted, and the result was lost in reset.", "serious", "Superseded by the synchronized reset of 2R5. A domain and its ports enter reset at one edge of their clock.", "``test=reset_core``, ``test=reset_reg``"
   "R9", "Near the counter wrap an event at 0x0000_0004 sorts ahead of one at 0xFFFF_FFF8, which issues 13 cycles late.", "serious", "Every time comparison uses the signed 32-bit difference. TIME can be loaded to start near the wrap.", "``test=wrap``"
   "R10", "The strips added up to 153 um, or 157.8 um with LEF sizes and keep-outs, against a 143 um core.", "serious", "Macro columns from LEF sizes (29.1 and 18.7 um), queue 41 um, west and center share 54 um.", "``make floorplan-report`` on run 5 (macro and strip coordinates, queue strip 41.0 um) in ``runs/``, and the placement picture"
   "R11", "With LVT clock cells the ICG, OR and test mux take 82 ps at SS, which gives 382 ps of insertion against 350.", "serious", "Every clock-path cell is SLVT. Budget 70 ps above the mux and 260 ps below.", "``make check-insertion`` on routed run 6: 285.6 to 334.3 ps in ``func_hi`` (run 5: 354 to 393 ps), after the one-cell select of I4"
   "R12", "A hand-built trunk left gated branches unbalanced, with 84 ps of skew against 80.", "serious", "The tree is built from the mux output with M5 wire estimates, gated and free branches together.", "``make check-insertion`` on routed run 6: 48.7 ps in both modes (run 5: 38.8 ps)"
   "R13", "At 12 entries the window flops and selects fill 67% of a 30 um queue strip.", "serious", "The queue strip is 41 um wide for 12 entries at about 55%.", "``make floorplan-report`` on run 5: 48.9% in the queue strip at 6 entries, and the placement picture"
   "M1", "A rewrite by tag is ambiguous when two pending entries share the tag.", "minor", "The earliest entry of the tag is taken.", "``test=rewrite``"
   "M2", "The half period of pll_a is 588.24 ps, which leaves 0.24 ps for duty loss in the mux cells.", "minor", "The loss is measured on the netlist with SDF at SS and FF, and a short phase is listed as a miss.", "``make check-rate-switch-gate``: run 7's netlist gave 581.1 ps at SS and 585.7 ps at FF (run 5: 576.5 and 583.2 ps). ``make duty-study`` puts 7.4 ps at SS in the clock gate and select and about 1 ps in matched inverting pairs, which were not built. Open in ``signoff/pending``"
   "M3", "M6 and M8 both run horizontally, so unrelated pitches leave M8 straps unconnected.", "minor", "Each M8 strap lies over an M6 strap, joined by M7 landing arrays with gaps for M7 signals.", "Grid check and IR drop of ``signoff``. M7 carries continuous straps in place of landing arrays, since global routing uses under 2% of M7 (specification, power grid)"

Second review of the plan
=========================

A second reading of the plan gave the five cases below, each of which held for the plan.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "2R1", "A window one short of full holds the pipeline, so a rewrite of its head waits until the head issues unchanged at its old time, and the rewrite then goes out late as a second pulse.", "serious", "The hold rule is exact. It holds only for a word that adds an entry to a window that will be full, so a rewrite of a pending entry never holds, and a program that needs at most N - 1 entries per window never holds.", "``test=window``"
   "2R2", "A late word sorted ahead of an on-time entry delays it by a cycle, and the delayed entry issues without a late flag or a miss.", "serious", "Dispatch sets the late flag and counts a miss when an entry issues after its time without the flag.", "``test=rewrite``"
   "2R3", "Neighbours switch their clocks on other edges than the block, so a rate switch under load repeats or loses a transfer.", "serious", "Switch sequence with PAUSE. Both ports are idle while paused, so no edge order matters.", "``test=rate``, ``make check-rate-switch``"
   "2R4", "After a host reset, a slot held in the pipeline returns and answers the next host request with the wrong data.", "serious", "A slot in flight at a host reset is cancelled and its response discarded. No new access starts until it has returned.", "``test=reset_reg``"
   "2R5", "A reset gate after the output register changes host_ack, res_ready or evt_valid between clock edges, inside the neighbour's setup window.", "serious", "Reset assertion is synchronized as well as release, so outputs change only at their own clock edges.", "``test=reset_core``, ``test=reset_reg``, clock-domain crossing check of ``signoff``"

Changes since the plan
======================

The changes of the architecture made since the plan and the case checked for each are
listed below.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "C1", "The skid buffer is removed. A result offered in the cycle in which the hold rises would reach a held IN stage and be lost.", "serious", "``res_ready`` is registered from the same next state as ``hold_q``, so it is low in every held cycle.", "``test=window`` and ``test=workload``, which compare ``res_ready`` with the model every cycle"
   "C2", "A hold interrupts an SRAM read. A macro clocked with its enable low during the hold makes its output unknown, and a re-issued slot write would repeat.", "serious", "The SRAMs of held stages sit behind the stage clock gates, so the read data stays at the macro output and nothing is re-issued.", "``test=window`` on RTL, and the gate-level runs of ``signoff``"
   "C3", "With synchronized assertion a reset needs a running clock, and a core reset of 4 core cycles is shorter than one reg_clk period, so the host port can miss it.", "minor", "Each reset must be held at least 4 cycles of its own clock while that clock runs, and the core reset also at least 4 cycles of reg_clk.", "``test=reset_core`` with the shortest resets"
   "C4", "The OR of the gated PLL clocks and the core test mux become one AO222 cell. A scan leg left open in a functional mode, or a PLL leg left open in scan mode, would pass a second clock into the core tree.", "serious", "Each PLL leg is gated by the inverted ``scan_mode`` and the scan leg by ``scan_mode``, so exactly one leg can pass. The PLL legs stay mutually exclusive through the cross-coupled synchronizers.", "``make check-rate-switch`` on RTL, ``test=rate`` with ``scan_mode`` raised while the PLLs run (kills the mutants that tie a leg open), equivalence and gate-level runs of ``signoff``"

Findings of the implementation
==============================

Faults found while implementing and closing the design are listed below with their fix.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "I1", "The block is paused with a window full and the pipeline held. Dispatch is stopped, so the hold never releases, a host slot access waits for ever, and the register port carries no further access, not even the write that clears PAUSE. Only a core reset ends it.", "serious", "None in the RTL, which is frozen. Software starts a slot access while paused only after STATUS reads HOLD at 0 (interface document, requests that meet).", "Found by reading the RTL against the specification. No test drives it"
   "I2", "In ``scan_shift`` the flow held ``scan_enable`` by case analysis, so the stage clock gates passed no clock in the flow's timer, and hold repair never saw the registers behind them. Sign-off timed them and failed the intake flops by 46 ps (run 5).", "serious", "The flow holds the scan flops' enables at 1 instead of the port, which leaves the clock gates free.", "Hold passes of run 6 in ``scan_shift`` at global route, and sign-off of run 6"
   "I3", "The ECO removed every fill and decap cell before its edits, and its detailed route stopped at a scan enable pin without an access point (DRT-1231) on a net that no edit had touched, twice in run 5.", "serious", "Fill is removed only near a new or resized cell and put back before routing. The route still stopped at an untouched pin in run 6, so the ECO's route pass removes every wire and routes the block again on its guides.", "ECO route of runs 6 and 7 (``runs/``)"
   "I4", "The core clock took 138 ps from the PLL pin to the root of the tree (two port buffers, ICG, OR stage and two-level test mux), and its insertion missed 350 ps by 43 ps (run 5).", "serious", "PLL ports drive their gates directly, one AO222 cell selects the clock, and a BUFx16f beside it drives the trunk.", "``make check-insertion`` on run 6"
   "I5", "The ECO's setup pass left 0.3 ps, and the route pass, which routes every net again, moved setup at SS by -3.5 ps and ``scan_shift`` hold at FF by -4.1 ps, so run 6 failed setup by 3.2 ps.", "serious", "The ECO repairs setup to 15 ps and hold to 10 ps before its route.", "Run 7: +19.6 ps setup at SS and +3.6 ps hold at FF after the route"
   "I6", "Hold buffers of the ECO's ``scan_shift`` pass at FF stacked at the host port flops, and 9 of 90 found no site in the fill taken out within 3 um (DPL-0036, run 7).", "moderate", "The fill taken out widens, doubling its reach, while legalizing fails.", "Run 7's ECO: all 90 placed within 12 um"
   "I7", "The ECO moved one far load of a scan enable net behind a buffer placed on that load, so the long wire stayed on the driver's side and ends at the larger buffer pin, at 331.7 ps at FF against 320 (run 7). Later passes see the changed net without wires, and nothing times slew after the route pass.", "moderate", "A slew pass times SS and FF together before the timing passes and moves the farther half of a net's loads behind a buffer a quarter of the way from the driver. A check pass after the route fails the stage on any pin over the limit.", "Run 8: the check failed run 7's database on its one pin, and passed run 8's ECO with no pin over 85%"
   "I8", "A DECODE or BRANCH commit that meets a core reset is carried out after release, pending or again, and takes table 1 or the upper half of the word from STAGE, which the reset cleared, so it writes zero there.", "moderate", "None in the RTL, which is frozen. The interface document tells software to write STAGE and the commit again after a core reset that met one.", "Found by reading the RTL against the interface document, and shown by a directed simulation outside the testbench. No bench test drives it"
   "I9", "The ECO's full route raised the slew of two scan enable nets that the slew pass had left under 85% by a third (254.7 to 333.1 ps and 243.3 to 326.2 ps at FF), since their slew follows the resistance of the routed wire (run 8's first ECO).", "moderate", "The slew pass splits from 70% of the limit, and after the route a reslew pass splits again from 85% and a patch pass routes only the changed nets.", "Run 8: 108 nets split, no pin over 85% after the route"
   "I10", "The ECO's setup pass sees the nets that the slew pass split without wires. With 37 data nets among the 108 split in run 8, setup in ``func_hi`` at SS fell from +16.5 ps before the route to -5.0 ps after it.", "serious", "A ``vt_swap`` stage after the ECO moves the cells of paths under 15 ps to SLVT, which keeps every wire.", "Run 8: +10.8 ps after 24 swaps"

Review of the select ECO
========================

The plan of the select ECO (specification, section 13.1) was read against the
requirements alone, and concrete cases were worked through it: a rate switch in each
direction under load, ``scan_mode`` raised and lowered while both PLLs run, a reset of
either domain during a switch, the PLL edge at both ends of its window, and hold at FF in
``scan_shift``. A rate switch under load, a reset during a switch and the insertion budget
held. The faults found, before and in that reading, are listed below.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "E1", "The first duty study used a 20 ps edge and 4.3 to 4.8 fF of load, while the routed test has about 11 ps at FF and 2.2 to 2.5 fF at the root. At 0.09 ps of loss per ps of edge, the chosen pair would lose about 0.8 ps at FF.", "serious", "``make duty-study-routed`` times every candidate with the specified driver on the PLL pin, the routed parasitics of release 1.2 and the root buffer as load, in the max column at SS and the min column at FF. It reproduces the routed test's 7.208 and 2.576 ps for the select as built. The edge window is stated.", "``make duty-study-routed``, ``make check-rate-switch-gate`` on the ECO's database"
   "E2", "The studied NOR2 and inverter have no scan leg. A NOR3, a NAND2 second stage or an AO22 after the pair each change the balance by up to 3 ps, and a cut in the synchronizer request lets two clocks reach the root for three cycles.", "serious", "The study's netlists carry the scan leg (NOR3 and inverter, NOR2 and NAND2, NOR2 and AOI21 or OAI21). The PLL legs are cut at the clock gates' enables, after the synchronizers.", "``make duty-study-routed``, ``make select-rtl-checks``, scan shift check on the ECO's database"
   "E3", "The constraints, the rate switch test and the insertion check find the root by the name ``u_core_mux.u_out``.", "serious", "The root NAND keeps the name ``u_clock_control.u_core_mux.u_out``.", "Sign-off of ``dcs_top_select``, ``make select-own-checks``"
   "E4", "The resized clock gates are wider than ``ICGx1``, and legalizing new cells moves neighbours or fill, which the placement keep of ``[frozen]`` fails.", "minor", "Every other cell is locked while the new cells are legalized. The gates, the select cells and the fill taken out are named in ``except`` with their reasons.", "``frozen`` check of ``dcs_top_select``"
   "E5", "``scan_mode`` acts on the clock gates' enables and on the root without synchronization. Lowered within a gate's setup window before a PLL edge, or raised while ``scan_clk`` is high, it can give a runt pulse at the root, and for the last PLL high phase after it rises both legs can reach the root.", "serious", "None in the logic. Release 1.2's AND-OR select has the same property. ``scan_mode`` is static, and it may change only while ``core_rst_n`` and ``reg_rst_n`` are asserted and ``scan_clk`` is low, which the interface document states (row H5). The flops use their resets synchronously, so a runt edge in reset leaves them in reset.", "Found by reading the plan. ``make check-scan-mode-gate`` on the ECO's routed netlist (row H4). The gate's setup window itself cannot be shown, because the simulation's latch has none"
   "E6", "The floor leaves 0.223 ps at SS. A duty error of 0.25 ps at ``pll_a_clk``, or a difference of 0.56% between the rise and fall derates on the 40 ps from the pin to the root, shortens a phase below 588 ps. The window was first computed against 0.24 ps.", "serious", "None in the block. The floor holds for the specified driver and a 50% clock at its input, as the specification measures it on the netlist with SDF. The integration notes give the edge window for each edge, corrected to 0.235 ps, and require an exact duty cycle at the pin.", "``make duty-study-routed``, window on the ECO's database (run record)"
   "E7", "Loss, window and insertion come from release 1.2's parasitics, while the ECO moves the gates and routes the gated clock nets, the root net and a new net between the stages again. With 0.144 ps of loss at a 0.3 fF first-stage wire, the window on one side shrinks to 0.8 ps.", "serious", "The ECO's database is extracted and measured again, with the window taken on its own parasitics, and the rate switch test runs on its netlist. The published figures come from that run.", "Run record of the ECO"
   "E8", "In ``scan_shift`` the PLL legs are blocked only behind the clock gates' latches, so the PLL clocks might reach every core sink in the timer.", "minor", "Holds: with ``scan_mode`` at 1 the timer sees the enable at 0 and the gated clock at 0, so only ``scan_clk`` reaches the root.", "Timing of ``scan_shift`` in the sign-off of ``dcs_top_select``"
   "E9", "A clock gate's test enable is ORed with its enable, so a gate whose SE follows ``scan_enable`` would pass its PLL clock during shift.", "minor", "SE of both PLL gates stays on its tie-low cell. The ECO changes only the gates' masters.", "Sign-off of ``dcs_top_select`` (equivalence and ``scan_shift`` timing)"
   "E10", "The scan path to the core tree changes from an AND-OR input to two NAND stages. A later core tree moves the mean arrival of ``scan_clk``, against which the register port outputs have 5.0 ps of hold at FF in ``scan_shift``.", "serious", "The scan gate is a fast NAND, so the scan path has two short stages. Its change and the hold slack are measured on the ECO's database.", "Sign-off of ``dcs_top_select`` in ``scan_shift`` at FF, run record"
   "E11", "The resized PLL A clock gate has pins and obstructions on M2 and is legalized under the M2 wire of ``net8695``, a net that the ECO did not touch. The router kept that wire, and LVS of the first routed ECO found the net shorted into the gate.", "serious", "The edit pass routes again every net whose wire on M1 or M2, or a via landing there, crosses an edited cell (nine nets besides the sixteen whose pins changed).", "LVS and routing of ``dcs_top_select``, run record"

Review of the release 1.3 hand-off
==================================

Release 1.3 was read as a block owner hands it over: the command that rebuilds it, the
documents that describe it and the rules that its users must keep. The cases found are
listed below.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "H1", "The verdict of release 1.3 rested on an ECO stage run again from its edit pass in a reused build folder, and on sign-off at three commits, while ``make signoff`` built and judged release 1.2 alone.", "serious", "``make signoff`` builds release 1.2's stages, the ECO from its own build folder and the sign-off and own checks of the ECO's database, and its last lines give the final design's verdict. ``make handoff`` writes release 1.3's views.", "Run 12, from an empty build folder at one commit"
   "H2", "The README opened with release 1.2's figures and picture.", "moderate", "The README opens with release 1.3's figures from run 11 and a picture of its database.", "README"
   "H3", "The specification said that every cell on the clock path is SLVT, while the select's NOR is LVT. Its balance against the SLVT gate and NAND assumes that the flavours track within a corner, which nothing in the block checks. ``NOR2x1p5`` and ``NAND2x1p5`` are on the platform's don't-use list.", "moderate", "The specification states the exception and the assumption. The README lists both among the open items.", "Specification, section 16"
   "H4", "No test drove a change of ``scan_mode`` (row E5).", "moderate", "A bench on the routed netlist with SDF changes ``scan_mode`` in four rounds, in both phases of each PLL and a few ps before its edge, and measures every phase at the core root. A bad case lowers ``scan_mode`` with ``scan_clk`` high 150 ps before a PLL edge and must fail on the runt.", "``make check-scan-mode-gate``, ``make check-scan-mode-gate-bad``, run 12"
   "H5", "The register tree's test mux is an AND-OR cell without a clock gate. A change of ``scan_mode`` while ``reg_clk`` runs cuts a phase at the register tree root short (536.3 ps at SS on release 1.3's netlist), and the rule named only ``core_rst_n``.", "serious", "The rule now requires ``reg_rst_n`` asserted as well, so the short phase falls in the register port's reset. The bench fails on a short phase out of that reset, and a second bad case leaves ``reg_rst_n`` high.", "``make check-scan-mode-gate``, bad case ``reg_out_of_reset``, run 12"
   "H6", "On release 1.2's netlist the same legal changes give runts at the core root: a high phase of 234.5 ps at SS when ``scan_mode`` rises 200 ps after a PLL A edge, since the AND-OR select cuts the PLL leg without a clock gate, and phases of 482.3 to 785.3 ps on the exits to ``pll_b``.", "moderate", "None for release 1.2, which release 1.3 replaces. The runts fall in the core reset that the rule requires. Release 1.3 cuts the PLL legs at the gates' enables and gives no runt.", "The bench run by hand on release 1.2's netlist from run 11 (run record)"

Review of release 1.3's function
================================

Four defects of release 1.3 lose or double events, lose a host write, or cut the core
clock period, each on input that the documents allow. Each is mended in the RTL of
release 1.4 and has a test that fails on release 1.3's RTL. They are listed below.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "F1", "A window whose entries lie more than 2^31 apart need not be in order, and the insert placed the new word at two slots: words A, B and a late C left the window as C, B, C, so C issued twice and A never.", "serious", "The flags of the remaining entries are made a prefix, so the new entry goes before the first remaining entry that it precedes, or last. Section 6.2 of the specification states that place.", "``test=wrap`` (window order over 2^31, and the same with a rewrite)"
   "F2", "The port took a request only once the synchronized acknowledge of the previous access had fallen, several ``reg_clk`` edges after ``host_ack``. A back-to-back write withdrawn after the edge at which the interface says that it is taken was never carried out or acknowledged.", "serious", "The payload is taken at the first edge with ``host_req`` high and ``host_ack`` low after the previous access, held pending, and sent once the synchronized acknowledge is low.", "``test=regs`` (request withdrawn)"
   "F3", "Each PLL side's request saw only the other side's enable, so ``rate_sel`` changed back within the synchronizer latency opened both clock gates, with a 4.4 ps phase at the core root.", "serious", "The two sides pass a token by toggle flops through two-flop synchronizers, and a gate opens only while its side holds the token, which it gives up with its enable low. The crossing entries say so. The switch now takes up to 13.9 ns, and the rate switch sequence waits 10 cycles of the slower PLL.", "Undo sweep of ``make check-rate-switch`` (2,048 cases, zero delay)"
   "F4", "On time was ``sd(T, C) >= 1`` and issue ``sd(C, T) >= 0``, which are not complements at a difference of exactly 2^31, so such a word was counted as a miss and then issued on time with the late flag.", "minor", "A word is on time exactly when ``sd(C, T) < 0``, for an insert and a rewrite.", "``test=wrap`` (word 2^31 ahead, insert and rewrite)"

Mutant survivors
================

The mutants check of ``signoff`` draws 30 mutants over the whole design and 20 over the
control logic. The draw follows the RTL's text, so the two configurations draw
differently: on release 1.4's RTL (``signoff/dcs_top.toml``, the CI run) the bench leaves
two survivors in the first set and one in the second (28 of 30 and 19 of 20), and on the
patched RTL of the final design (``signoff/dcs_top_select.toml``, run 13) three and one
(27 of 30 and 19 of 20). The survivors are the four mutants below, numbered as in the
second draw.

Mutant 6 holds bit 2 of ``u_decode.lk_slot.kind`` at 0. Only a history slot has that bit
set, and past the coprocessor, which reads the history banks, the slot kind is compared
only with the decode kind (2) and the branch kind (3). A history slot (4) and the slot
that the mutant makes of it (0) match neither, and the host port never issues the kinds 5
to 7, so no input can show the mutant.

Mutants 22 and 104 lie in the reset of entry 6 of ``u_coprocessor.op_write`` (mutant 22
sends that reset write to entry 2, mutant 104 drops it). The entry then keeps
its write select through a core reset. No port can show this, because the select acts
only through the register file write at the first stage edge after release, and that
write carries zero. ``wdata_q`` is cleared by the same reset on the free core clock, the
register file and the rule table are cleared, and ``op_rule`` selects NOP in every lane,
so ``reg_file[6]`` takes 0, its own reset value. At the same edge the select is loaded
again from ``write_next``. This needs the internal reset to span three core edges, which
the specified minimum of four core clock cycles on ``core_rst_n`` guarantees. A reset
shorter than the specification allows could show the fault.

Mutant 8 holds ``u_host_port.core_ready_q`` at 1, so that ``host_ack`` waits only for the
synchronized core reset ``core_ready`` and not for its copy one ``reg_clk`` edge later. The
two differ only when the acknowledge of an access that waited through a core reset
reaches the port at the edge at which ``core_ready`` rises, and ``host_ack`` then rises one
edge earlier. No rule of the interface fixes that edge, so no test of the specification
can tell the two apart, and the mutant is left as a survivor.
