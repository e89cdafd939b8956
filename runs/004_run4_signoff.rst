=====================================
Run 4: full sign-off of the first GDS
=====================================

``signoff run signoff/dcs_top.toml -D flow=build/run4`` (signoff 1.6d, 6
cores, 48 minutes) judged the routed and filled database and the GDS of run 4
in all three modes at SS, TT and FF. Run 4 was routed with every timing repair
switched off (``runs/003_clock_tree_and_route.rst``). The verdict was SIGNOFF
FAIL, with 24 check groups passed and the failures listed below.

=============  ===================================================================
Check          Result
=============  ===================================================================
slack          ``func_hi`` setup at SS -178.2 ps (1,522 endpoints), from the time
               counter through a queue's slack compare into its window. Hold
               misses in every mode and corner, worst -63.3 ps at FF in the
               functional modes (DC-stage flops into the branch SRAM address)
               and -88.4 ps at SS in ``scan_shift`` (``reg_clk`` flops into
               core flops, 350 endpoints), and ``host_rdata`` output hold in
               ``scan_shift`` (-30.3 ps at FF).
clocks         Clock slew at TT 123.6 ps against 60 ps at 11 queue flops of
               channel 4.
electrical     Data slew over 320 ps at 23 to 47 pins per corner (worst 433 ps
               at SS), and ``scan_clk`` reaches the core clock mux with no
               buffer.
routing        The 8 M4 spacing violations at the SRAM bit-0 read pins where
               the stacks abut.
record         ``runs/signoff.csv`` had no row, since the run was not made with
               ``--record``.
=============  ===================================================================

DRC, LVS (traced to the cell pins, since the kit has no LVS deck),
equivalence, the bench, gate-level simulation, crossings, coverage, mutants,
the grid, power and IR drop passed. The workload run gave 78.8 mW at TT in
``func_hi``, 61.0 mW of it in the SRAMs as their Liberty and the limits
state, and static drop of 1.34% on VDD (at branch SRAM 1) and 1.25% on VSS
(at history SRAM 0), from the bump sites of ``scripts/bump_sources.tcl``.

Core clock figures of the flow were wrong
=========================================

The own insertion check (``scripts/clock_insertion.tcl``) passed run 4 with
261 to 312 ps of insertion and 51 ps of skew, where the flow's reports gave
361 to 461 ps and 100 ps. The check extracted the routed wires in its own
session and timed without a SPEF, and the timer left those parasitics out.
The flow's figure was confirmed with ``report_checks`` through an SRAM clock
pin (461.2 ps) and by the sign-off timing, whose setup slack equals the
flow's to 0.1 ps. The check now writes the extracted SPEF and reads it back.
The open items ``clock_insertion`` and ``clock_skew`` stand.

Fixes carried into run 5
========================

1. Timing repair at every stage, with one corner and one mode in each
   session: setup, SS hold and slew in ``cts``, FF hold in ``func_hi`` and
   SS and FF hold in ``scan_shift`` in ``cts_hold``.
2. The SRAM stacks get gaps of 1.44 um (30 M4 tracks).
3. A buffer on ``scan_clk`` ahead of the core clock mux.
4. Each SRAM clock pin gets its own copy of its stage clock gate beside the
   pin (``flow/cts.tcl``), which took the SRAMs from up to 85 ps after the
   flops to inside the flops' spread.
5. The outline derived from this layout (``doc/spec.rst``, section
   Floorplan).
