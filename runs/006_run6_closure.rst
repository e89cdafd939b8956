=========================================================
Run 6: one-cell clock select, hold before routing and ECO
=========================================================

Run 6 rebuilt ``dcs_top`` from synthesis through make. Its changes against run 5 are
listed below, each with the report that gave its reason.

1. RTL (commit a35d0dd). The OR of the gated PLL clocks and the core test mux are one
   ``AO222x2`` cell, and the register test mux one ``AO22x2`` cell. Run 5's latest sink
   had 138.5 ps from the PLL pin to the core root, 72 ps of it in the INV and NAND of the
   OR and the two NAND levels of the mux (``make check-insertion`` path report).
2. Floorplan. The clock cluster and the north pins moved to the east end of the center
   strip.
3. Clock tree. The PLL ports drive their clock gates directly (the tree builder had put
   two ``BUFx16f``, 33 ps at SS, between each port and its gate), and a ``BUFx16f`` beside
   the select drives the trunk. Without it the select drove 18 fF in 61 ps with a 108 ps
   edge at SS, seen on the first tree of this run.
4. Hold. The flow's ``scan_shift`` sessions hold the scan flops' enables at 1 instead of
   the port, so that the stage clock gates pass the clock in its timer. With the port held,
   every register behind a stage gate was untimed, and the intake hold miss of run 5 was
   never seen before sign-off.
5. Global route. A route pass splits the tie nets, repairs slew with the test ports free
   before and after routing, and repairs setup and SS hold in ``func_hi``. Hold passes
   follow at FF in ``func_hi`` and ``func_lo`` (15 ps margin) and in ``scan_shift`` at SS
   (30 ps) and FF (10 ps), each timed in all six modes and corners.
6. ECO. One edit pass a mode and corner on extracted parasitics, then one detailed route
   of every changed net.

Attempts within the run
=======================

Two stages of the run were stopped and run again after their first result, as listed
below.

==============================  ==================================================  =========================================
Stage and first result          Cause                                               Fix, and result of the second attempt
==============================  ==================================================  =========================================
Tree: insertion 306 to 368 ps   The ``AO222x2`` select drove both trunk buffers     ``BUFx16f`` beside the select. 288 to 349
at SS (placement parasitics)    (18.6 fF) in 61 ps with a 108 ps edge               ps on the same parasitics
Global route, ``scan_shift``    A 30 ps margin at FF met 8,718 endpoints, most      10 ps margin at FF: 31 buffers, hold
hold at FF stopped with         of them shift paths between neighbouring scan       10.0 ps at FF on the global route
RSZ-0060 after 5,912 buffers    flops, and reached the buffer limit
==============================  ==================================================  =========================================

Results by stage
================

The figures of each stage are listed below (``func_hi`` at SS for setup, the stage's own
parasitics, ps).

=================  ========  ========  ========  ===============================================
Stage              Setup     SS hold   FF hold   Notes
=================  ========  ========  ========  ===============================================
Detailed place     +3.8      n/a       n/a       TNS 0, ideal clocks (run 5: -25.5)
Tree, repaired     +15.5     +10.2               insertion 288 to 349 ps, skew 61 ps, 268 hold
                                                 buffers at SS
Hold after tree                        +6.7      1,608 buffers at FF, 700 in ``scan_shift``
Global route       +8.3      +19.0     -4.7      no overflow, 553,776 um, 0 slew misses
Hold passes        +8.3      +31.6     +14.7     1,515 buffers (1,474 in ``func_hi`` at FF)
Detailed route     +0.3      +20.3     -1.0      extracted, 0 router violations, 55 min
=================  ========  ========  ========  ===============================================

The hold passes at global route were each timed in all six modes and corners. No pass
lowered setup or undid an earlier pass, as the table of
``build/flow/reports/global_route_passes.txt`` below shows (worst slack in ps after each
pass).

