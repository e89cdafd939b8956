=======================================================
Study: hold buffers, core skew and the select ECO route
=======================================================

Release 1.3 carries 4,227 hold buffers, 7.6% of its cells, and 49.7 ps of core skew at SS.
This record measures where they come from on the databases of run 12, with no flow
setting changed, and ends with what a respin would change. Runs 11 and 12 built the same
databases byte for byte (``runs/011_release_1_3_chain.rst``), and the measurements read
run 11's copies, ``build/flow/*.odb`` for the stages and ``build/select_eco/final.odb``
for release 1.3.

The scripts are in ``scripts/study/``. Each timing session loads one corner's Liberty and
one mode's constraints, as the flow's ``read_corner_liberty`` and ``read_mode_sdc`` do,
with parasitics from ``extract_routed`` (the platform's extraction rules, one process
corner). Sign-off's own extraction was not used. The study's arrivals equal those of
``make check-insertion`` at every sink (0.000 ps difference over 7,015 pins), and its
worst hold at FF equals sign-off's within 0.1 ps in every mode. At SS it does not (17.9
against 24.8 ps in the functional modes, 25.3 against 15.7 ps in ``scan_shift``), and the
cause was not found, so the SS slack figures below are less certain than the FF ones.

==========================================================  =====================================================
Command                                                     Writes
==========================================================  =====================================================
``scripts/study/hold_passes.sh cells BUILD``                the hold buffers of every stage database
``scripts/study/hold_passes.sh timing DB NAME SESSIONS``    hold slack through every hold buffer chain
``scripts/study/hold_summary.py``                           the hold tables below
``scripts/study/clock_trees.tcl``                           sink arrivals by branch, gate level and kind
``scripts/study/tree_summary.py``                           the tree tables below
``scripts/study/access_pins.tcl``                           pin shapes and wires around DRT-1231 pins
==========================================================  =====================================================

Hold buffers by pass
====================

Each buffer is given to the pass in whose database its name first appears, over the 27
databases from ``scan_stitch`` to the ECO's final one. The counts equal those that each
pass printed. Every hold buffer is ``BUFx2_ASAP7_75t_R``, and none was removed or resized
later.

============================  ==========  ======  ======  =====  ============  =====  =====
Pass                          Mode        Corner  Margin  Limit  Parasitics    Added  Share
============================  ==========  ======  ======  =====  ============  =====  =====
``cts``, tree repair          func_hi     SS      10 ps   20%    placement       268   6.3%
``cts_hold``                  func_hi     FF      10 ps   20%    placement     1,608  38.0%
``cts_hold``                  scan_shift  SS      10 ps   20%    placement       246   5.8%
``cts_hold``                  scan_shift  FF      10 ps   20%    placement       454  10.7%
``global_route``              func_hi     FF      15 ps   10%    global route  1,474  34.9%
``global_route``              func_lo     FF      15 ps   10%    global route      8   0.2%
``global_route``              scan_shift  SS      30 ps   10%    global route      2   0.0%
``global_route``              scan_shift  FF      10 ps   10%    global route     31   0.7%
``eco``                       func_hi     SS      10 ps   5%     extracted         4   0.1%
``eco``                       func_hi     FF      10 ps   5%     extracted        36   0.9%
``eco``                       func_lo     FF      10 ps   5%     extracted         5   0.1%
``eco``                       scan_shift  FF      10 ps   5%     extracted        91   2.2%
============================  ==========  ======  ======  =====  ============  =====  =====

The ``func_hi`` passes at FF added 3,118 buffers, 74% of them.

Hold buffers by clock and path kind
===================================

Each buffer is classed by the worst hold path through its chain, timed in the mode of its
pass. A scan link ends on a scan flop's SI pin, a crossing starts in the register port
tree and ends in the core tree, and a port path starts or ends at a block port.

==================  =======  ===========================================================
Kind                Buffers  Main units (endpoint)
==================  =======  ===========================================================
Scan link             2,297  ``g_channel[k].u_queue`` 1,169, ``u_coprocessor`` 337,
                             ``g_channel[k].u_dispatch`` 283
Port                    526  ``u_intake`` 307, ``u_host_port`` 127, output ports 92
Crossing                470  ``u_host_access`` 465
Window insert           449  ``g_channel[k].u_queue``
Register file/SRAM      368  ``u_branch`` 216, ``u_intake`` 88, ``u_decode`` 64
Other                   114
Window shift              3
==================  =======  ===========================================================

By clock, 3,236 buffers sit on ``core_clk`` paths of the functional modes, 165 on
``reg_clk`` paths and 824 on ``scan_shift`` paths (465 from the register tree into the
core tree, 258 from input ports into the core tree, 92 from the register tree to output
ports, 9 others).

