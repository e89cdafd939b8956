=====================================
dcs_top integration notes
=====================================

.. sectnum::

Outline and pins
================

``dcs_top`` is placed as one hard block. Its die is 150.40 um wide and 194.32 um tall
(29,225.7 um2). The outline is fixed at the specification's 53% utilization and 1.3 to 1
aspect ratio, with the core about 2 um inside each die edge. Signals are routed on M2 to
M7 and the supply on M8 and M9 over the whole block, so no chip wiring may cross it.

Data flows from the readout discriminator on the west edge to the pulse generator on the
east edge. The pins are grouped by edge as listed below. The windows are those that
``flow/floorplan.tcl`` sets on the fixed outline, measured from the lower left corner of
the die.

=====  =====  =========================================================  ====================
Edge   Layer  Ports                                                      Window (um)
=====  =====  =========================================================  ====================
West   M4     ``res_valid``, ``res_data[63:0]``, ``res_ready`` (66)      y = 79.8 to 103.8
East   M6     ``evt_valid[7:0]``, ``evt_data[511:0]`` (520)              y = 19.9 to 192.2
South  M5     ``host_req``, ``host_we``, ``host_addr[31:0]``,            x = 20.1 to 59.6
              ``host_wdata[31:0]``, ``host_ack``, ``host_rdata[31:0]``,
              ``reg_rst_n`` (100)
North  M5     ``pll_a_clk``, ``pll_b_clk``, ``reg_clk``, ``scan_clk``,   x = 35.6 to 59.6
              ``rate_sel``, ``core_rst_n``, ``scan_mode``,
              ``scan_enable``, ``scan_in[7:0]``, ``scan_out[7:0]`` (24)
=====  =====  =========================================================  ====================

The west pins lie at mid-height below the history SRAMs, the east pins across the branch
SRAM column on the east edge (section 4), the south pins under the register port logic of
the center strip, and the north pins over the clock cluster at the east end of the center
strip. The ports and registers are specified in the interface document (interface.rst).

Clocks
======

The block makes its core clock from both PLL clocks and does not export it. Each PLL pin
drives its own clock gate (``u_gate_a``, ``u_gate_b``, ``ICGx4DC``) directly, and six
select flops on the same PLL clock, hung on a buffer of their own, drive the gate's
enable. The two sides pass a token through two-flop synchronizers, and a gate opens only
while its side holds the token, so the two gates are never open together, whatever
``rate_sel`` does. The gated clocks meet in a NOR (``u_core_mux.u_or``), and a NAND
(``u_clock_control.u_core_mux.u_out``) passes it while ``scan_mode`` is 0 and ``scan_clk``
while it is 1. The NAND's output is the root of the core tree and the source of the
generated clock ``core_clk`` in the constraints. ``reg_clk`` passes one ``AO22x2`` cell (``u_clock_control.u_reg_mux.u_out``), which
selects ``scan_clk`` in ``scan_mode``. All of these cells sit in an 8 um square at the
north edge (x = 51.6 to 59.6 um), at the east end of the center strip under the clock
pins. The clock pins are listed below.

=============  =========  ==========  ===========================================================
Pin            Frequency  Period      Use
=============  =========  ==========  ===========================================================
``pll_a_clk``  850 MHz    1176.47 ps  Core clock in ``func_hi`` (``rate_sel`` = 0)
``pll_b_clk``  625 MHz    1600 ps     Core clock in ``func_lo`` (``rate_sel`` = 1)
``reg_clk``    100 MHz    10 ns       Register port, asynchronous to both PLLs
``scan_clk``   100 MHz    10 ns       Both trees when ``scan_mode`` is 1
=============  =========  ==========  ===========================================================

The NOR and the NAND are balanced against the clock gate (specification, section 13.1).
Their rise and fall delays cancel only for the edge that the
specification's driver, ``BUFx4_ASAP7_75t_R``, gives on the routed pin net, so the chip's
clock distribution must deliver each PLL clock to ``pll_a_clk`` and ``pll_b_clk`` as that
driver would, with the requirements below. The windows are figures of the routed ECO
database (``runs/010_select_eco.rst``).

