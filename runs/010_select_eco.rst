=============================================================
Run 10: release 1.2 from a clean checkout, and the select ECO
=============================================================

Run 10 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 74e5f09 whose
build folder started empty, on 8 threads (14 for detailed routing), followed in the same
clone and build folder by the select ECO (specification, section 13.1) and its sign-off.
The first routed ECO failed LVS with a short, which commit 3bef652 fixed, and the ECO stage
was then run again from its edit pass. The ECO's final database is release 1.3.

Invocations
===========

=====================================================  =======  ==============================================  ==========
Invocation                                             Commit   Result                                          Time
=====================================================  =======  ==============================================  ==========
``make signoff SIGNOFF_FLAGS=--record``                74e5f09  Release 1.2 from synthesis to the GDS, run of   1 h 40 min
                                                                record and own checks: SIGNOFF PASS with 28
                                                                groups, the rate switch own check failed
``make select-eco``                                    74e5f09  First ECO: edit, two route attempts, GDS        45 min
``make select-signoff SIGNOFF_FLAGS=--record``         74e5f09  Stopped: ``lvs`` failed on a short of           stopped
                                                                ``net8695`` into ``u_gate_a.u_icg``, and
                                                                ``frozen`` on 23 except names that match no
                                                                change
``make select-eco``                                    3bef652  ECO again from the edit pass, one route         17 min
                                                                attempt, GDS
``make select-signoff SIGNOFF_FLAGS=--record``         3bef652  SIGNOFF PASS with 29 groups; the own checks     8 min
                                                                stopped at the floorplan check, which read
                                                                the routed database
``make select-own-checks``                             6b1f067  Every own check passed, the rate switch test    9 min
                                                                at SS and FF included
``signoff run signoff/dcs_top_select.toml --release``  6b1f067  SIGNOFF PASS with 30 groups, the record         9 min
                                                                found again
``make select-duty``                                   6b1f067  Duty loss and edge window on the ECO's          12 min
                                                                extraction
``make -j3 select-handoff``                            6b1f067  Every view written and checked                  4 min
=====================================================  =======  ==============================================  ==========

Commits 3bef652 and 6b1f067 change only the ECO's script, its sign-off configuration and
its own-check rule, none of which release 1.2's stages read, so the release 1.2 database
of the first invocation stands for every later one.

Release 1.2 from a clean checkout
=================================

The stages took the times below, from the file dates of the build folder. The machine is
faster than run 9's, which took 3 h 37 min for the same invocation.

==================================  ===========  ==============================================
Stage                               Time         Note
==================================  ===========  ==============================================
Synthesis and floorplan             2 min
Placement, scan, clock tree, hold   9 min
Global route with its hold passes   9 min
Detailed route                      24.5 min     14 threads, 0 violations
ECO                                 40 min       28 min of it in the full route on 14 threads
``vt_swap``, final database, GDS    1.5 min
Sign-off run                        12 min       12 jobs
==================================  ===========  ==============================================

The ECO printed run 9's figures pass for pass (``eco slew: setup 0.3 ps, hold 5.5 ps``,
``eco route: 462 nets without wires``, ``eco reslew: setup -5.0 ps, hold 9.6 ps``,
``vt_swap: 24 cells to SLVT, worst setup 10.8 ps in func_hi at SS``). The run of record
ended in SIGNOFF PASS with 28 groups and wrote ``runs/signoff.csv`` unchanged, so every
figure of release 1.2 in the README is found again. The rate switch test on its netlist
gave 581.028 ps in the low phase at SS, as in run 9.

The select ECO
==============

The edit pass printed::

    select_eco edit: 7 cells new or resized, 83 fill cells out within 3 um and 1 rows
    select_eco edit: u_clock_control.u_core_mux.u_or          NOR2x1p5_ASAP7_75t_L     at (58.374, 189.540) um
    select_eco edit: u_clock_control.u_gate_a.u_icg           ICGx4DC_ASAP7_75t_SL     at (59.400, 191.160) um
    select_eco edit: u_clock_control.u_gate_b.u_icg           ICGx4DC_ASAP7_75t_SL     at (57.942, 190.350) um
    select_eco edit: u_clock_control.u_core_mux.u_out         NAND2x1p5_ASAP7_75t_SL   at (58.914, 189.810) um
    select_eco edit: u_clock_control.u_core_mux.u_scan_gate   NAND2x2_ASAP7_75t_SL     at (58.374, 190.080) um
    select_eco edit: u_clock_control.u_gate_b.u_cut           AND2x2_ASAP7_75t_SL      at (57.942, 191.430) um
    select_eco edit: u_clock_control.u_gate_a.u_cut           AND2x2_ASAP7_75t_SL      at (58.266, 191.430) um
    select_eco edit: 20 nets with wires across the edited cells: _07094_ net10724 clknet_1_1__leaf_pll_a_clk_regs scan_in_buffered_3 scan_in_buffered_1 net8695 _50934_ pll_a_clk pll_b_clk reg_clk_g scan_clk_buffered11404 scan_mode_buffered665 u_clock_control.enable_a u_clock_control.enable_b u_clock_control.gated_a u_clock_control.gated_b u_clock_control.u_core_mux.scan_mode_n u_clock_control.u_reg_mux.select_n route_tie_net_0 net13051
    select_eco edit: 25 nets to route again: ...