The scan links dominate because the scan flops' Liberty has an SI hold check without a
condition on SE. The functional modes, which hold ``scan_enable`` at 0, therefore still
time every chain link against the core skew, and the ``func_hi`` passes at FF put 2,081
buffers on SI pins (1,014 at ``cts_hold`` and 1,067 at global route).

Buffers whose paths would hold without them
===========================================

For each chain of hold buffers, the worst hold slack through its last output was reduced
by the chain's own delay (early arrivals, same derate). This estimate ignores the load
change when a buffer is taken out. The 410 buffers untimed in the functional modes sit on
crossings and ports that only ``scan_shift`` times.

===================  ======  ========  ========  =========
Mode                 Corner  > 0 ps    > 5 ps    > 10 ps
===================  ======  ========  ========  =========
func_hi              FF      2,475     2,032     1,268
func_lo              FF      2,475     2,032     1,268
scan_shift           FF      2,397     1,953     1,229
scan_shift           SS      3,647     3,522     3,360
func_hi, func_lo     SS      3,289     3,160     3,007
Every mode, corner           2,379     1,916     1,114
===================  ======  ========  ========  =========

In every mode and corner, 2,379 buffers (56%) would leave their paths with positive slack,
and 1,114 with more than 10 ps. Of the 2,379, 2,207 come from the ``func_hi`` passes at FF
(964 at ``cts_hold``, 1,243 at global route), and 1,459 are scan links. The median chain
slack in ``func_hi`` at FF is 25.8 ps on extracted parasitics, while one buffer gives about
14 ps at FF. The passes repaired to a 10 or 15 ps margin on placement and global route
estimates, which read the short paths faster than extraction does.

Core tree
=========

The core tree has 7,015 sinks in ``func_hi``: 4,572 free-running flops, 2,431 flops behind
a stage clock gate and 12 SRAM clock pins, each behind its own copy of its stage gate. No
sink sits behind two gate levels. The root buffer feeds two branches: ``delaybuf_20``
drives every free-running flop and ``clkbuf_0`` every gated flop and SRAM. Arrivals are
late, with the 5% derate, from the PLL pin.

==============================  ======  =======================  =======================
Group                           Sinks   SS min / mean / max      FF min / mean / max
==============================  ======  =======================  =======================
Every sink                      7,015   290.8 / 312.5 / 340.5    188.5 / 206.3 / 227.3
Free-running flops              4,572   300.8 / 313.6 / 331.8    197.7 / 208.4 / 227.3
Gated flops                     2,431   290.8 / 310.4 / 331.6    188.5 / 202.5 / 219.2
SRAM clock pins                 12      306.8 / 321.4 / 340.5    197.5 / 205.6 / 217.3
==============================  ======  =======================  =======================

At SS the 49.7 ps of skew has three parts:

- **10.0 ps, the decode stage branch.** The 228 flops behind ``u_decode.u_stage_gate``
  arrive from 290.8 ps, 10.0 ps before the earliest free-running flop.
- **31.0 ps, the free-running branch.** Its flops spread from 300.8 to 331.8 ps. The
  latest are the ``u_host_access`` flops in the south-west, about 200 um from the
  select, behind leaf buffers of 30 sinks at the ninth level.
- **8.7 ps, one SRAM.** The decode table SRAM ``u_decode.u_table0`` arrives at 340.5 ps,
  behind nine buffers (six of them delay buffers of the tree builder) and the gate copy
  ``clkgate_sram_8``, which takes 54.1 ps to drive the pin. The next SRAM arrives at
  332.6 ps.

Distance from the select matters little: sinks more than 120 um away arrive 0.8 ps later
on average than those within 40 um. At FF the skew is 38.8 ps, from the decode branch
(188.5 ps) to the ``u_host_access`` flops (227.3 ps), with the SRAMs inside that range.
Release 1.2's tree gives the same shape, every sink 6.4 ps earlier at SS and 2.0 ps at FF.

``scan_shift``
==============

In ``scan_shift`` both trees take ``scan_clk`` from its port. The latency of each tree's
sinks is given below in ps.

======  =====================  ======================  ===========  ====================
Corner  Core tree (7,015)      Register tree (107)     Mean         Earliest core to
        min / mean / max       min / mean / max        difference   latest register
======  =====================  ======================  ===========  ====================
SS      280.4 / 302.1 / 330.1  167.5 / 172.3 / 176.7   129.8        103.7
FF      184.6 / 202.4 / 223.4  109.3 / 113.3 / 117.1   89.1         67.5
======  =====================  ======================  ===========  ====================

