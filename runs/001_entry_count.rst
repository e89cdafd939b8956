============================================
Run 1 and 2: first synthesis and entry count
============================================

The first full synthesis of ``dcs_top`` with ``PENDING_ENTRIES`` at its planned
value of 8 gave 64,255 cells (ORFS synthesis at the WC corner, 12 SRAMs
included). The pending windows dominate: one ``event_queue`` is about 6,400
generic cells at 8 entries and 9,600 at 12, against about 13,000 for the
whole coprocessor.

The plan sets ``PENDING_ENTRIES`` once, between 6 and 12, so that the placed
design comes nearest 50,000 cells. A second synthesis of the same RTL and
settings with 6 entries gave 52,815 cells. Placement buffers, the clock tree,
hold buffers and the lockup latch are still to be added, and at 8 entries the
count was already 28% over, so 6 entries was chosen (commit 467ca18).

The table below gives the counts that decided it.

=======  ==============  ===================  ======================
Entries  Synthesis       Std cell area (um2)  Placed (cells + taps)
=======  ==============  ===================  ======================
8        64,255          8,044                not recorded
6        52,815          6,668                52,233 + 3,699 (run 3)
=======  ==============  ===================  ======================

Both 8-entry runs reached detailed placement. Run 1 gave a worst slack of
-6.8 ps in ``func_hi`` at SS on a core of 151.9 x 197.4 um (51.1% utilization).
Run 2 repeated it after three constructs were written out for Icarus, with
+3.5 ps, which shows the spread between placement runs of one netlist.
