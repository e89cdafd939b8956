==============================================
Run 5: fixed outline, repaired trees and route
==============================================

Run 5 rebuilt ``dcs_top`` from synthesis with the RTL of commit de4de3d, the
outline derived from run 4 and the back end of commit 4e4a064, through make
on 8 threads. Its changes against run 4 are listed below.

1. RTL. The dispatch miss counter forms both sums ahead of the issue
   decision, and the overdue test compares equality beside the subtraction
   (worst setup path of runs 3 and 4). Synthesis gave 52,309 cells against
   54,118.
2. Floorplan. Core 146.34 x 190.08 um on the row grid (derived 146.40 x
   190.32 um), and gaps of 1.44 um between the stacked SRAMs.
3. Clock tree. Every SRAM clock pin has its own copy of its stage clock gate
   (``ICGx3``) beside the pin, clusters hold up to 30 sinks within 60 um,
   and the PLL select OR is upsized with the test muxes.
4. Repair. One corner and one mode a session: setup, SS hold and slew after
   the tree, then FF hold in ``func_hi`` and SS and FF hold in
   ``scan_shift``, then setup, SS hold and slew again on global-route
   parasitics.
5. Routing. M2 and M3 are offered less at global route (0.50 and 0.40 of
   their tracks held back, 0.15 above), and ``scan_clk`` gets a port buffer.

Results by stage
================

The figures of each stage are listed below (``func_hi``, SS, the stage's own
parasitics, ps).

=================  =========  ==========  =========  ======================================
Stage              Setup      SS hold     FF hold    Notes
=================  =========  ==========  =========  ======================================
Detailed place     -25.5      n/a         n/a        TNS -254, ideal clocks
Tree, before fix   -50.2      -26.5                  50 slew misses
Tree, repaired     +16.6      +10.0                  262 hold buffers at SS
Hold passes                               +6.0       1,619 buffers at FF, 528 in scan_shift
Global route       +7.8       +15.5                  no overflow, 551,831 um
Detailed route     +10.3      +2.2                   extracted, 0 router violations
=================  =========  ==========  =========  ======================================

The core tree after repair measured 373 to 419 ps of insertion with 46.5 ps of
skew, and the port registers lay within 17.4 ps of the mean arrival (flow
report, placement parasitics). The SRAM clock pins now arrive inside the
spread of the flops.

Global routing used 40.4% of M2 and 46.3% of M3 (35.7% and 44.9% of a larger
offer in run 4) and 18.7% and 18.9% of M4 and M5. Detailed routing took 1 h 33
min against 2 h 05 min, with 17,549 violations after the first pass against
19,947, and ended with none. The gaps between the SRAMs removed the M4 spacing
violations of run 4.

Electrical repair
=================

The routed database still had 52 slew misses at SS. Most of them lie on the
constant event bits, which synthesis drives from one tie cell through 26
buffers along the east edge (up to 589 ps of slew), and the rest on nets held
constant by case analysis of ``scan_mode`` and ``scan_enable``, which repair
leaves alone. The ECO stage now gives each tie load a tie cell of its own and
frees the test ports for the electrical repair only.

The first ECO run extracted the routed database in the session that then
edited it. Extraction dropped the router's patches from the database in
memory, and the detailed route after the edits met 787,834 violations. The
run was stopped, and extraction now runs in a session of its own
(``flow/extract.tcl``) whose SPEF the ECO reads.

Sign-off of the routed database
===============================

The routed and filled database of detailed routing was written out and
streamed to GDS as it stood, without the ECO stage, and judged by
``signoff run signoff/dcs_top.toml -D flow=build/run5a`` (signoff 1.6d, 6
cores, 47 minutes). The verdict was SIGNOFF FAIL with 26 check groups passed.
Setup was met in every mode and corner, and routing, DRC, LVS, clocks, power
and IR drop passed. The worst slack per mode and corner is listed below (ps).

===========  ================  ================  ================
Mode         SS setup/hold     TT setup/hold     FF setup/hold
===========  ================  ================  ================
func_hi      +10.3 / +1.2      +282.6 / -2.0     +363.6 / -3.9
func_lo      +425.0 / +1.2     +551.0 / -2.0     +620.3 / -3.9
scan_shift   +1,003.7 / -46.3  +1,043.1 / -44.1  +1,065.7 / -42.1
===========  ================  ================  ================

Every hold miss ends at the intake flops behind ``res_data``. In
``scan_shift`` the input delays count from the mean arrival of ``scan_clk``
(287 ps at SS), and the intake flops sit 15 ps late on the tree, while the
hold repair of ``cts_hold`` saw placement parasitics only. No hold repair in
``scan_shift`` runs after routing until the stage ``eco_hold``. The 52 to 67
slew misses per corner are those of the ECO section above.

The other figures of the run were 75.2 mW at TT on the workload run (61.0 mW
of it in the SRAMs), IR drop of 1.40% on VDD and 1.27% on VSS, 53,648 placed
cells with 52.76% utilization, 440,541 um of wire, and a clock slew of at most
54.3 ps at TT. A second full run of the same database with ``--record``
(46 minutes) gave the same figures, wrote ``runs/signoff.csv``, and ended in
SIGNOFF OPEN, with the hold and slew misses listed in ``signoff/pending``.

The own checks on the same database gave the results below.

=========================  ==========================================  ======
Check                      Result                                      Limit
=========================  ==========================================  ======
``make check-insertion``   354 to 393 ps (``func_hi``), 350 to 389 ps  350 ps
                           (``func_lo``), skew 38.8 ps, mean            80 ps
                           difference between the modes 4.5 ps          20 ps
``make check-cell-mix``    SLVT 16.02% of cells, utilization 52.76%    35%
``make check-scan-shift``  all 8 chains shift a pattern through
=========================  ==========================================  ======

Insertion misses its limit by up to 43 ps. About 138 ps of it lies ahead of
the tree's root (PLL port buffers, select gate, OR stage and test mux), and
the gated branches add a clock gate and two buffer levels, against which the
free branches are padded with delay buffers.

ECO stages
==========

The ECO stage was run again with its own extraction session. It added 25 tie
cells, 5 slew buffers and 1 hold buffer and left 37 nets to route, but its
detailed route stopped twice with DRT-1231 (the scan enable pin of
``g_channel[1].u_queue.window_extended[340]`` without an access point). The
retry that removes the wires of such a pin's cell and routes again reads the
pin from the session's log, which had not yet been written when the error
was caught, so the second attempt stopped as well. The stage ``eco_hold``
(hold in ``scan_shift`` at SS with a 15 ps margin on the routed database)
depends on it and has not run.

The chain to the GDS therefore takes the detailed route as it stands, which
is the database signed off above, and ``make eco`` and ``make eco_hold`` run
the two stages alone. Closing the hold and slew misses needs either a working
ECO route or the repairs moved ahead of detailed routing: a hold pass in
``scan_shift`` on global-route parasitics, and the tie split and test-port
slew repair before routing.