The register tree reaches its flops at least 67.5 ps before any core flop at FF, so every
path from a register port flop into the core (``u_host_port`` into ``u_host_access``)
needs that much delay in ``scan_shift``, which is where the 465 crossing buffers sit. One
scan link crosses between the trees, in chain 0 at position 106, from
``u_host_port.host_rdata[20]`` through the lockup latch ``u_scan_lockup`` (``DLLx1``, on
the register tree) to ``g_channel[6].u_queue.window_extended[391]``. The flop to latch hop
has 28.7 ps of hold at FF and the latch to core flop hop launches at the falling edge with
4,906.6 ps. No link runs from the core tree back to the register tree, and every link of
the chain report agrees with the SI drivers of the netlist.

Select ECO route
================

The select ECO routes 25 nets again and keeps every other wire. From an empty build folder
its first route attempt stops in the router's third iteration with DRT-1231 on
``g_channel[6].u_queue.window_extended[139]$_DFFE_PN_/SE`` (net ``net8748``), 162.3 um
from the nearest edited cell, as in run 10. The pin is the SE pin of an
``SDFHx1_ASAP7_75t_L``, an M2 bar from x 55.993 to 57.011 um with two M1 strips and vias
at x 56.007 and 56.997 um. Its 28 access points lie at x 56.997 um or less. All 27 cells
and fill cells within 1 um and one row are those of release 1.2, unchanged.

The kept wire of ``net8748`` reaches the pin as two M2 pieces that meet at x 57.000 um, and
the second piece starts there with a flat end, inside the pin's bar. In its third
iteration (offset of −5 gcells, tiles of 7 gcells of 0.57 um) the router puts a tile edge
exactly at x 57.000 um, and re-runs only the tiles with a marker within 0.5 um. Two of
the 109 spacing markers lie beside the tile east of that edge, so the tile is set up. The
router then finds the flat wire end inside the pin, takes the pin as a terminal of the
net in that tile, finds none of its access points inside the tile, and stops. This path
is in the router's tile set-up (``initNets_searchRepair`` and ``initNet_term_helper`` in
``src/drt/src/dr/FlexDR_init.cpp`` of OpenROAD), not in its pin access step, which
computes access points once per cell class against the cell's own shapes alone and ignores
wires, neighbours and fill. OpenROAD issue 6344 reports the same error raised during
routing for a pin whose access had been found.

A scan of every kept wire end that lies in a pin and on a tile edge of the three
iterations finds five, all in the third iteration, and only ``net8748``'s tile has a marker
nearby. The scan predicts the one failure seen. After the second attempt the rerouted wire
has a normal end at the same point. How the split at x 57.000 um arose was not traced; the
coordinate is a tile edge of the same offset, so release 1.2's full route most likely wrote
it. The comments of ``flow/eco.tcl`` that put the earlier DRT-1231 stops of the hold ECO
down to removed fill or moved neighbours are not supported by this case, whose
surroundings did not change. Those databases are gone, so the earlier stops were not
examined.

Changes for a respin
====================

None of these was made.

The changes are listed below with the figure that supports each.

.. csv-table::
   :header: "Change", "Figure from this record"
   :widths: 50, 50

   "The select in the RTL, so that the flow builds it and no functional ECO is needed", "The select ECO stage (two route attempts, 26 min in run 12) and its own sign-off configuration go"
   "Hold timing of SI pins left to ``scan_shift``: a hold false path to the scan flops' SI pins in the functional modes, where ``scan_enable`` is held at 0, with its written reason", "2,081 buffers of the ``func_hi`` passes at FF sit on SI pins, and 1,459 scan link buffers are not needed in any mode and corner"
   "Hold repair on estimates with a smaller margin, and a pass that removes buffers with spare slack after extraction", "2,379 buffers (56%) not needed in any mode and corner, 1,114 with more than 10 ps to spare"
   "The register tree's ``scan_shift`` latency matched to the core tree (about 130 ps at SS, 89 ps at FF)", "465 crossing buffers from ``u_host_port`` into ``u_host_access``, where the register tree leads by 67.5 ps or more at FF"
   "The decode table SRAM's branch without the six delay buffers and the slow gate copy", "Skew at SS from 49.7 to about 41 ps"
   "The ``u_host_access`` leaf buffers of the free-running branch pulled in, or that branch balanced on arrival", "Part of the 31.0 ps spread of that branch at SS and of the 38.8 ps skew at FF"
   "An ECO route that finds wire ends on tile edges inside a pin before it routes, and routes those nets again", "One failed attempt of 13 min less, and no reliance on the retry rule"

The first three overlap: many scan link buffers are also among those with spare slack,
and the total recovered by all three together was not measured. The skew figure assumes
that the decode SRAM falls to the next latest sink, 332.6 ps at SS.

What was not measured
=====================

``func_lo`` was not measured in the tree study, and its hold figures equal ``func_hi``'s at
both corners. The SS hold slack disagrees with sign-off's, as given above. The estimate of
buffers not needed takes no account of the load change when a buffer is removed, and no
database with the buffers removed was timed. Wire lengths per branch are the routed
lengths of whole nets on the path.