=================  =============  ==============  =============  ==============  ================  =================
Pass               func_hi SS     func_hi FF      func_lo SS     func_lo FF      scan_shift SS     scan_shift FF
=================  =============  ==============  =============  ==============  ================  =================
route              +8.3 / +19.0   +376.6 / -4.7   +431.8 / +19.0 +632.2 / -4.7   +955.1 / +14.1    +1,037.3 / -4.7
func_hi FF         +8.3 / +19.0   +376.6 / +14.3  +431.8 / +19.0 +632.2 / +14.3  +955.1 / +14.1    +1,037.3 / +2.4
func_lo FF         +8.3 / +19.0   +376.6 / +15.0  +431.8 / +19.0 +632.2 / +15.0  +955.1 / +14.1    +1,037.3 / +2.4
scan_shift SS      +8.3 / +31.6   +376.6 / +15.0  +431.8 / +31.6 +632.2 / +15.0  +955.1 / +31.6    +1,037.3 / +2.4
scan_shift FF      +8.3 / +31.6   +376.6 / +14.7  +431.8 / +31.6 +632.2 / +14.7  +955.1 / +31.6    +1,037.3 / +10.0
=================  =============  ==============  =============  ==============  ================  =================

Run 6 needed 4,091 hold buffers in all, against 2,409 in run 5. Most of them (3,090) are
at FF in the functional modes, where the skew of the core tree (61 ps at SS after the
tree, 46 ps in run 5) leaves short paths between early and late branches with little
common clock path, and the global route pass adds 15 ps of margin. ``scan_shift`` took 733
(run 5: 528). There the ``reg_clk`` flops launch from a tree that reaches them at about 181
ps and the core flops capture at 301 to 362 ps (global route, SS), so the crossings and the
host ports need delay. Run 5 counted fewer because the flow left every register behind a
stage gate untimed in that mode.

ECO
===

The ECO stage ran its five edit passes on the extracted detailed route. The figures of
each pass are listed below, as the passes printed them (ps).

================  ========  ========  ======  ===================================================
Pass              Setup     Hold      Slew    Edits
================  ========  ========  ======  ===================================================
func_hi SS        +0.3      +20.3     27      8 buffers on 5 nets over the slew limit, 54 nets to
                                              route, 163 fill cells out
func_hi FF        +399.7    -1.0      9       6 hold cells, 34 nets, 104 fill cells
func_lo FF        +655.4    -5.4      9       4 hold cells, 21 nets, 81 fill cells
scan_shift SS     +960.4    +12.5     0       none
scan_shift FF     +1,039.9  -3.2      9       32 hold cells, 237 nets, 742 fill cells
================  ========  ========  ======  ===================================================

Later passes see the nets that earlier ones left without wires as wires of no length,
which makes their paths faster, so their hold figures lie on the safe side (``func_lo``
at FF read -5.4 ps behind the edits of ``func_hi``).

The route pass found 336 nets without wires. Routed with every other wire in place, it
stopped after ten minutes with DRT-1231 at the scan enable pin of
``g_channel[3].u_queue.window_extended[454]``. That pin's net, its cell and the fill beside
it were untouched by every edit, so the cause lies in the router's pin access on a routed
block and not in the edits. The attempts at the ECO route are listed below.

=====================================  ==================================================  ==========================
Attempt                                Change                                              Result
=====================================  ==================================================  ==========================
Run 5, twice                           Every fill cell removed, changed nets rerouted      DRT-1231, scan enable pin
                                                                                           of a queue flop
Run 5's database, again                Nets of the cells beside each new cell rerouted     DRT-1231 at the same pin
                                       too
Run 6                                  Fill taken out only around new cells and put back   DRT-1231 at an untouched
                                       before routing                                      scan enable pin
Run 6, second route                    Every wire removed, the block routed again on its   0 violations after 1 h 05 min on 14 threads
                                       guides
=====================================  ==================================================  ==========================

