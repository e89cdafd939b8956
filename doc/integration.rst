=====================================
dcs_top integration notes
=====================================

.. sectnum::

Clocks
======

The block makes its core clock from both PLL clocks and does not export it. The clock
pins are on the north edge and are listed below.

=============  ==========  ==================================================================
Pin            Frequency   Use
=============  ==========  ==================================================================
``pll_a_clk``  850 MHz     Core clock in ``func_hi`` (``rate_sel`` = 0)
``pll_b_clk``  625 MHz     Core clock in ``func_lo`` (``rate_sel`` = 1)
``reg_clk``    100 MHz     Register port, asynchronous to both PLLs
``scan_clk``   100 MHz     Both trees when ``scan_mode`` is 1
=============  ==========  ==================================================================

Both PLL clocks must run whenever the block is in use, because the glitch-free selection
hands over from one to the other, and the core clock starts within 6 cycles of the slower
one after both run. ``rate_sel`` is asynchronous and may change only while the block is
paused. The neighbours select their own PLL clock, so the host pauses all four schedulers
(CONTROL.PAUSE, then STATUS.PAUSED in each), changes ``rate_sel`` and the neighbours'
selects, waits at least 8 cycles of the slower clock, reloads TIME where the time base of
the discriminator requires it, and clears PAUSE, as in section 11 of the specification.
No port carries a transfer while paused, so the order in which the blocks switch does not
matter.

The neighbours are balanced to the core clock insertion delay below, measured at SS by
``make check-insertion`` on the routed layout of run 5. The figures include the 5% late
derate of the constraints.

========================================  ================  ================  ===========
Quantity                                  ``func_hi``       ``func_lo``       Limit
========================================  ================  ================  ===========
Mean insertion, pin to flop or SRAM       376.7 ps          372.2 ps
Insertion range                           354 to 393 ps     350 to 389 ps     350 ps max
Skew within ``core_clk``                  38.8 ps           38.8 ps           80 ps
Mean insertion difference between modes   4.5 ps                              20 ps
Shortest phase at the mux output          not measured      not measured      588 ps min
========================================  ================  ================  ===========

The insertion is over its limit and listed as open. The shortest phase has been measured
only on RTL without cell delays (588.235 ps).

Port timing
===========

The external delays allowed at each edge are listed below. They count from the mean clock
arrival, and the port registers are balanced to within 30 ps of that mean.

=====  ===========================================  =========================================
Edge   Ports                                        Budget for the neighbour
=====  ===========================================  =========================================
West   ``res_valid``, ``res_data[63:0]``            Input 530 ps (``func_hi``) or 720 ps
                                                    (``func_lo``) max, 30 ps min
West   ``res_ready``                                Output 470 ps or 640 ps
East   ``evt_valid[7:0]``, ``evt_data[511:0]``      Output 470 ps or 640 ps
South  ``host_*``                                   5.0 ns input and output on ``reg_clk``
North  ``scan_enable``, ``scan_in``, ``scan_out``   4.0 ns on ``scan_clk`` in ``scan_shift``
North  ``rate_sel``, ``core_rst_n``, ``scan_mode``  Asynchronous or static
South  ``reg_rst_n``                                Asynchronous
=====  ===========================================  =========================================

A result on the west pins gives its event on the east pins 9 cycles later when the event is
due at once. The east port has no ready, and each pulse generator channel must take one
event per cycle.

East pin order
==============

The 520 east pins are placed on M6 from north to south in the pulse generator's channel
order. Channel 0 is at the north end, and each channel is placed as its valid bit followed
by its data bits 0 to 63, as listed below.

=========  ============================================================
Channel c  Pins from north to south
=========  ============================================================
0          ``evt_valid[0]``, ``evt_data[0]`` to ``evt_data[63]``
1          ``evt_valid[1]``, ``evt_data[64]`` to ``evt_data[127]``
c          ``evt_valid[c]``, ``evt_data[64c]`` to ``evt_data[64c+63]``
7          ``evt_valid[7]``, ``evt_data[448]`` to ``evt_data[511]``
=========  ============================================================

Resets
======

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low and independent. The block
synchronizes both edges of each, so the rules below apply:

* The clock of a domain must run while its reset is asserted, because a domain enters
  reset only at an edge of its own clock.
* Each reset must be held for at least 4 cycles of its domain's clock, and ``core_rst_n``
  also for at least 4 cycles of ``reg_clk`` (40 ns) so that the register port sees it.
* The 4 cycles of the core clock count from the time both PLL clocks have run for 8
  cycles of the slower one, because the core clock starts only then.

A reset of one domain alone leaves the other running, as given in section 7 of the
interface document. A register access that the core had carried out just before a core
reset, but had not yet acknowledged, is carried out again after release. Every write
repeats without effect except a TIME load, which then sets the counter to the written
value after the release instead of leaving it at 0. Software that loads TIME near a core
reset must read TIME back after the reset, or load it again.

Scan
====

Eight chains run from ``scan_in[k]`` to ``scan_out[k]`` on ``scan_clk`` with ``scan_mode``
held at 1 and ``scan_enable`` high during shift. In ``scan_mode`` both resets drive their
domains directly, without the synchronizers. The four select flops on the PLL clocks are
not on the chains. One chain begins with the ``reg_clk`` flops and passes into the
``core_clk`` flops through a lockup latch. A chain inverts where the scan flop has only a
QN output, so the chain order and inversions are taken from the final netlist. The chain
lengths are to be measured after stitching.

Power
=====

The static IR analysis takes the supply at bump sites over the block, one per rail every
50 um in each direction, each modelled as the M9 strap points under a 16 um pad. It runs
in ``func_hi`` with 3 mW per 256x64 macro and 2 mW per 256x32 macro at 850 MHz (32 mW),
and the cell power from the activity of the testbench workload run. The limit of 3% per
rail is the block's share of the chip's budget, because the drops of the chip grid and of
the block grid add. M8 and M9 carry only power, and the bump sites must lie over the
block's M9 straps. The results are listed below.

===============================  ================
Quantity                         Value
===============================  ================
Cell power, ``func_hi``          to be measured
Worst static drop, VDD           to be measured
Worst static drop, VSS           to be measured
===============================  ================

Hand-off views
==============

The Makefile builds the views below from the routed database. The timing views rest on a
typical-only SRAM model with a 10% derate and are estimates.

===============  ============================================================================
View             Contents
===============  ============================================================================
GDS              Layout of the routed block
LEF              Abstract with pins, M1 to M7 obstructions and the M8 and M9 supply straps
Liberty          Timing model of the block for each mode at the SS and FF corners
Netlist          Verilog netlist of the routed block, scan chains stitched
SPEF             Extracted parasitics for each corner
SDC              Constraints for ``func_hi``, ``func_lo`` and ``scan_shift``
Pin order        East-edge pin order of section 3
===============  ============================================================================
