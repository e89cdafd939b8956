===================================================
Run 13: release 1.4, the four function mends
===================================================

Release 1.4 mends four function defects of release 1.3 in the RTL (review rows F1 to F4):
the window insert point, the on-time test, the register port's take rule and the PLL
select, which now passes a token between its two sides. The RTL change of commit 4651181
runs every stage again, so run 13 built the design from synthesis in a build folder that
started empty, on 8 threads (14 for detailed routing), and the select ECO on its final
database. Its first sign-off failed three groups. Commit 153974b added a hold pass to the
select ECO and mended the bench and the frozen list, the select ECO ran again from its
edit pass, and the stages before it were taken as they stood, since their inputs had not
changed. The second sign-off passed.

Invocations
===========

The invocations are listed below in the order they ran.

======================================================  =======  ==============================================  ==========
Invocation                                              Commit   Result                                          Time
======================================================  =======  ==============================================  ==========
``make select-eco``, empty build folder                 c386bd5  Final database and GDS of the select ECO        1 h 53 min
``make signoff SIGNOFF_FLAGS=--record``                 c386bd5  SIGNOFF FAIL (slack, frozen, gatesim); own      15 min
                                                                 checks failed on the floorplan check
``make select-eco``                                     153974b  Select ECO again, with the hold pass            29 min
``make signoff SIGNOFF_FLAGS=--record``                 f235caf  SIGNOFF PASS with 29 groups; own checks         15 min
                                                                 failed on the floorplan check's utilization
                                                                 alone
``signoff run signoff/dcs_top_select.toml --release``   952e168  SIGNOFF PASS with 30 groups, the record         14 min
                                                                 check 19 of 19
``make -j3 handoff``                                    952e168  Every view of release 1.4 written and its       4 min
                                                                 150 checks passed
======================================================  =======  ==============================================  ==========

A trial that split the window's slot sources on ``issue`` (both sources worked out, then
selected by ``issue``) was placed in a second clone on 4 threads beside the detailed
route. It was stopped at placement, where it read -22.2 ps against +18.4 ps for the design
as built, and the ECO's extraction of the detailed route then showed +22.1 ps. It is not
in the RTL.

Stages
======

The stage times below are from the file dates of the build folder.

==================================  ===========  ==============================================
Stage                               Time         Note
==================================  ===========  ==============================================
Synthesis and floorplan             2.2 min
Placement, scan, clock tree, hold   15.1 min     12 select flops kept plain by ``scan.tcl``
Global route with its hold passes   12.7 min     0 overflow
Detailed route                      27.7 min     0 violations, with the trial beside it
ECO                                 33.2 min     Full route of the block included
``vt_swap`` and final database      3.7 min      42 cells to SLVT
Select ECO, first build             19 min       One route attempt, 105 router markers
Select ECO with the hold pass       29 min       Edit and route 14 min, hold 2 min, hold route
                                                 12 min, 106 router markers
Sign-off run and own checks         15 min       12 jobs, own checks alongside
==================================  ===========  ==============================================

Setup in ``func_hi`` at SS moved through the stages as listed below (ps). Global route
and the ECO use the flow's own estimates and extraction, the last row sign-off's.

==========================================  ===========
Point                                       Setup
==========================================  ===========
Detailed placement                          +18.4
Clock tree, after repair                    +11.1
Global route, before its hold passes        +5.6
Global route, after its hold passes         -54.9
Detailed route, extracted by the ECO        +22.1
ECO, after its full route                   -54.5
``vt_swap``                                 +5.5
Sign-off                                    +5.5
==========================================  ===========

The global route passes put hold buffers on the path from ``u_time.counter[9]`` to the
window flops of channel 1, one at the counter and one at the flop's D pin (36.7 and
46.6 ps), and the ECO's full route moved setup by 77 ps the same way. ``vt_swap`` brought
it back in one round::

    vt_swap: round 1, worst setup -54.5 ps, 42 cells to SLVT
    vt_swap: 42 cells to SLVT, worst setup 5.5 ps in func_hi at SS

The select ECO routed its 20 nets in one attempt, with no DRT-1231 stop, in both of its
builds.

First sign-off
==============

The first recorded sign-off ended in ``SIGNOFF FAIL`` with 26 groups passed::

    FAIL  slack        53 of 54 items passed
            fail hold/scan_shift/FF: -0.002859 ns (at least 0), res_data[40] to u_intake.in_data[40]$_DFF_P_/D; 10 of 15013 endpoints miss
    FAIL  frozen       5 of 6 items passed
            fail placement: 1 changes: u_clock_control.u_gate_b.u_icg (was 57.618 190.89 MX, is 59.184 190.89 MX)
    FAIL  gatesim      2 of 20 items passed
            fail synth/test=workload: fails from ones: BENCH FAIL cycle 8 time 9000: edge 8 after core_rst_n fell

