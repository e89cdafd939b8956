=================================================
Run 7: ECO margins and the clean-checkout rebuild
=================================================

Run 7 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone whose build folder
started empty, on 8 threads (14 for detailed routing). Its RTL, constraints and back end
through detailed routing are run 6's, and every stage figure through detailed routing
came out equal to run 6's (detailed placement +3.8 ps, tree insertion 288.1 to 349.3 ps at
SS, global route +8.3 ps, detailed route 0 router violations). The one change is the ECO
(commits b1d9781 and 5585866), made for run 6's two sign-off misses.

1. Setup in ``func_hi`` at SS is repaired to 15 ps and hold in every pass to 10 ps (both
   were 0 and 5 ps). Run 6's route pass, which routes every net again, moved setup by
   -3.5 ps (+0.3 to -3.2 ps) and ``scan_shift`` hold at FF by -4.1 ps (+5.0 to +0.9 ps).
2. Both ``func_hi`` passes move the loads of any net whose extracted slew is over 90% of
   the 320 ps limit behind a ``BUFx12f`` at their centroid. ``repair_design`` in the ECO
   sizes on wire load models (EST-0027) and had left run 6's scan enable net of 76 loads at
   324.4 ps at FF.
3. Only nets whose pins changed lose their wires. A trial on run 6's database had also
   taken the wires off the nets of every neighbouring cell, four ``core_clk`` clock nets
   among them, and the FF pass then saw -19.6 ps of hold on 144 endpoints.
4. Cells are compared without their threshold flavour, so a VT swap keeps its wires.
5. The fill taken out around new cells starts at 3 um and one row and widens while
   legalizing fails (commit 5585866, below).

Invocations
===========

The run took the invocations listed below, all in the same clone. Each later one rebuilt
nothing that an earlier one had made, since the stamps of every earlier stage matched.

============================================  =======  ==============================================  ==========
Invocation                                    Commit   Result                                          Time
============================================  =======  ==============================================  ==========
``make signoff SIGNOFF_FLAGS=--record``       b1d9781  Synthesis to detailed route, then the ECO       2 h 04 min
                                                       stopped in its ``scan_shift`` pass at FF
                                                       with DPL-0036
``make signoff SIGNOFF_FLAGS=--record``       5585866  ECO, final database and GDS (1 h 25 min) and    1 h 49 min
                                                       the own checks. The sign-off run stopped at
                                                       its start, and the rate switch netlist test
                                                       could not build the netlist
``make signoff-run SIGNOFF_FLAGS=--record``   5585866  SIGNOFF FAIL on a stale pending row             21 min
``make check-rate-switch-gate``               11b8476  Netlist built, phase floor missed               20 min
``make signoff-run SIGNOFF_FLAGS=--record``   5dac9db  SIGNOFF OPEN, the run of record                 21 min
============================================  =======  ==============================================  ==========

The first ECO stopped because 9 of the 90 hold buffers of the ``scan_shift`` pass at FF,
stacked at the host port flops, found no site within 3 um of fill taken out::

    [INFO DPL-0034] Detailed placement failed on the following 9 instances:
    [ERROR DPL-0036] Detailed placement failed.

With the reach doubled on each failure, 6 um and two rows left 3 buffers without a site,
and 12 um and four rows placed all 90.

ECO
===

The passes printed the figures below on the extracted detailed route (ps). Later passes
see the nets that earlier ones left without wires as wires of no length, which makes
their hold figures lower than the route will give.

================  ========  ========  =================  ==========================================
Pass              Setup     Hold      Nets over 90%      Edits
================  ========  ========  =================  ==========================================
func_hi SS        +0.3      +20.3     14                 14 slew buffers, 4 VT swaps (setup +0.3 to
                                                         +15.4 ps), 28 nets to route
func_hi FF        +399.6    -8.2      2                  2 slew buffers, 12 hold buffers, 28 nets
func_lo FF        +655.4    +6.9      0                  3 hold buffers, 4 nets
scan_shift SS     +960.4    +12.7     0                  none
scan_shift FF     +1,039.9  -3.3      0                  90 hold buffers, 180 nets
================  ========  ========  =================  ==========================================

The route pass found 245 nets without wires, removed every wire and routed the block again
on its guides: 0 violations after 1 h 03 min on 14 threads, 444,440 um of wire (run 6:
444,146 um). The final stage filled the rows and the GDS was written from it. The ECO
changed 125 cells: 16 slew buffers, 4 VT swaps and 105 hold buffers.

Sign-off
========

``signoff run signoff/dcs_top.toml --record`` (signoff 1.6d, 12 jobs, 21 minutes) judged
the final database and GDS. The first start, from ``make signoff``, stopped before any
check: the sign-off run and the own checks, started side by side, raced on one temporary
stamp file (``synth.settings.new``), fixed in commit 4896add. ``make signoff-run`` then
ran it alone. Its verdict was SIGNOFF FAIL with 26 check groups passed::

    OPEN  electrical   16 of 19 items passed, 360 s
            fail slew/func_hi/FF: 1 pins over; worst eco_func_hi-slow_slew_1112954/A 0.3317 ns (at most 0.32)
    FAIL  slack        54 of 55 items passed, 366 s
            fail pending/setup/func_hi/SS: nothing fails under the pending row dcs_top:slack:setup/func_hi/SS: remove the row

