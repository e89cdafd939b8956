===============================================
Run 4: scan stitching, clock trees and routing
===============================================

Run 4 took the six-entry placement of run 3 (commit 467ca18 RTL, back-end
stages of commit 47ce51b) through scan stitching, clock tree synthesis, global
routing and detailed routing, on 8 threads.

Scan stitching
==============

Eight chains were stitched by placement: 7,109 flops, seven chains of 889 and
one of 886. The 106 ``reg_clk`` flops lead chain 0, followed by the DLLx1
lockup latch ``u_scan_lockup`` and then core flops. Every chain inverts at each
flop, since SDFH has only QN, and the count of inversions is written to
``build/flow/reports/scan_chains.txt`` for the shift simulation. The shift
check (``make check-scan-shift``) passed on the stitched database for all
eight chains.

Clock trees
===========

The first tree built from the stock root placement put the core mux output
cell about 100 um from its inputs, because the tree builder moves a root
driver toward its sinks. The ``NAND2xp5`` of the wrapper then drove a 22 fF
wire with a 370 ps slew, and insertion reached 916 ps with 292 ps of skew. The
mux cells were upsized to ``NAND2x2`` and held in place during the tree
build, which gave the figures below (SS, ``func_hi``, placement parasitics).

====================================  ==========  ==========  =========
Figure                                First tree  Mux fixed   Limit
====================================  ==========  ==========  =========
core_clk insertion, min to max (ps)   624 to 916  379 to 496  350
core_clk mean insertion (ps)          650         402
core_clk skew (ps)                    292         117.5       80
Port registers from the mean (ps)     17.0        23.5        30
reg_clk skew (ps)                     5.3         4.0
====================================  ==========  ==========  =========

Timing after the tree is listed below per mode and corner.

===========  ======  ===========  ==========
Mode         Corner  Setup (ps)   Hold (ps)
===========  ======  ===========  ==========
func_hi      SS      -57.5        -31.6
func_hi      FF      +344.7       -66.9
func_lo      SS      +366.0       -31.6
func_lo      FF      +599.8       -66.9
scan_shift   SS      +1001.4      -92.2
scan_shift   FF      +1064.5      -78.5
===========  ======  ===========  ==========

The timing repair after the tree changed nothing: the worst setup path is the
one of run 3, from ``u_time.counter`` through the dispatch compare into the
miss counter, still with the ``INVx1`` driving 27.6 fF at a 296 ps slew. The
worst hold paths run from the DC-stage flops into the branch SRAM address
pins, whose clock arrives about 100 ps after the flops' (the SRAMs hang at a
leaf of their gated tree) and which need 50 ps of hold.

Global routing
==============

Global routing on M2 to M7 finished with no overflow (M3 at 44.9% and M2 at
35.7% usage, 580,941 um of wire) in under 2 minutes. With global-route
parasitics the core tree measured 388 to 503 ps of insertion with 114.5 ps of
skew, and ``func_hi`` setup was -182.6 ps with -47.9 ps of hold.

Detailed routing was started at that point to show the remaining problems,
although the flow's rule is to wait until timing is nearly met. The run was
made with ``BACKEND_REPAIR=0`` (no setup, hold or slew repair at any stage)
and ``DROUTE_END_ITER=10``, straight from ``openroad`` and not through make, so
no stage stamps exist for it. Detailed routing took 2 h 05 min, with a peak of
23 GB, and left 8 router violations. All 8 are M4 spacing at an SRAM's bit-0
read-data pin beside the macro stacked below it, because the stacks have no
gap. Fill completed every row, and the GDS was streamed from the routed
database. ``signoff``, DRC, LVS and the scan shift simulation were not run on
it.

The extracted timing of the routed database is listed below (WNS / TNS /
worst hold, ps).

===========  =======================  =================
Mode         SS                       FF
===========  =======================  =================
func_hi      -178.2 / -117,662 / -46  +322.5 / 0 / -63
func_lo      +245.3 / 0 / -46         +622.6 / 0 / -63
scan_shift   +1,001 / 0 / -88         +1,064 / 0 / -81
===========  =======================  =================

The core clock budgets after routing (SS, both modes) are listed below.

==================================  ==========  ==========  =====
Figure                              func_hi     func_lo     Limit
==================================  ==========  ==========  =====
Insertion, pin to flop or SRAM      361-461 ps  360-460 ps  350
Skew within core_clk                100 ps      100 ps      80
Port registers from the mean        38 ps       38 ps       30
==================================  ==========  ==========  =====

The SRAM clock pins arrive about 85 ps after the flops because of their 35 to
155 um leaf wires, which is most of the skew. The worst setup path loses about
66 ps to skew, and 26 max-slew misses remain.

Diagnosis and next fixes
========================

1. The core tree is 40 to 150 ps over the insertion cap and 35 ps over the
   skew limit. The common path up to the mux output is now short, so the
   excess lies in the tree below it and in the gated branches, which the
   tree builder balances only coarsely.
2. No repair ran in this run. In a trial at 63k cells with both corners
   loaded, ``repair_timing -setup`` after the tree had not finished after 30
   minutes; a bounded repair (``-max_passes 3``) has not been run yet, nor
   has the repair path of the ECO stage.
3. The worst setup path is a logic depth problem in the dispatch and miss
   counter (about 1,100 ps of data path at SS). Registering the dispatch miss
   before the saturating add moves half of it into the next cycle; this is an
   RTL change for the RTL freeze review.
4. The SRAM address hold misses need delay on the address nets or an earlier
   SRAM clock, which the hold repair supplies once it runs.
5. The SRAM stacks need a gap, or their bit-0 read-data pins need room, to
   clear the M4 spacing violations.
