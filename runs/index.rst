=================
dcs_top flow runs
=================

The table lists every flow run of ``dcs_top`` that decided something. Times are
setup slack at the SS corner with 5% OCV and 35 ps uncertainty in ``func_hi``,
with ideal clocks and placement parasitics before the clock tree and the
stage's own parasitics after it; hold is at FF. Hold,
overflow and DRC are given once the stage that measures them has run. Area is
the standard-cell area without fill, taps or macros.

===  =======  =============  ==========  =========  =======  ========  =====  ==========  =============================================
Run  Commit   Stage reached  WNS (ps)    TNS (ps)   Hold     Overflow  DRC    Area (um2)  Record
===  =======  =============  ==========  =========  =======  ========  =====  ==========  =============================================
1    22585e8  detail place   -6.8        -17.0      n/a      n/a       n/a    8,302       `First synthesis and entry count`_
2    a143a37  detail place   +3.5        0.0        n/a      n/a       n/a    8,374       `First synthesis and entry count`_
3    467ca18  detail place   -14.1       -60.8      n/a      n/a       n/a    7,360       `Placement at six entries`_
4    47ce51b  global route   -182.6      n/a        -47.9    0         n/a    7,725       `Scan stitching, clock trees and routing`_
4    47ce51b  detail route   -178.2      -117,662   -63.3    0         8      7,725       `Scan stitching, clock trees and routing`_
4    47ce51b  sign-off       -178.2      -117,662   -88.4    0         8      7,725       `Full sign-off of the first GDS`_
5    4e4a064  detail place   -25.5       -254.1     n/a      n/a       n/a    7,217       `Fixed outline, repaired trees and route`_
5    4e4a064  global route   +7.8        0.0        +6.0     0         n/a    7,544       `Fixed outline, repaired trees and route`_
5    4e4a064  detail route   +10.3       0.0        -3.9     0         0      7,544       `Fixed outline, repaired trees and route`_
5    4e4a064  sign-off       +10.3       0.0        -46.3    0         0      7,544       `Fixed outline, repaired trees and route`_
6    e310cba  detail place   +3.8        0.0        n/a      n/a       n/a    7,226       `One-cell clock select, hold before routing`_
6    e310cba  global route   +8.3        0.0        +10.0    0         n/a    7,672       `One-cell clock select, hold before routing`_
6    e310cba  detail route   +0.3        0.0        -1.0     0         0      7,672       `One-cell clock select, hold before routing`_
6    c9b7d64  sign-off       -3.2        -13.5      +0.9     0         0      7,675       `One-cell clock select, hold before routing`_
7    e310cba  detail route   +0.3        0.0        n/a      0         0      7,672       `ECO margins and the clean-checkout rebuild`_
7    5585866  sign-off       +19.6       0.0        +3.6     0         0      7,684       `ECO margins and the clean-checkout rebuild`_
8    3e6ee47  sign-off       +10.8       0.0        +5.0     0         0      7,723       `Slew splits and threshold swaps after the route`_
9    239dfc3  detail route   +0.3        0.0        n/a      0         0      7,672       `The clean-checkout rebuild of release 1.1`_
9    239dfc3  sign-off       +10.8       0.0        +5.0     0         0      7,723       `The clean-checkout rebuild of release 1.1`_
10   74e5f09  sign-off       +10.8       0.0        +5.0     0         0      7,723       `Release 1.2 again and the select ECO`_
10   3bef652  ECO sign-off   +10.8       0.0        +8.8     0         0      7,724       `Release 1.2 again and the select ECO`_
11   84c3936  ECO sign-off   +10.8       0.0        +8.8     0         0      7,724       `Release 1.3 through one make signoff`_
12   ad2c805  ECO sign-off   +10.8       0.0        +8.8     0         0      7,724       `Release 1.3 through one make signoff`_
13   c386bd5  global route   -54.9       n/a        +9.9     0         n/a    n/a         `Release 1.4, the four function mends`_
13   c386bd5  detail route   +22.1       n/a        n/a      0         0      n/a         `Release 1.4, the four function mends`_
13   f235caf  ECO sign-off   +5.5        0.0        +3.3     0         0      7,638       `Release 1.4, the four function mends`_
===  =======  =============  ==========  =========  =======  ========  =====  ==========  =============================================

Run 4's hold at sign-off is the worst of every mode and corner (``scan_shift``
at SS). Run 5's hold at global route is the FF figure of the hold pass, at
detailed route the sign-off FF figure of ``func_hi``, and at sign-off the worst
of every mode and corner, again ``scan_shift`` at SS. Run 6's hold at global route is
the worst after its hold passes (``scan_shift`` at FF), at detailed route the flow's FF
figure in ``func_hi`` on extracted parasitics, and at sign-off the worst of every mode and
corner. Its ECO route is the full route of commit c9b7d64 after the ECO's edits, from
which the GDS was written.
Run 7 repeated run 6's stages to the detailed route with equal figures, so only its
detailed route and sign-off are listed. Its ECO (commit 5585866) gave the sign-off
database, and its hold at sign-off is the worst of every mode and corner (``scan_shift``
at FF).
Run 8 took run 7's stages to the detailed route, whose stamps matched, and rebuilt the
ECO (commit 8328c9a) and the new ``vt_swap`` stage (commit 3e6ee47). Its hold at sign-off
is again the worst of every mode and corner (``scan_shift`` at FF).
Run 9 rebuilt every stage of commit 239dfc3 from an empty build folder and came out
byte for byte equal to run 8 through the final database.
Run 10 rebuilt release 1.2 from an empty build folder on a faster machine, with every
sign-off figure equal to run 9's, and then built and signed off the select ECO on its final
database (release 1.3); its hold is the worst of every mode and corner, ``scan_shift`` at FF
again.
Runs 11 and 12 are ``make signoff`` through the select ECO, each from an empty build folder.
Run 11's own checks failed on two faults of the new ``scan_mode`` bench, and run 12, at the
commit that fixed them, passed and is release 1.3 of record. Both rebuilt release 1.2 and
the ECO with run 10's figures, and hold is again the worst of every mode and corner.
The hold buffers, the core skew and the select ECO's route on these databases are measured
in `Study of hold buffers, core skew and the ECO route`_.
Run 13 built release 1.4 from synthesis, since its RTL changed, in an empty build folder.
Its global route figure is the worst setup after the hold passes and their worst hold
(``scan_shift`` at FF), and its detailed route figure the ECO's extraction before its
repairs. Its sign-off hold is the worst of every mode and corner, ``scan_shift`` at FF.

.. _First synthesis and entry count: 001_entry_count.rst
.. _Placement at six entries: 002_placement_six_entries.rst
.. _Scan stitching, clock trees and routing: 003_clock_tree_and_route.rst
.. _Full sign-off of the first GDS: 004_run4_signoff.rst
.. _Fixed outline, repaired trees and route: 005_run5_repaired.rst
.. _One-cell clock select, hold before routing: 006_run6_closure.rst
.. _ECO margins and the clean-checkout rebuild: 007_run7_release.rst
.. _Slew splits and threshold swaps after the route: 008_run8_slew.rst
.. _The clean-checkout rebuild of release 1.1: 009_run9_clean.rst
.. _Release 1.2 again and the select ECO: 010_select_eco.rst
.. _Release 1.3 through one make signoff: 011_release_1_3_chain.rst
.. _Study of hold buffers, core skew and the ECO route: 012_respin_study.rst
.. _Release 1.4, the four function mends: 013_release_1_4.rst