Slack failed only on the stale pending row of run 6's setup miss, since setup is met. The
row was removed (commit 5dac9db) and the run repeated, with every figure of
``report.json`` the same but the RTL simulation time. Its verdict
is the run of record::

    OPEN  electrical   16 of 19 items passed, 346 s
            fail slew/func_hi/FF: 1 pins over; worst eco_func_hi-slow_slew_1112954/A 0.3317 ns (at most 0.32)
    PASS  slack        54 of 54 items passed, 357 s
    SIGNOFF OPEN dcs_top (not signed off): 27 passed; open: electrical; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` was written by this run.

The worst slack per mode and corner is listed below (ps), with run 6 for comparison.

===========  ==================  ==================  ==================  =======================
Mode         SS setup/hold       TT setup/hold       FF setup/hold       Run 6, SS setup/FF hold
===========  ==================  ==================  ==================  =======================
func_hi      +19.6 / +27.5       +312.7 / +18.7      +395.9 / +8.7       -3.2 / +8.3
func_lo      +443.1 / +27.5      +593.1 / +18.7      +651.6 / +8.7       +420.4 / +8.3
scan_shift   +960.4 / +17.3      +1,011.1 / +18.0    +1,039.9 / +3.6     +960.5 / +0.9
===========  ==================  ==================  ==================  =======================

Setup in ``func_hi`` at SS rose from -3.2 to +19.6 ps. The ECO's setup repair had given
+15.4 ps on the detailed route, and the route pass moved it by +4.2 ps this time. Hold is
met everywhere, and ``scan_shift`` at FF rose from +0.9 to +3.6 ps, against the 10 ps that
the ECO repaired it to before the route pass.

The slew miss moved to another scan enable net. In the SS pass the extracted slew of one
load of ``net8755`` (65 scan enable loads, driver ``load_slew8755``, ``BUFx24``) was over
90% of the limit, and the ECO moved that one load behind a ``BUFx12f`` placed on top of
it. The long wire therefore stayed on the driver's net and now ends at the buffer's input,
whose pin is larger than the scan enable pin it replaced, so the slew there grew to 331.7
ps at FF. The later passes saw the changed net without wires and could not judge it, and no
pass times slew after the route pass. A probe on the final database with the FF SPEF of
the sign-off run gave 331.7 ps as reported, 328.4 ps with the driver swapped to SLVT and
330.1 ps with LVT, so a swap cannot repair it. The split buffer belongs near the middle of
the wire, with the loads beyond it, and the route pass must be followed by a slew check.
Neither was done in this run.

The other figures were 55,501 placed cells, 53.26% utilization, 7,684 um2 of cell area,
444,441 um of wire, 75.1 mW at TT on the workload (61.1 mW in the SRAMs), 1.39% of IR drop
(9.7 mV), and 0 DRC violations in the windows checked. The mean core clock arrival that
the port budgets count from was 282.6 ps at SS in ``func_hi``. The run needed 4,196 hold
buffers in all (run 6: 4,091), of which the ECO added 105.

Own checks
==========

The own checks ran on the same database beside the first start of the sign-off run, and
the rate switch netlist test again at commit 11b8476.

==================================  ===================================================  ========
Check                               Result                                               Verdict
==================================  ===================================================  ========
Insertion, ``func_hi``              284.6 to 334.2 ps, mean 306.0 ps, latest             pass
                                    ``u_decode.u_table0``
Insertion, ``func_lo``              282.4 to 332.1 ps, mean 303.9 ps                     pass
Skew, mode difference               49.7 ps, 2.1 ps                                      pass
Cell mix                            SLVT 15.03% (8,342 of 55,501), utilization 53.26%    pass
Scan shift                          all 8 chains, 7,109 scan flops                       pass
Floorplan, X after reset            all passed                                           pass
Rate switch, RTL                    24 switches, shortest phase 588.235 ps               pass
Rate switch, routed netlist         581.1 ps at SS and 585.7 ps at FF, the low phase      fail
                                    in steady ``pll_a`` and in every switch; 938
                                    results and 7,504 events as the model
==================================  ===================================================  ========

Release run
===========

The clean clone, at commit 715a741, then ran ``make handoff`` (10.5 minutes at ``-j3``,
every view written and its 150 checks passed) and, beside it, ``signoff run
signoff/dcs_top.toml --release -j 12`` into its own folder (22.5 minutes). The release
bars allow nothing open, so the pending slew row no longer held::

    FAIL  electrical   16 of 19 items passed, 418 s
            fail slew/func_hi/FF: 1 pins over; worst eco_func_hi-slow_slew_1112954/A 0.3317 ns (at most 0.32)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL dcs_top (not signed off): 28 passed; failed: electrical; not applicable:
      frozen, antenna, rebuilt, levels, faults

The record check compared the clone's ``runs/signoff.csv``, as the run of record had
written it (the file committed with this record), and found every figure again.

Rate switch
===========

The routed netlist misses the 588 ps floor by 6.9 ps at SS and 2.3 ps at FF, with the
low phase short throughout, so the loss lies in the cells of the clock path and not in
the switch sequence. The attempts on the select so far are listed below.

==========================================  ==================================  =============================
Select                                      Shortest phase, SS and FF           Source
==========================================  ==================================  =============================
INV and NAND OR, two NAND levels of test    576.5 and 583.2 ps                  Run 5's routed netlist
mux
One ``AO222x2`` cell                        581.1 and 585.7 ps                  Run 7's routed netlist
Matched inverting pairs behind the gate     loss of about 1 ps, over 2 ps with  ``make duty-study``, not
                                            a 50 ps PLL edge                    built
==========================================  ==================================  =============================

The study's loss for the ``AO222x2`` select as built, 7.4 ps at SS and 3.3 ps at FF,
agrees with the routed netlist's 7.1 and 2.6 ps. No pair of kit cells that it found holds
0.235 ps over a range of PLL edges, so the item stays in ``signoff/pending``.

What was not checked
====================

DRC ran on 64 of the die's 320 windows, LVS traced metal to cell pins without device
extraction, and equivalence compared only with ``scan_mode`` and ``scan_enable`` at 0,
as the sign-off run's notes say. The SRAM paths are timed on typical views with a derate.
