# Montalcino-DCS event scheduler (`dcs_top`)

`dcs_top` is the dynamic-circuit event scheduler of a qubit control chip. It
takes one 64-bit measurement result per cycle from the readout discriminator
(west), runs a four-lane coprocessor step on it, looks the syndrome up in two
decode tables, reads one precompiled event word per channel from eight branch
SRAMs, keeps each channel's pending events in a time-ordered window, and issues
up to one event per channel per cycle to the pulse generators (east). A
request/acknowledge register port on `reg_clk` (south) loads the tables and
reads status. It is built flat in ASAP7 at 850 MHz (`func_hi`) and 625 MHz
(`func_lo`), with a scan mode (`scan_shift`) on the same layout: about 55,400
cells and 12 fakeram SRAMs.

![dcs_top release 1.4, run 13: SRAM macros and placed cells](doc/images/dcs_top_layout.png)

The picture shows the 12 SRAM macros and the placed cells of release 1.4's
final database from run 13, with the routing hidden. `make layout-picture`
draws it with `scripts/layout_image.tcl`.

## Release 1.4

Release 1.4 is commit f235caf. It mends four function defects of release 1.3
in the RTL (review rows F1 to F4):

- the window insert point, now the first remaining entry that the new word
  precedes, also for times more than 2^31 apart;
- the on-time test of a window write, now the complement of the issue test;
- the register port, which takes a request at the first edge with
  `host_ack` low and holds it until the previous acknowledge has cleared;
- the PLL select, whose two sides now pass a token, so that its two clock
  gates are never open together, whatever `rate_sel` does.

The RTL change runs every stage again. Run 13 built the base design from
synthesis in an empty build folder, then the select ECO of specification
section 13.1 with a new hold pass (`runs/013_release_1_4.rst`). Its recorded
`make signoff` ended in **SIGNOFF PASS** with 29 check groups, and
`signoff run signoff/dcs_top_select.toml --release` passed with 30. Every own
check passed but one item of the floorplan check: the full placement's
utilization is 51.2% against 53% within 1.5 points, while the routed layout
is at 53.09% (`signoff/pending`). **Release 1.4 is signed off by the
sign-off command, and is not signed off as a whole while that item stands.**

## Targets and measured results