The second route is the ECO of record. It changed 50 cells (8 slew buffers at SS, 42 hold
cells at FF) and routed the block again with 0 violations, and the final stage wrote the
GDS from it.

Clock
=====

``make check-insertion`` on the final database gave the figures below, at SS with the
late derate on extracted parasitics.

========================================  ====================  ====================  ======
Figure                                    Run 5                 Run 6                 Limit
========================================  ====================  ====================  ======
Insertion, ``func_hi``                    354.3 to 393.1 ps     285.6 to 334.3 ps     350 ps
Insertion, ``func_lo``                    349.8 to 388.6 ps     283.5 to 332.2 ps     350 ps
Mean insertion, ``func_hi``               376.7 ps              306.4 ps
Pin to select output, ``func_hi``         138.5 ps              55.7 ps
Skew within ``core_clk``                  38.8 ps               48.7 ps               80 ps
Mean insertion difference of the modes    4.5 ps                2.1 ps                20 ps
========================================  ====================  ====================  ======

The latest sink is the clock pin of the decode SRAM ``u_decode.u_table0``, whose branch
carries five delay buffers ahead of its gate copy. The skew grew because the SRAM branches
now end later than the flops, which the tree builder balances on its own wire estimate.

Sign-off
========

``signoff run signoff/dcs_top.toml --record`` (signoff 1.6d, 12 jobs, 28 minutes) judged
the final database and GDS. The verdict was SIGNOFF FAIL with 25 check groups passed:

    FAIL  slack        53 of 56 items passed, 477 s
            fail setup/func_hi/SS: -0.003163 ns (at least 0), u_time.counter[3]$_SDFFE_PN0P_/QN
                 to g_channel[7].u_queue.window_extended[327]$_DFFE_PN_/D; 9 of 15010 endpoints miss
    OPEN  electrical   16 of 19 items passed, 460 s
            fail slew/func_hi/FF: 9 pins over; worst g_channel[5].u_queue.window_extended[86]$_DFFE_PN_/SE
                 0.3244 ns (at most 0.32)

The slack group also failed on the two hold rows of run 5, under which nothing fails any
more. The worst slack per mode and corner is listed below (ps).

===========  ================  ================  ================
Mode         SS setup/hold     TT setup/hold     FF setup/hold
===========  ================  ================  ================
func_hi      -3.2 / +25.8      +295.2 / +17.2    +396.3 / +8.3
func_lo      +420.4 / +25.8    +593.5 / +17.2    +652.0 / +8.3
scan_shift   +960.5 / +16.3    +1,011.2 / +17.1  +1,040.0 / +0.9
===========  ================  ================  ================

Hold is met in every mode and corner, against misses of up to 46.3 ps in run 5. The setup
miss appeared with the ECO's full route: the detailed route had +0.3 ps at SS, and routing
every net again moved slack by a few ps, as the route was expected to. The slew miss lies
at FF on one scan enable net, which the slew repairs at SS leave under the limit there.
Both are in ``signoff/pending``, and a second ECO round on the final database, with setup
and FF slew repaired before its route, is the next step.

The other figures were 55,430 placed cells, 53.23% utilization, 7,675 um2 of cell area,
444,146 um of wire, 75.1 mW at TT on the workload (61.1 mW in the SRAMs), and 1.39% of IR
drop (9.7 mV). The mean core clock arrival that the port budgets count from was 282.9 ps
at SS in ``func_hi`` (run 5: 346.6 ps). ``runs/signoff.csv`` was written by this run.

The own checks on the same database passed: insertion and skew (above), cell mix (SLVT
15.05%, utilization 53.23%), scan shift through all 8 chains, floorplan, X after reset and
the rate switch on RTL. ``make handoff`` wrote and checked every view in 14 minutes. The
rate switch test of the routed netlist with SDF was started on run 6's database but had
not finished when this record was written, so run 5's figures (576.5 ps at SS, 583.2 ps
at FF) are the latest.