Sixteen of the 25 nets changed pins; the other nine only cross an edited cell. In the first
ECO, which routed the sixteen alone, the router stopped with DRT-1231 at
``g_channel[6].u_queue.window_extended[139]$_DFFE_PN_/SE``, a pin of ``net8748`` that the
ECO does not touch, after 22 minutes; the second attempt routed that net again as well.
The second ECO read the same pin from the list that the first left in the build folder, so
its route pass ran once::

    select_eco route: nets routed again after DRT-1231: 1 net8748
    select_eco route: 26 nets without wires: ...
    select_eco route: 109 router violations

The 109 markers of the router's own checker after its two iterations are all metal spacing,
mostly of clock nets with the double-spacing rule against the supply rails, of the kind that
release 1.2's database holds across the die (772 markers) and that the sign-off deck and
routing check pass. No marker is a short. The first ECO's route had one, ``net8695``
into the M2 pin and obstruction shapes of the resized gate, which sign-off's LVS reported;
review row E11 gives the fix.

Frozen figures
--------------

The ``frozen`` check of ``dcs_top_select`` against release 1.2's final database passed all
six items (ports, pins, pin order, outline and placement with 0 changes, and every except
name matched). Its figures: 4 cells added (the NOR, the scan NAND and the two enable cuts),
0 removed, 3 resized (both clock gates and the root, whose AO222 became a NAND under the same
name), 2 moved (the root and the PLL A clock gate, both in ``except``) and 53 nets rerouted.
Fill and decap are not judged by the placement keep.

Against run 9
-------------

Slack is the sign-off run's worst of register and port paths, in ps. Run 9's figures are
equal to the release 1.2 part of this run.

============  ======  ===================  ===================
Mode          Corner  Run 9 setup / hold   ECO setup / hold
============  ======  ===================  ===================
func_hi       SS      +10.8 / +27.1        +10.8 / +24.8
func_hi       TT      +314.0 / +15.9       +314.0 / +15.9
func_hi       FF      +394.8 / +8.9        +394.1 / +8.9
func_lo       SS      +434.3 / +27.1       +434.3 / +24.8
func_lo       TT      +593.1 / +15.9       +589.3 / +15.9
func_lo       FF      +650.4 / +8.9        +649.3 / +8.9
scan_shift    SS      +960.5 / +16.4       +1023.4 / +15.7
scan_shift    TT      +1011.2 / +15.9      +1063.1 / +15.9
scan_shift    FF      +1040.0 / +5.0       +1084.0 / +8.8
============  ======  ===================  ===================

=====================================================  ==================  ==================
Figure (own checks, SS)                                Run 9               ECO
=====================================================  ==================  ==================
Shortest phase at the core clock root, SS              581.0 ps            588.135 ps
Shortest phase at the core clock root, FF              585.7 ps            588.061 ps
Insertion, func_hi, minimum / mean / maximum           284.4 / 306.1 /     290.8 / 312.5 /
                                                       334.1 ps            340.5 ps
Insertion, func_lo, minimum / mean / maximum           282.5 / 304.3 /     289.2 / 311.0 /
                                                       332.2 ps            338.9 ps
Skew within core_clk                                   49.7 ps             49.7 ps
Mean difference, func_hi against func_lo               1.9 ps              1.6 ps
Clock pin to select output, func_hi / func_lo          55.5 / 53.6 ps           61.4 / 59.9 ps
=====================================================  ==================  ==================

Insertion rose by 6.4 ps in ``func_hi`` and 6.7 ps in ``func_lo`` at every sink, against
the study's +5.6 ps; skew is unchanged, and 9.5 ps of the 350 ps limit remain. The
``scan_shift`` hold at FF rose from +5.0 to +8.8 ps, since the two NAND stages bring the
scan clock to the tree earlier than the AND-OR input did. Setup at SS in ``func_hi`` and
the TT and FF hold figures are unchanged.

Duty loss and edge window
-------------------------

``make select-duty`` measures the ECO's select as ``make duty-study-routed`` measures
release 1.2's, on the extraction that the rate switch test wrote for the ECO's database::

    | Corner | Loss | Both edges | Rising alone | Falling alone | Pin rise | Pin fall |
    |---|---|---|---|---|---|---|
    | SS | 0.122 | -1.0 to +3.0 | beyond -4.0 to +2.3 | -0.7 to +2.1 | 42.9 | 37.0 |
    | FF | 0.166 | -0.9 to beyond +4.0 | beyond -4.0 to +1.0 | -0.5 to +2.7 | 17.1 | 15.7 |

The loss is in ps and the window in ps of change of the transition at the clock gate's
pin, from the driver's edge in the last two columns, for which the loss stays under the
0.235 ps that the floor leaves; the study stops at 4 ps. The rate switch test on the same
netlist lost 0.100 ps at SS and 0.174 ps at FF (shortest high phase 588.135 and 588.061 ps
against a half period of 588.235 ps), against 0.011 and 0.041 ps in the study on release
1.2's parasitics: the gated clock nets, the new net between the stages and the root net are
routed anew (review row E7). The floor therefore holds with 0.135 ps to spare at SS and
0.061 ps at FF, and the window at the pin is 0.5 ps wide on the early side of the falling
edge at FF. The integration notes state it as a requirement on the chip's clock
distribution.

What was not run
----------------

The ECO stage did not start from an empty ``build/select_eco``: the second ECO reused the
list of pins without access points that the first had written, and so routed once. A build
from nothing routes twice, as the first ECO did. No test drives a change of ``scan_mode``
(review row E5), and ``vt_swap`` was not run again after the ECO.