Every figure is release 1.4's, from run 13. The sign-off figures come from
its `signoff run --record`, the others from the own checks that `make
signoff` runs on the same database.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, func_hi (5% OCV, 35 ps) | slack >= 0 at 1176.47 ps | +5.5 ps SS, +294.4 TT, +384.5 FF | signoff |
| core_clk setup, func_lo | slack >= 0 at 1600 ps | +429.0 ps SS, +577.6 TT, +639.0 FF | signoff |
| Hold, functional modes | slack >= 0 | +27.6 ps SS, +17.3 TT, +9.1 FF | signoff |
| Hold, scan_shift | slack >= 0 | +16.7 ps SS, +15.0 TT, +3.3 FF | signoff |
| Setup, scan_shift | slack >= 0 | +966.8 ps SS | signoff |
| Insertion, pin to every flop and SRAM | <= 350 ps | 291.2 to 337.6 ps func_hi, 290.8 to 337.2 ps func_lo | `make check-insertion` |
| Skew within core_clk | <= 80 ps | 46.4 ps | `make check-insertion` |
| Mean insertion, func_hi against func_lo | <= 20 ps | 0.4 ps (311.6 and 311.2 ps) | `make check-insertion` |
| Port registers from the mean arrival | <= 30 ps | 16.6 ps core_clk, 3.8 ps reg_clk, at SS | signoff clocks |
| Loop latency, port to port | <= 10 cycles | 9 cycles | signoff bench, `test=workload` |
| Sustained rate | 1 result and 8 events per cycle | 1.000 and 8.000 | signoff bench, `test=workload` |
| SLVT share | <= 35% of cells | 20.28% | `make check-cell-mix` |
| Utilization | 53% | 53.10% routed (55,361 placed cells); 51.2% at full placement, against the floorplan check's 53% within 1.5 (missed, pending) | `make check-cell-mix`, `make check-floorplan` |
| Outline | die 29,225 to 29,226 um2 | core 146.34 x 190.08 um, die 150.40 x 194.32 um (29,225.7 um2) | signoff goals |
| Rate switch, shortest phase at the core clock root | >= 588 ps | 588.037 ps SS, 588.111 ps FF on the routed netlist with SDF; 588.235 ps on RTL, also with `rate_sel` changed back within 2 to 5 ns (2,048 cases) | `make check-rate-switch-gate`, `make check-rate-switch` |
| `scan_mode` entry and exit, shortest phase at the core root | no runt | 588.037 ps SS, 588.111 ps FF (the PLL's own phase); the bad case's 146.0 ps runt is caught | `make check-scan-mode-gate` and its bad cases |
| Routing layers | signals M2 to M7, M8 and M9 power | met | signoff routing |
| Router violations, DRC, LVS | none | 0, DRC and LVS pass | signoff |
| Static IR drop | <= 3% per rail | 1.39% (9.7 mV) | signoff ir |
| Power, workload at TT | | 75.2 mW (61.0 mW SRAMs) | signoff power |
| Slew | <= 320 ps | no pin over the limit, worst 262.3 ps at FF | signoff electrical |
| Scan shift | all chains | all 8 chains | `make check-scan-shift` |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | signoff mutants |
| Coverage | 90% lines and branches | 98.7% lines, 96.9% branches | signoff coverage |
| Frozen against the base design | ports, pins, pin order, outline, placement | 36 cells added, 0 removed, 3 resized, 3 moved (listed), 148 nets rerouted | signoff frozen |

## Earlier releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.3 | ad2c805 | 12 | SIGNOFF PASS with `--release` and every own check |
| 1.2 | 239dfc3 | 9 | SIGNOFF PASS with `--release`; the rate switch test on the routed netlist missed its floor (581.0 ps at SS, 585.7 ps at FF), so not signed off as a whole |
| 1.1 | 58eba67 | 8 | As release 1.2, on the same database |
| 1.0 | 715a741 | 7 | SIGNOFF FAIL on one slew pin at FF |

`make signoff-1.2` and `make handoff-1.2` judge and write the base design,
the final database of `build/flow` before the select ECO, by
`signoff/dcs_top.toml`. They build release 1.2 at commit ad2c805 and earlier.

RTL freeze was declared at commit de4de3d. The changes since are the one-cell
clock select of commit a35d0dd (`runs/006_run6_closure.rst`), release 1.3's
select as a patch on a copy of the RTL (`eco/select.patch`, specification
section 13.1), and release 1.4's four mends in the RTL itself, which run
every stage again (review rows F1 to F4).

## Required tools

The flow needs the tools installed on this machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, and the `signoff` command, which is
the project's sign-off and is not part of this repository.

## Test command

    make -j3 ci

This runs what CI runs on every landing. For the RTL and the base flow it
runs `signoff run --only lock,design,bench,mutants,coverage`, the flow from
synthesis through detailed placement with `signoff run --early` on the placed
database, the floorplan and scan target check with its three bad cases, and
the four-state reset check and the rate switch check, each with its bad case.
For the final design it runs `signoff run --only lock,design,bench` of
`signoff/dcs_top_select.toml` on the patched RTL copy, with the reset and rate
switch checks on that copy and the rate switch check's bad case of an unsafe
select. CI places with `PLACE_EFFORT=quick`, a global placement by wirelength
alone, since none of these checks judges slack or congestion. The setting is
part of the stage's stamp, so `make signoff` places again in full.

CI builds no routed netlist, so it leaves out every check that needs one: the
rate switch and `scan_mode` benches with SDF, the insertion, cell mix and scan
shift checks, and the full sign-off. `make signoff` runs them. A clean clone
of commit 370784a passed `.ci/run` with an empty `HOME` in 4 minutes.

## Sign-off

    make signoff

builds the final design and judges it. It rebuilds the base design's stages
as their inputs require, to the final database of `build/flow`, then the
select ECO on that database into `build/select_eco`, and then runs the sign-off
command on `signoff/dcs_top_select.toml` into `build/signoff/dcs_top_select`
(`SIGNOFF_FLAGS` passes `--record` or `--release`) beside the own checks. Its
exit status and last lines give the final design's verdict. The checks read
these databases:

| Check | Database |
|---|---|
| `signoff run signoff/dcs_top_select.toml` | ECO database, GDS and patched RTL; `frozen` against the base design's final database |
| Insertion and skew, cell mix, scan shift through all chains | ECO database |
| Rate switch and `scan_mode` benches with SDF at SS and FF, with their bad cases | ECO routed netlist and its extraction |
| Floorplan | The base design's placed database, whose floorplan the ECO keeps |
| Reset X and rate switch on RTL, with their bad cases | Patched RTL copy |

The base design's stages run as before. On the extracted detailed route, the ECO
stage splits the loads of nets near the slew limit, repairs setup and hold in
one pass a mode and corner, routes the block again in full, splits again,
routes the changed nets and stops on any pin over the slew limit. `vt_swap`
then moves setup-critical cells to SLVT. The select ECO edits the final
database, routes the nets that it changed and those whose M1 or M2 wires cross
an edited cell, and retries with a pin's net routed anew when the router
stops on a pin without an access point (DRT-1231). Its hold pass then
extracts that route, repairs hold in `scan_shift` at FF to 5 ps, and routes
the new buffers' nets and those that cross them. Run 13 took about 2 h 20 min
of stages from an empty build folder (stage times in its record).

## Hand-off views

    make handoff

writes the views of the final design's database into `build/handoff/` and
checks each as it is written (none is committed). `HANDOFF_DB` and
`HANDOFF_GDS` name another database and GDS. In run 13 it wrote every view
of release 1.4 and passed its 150 checks in 4 minutes at `-j3`.

| View | File | How made |
|---|---|---|
| Routed database | `dcs_top.odb` | Copy of the final database |
| GDS | `dcs_top.gds` | Copy of `build/select_eco/final.gds`; every database instance is found in the top cell |
| Abstract LEF | `dcs_top.lef` | `write_abstract_lef`, read back and compared pin by pin |
| Netlist | `dcs_top.v` | `write_verilog` of the database |
| Simulation netlist | `dcs_top_sim.v` | The netlist without fill, decap and tap cells |
| SPEF | `dcs_top_{ss,tt,ff}.spef` | One extraction with the platform's rules, which hold a single corner |
| Liberty | `dcs_top_{func_hi,func_lo}_{ss,tt,ff}.lib` | `write_timing_model`, one corner a session, without port driving cells |
| SDC | `dcs_top_{func_hi,func_lo,scan_shift}.sdc` | Port delays as the budget plus or minus the mean clock arrival at SS, as numbers |
| Clock reports | `reports/insertion_*.rpt`, `reports/skew_*.rpt` | `scripts/clock_insertion.tcl` |
| East pin order | `east_pin_order.txt` | `scripts/pin_order.tcl` |
| Manifest | `manifest.txt` | SHA-256 of every view |

The PLL clocks must meet the edge window and duty cycle of the integration
notes, and `scan_mode` must change only while both resets are asserted and
`scan_clk` is low.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `dcs_pkg` |
| `tb/` | Top-level testbench and reference model |
| `constraints/` | SDC for `func_hi`, `func_lo` and `scan_shift` |
| `flow/` | ORFS synthesis settings, the own Tcl stages, the select ECO and the hand-off rules |
| `eco/` | The select ECO's RTL patch and its synthesis settings |
| `scripts/` | Own checks, hand-off scripts, the layout picture and the study scripts (`scripts/study/`) |
| `tests/` | Reset, rate switch and `scan_mode` benches and the duty study of the clock select; `tests/cases/` holds their bad inputs and the study netlists |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes, review table, east pin order |
| `runs/` | Run table and records |

`build/` holds every result and is rebuilt from committed files by `make`.
Each stage reruns when the content of its inputs changes.

## Open items

- The floorplan check holds the full placement to 53% utilization within 1.5
  points, and run 13's placement is at 51.2%. The routed layout is at 53.09%
  and CI's quick placement at 52.4%. The item stands in `signoff/pending`, and
  no cells are added to reach a size.
- The rate switch floor holds with 0.037 ps to spare at SS and 0.111 ps at
  FF, and only for the PLL edge that the specified driver gives. The
  integration notes state the edge window and the exact duty cycle as
  requirements on the chip's clock distribution.
- The undo sweep of `rate_sel` runs on RTL in zero delay. The bench on the
  routed netlist makes ordinary switches only. The token select can stop the
  core clock for up to 6 cycles of the slower PLL on a cancelled switch, and
  settles within 10 such cycles at power-up.
- The four-state benches (reset X, and the rate switch and `scan_mode`
  benches on the routed netlist) start the select's two token flops at 0,
  since they have no reset; sign-off's gate simulation starts them at random
  and from all ones.
- Setup in `func_hi` at SS is +5.5 ps. The ECO's full route moved it by 77 ps
  to -54.5 ps, and `vt_swap` brought it back with 42 cells to SLVT.
  `vt_swap` times setup in `func_hi` at SS only, and was not run after the
  select ECO's hold pass.
- The release 1.2 ECO reads its constraints before its SPEF, so its port
  budgets take as reference the register nearest the mean arrival without
  wire delay. The select ECO's hold pass saw 12 ps of difference there. The
  release 1.2 ECO was left as it is, and its hold repair of port paths rests
  on that reference.
- The select's NOR is an LVT cell (`NOR2x1p5_ASAP7_75t_L`) among SLVT clock
  cells, because no SLVT first stage balanced the rise and fall delays as
  closely. The balance assumes that the two flavours track within a corner,
  which nothing in the block checks (review row H3).
- `NOR2x1p5`, `NAND2x1p5` and the ICG cells are on the platform's don't-use
  list, which bars them from the flow's sizing and repair to ease routing
  congestion. The select ECO and the RTL place them by name. Their pins
  routed clean, and DRC and LVS pass on them.
- `scan_mode` must change only while both resets are asserted and `scan_clk`
  is low. A change inside a PLL clock gate's setup window cannot be shown by
  the simulation's latch model, which has no setup time (review row E5).
- The release 1.2 ECO's full route removes every wire and routes the block
  again (about 22 minutes on 14 threads), because with the other wires kept
  the router stopped on DRT-1231 in earlier runs. Those stops were not
  examined again, and the patch pass, which routes only the nets that the
  reslew pass splits, has not yet routed anything in a run of record.
- The router's own checker leaves 106 metal-spacing markers after the select
  ECO, of the kind that the base design holds across the die. The sign-off
  deck and routing check pass them.
- The mutant survivors (27 of 30 and 19 of 20) are analysed in the review
  table. No port can show any of them.
- A host slot access started while the block is paused with the pipeline
  held never completes (review row I1); software must not start one then.
- A DECODE or BRANCH commit carried out after a core reset takes zero from the
  cleared STAGE (review row I8); software writes both again. No bench test
  drives this case.
- `tests/rate_switch_gate_tb.sv` repeats parts of `tests/rate_switch_tb.sv`,
  since Icarus cannot compile the RTL test's queues.
