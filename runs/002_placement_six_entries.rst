===============================
Run 3: placement at six entries
===============================

With ``PENDING_ENTRIES`` at 6 the core width was re-derived from the scan
netlist for 53% utilization at 1.3 tall to 1 wide, giving a core of
144.40 x 187.65 um. The run went through synthesis, floorplan, power grid,
scan flop swap, global and detailed placement (8 threads).

The results are listed below.

============================  =======================================
Figure                        Value
============================  =======================================
Cells after synthesis         54,118 (7,113 flops, 12 SRAMs)
Placed                        52,233 cells and 3,699 taps
Standard cell area            7,360 um2
Utilization                   53.5% (cells, taps and macros over core)
Scan flops                    7,109 SDFH, 4 plain (PLL select)
func_hi WNS / TNS at SS       -14.1 ps / -60.8 ps
func_lo WNS at SS             +409.4 ps
============================  =======================================

The worst ``func_hi`` paths all start at ``u_time.counter``. The counter's
high fan-out reaches the eight dispatch compares through one ``INVx1`` cell
with a 296 ps slew, and the path then runs through the issue decision into
the saturating miss counter::

    u_time.counter[25]$_SDFFE_PN0P_/QN       63.6
    _60090_/Y (INVx1_ASAP7_75t_SL)          230.3   slew 295.8
    ...
    g_channel[2].u_dispatch.miss_count[4]  1127.3   slack -14.1

The miss is 1.2% of the period, inside the 5% allowed at placement, and no
timing repair has run yet. The clock tree stage repairs setup on the real
tree, and the counter fan-out is the first place to look if it does not
close.

Global placement stopped at a weighted routing congestion of 1.14 (GPL-0089)
and took about 25 minutes, most of it in routability iterations. Without
timing-driven placement it took 3 minutes but gave -439 ps, so the slow
setting stays.
