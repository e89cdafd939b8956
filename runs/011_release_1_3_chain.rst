===========================================================
Runs 11 and 12: release 1.3 through one ``make signoff``
===========================================================

From commit 84c3936 on, ``make signoff`` builds and judges the final design: release 1.2's
stages to its final database, the select ECO from an empty ``build/select_eco``, and the
sign-off command on ``signoff/dcs_top_select.toml`` beside every own check of the ECO's
database. Run 11 was the first such run. Its own checks failed on two faults of the new
``scan_mode`` bench, which commits 5484aae and ad2c805 fixed. Run 12 repeated the whole
chain at commit ad2c805 and passed. Both ran in fresh clones whose build folder started
empty, on 8 threads (14 for detailed routing).

Invocations
===========

The invocations are listed below in the order they ran.

=====================================================  =======  ==============================================  ==========
Invocation                                             Commit   Result                                          Time
=====================================================  =======  ==============================================  ==========
``make signoff SIGNOFF_FLAGS=--record`` (run 11)       84c3936  SIGNOFF PASS with 29 groups; own checks         2 h 10 min
                                                                failed on the ``scan_mode`` bench
``make signoff SIGNOFF_FLAGS=--record`` (run 12)       ad2c805  SIGNOFF PASS with 29 groups; every own check    2 h 7 min
                                                                passed
``signoff run signoff/dcs_top_select.toml --release``  ad2c805  SIGNOFF PASS with 30 groups, the record         10 min
                                                                check 19 of 19
``make -j3 handoff``                                   ad2c805  Every view of release 1.3 written and its       4.5 min
                                                                150 checks passed
=====================================================  =======  ==============================================  ==========

A third clone, at commit 5484aae, was stopped during placement, when the bench run on run
11's ECO netlist showed its second fault.

Run 11
======

Every stage of run 11 printed the figures of runs 9 and 10, and its sign-off run wrote
``runs/signoff.csv`` unchanged. Its select ECO routed twice, as a build from an empty
folder must::

    select_eco route: attempt 1 stopped at g_channel\[6\].u_queue.window_extended\[139\]$_DFFE_PN_/SE (DRT-1231)
    select_eco route: nets routed again after DRT-1231: 1 net8748
    select_eco route: 109 router violations

The sign-off run ended in ``SIGNOFF PASS dcs_top_select: 29 passed``. Of the own checks,
insertion, cell mix, scan shift, floorplan, the rate switch bench and the RTL checks
passed, and the new ``scan_mode`` bench failed at SS and FF in every legal change, with
two faults of its own:

- It counted a register tree phase as short when it was 1 ps under ``reg_clk``'s half
  period. The tree's test mux moves every phase by a few ps (up to 7 ps at SS), so every phase
  out of reset failed, and the 30 errors printed hid the bad case's runt at the core root.
  The limit is now 50 ps under the half period, and up to 200 errors print (5484aae).
- Its check of the root period compared the first rising edge against time zero when the
  first edge measured was a falling one (ad2c805).

Both were found by running the bench on run 11's netlists, and neither reflects on the
design. The last lines of run 11 were::

    == Final design, release 1.3 (build/select_eco/final.odb)
    sign-off command, signoff/dcs_top_select.toml --record: PASS
    own checks: FAIL

Run 12
======

Run 12 took 2 h 7 min from the empty build folder to its verdict. The stage times below
are from the file dates of the build folder.

==================================  ===========  ==============================================
Stage                               Time         Note
==================================  ===========  ==============================================
Synthesis and floorplan             2.4 min
Placement, scan, clock tree, hold   12 min
Global route with its hold passes   10 min
Detailed route                      24.6 min     14 threads, 0 violations
ECO                                 33 min       22 min of it in the full route on 14 threads
``vt_swap`` and final database      4 min
Select ECO                          26.5 min     Edit 1 min, two route attempts of 13 min
Sign-off run and own checks         13.5 min     12 jobs, own checks alongside
==================================  ===========  ==============================================

Every database that both runs wrote is byte for byte the same, from the placed database
through release 1.2's final database to the ECO's edited, routed and final databases, its
DEF and its netlist. The ECO's GDS differs only in its dates, and of the 134 figures of
the sign-off report only the RTL simulation time differs. The stages printed::

    vt_swap: 24 cells to SLVT, worst setup 10.8 ps in func_hi at SS
    select_eco route: attempt 1 stopped at g_channel\[6\].u_queue.window_extended\[139\]$_DFFE_PN_/SE (DRT-1231)
    select_eco route: nets routed again after DRT-1231: 1 net8748
    select_eco route: 109 router violations

and the chain ended with::

    SIGNOFF PASS dcs_top_select: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    == Final design, release 1.3 (build/select_eco/final.odb)
    sign-off command, signoff/dcs_top_select.toml --record: PASS
    own checks: PASS

