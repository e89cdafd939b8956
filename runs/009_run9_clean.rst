================================================
Run 9: the clean-checkout rebuild of release 1.1
================================================

Run 9 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 239dfc3 whose
build folder started empty, on 8 threads (14 for detailed routing). It changes nothing in
the design or the flow. Run 8 had taken run 7's databases through detailed routing, since
their stamps matched, and rebuilt only the ECO, the ``vt_swap`` stage and what follows.
Run 9 rebuilt every stage from synthesis in one invocation, so the signed-off database is
shown to come from committed files alone.

Invocations
===========

The run took the invocations listed below, in the clone ``/work/run9``.

===========================================================  =======  =============================================  ==========
Invocation                                                   Commit   Result                                         Time
===========================================================  =======  =============================================  ==========
``make signoff SIGNOFF_FLAGS=--record``                      239dfc3  Every stage from synthesis to the GDS, the     3 h 37 min
                                                                      run of record and the own checks. SIGNOFF
                                                                      PASS, and the rate switch own check failed
``signoff run signoff/dcs_top.toml --release -j 12``         239dfc3  SIGNOFF PASS, 29 groups with the record        17 min
``make -j3 handoff``                                         239dfc3  Every view written, 150 checks passed          9 min
===========================================================  =======  =============================================  ==========

The stages took the times below, from the file dates of the build folder.

==================================  ===========  ==============================================
Stage                               Time         Note
==================================  ===========  ==============================================
Synthesis and floorplan             4.5 min
Placement, scan, clock tree, hold   23 min
Global route with its hold passes   25 min
Detailed route                      59 min       14 threads, 0 violations
ECO                                 1 h 18 min   56 min of it in the full route on 14 threads
``vt_swap``, final database, GDS    2.5 min
Sign-off run                        21 min       12 jobs
Own checks after the sign-off run   4.5 min      they ran beside it from its start
==================================  ===========  ==============================================

Comparison with run 8
=====================

Every stage stamp through detailed routing equals run 8's (and so run 7's), and the global
route pass table is the same line for line. The ECO printed run 8's figures pass for
pass::

    eco slew: setup 0.3 ps, hold 5.5 ps, 36 slew and 0 capacitance misses, 108 nets with loads over 70% of the slew limit
    eco route: 462 nets without wires
    eco reslew: setup -5.0 ps, hold 9.6 ps, 0 slew and 0 capacitance misses, 0 nets with loads over 85% of the slew limit
    eco patch: 0 nets without wires
    eco check: 0 pins over the slew limit, 0 over 85% of it, worst 0.0 ps at SS or FF
    vt_swap: 24 cells to SLVT, worst setup 10.8 ps in func_hi at SS

The detailed route, ECO, ``vt_swap`` and final databases, the final DEF and the netlist are
byte for byte run 8's. The GDS differs only in the dates of its library record and its 188
structure records. Of the 129 figures in the sign-off report, only the RTL simulation time
differs, and the run of record wrote ``runs/signoff.csv`` unchanged.

Sign-off
========

``signoff run signoff/dcs_top.toml --record`` (signoff 1.6d, 12 jobs) ended as follows::

    PASS  electrical   19 of 19 items passed, 357 s
    PASS  slack        54 of 54 items passed, 370 s
    SIGNOFF PASS dcs_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slack per mode and corner is listed below (ps), equal to run 8's.

===========  ==================  ==================  ==================
Mode         SS setup/hold       TT setup/hold       FF setup/hold
===========  ==================  ==================  ==================
func_hi      +10.8 / +27.1       +314.0 / +15.9      +394.8 / +8.9
func_lo      +434.3 / +27.1      +593.1 / +15.9      +650.4 / +8.9
scan_shift   +960.5 / +16.4      +1,011.2 / +15.9    +1,040.0 / +5.0
===========  ==================  ==================  ==================

No pin is over the slew limit. The other figures are 55,624 placed cells, 53.40%
utilization, 7,722.6 um2 of cell area, 445,845 um of wire, 75.1 mW at TT on the workload,
1.39% of IR drop and 0 DRC violations in the windows checked. The run has 4,227 hold
buffers, of which the ECO added 136, and 108 slew buffers of the ECO.

Own checks
==========

The own checks ran on the same database beside the sign-off run.

==================================  ===================================================  ========
Check                               Result                                               Verdict
==================================  ===================================================  ========
Insertion, ``func_hi``              284.4 to 334.1 ps, mean 306.1 ps                     pass
Insertion, ``func_lo``              282.5 to 332.2 ps, mean 304.3 ps                     pass
Skew, mode difference               49.7 ps, 1.9 ps                                      pass
Cell mix                            SLVT 15.03% (8,362 of 55,624), utilization 53.40%    pass
Scan shift                          all 8 chains, 7,109 scan flops                       pass
Floorplan, X after reset            all passed                                           pass
Rate switch, RTL                    24 switches, shortest phase 588.235 ps               pass
Rate switch, routed netlist         581.0 ps at SS and 585.7 ps at FF, the low phase      fail
                                    in steady ``pll_a`` and in every switch; 940
                                    results and 7,520 events as the model at SS
==================================  ===================================================  ========

The rate switch miss stays in ``signoff/pending`` with the cause given in run 7's record.

Release run
===========

The same clone then ran ``make handoff`` and, beside it, ``signoff run
signoff/dcs_top.toml --release -j 12`` into its own folder. The record check compared the
``runs/signoff.csv`` that the run of record had written and found every figure again::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` wrote every view of the final database and passed its 150 checks.

What was not checked
====================

The checks that the sign-off run leaves out are those of run 8's record. The ECO check's
``worst 0.0 ps`` is the worst pin over 85% of the limit, and there was none, so the line
does not give the block's worst slew. The patch pass again had nothing to route.