=====================================  ====================================================
Requirement at ``pll_a_clk``           Value
=====================================  ====================================================
Duty cycle at the driver's input       50%, within 0.06 ps of a half period (the FF spare)
Rising edge at the clock gate's pin    4.0 ps faster to 1.0 ps slower than the driver's
Falling edge at the clock gate's pin   0.5 ps faster to 2.1 ps slower than the driver's
Both edges moved together              0.9 ps faster to 3.0 ps slower than the driver's
=====================================  ====================================================

``pll_b_clk`` has a half period of 800 ps and a phase floor of 588 ps, so its edge is
not critical.

The driver's transitions at the clock gate's pin on the routed pin net are 42.9 ps rising
and 37.0 ps falling at SS, and 17.1 ps and 15.7 ps at FF. The windows are the narrower of
the two corners, from ``make select-duty`` on release 1.3's extraction (the study stops at
4 ps), and hold the loss from the pin to the core clock root under the 0.235 ps that the
588 ps phase floor leaves. The rate switch test on release 1.3's netlist gave a shortest
phase of 588.135 ps at SS and 588.061 ps at FF.

After the ECO the core clock reaches its flops and SRAMs 290.8 to 340.5 ps (mean 312.5 ps)
after ``pll_a_clk`` in ``func_hi`` and 289.2 to 338.9 ps (mean 311.0 ps) after
``pll_b_clk`` in ``func_lo`` at SS, 6.4 and 6.7 ps later than in release 1.2
(``make select-own-checks``, run 10). Neighbours balance to these figures.

The two PLL clocks are asynchronous to each other, and both must run whenever the block
is in use. The select flops have no reset, and the core clock is valid once both PLL
clocks have run for 10 cycles of the slower one.