Each had its own cause and fix:

- **Hold.** Ten west inputs into ``u_intake.in_data`` missed by up to 2.9 ps in
  ``scan_shift`` at FF, behind the intake stage gate, which the core tree reaches 42 ps
  after the mean arrival. The ECO repairs hold to 10 ps, but its full route and the select
  ECO come after it. The select ECO now has a hold pass on its route (commit 153974b). Its
  first form read the constraints before the SPEF, so the port budgets took as reference
  the register nearest the mean arrival without wire delay. It saw +9.1 ps. With the SPEF
  read first it saw -1.2 ps, within 1.7 ps of sign-off, and added 32 buffers to a 5 ps
  margin. The release 1.2 ECO reads its constraints the same way and was not changed.
- **Frozen.** The ECO resizes both PLL clock gates to ``ICGx4DC``, and on this layout both
  had to move. The PLL B gate joins the PLL A gate in the list of exceptions.
- **gatesim.** From all ones, the select's synchronizers see ``rate_sel`` at 1, so side A
  passes the token, and side B passes it back. The core clock then starts after about
  9 cycles of ``pll_b``, after the bench's eighth edge. The interface allows the select
  10 cycles of the slower PLL to settle, so the model judges the power-up reset from 16 ns
  on.

The own checks failed on two items of the floorplan check. One counted the four select
flops of release 1.3 and now counts twelve. The other is the utilization of the full
placement, 51.2% against 53% within 1.5 points. CI's quick placement is at 52.4% and the
routed layout at 53.09%, and release 1.4's netlist is smaller than release 1.3's (55,361
placed cells against 55,628). No cells are added to reach a size. The item stays in
``signoff/pending`` as a miss of the own checks.

Second sign-off
===============

The recorded sign-off at commit f235caf ended in::

    SIGNOFF PASS dcs_top_select: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off figures are listed below in ps.

============  ==========  ==========  ==========
Mode          SS setup /  TT setup /  FF setup /
              hold        hold        hold
============  ==========  ==========  ==========
func_hi       +5.5 /      +294.4 /    +384.5 /
              +27.6       +17.3       +9.1
func_lo       +429.0 /    +577.6 /    +639.0 /
              +27.6       +17.3       +9.1
scan_shift    +966.8 /    +1023.7 /   +1053.6 /
              +16.7       +15.0       +3.3
============  ==========  ==========  ==========

The frozen check found 36 cells added (4 of the select and 32 of the hold pass), 0
removed, 3 resized, 3 moved (the root and both PLL gates) and 148 nets rerouted. Power is
75.2 mW at TT (61.0 mW in the SRAMs), IR drop 1.39%, and DRC, LVS, routing, equivalence,
crossings, gatesim from every start, coverage (98.7% of lines, 96.9% of branches) and
mutants (27 of 30 and 19 of 20) passed.

The own checks gave the figures below, on the ECO's database or its patched RTL.

=============================================  ==========================================
Check                                          Run 13
=============================================  ==========================================
Insertion, ``func_hi``, min / mean / max       291.2 / 311.6 / 337.6 ps
Insertion, ``func_lo``, min / mean / max       290.8 / 311.2 / 337.2 ps
Skew, mean difference                          46.4 ps, 0.4 ps
SLVT share, utilization                        20.28%, 53.10%
Scan shift                                     all 8 chains
Floorplan (the base design's placement)        utilization 51.2%, the only item missed
Rate switch, shortest phase at the root        588.037 ps at SS, 588.111 ps at FF
``scan_mode`` changes, shortest phase           588.037 ps at SS, 588.111 ps at FF
Reset X and rate switch on the patched RTL     passed, with their bad cases
=============================================  ==========================================

The rate switch bench on RTL ran its new undo sweep, 2,048 cases from both sources with no
phase under 588.235 ps and never both gates enabled. On the routed netlist the floor holds
with 0.037 ps to spare at SS, against 0.135 ps in release 1.3.

What was not run
================

No second build from an empty folder repeated run 13. The undo sweep runs in zero delay
only, and the routed netlist's rate switch bench makes ordinary switches. ``vt_swap`` was
not run after the select ECO's hold pass, which changes no path that sign-off found
setup-critical. Release 1.2's own sign-off (``make signoff-1.2``) now judges the base
design of release 1.4 and was not run.