``runs/signoff.csv`` came out unchanged. ``signoff run signoff/dcs_top_select.toml
--release`` in the same clone then ended in::

    SIGNOFF PASS dcs_top_select: 30 passed; not applicable: antenna, rebuilt, levels, faults

and ``make -j3 handoff`` wrote every view of release 1.3 and passed its checks
(150 checks, 4.5 min, beside the ``--release`` run).

Figures
=======

The sign-off figures, in ps, are those of run 12's ``signoff run --record``.

============  ==========  ==========  ==========
Mode          SS setup /  TT setup /  FF setup /
              hold        hold        hold
============  ==========  ==========  ==========
func_hi       +10.8 /     +314.0 /    +394.1 /
              +24.8       +15.9       +8.9
func_lo       +434.3 /    +589.3 /    +649.3 /
              +24.8       +15.9       +8.9
scan_shift    +1023.4 /   +1063.1 /   +1084.0 /
              +15.7       +15.9       +8.8
============  ==========  ==========  ==========

No pin is over the slew limit (worst 257.7 ps at FF). The other checks of the sign-off run
passed as in run 10: DRC, LVS, routing, equivalence, crossings, the frozen check (4 cells
added, 0 removed, 3 resized, 2 moved, 53 nets rerouted), power (75.1 mW at TT) and IR drop
(1.39%).

The own checks, all on the ECO's database or its patched RTL, gave the figures below.

=============================================  ==========================================
Check                                          Run 12
=============================================  ==========================================
Insertion, ``func_hi``, min / mean / max       290.8 / 312.5 / 340.5 ps
Insertion, ``func_lo``, min / mean / max       289.2 / 311.0 / 338.9 ps
Skew, mean difference                          49.7 ps, 1.6 ps
SLVT share, utilization                        15.04%, 53.41%
Scan shift                                     all 8 chains
Floorplan (release 1.2's placed database)      all passed
Rate switch, shortest phase at the root        588.135 ps at SS, 588.061 ps at FF
``scan_mode`` changes, shortest phase           588.135 ps at SS, 588.061 ps at FF
Reset X and rate switch on the patched RTL     passed, with their bad cases
=============================================  ==========================================

``scan_mode`` changes
=====================

``make check-scan-mode-gate`` changes ``scan_mode`` eight times on the ECO's routed
netlist with SDF, at SS and FF, with both resets asserted and ``scan_clk`` low: entries and
exits in both phases of ``pll_a_clk`` and ``pll_b_clk`` and within 5 ps of a rising edge
at the pin. No phase at the core root was shorter than the steady phases of the clocks on
either side of a change (588.135 ps high and 588.335 ps low at SS for ``pll_a_clk``).
Entries just before a PLL edge let one more PLL pulse through, whole, before the gate
closed. The register tree root gave phases of 536.3 to 5,158.3 ps at SS during the changes,
all inside the register port's reset.

The bad case ``exit_scan_clk_high`` lowers ``scan_mode`` with ``scan_clk`` high, 150 ps
before a PLL A edge. The bench failed on it as it must::

    ERROR 517970.706 ps: runt at the root in round 0 exit: high phase of 314.057 ps at 114617.969 ps, shorter than the steady phases of scan_clk and pll_a (588.135 ps)
    ERROR 517970.706 ps: runt at the root in round 0 exit: low phase of 146.356 ps at 114764.325 ps, shorter than the steady phases of scan_clk and pll_a (588.335 ps)

The bad case ``reg_out_of_reset`` leaves ``reg_rst_n`` high and failed on four short
phases at the register tree root out of reset (536.3 ps the shortest).

The same bench was run by hand on release 1.2's netlist of run 11. There the legal changes
give runts at the core root, 234.5 ps high at SS on an entry 200 ps after a PLL A edge and
482.3 to 785.3 ps on exits to ``pll_b_clk``, because the AND-OR select cuts the PLL leg
without a clock gate (review row H6).

Against run 10
==============

Run 10's databases are gone, so the comparison is by figure. Every one of the 17 figures
that ``runs/signoff.csv`` holds for ``dcs_top_select`` came out equal, as did the frozen
figures, the 109 router markers, the insertion and skew, and the rate switch test. Run 10's
ECO routed once, because its second build reused the pin list of its failed first attempt,
while runs 11 and 12 routed twice from an empty folder. The second attempt routes
``net8748`` again in both cases, so the same nets were routed from the same start, and no
figure shows a difference.

What was not run
================

Release 1.2's own sign-off and own checks are no longer in the chain and were not run
(``make signoff-1.2``). CI does not run the gate-level benches, which need the routed
netlist. ``vt_swap`` was not run after the select ECO, which changes no data path. A
``scan_mode`` change inside a PLL clock gate's setup window cannot be judged by the
simulation, whose latch model has no setup time.