The port budgets of section 3 count from the mean clock arrival at the block's registers,
so each neighbour balances the clock of its own port registers to that arrival. It is
measured from the clock pin (for the core clock, the pin of the mode's PLL), midway
between early and late arrival, over every flop of the tree with the SRAMs left out. The
figures of the handed-off run are given in section 10.

Port budgets
============

The external delays that the constraints give each port are listed below. An input delay
is the time after the clock edge at which the neighbour's data reaches the pin, at the
latest (max) and the earliest (min). An output delay is the time the neighbour may take
from the pin to its own register with setup (max), and its hold requirement at the pin
(min). The PLL figures are those of ``func_hi`` and ``func_lo``, in that order.

==============  ===============================================  ============  =================================
Modes           Ports                                            Clock         Delay, max / min
==============  ===============================================  ============  =================================
functional      ``res_valid``, ``res_data[63:0]``                ``core_clk``  Input, 530 or 720 ps / 30 ps
functional      ``res_ready``, ``evt_valid[7:0]``,               ``core_clk``  Output, 470 or 640 ps / 0
                ``evt_data[511:0]``
functional      ``scan_in[7:0]``                                 ``core_clk``  Input, 470.6 or 640.0 ps / 0
functional      ``scan_out[7:0]``                                ``core_clk``  Output, 470.6 or 640.0 ps / 0
functional      ``host_req``, ``host_we``, ``host_addr[31:0]``,  ``reg_clk``   Input, 5.0 ns / 0
                ``host_wdata[31:0]``
functional      ``host_ack``, ``host_rdata[31:0]``               ``reg_clk``   Output, 5.0 ns / 0
functional      ``core_rst_n``, ``reg_rst_n``                    none          Asynchronous, at most one core
                                                                               period to the reset synchronizers
all             ``rate_sel``                                     none          Asynchronous, at most 1176.47 ps
                                                                               to the select synchronizers
all             ``scan_mode``, ``scan_enable``                   none          Static, 0 in the functional modes
                                                                               and 1 in ``scan_shift``
``scan_shift``  ``scan_in``, ``core_rst_n``, ``reg_rst_n``,      ``scan_clk``  Input, 4.0 ns / 0
                ``res_valid``, ``res_data``, ``host_req``,
                ``host_we``, ``host_addr``, ``host_wdata``
``scan_shift``  ``scan_out``, ``res_ready``, ``evt_valid``,      ``scan_clk``  Output, 4.0 ns / 0
                ``evt_data``, ``host_ack``, ``host_rdata``
==============  ===============================================  ============  =================================

The functional budgets are 45% of the period for the west inputs and 40% for the outputs
and the scan ports. Each delay is set against a reference register nearest the mean
arrival (``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``, which the constraints source),
and every port register lies within 30 ps of that mean. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 5 fF. The east port has no ready, so each
pulse generator channel must take one event in every cycle. In the functional modes
``scan_out[k]`` is driven by the last flop of chain k and toggles with it, so it must be
left open or ignored outside test.

East pin order
==============

The 520 east pins are placed on M6 at the east die edge, across the branch SRAM column,
one channel after another from the north end. Each channel takes its valid bit followed
by its data bits 0 to 63, in the pulse generator's channel order, as listed below.

=========  ============================================================
Channel c  Pins from north to south
=========  ============================================================
0          ``evt_valid[0]``, ``evt_data[0]`` to ``evt_data[63]``
1          ``evt_valid[1]``, ``evt_data[64]`` to ``evt_data[127]``
c          ``evt_valid[c]``, ``evt_data[64c]`` to ``evt_data[64c+63]``
7          ``evt_valid[7]``, ``evt_data[448]`` to ``evt_data[511]``
=========  ============================================================

The pins are spread evenly over the M6 tracks that no M6 power strap covers, about one
pin every 0.32 um. Each pin is 0.2 um long and 0.032 um wide. Bits 63 to 61 of every
channel are constant 0.

``doc/east_pin_order.txt`` lists every east pin from north to south with its layer and y
position. It is written by ``make pin-order`` (``scripts/pin_order.tcl``) from the
database named by ``PIN_DB`` and must be written again from the database that is handed
off. The committed file was written from run 7's final database and equals run 6's.

Rate switch
===========

The neighbours select their own PLL clock, so the core clock source is changed only
while every port is idle. The host runs the sequence below, and the neighbours' clock
selects change in step 2.

1. Set CONTROL.PAUSE and wait until STATUS.PAUSED reads 1. From then ``res_ready`` and
   every ``evt_valid`` bit stay low, and the time counter stands.
2. Change ``rate_sel`` and the neighbours' clock selects, in any order.
3. Wait at least 10 cycles of the slower PLL clock (16 ns).
4. Load TIME if the time base of the neighbours requires it.
5. Clear CONTROL.PAUSE.

Both PLL clocks must run from step 2 to the end of step 3. The old source gives its last
edge within 4 of its cycles, and the new source its first within 5 of its own cycles after
the token has passed, so the switch ends within 13.9 ns and the core clock stops for at
most 6 cycles of the slower clock. It restarts without a phase under 588 ps at the core
clock root, also when ``rate_sel`` changes back during the switch (section 10).
No port carries a transfer while the block is paused, so the order in which the blocks
switch does not matter. A register access waits while the core clock stops and is not
lost. When TIME is loaded, entries whose time falls within the pause issue after it with
the late flag and are counted as misses.

The sequence uses direct registers only. A slot access made while the block is paused
follows the rule of section 8 of the interface document.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low and independent. Each
passes a two-flop synchronizer on its own domain's clock in assertion and in release, so
a domain and its outputs enter and leave reset at the third edge of that clock. The rules
for each domain are listed below.

==============  ==================  ==============================  ===============================
Reset           Domain clock        Minimum assertion               Seen at the ports
==============  ==================  ==============================  ===============================
``core_rst_n``  Core clock (both    4 core clock cycles, and 4      ``res_ready`` and ``evt_valid``
                PLL clocks          ``reg_clk`` cycles (40 ns) so   low, ``evt_data`` zero,
                running)            that the register port sees it  ``host_ack`` held low
``reg_rst_n``   ``reg_clk``         4 ``reg_clk`` cycles (40 ns)    ``host_ack`` low,
                                                                    ``host_rdata`` zero
==============  ==================  ==============================  ===============================

The clock of a domain must run while its reset is asserted, because the domain enters
reset only at an edge of its own clock. At power-up both resets are held until the clocks
run, and the 4 cycles of the core clock count from the time both PLL clocks have run for
10 cycles of the slower one. The resets may be released in either order. A reset of one
domain alone leaves the other running, as given in section 7 of the interface document.

A register access that the core had carried out before a core reset, but that had not
yet been acknowledged, is carried out again after release. Every write repeats without
effect except a TIME load, which then sets the counter to the written value after the
release instead of leaving it at 0. Software that loads TIME near a core reset must read
TIME back after the reset, or load it again.

In ``scan_mode`` both synchronizers are bypassed and the reset ports drive their domains
directly. The resets act through the data path of the flops, so they do not disturb the
shift.

Scan
====

Every functional flop is a scan flop (``SDFH``) except the twelve select flops on
``pll_a_clk`` and ``pll_b_clk``. The flops are stitched by placement into eight chains,
each from ``scan_in[k]`` through a buffer at the pin to ``scan_out[k]``. Chain 0 begins
with the ``reg_clk`` flops, and a lockup latch (``u_scan_lockup``, ``DLLx1`` on the ``reg_clk``
tree, transparent while the clock is low) sits where the chain passes into the
``core_clk`` flops. It holds the last ``reg_clk`` bit for half a ``scan_clk`` period
(5 ns), which covers any difference between the two trees. Each flop passes its QN output
to the next scan input, so a chain of L flops inverts L times, and a chain of odd length
returns the complement of what was shifted in. The chain lengths of run 13 are given in
section 10. The order of every chain, ``scan_in`` first, is in
``build/flow/reports/scan_chains.txt``, which is written with the database that is handed
off.

The scan ports are used in the modes listed below. The clock gates of the pipeline
stages take ``scan_enable`` as their test enable. The PLL clocks are blocked at the core
clock select in ``scan_mode``, so they may run or stop during test, and ``rate_sel`` has
no effect there.

==============  =============  ===============  ====================  =======================
Mode            ``scan_mode``  ``scan_enable``  Clock of both trees   Constraints
==============  =============  ===============  ====================  =======================
Functional      0              0                PLL and ``reg_clk``   ``func_hi``,
                                                                      ``func_lo``
Shift           1              1                ``scan_clk``          ``scan_shift``
Capture         1              0                ``scan_clk``          None
==============  =============  ===============  ====================  =======================

With ``scan_enable`` at 0 both domains work as in the functional modes on ``scan_clk``, and
each reset acts at the first ``scan_clk`` edge after it changes.

``scan_mode`` must change only while ``core_rst_n`` and ``reg_rst_n`` are asserted and
``scan_clk`` is low. The core clock select then gives no phase at the core root shorter
than the clocks on either side of the change. The register tree's test mux has no clock
gate, so a change while ``reg_clk`` is high gives a short phase at the register tree, which
the register port's reset absorbs. A change with ``scan_clk`` high gives a runt at the core
root. ``make check-scan-mode-gate`` simulates both on the routed netlist with SDF.

Power
=====

The block has one supply domain with the rails VDD and VSS, analysed at 0.7 V. Standard
cells take the supply from M1 and M2 rails, and the SRAMs from their M4 pins through the
M5 straps that cross them. The block's supply pins are its M9 straps, which run
vertically, 1.6 um wide, with VDD and VSS alternating every 5.4 um. Below them the M8
straps run horizontally, 1.6 um wide, with VDD and VSS alternating every 2.7 um. M8 and
M9 carry only power.

The IR analysis feeds each rail from bumps in a square lattice of 50 um pitch, 3 columns
by 4 rows over the core, with the VSS lattice shifted by 25 um in x and in y and the
whole pattern centred on the core (``scripts/bump_sources.tcl``). Each bump is taken as
the crossings of M9 and M8 straps of its rail under a 16 um pad. The chip's bump map must
provide this pattern over the block, because the drop figures hold only for it.

The specification allows the block's own grid 3% of the supply per rail (21 mV), because
the drops of the chip grid and of the block grid add. The analysis is static, in
``func_hi``, with the cell power from the activity of the testbench workload and the
SRAM power from their Liberty models and the configured power of 3 mW per 256x64 and
2 mW per 256x32 macro. The figures of run 13 are given in section 10.

Hand-off views
==============

``make handoff`` writes the views below into ``build/handoff/`` from the final database
and GDS, and checks each as it is written.

==================  ==============================================  ==================================
View                File                                            Notes
==================  ==============================================  ==================================
Layout              ``dcs_top.gds``                                 The SRAMs are empty cells, and
                                                                    their layout is merged at chip
                                                                    level
Database            ``dcs_top.odb``
Abstract            ``dcs_top.lef``                                 ``write_abstract_lef``
Netlists            ``dcs_top.v``, ``dcs_top_sim.v``                Scan chains stitched. The second
                                                                    leaves out fill, decap and taps
Parasitics          ``dcs_top_ss.spef``, ``_tt``, ``_ff``           One set of RC rules for every
                                                                    corner
Timing models       ``dcs_top_MODE_CORNER.lib``                     ``func_hi`` and ``func_lo`` at SS,
                                                                    TT and FF, one corner a session,
                                                                    without port driving cells
Constraints         ``dcs_top_MODE.sdc``                            Port delays as numbers against the
                                                                    mean arrival at SS
Clock reports       ``reports/insertion_MODE.rpt``,                 Section 2
                    ``reports/skew_MODE.rpt``
East pin order      ``east_pin_order.txt``                          Section 4
==================  ==============================================  ==================================

The scan chain order is in ``build/flow/reports/scan_chains.txt``.

Status of run 13
================

Run 13 built release 1.4 at commit f235caf: the base design from synthesis in an empty
build folder, and the select ECO of the specification's section 13.1 with its hold pass.
The figures that chip integration uses are listed below. The mean arrivals are those of
the port budgets (section 3), midway between early and late arrival over the flops of the
tree with the SRAMs left out, from the sign-off run's clocks check.

=========================================  ================================================  ============================
Quantity                                   Run 13                                            Measured by
=========================================  ================================================  ============================
Mean ``core_clk`` arrival, ``func_hi``     285.2 ps at SS, 222.2 at TT, 189.6 at FF          ``signoff`` clocks
Mean ``core_clk`` arrival, ``func_lo``     284.6 ps at SS, 221.6 at TT, 189.0 at FF          ``signoff`` clocks
Mean ``reg_clk`` arrival                   143.8 ps at SS, 112.0 at TT, 95.9 at FF           ``signoff`` clocks
Mean ``scan_clk`` arrival, ``scan_shift``  277.0 ps at SS, 217.7 at TT, 186.6 at FF          ``signoff`` clocks
Insertion to flop or SRAM, late at SS      291.2 to 337.6 ps (mean 311.6) in ``func_hi``,    ``make check-insertion``
                                           290.8 to 337.2 ps (mean 311.2) in ``func_lo``
Skew within ``core_clk``                   46.4 ps in both modes                             ``make check-insertion``
Mean insertion difference of modes         0.4 ps                                            ``make check-insertion``
Worst setup slack                          +5.5 ps (``func_hi``, SS)                         ``signoff``
Worst hold slack                           +9.1 ps in the functional modes (FF), +3.3 ps     ``signoff``
                                           in ``scan_shift`` (FF)
Rate switch, shortest phase at the root    588.037 ps at SS, 588.111 ps at FF on the         ``make check-rate-switch-gate``
                                           routed netlist with SDF
Core rows                                  146.34 x 190.08 um from (2.052, 2.160) um         Routed database
Scan chains                                889 flops in chains 0 to 6, 887 in chain 7,       ``scan_stitch``,
                                           107 ``reg_clk`` flops ahead of the lockup         ``make check-scan-shift``
                                           latch, every chain shifts a pattern through
Power, workload in ``func_hi`` at TT       75.2 mW, 61.0 mW of it in the SRAMs               ``signoff`` power
Static IR drop                             1.39% (9.7 mV)                                    ``signoff`` ir
=========================================  ================================================  ============================

The recorded sign-off of run 13 ended in SIGNOFF PASS, and ``--release`` passed with every
group. Every own check passed but one item of the floorplan check, the utilization of the
placed base design (51.2% against 53% within 1.5 points, while the routed layout is at
53.09%), so the block is not signed off as a whole while that item stands. The limits of
the checks are listed below with what they mean for integration.

=========================  ===============================================  ==================================
Item                       Run 13                                           For integration
=========================  ===============================================  ==================================
Rate switch phase          588.037 ps at SS against 588 ps, for the         The PLL edge window and duty
                           specified PLL driver                             cycle of section 2 hold
Capture mode               Not constrained                                  Capture at 100 MHz is untimed
Checks of limited scope    LVS traced metal to cell pins without device     Chip-level DRC and LVS must
                           extraction. Equivalence compared only with       cover the block
                           ``scan_mode`` and ``scan_enable`` at 0
SRAM models                Typical only, with a 10% derate                  Timing and power of the SRAM
                                                                            paths are estimates
=========================  ===============================================  ==================================
