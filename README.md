# Montalcino-DCS event scheduler (`dcs_top`)

![dcs_top layout, run 8: SRAM macros and placed cells](doc/images/dcs_top_layout.png)

The picture shows the 12 SRAM macros and the placed cells of run 8's final
database with the routing hidden. Run 9 rebuilt that database byte for byte.
`make layout-picture` draws it with `scripts/layout_image.tcl`.

`dcs_top` is the dynamic-circuit event scheduler of a qubit control chip. It
takes one 64-bit measurement result per cycle from the readout discriminator
(west), runs a four-lane coprocessor step on it, looks the syndrome up in two
decode tables, reads one precompiled event word per channel from eight branch
SRAMs, keeps each channel's pending events in a time-ordered window, and issues
up to one event per channel per cycle to the pulse generators (east). A
request/acknowledge register port on `reg_clk` (south) loads the tables and
reads status. It is built flat in ASAP7 at 850 MHz (`func_hi`) and 625 MHz
(`func_lo`), with a scan mode (`scan_shift`) on the same layout: about 55,000
cells and 12 fakeram SRAMs. The routed signal wires of run 5 are drawn in
`doc/images/dcs_top_routed.png`.

## Release 1.3

Release 1.3 is the select ECO on release 1.2's final database (specification, section
13.1): the core clock select becomes a NOR and a NAND after `ICGx4DC` clock gates, with
the scan cut at the gates' enables, so that its rise and fall delays cancel for the
specified PLL driver. Its database was built by commit 3bef652 (`make select-eco`) in run
10, a clean clone whose build folder started empty, after `make signoff` there had rebuilt
release 1.2 (`runs/010_select_eco.rst`). In that clone, at commit 6b1f067, `signoff run
signoff/dcs_top_select.toml --release` ended in **SIGNOFF PASS** with 30 check groups
passed, the record figures included, every own check passed on the ECO's database (the
rate switch test at 588.135 ps at SS and 588.061 ps at FF against its 588 ps floor), and
`make -j3 select-handoff` wrote and checked every view. **Release 1.3 is signed off as a
whole.**

| Figure | Release 1.2 (run 9, run 10) | Release 1.3 (run 10) |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS, 29 groups with `--release` | SIGNOFF PASS, 30 groups with `--release` |
| Rate switch, shortest phase at the root, SS / FF | 581.0 / 585.7 ps (miss) | 588.135 / 588.061 ps (pass) |
| Setup, func_hi, SS | +10.8 ps | +10.8 ps |
| Hold, worst of every mode and corner | +5.0 ps (scan_shift, FF) | +8.8 ps (scan_shift, FF) |
| Insertion, func_hi | 284.4 to 334.1 ps, mean 306.1 | 290.8 to 340.5 ps, mean 312.5 |
| Insertion, func_lo | 282.5 to 332.2 ps, mean 304.3 | 289.2 to 338.9 ps, mean 311.0 |
| Skew within core_clk | 49.7 ps | 49.7 ps |
| Mean difference, func_hi against func_lo | 1.9 ps | 1.6 ps |
| Frozen against release 1.2 | | 4 cells added, 0 removed, 3 resized, 2 moved, 53 nets rerouted |

The floor holds only for the PLL edge that the specified driver gives at the pins: the
integration notes state the window (0.5 ps on the early side of the falling edge at FF)
as a requirement on the chip's clock distribution.

    make select-eco        # ECO stage on build/flow/final.odb, to build/select_eco/final.gds
    make select-signoff    # signoff run of signoff/dcs_top_select.toml and the own checks
    make select-handoff    # views of the ECO's database into build/select_eco/handoff/
    make select-duty       # duty loss and edge window on the ECO's extraction

`make` without these targets still builds release 1.2, whose scripts and RTL the ECO does
not change: the select change is the patch `eco/select.patch`, applied to a copy of the RTL
that the ECO's bench, equivalence and RTL comparison read.

## Release 1.2

Release 1.2 is commit 239dfc3. Its database is run 9's, which `make signoff
SIGNOFF_FLAGS=--record` built at that commit in a clean clone whose build
folder started empty. In that clone, `make handoff` wrote and checked every
view (150 checks, 9 minutes at `-j3`), and `signoff run signoff/dcs_top.toml
--release` ended in **SIGNOFF PASS** with 29 check groups passed, the record
figures included. The rate switch test of the routed netlist, an own check,
still misses its floor, so the release is not signed off as a whole (Status,
below).

Release 1.1 (commit 58eba67, run 8) holds the same database, which run 8 had
built from run 7's stages through the detailed route. Release 1.0 (commit
715a741, run 7) ended in SIGNOFF FAIL on one slew pin at FF, which run 8
closed.

## Targets and measured results

Each figure names the run or check that made it. Run 9 is `make signoff
SIGNOFF_FLAGS=--record` at commit 239dfc3 in a clean clone whose build folder
started empty. It rebuilt every stage from synthesis, and its final database
is byte for byte run 8's, so every figure below is also run 8's. Its sign-off
figures come from `signoff run --record` on its final database
(`runs/009_run9_clean.rst`).
Run 10 rebuilt the same commit's design from an empty build folder on a
faster machine in 1 h 40 min, with every sign-off figure equal. The rate
switch row gives release 1.2's miss; release 1.3 meets it (above).

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, func_hi (5% OCV, 35 ps) | slack >= 0 at 1176.47 ps | +10.8 ps SS, +314.0 TT, +394.8 FF | signoff, run 9 |
| core_clk setup, func_lo | slack >= 0 at 1600 ps | +434.3 ps SS, +593.1 TT, +650.4 FF | signoff, run 9 |
| Hold, functional modes | slack >= 0 | +27.1 ps SS, +15.9 TT, +8.9 FF | signoff, run 9 |
| Hold, scan_shift | slack >= 0 | +16.4 ps SS, +15.9 TT, +5.0 FF | signoff, run 9 |
| Setup, scan_shift | slack >= 0 | +960.5 ps SS | signoff, run 9 |
| Insertion, pin to every flop and SRAM | <= 350 ps | 284.4 to 334.1 ps func_hi, 282.5 to 332.2 ps func_lo | `make check-insertion`, run 9 |
| Skew within core_clk | <= 80 ps | 49.7 ps | `make check-insertion`, run 9 |
| Mean insertion, func_hi against func_lo | <= 20 ps | 1.9 ps (306.1 and 304.3 ps) | `make check-insertion`, run 9 |
| Port registers from the mean arrival | <= 30 ps | within the limit | signoff clocks, run 9 |
| Loop latency, port to port | <= 10 cycles | 9 cycles | signoff bench, `test=workload` |
| Sustained rate | 1 result and 8 events per cycle | 1.000 and 8.000 | signoff bench, `test=workload` |
| SLVT share | <= 35% of cells | 15.03% | `make check-cell-mix`, run 9 |
| Utilization | 53% | 53.40% (55,624 placed cells) | `make check-cell-mix`, signoff, run 9 |
| Outline | die 29,225 to 29,226 um2 | core 146.34 x 190.08 um, die 150.40 x 194.32 um (29,225.7 um2) | signoff goals, run 9 |
| Rate switch, shortest phase at the core clock root | >= 588 ps | 581.0 ps SS, 585.7 ps FF on run 9's netlist (miss); 588.135 ps SS, 588.061 ps FF on release 1.3's (pass); 588.235 ps on RTL | `make check-rate-switch-gate`, run 9; `make select-own-checks`, run 10; `make check-rate-switch` |
| Routing layers | signals M2 to M7, M8 and M9 power | met | signoff routing, run 9 |
| Router violations, DRC, LVS | none | 0, DRC and LVS pass | signoff, run 9 |
| Static IR drop | <= 3% per rail | 1.39% (9.7 mV) | signoff ir, run 9 |
| Power, workload at TT | | 75.1 mW (61.1 mW SRAMs) | signoff power, run 9 |
| Slew | <= 320 ps | no pin over the limit | signoff electrical, run 9 |
| Scan shift | all chains | all 8 chains | `make check-scan-shift`, run 9 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | signoff mutants, run 9 |
| Coverage | 90% lines and branches | 98.7% lines, 96.9% branches | signoff coverage, run 9 |

## Status

The recorded full `signoff run --record` of run 9's routed database and GDS,
built from an empty build folder at commit 239dfc3, ended in **SIGNOFF PASS**
with 28 check groups passed: setup and hold in every mode and corner, slew,
clocks, routing, DRC, LVS, equivalence, crossings, power and IR drop. The own
checks pass on the same database but one. The rate switch test of the routed
netlist misses the 588 ps phase floor (581.0 ps at SS, 585.7 ps at FF), so
release 1.2 is **not signed off** as a whole. Release 1.3 is (above), and
`signoff/pending` is empty.

**RTL freeze** was declared at commit de4de3d. The one change since, the
one-cell clock select of commit a35d0dd, has its reason from run 5's insertion
report in `runs/006_run6_closure.rst`. Release 1.3's select is a
functional change after the freeze, made as a patch on a copy of the RTL
(`eco/select.patch`), with its reason in the specification, section 13.1.

## Required tools

The flow needs the tools installed on this machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, and the `signoff` command, which is
the project's sign-off and is not part of this repository.

## Test command

    make -j3 ci

This runs what CI runs on every landing: `signoff run --only
lock,design,bench,mutants,coverage`; the flow from synthesis through detailed
placement with `signoff run --early` on the placed database; the floorplan and
scan target check with its three bad cases; and the four-state reset check and
the rate switch check, each with its bad case; and for release 1.3,
`signoff run --only lock,design,bench` of `signoff/dcs_top_select.toml` on the
patched RTL copy, with the reset and rate switch checks on that copy and the
rate switch check's bad case of an unsafe select. CI places with
`PLACE_EFFORT=quick`, a global placement by wirelength alone, since none of
these checks judges slack or congestion. The setting is part of the stage's
stamp, so `make signoff` places again in full, and a full placement after a
quick one gave the same databases byte for byte. A clean clone of commit
073cddb passed `.ci/run` with an empty `HOME` in 10.1 minutes, and one of
commit 74e5f09, which adds the release 1.3 checks, in 3.9 minutes on the
faster machine of run 10.

## Sign-off

    make signoff

rebuilds every stage that its inputs require, to the GDS, runs the full
`signoff run` into `build/signoff/dcs_top` (`SIGNOFF_FLAGS` passes `--record`
or `--release`) and beside it the own checks on the layout (insertion and
skew, cell mix, scan shift through all chains, floorplan, rate switch on the
routed netlist with SDF at SS and FF) and on the RTL (reset X, rate switch).
The ECO stage is part of the chain. On the extracted detailed route, a slew
pass splits the loads of nets near the slew limit at SS and FF, and one edit
pass a mode and corner repairs setup and hold. The block is then routed again
in full, a reslew pass splits loads again on the routed result, a patch pass
routes the nets it changed, and a check pass stops the stage on any pin over
the slew limit at SS or FF. From a clean
checkout run 9 took 3 h 37 min: 1 h 52 min from synthesis to the detailed
route, 1 h 18 min for the ECO (56 min of it in its full route), 2.5 minutes
for `vt_swap`, the final database and the GDS, 21 minutes of sign-off, and
4.5 minutes more for the own checks.

## Hand-off views

    make handoff

writes the views of the signed-off database into `build/handoff/` and checks
each as it is written (none is committed). `HANDOFF_DB` and `HANDOFF_GDS` name
another database and GDS. On run 9's database, in the clone of release 1.2,
it wrote every view and passed its 150 checks in 9 minutes at `-j3`.

| View | File | How made |
|---|---|---|
| Routed database | `dcs_top.odb` | Copy of the final database |
| GDS | `dcs_top.gds` | Copy of `build/flow/final.gds`; every database instance is found in the top cell |
| Abstract LEF | `dcs_top.lef` | `write_abstract_lef`, read back and compared pin by pin |
| Netlist | `dcs_top.v` | `write_verilog` of the database |
| Simulation netlist | `dcs_top_sim.v` | The netlist without fill, decap and tap cells |
| SPEF | `dcs_top_{ss,tt,ff}.spef` | One extraction with the platform's rules, which hold a single corner |
| Liberty | `dcs_top_{func_hi,func_lo}_{ss,tt,ff}.lib` | `write_timing_model`, one corner a session, without port driving cells |
| SDC | `dcs_top_{func_hi,func_lo,scan_shift}.sdc` | Port delays as the budget plus or minus the mean clock arrival at SS, as numbers |
| Clock reports | `reports/insertion_*.rpt`, `reports/skew_*.rpt` | `scripts/clock_insertion.tcl` |
| East pin order | `east_pin_order.txt` | `scripts/pin_order.tcl` |
| Manifest | `manifest.txt` | SHA-256 of every view |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `dcs_pkg` |
| `tb/` | Top-level testbench and reference model |
| `constraints/` | SDC for `func_hi`, `func_lo` and `scan_shift` |
| `flow/` | ORFS synthesis settings, the own Tcl stages and the hand-off rules |
| `scripts/` | Own checks, hand-off scripts and the layout picture |
| `tests/` | Reset and rate switch checks and the duty study of the clock select (`make duty-study`); `tests/cases/` holds their bad inputs and the study netlists |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, review table, east pin order |
| `runs/` | Run table and records |

`build/` holds every result and is rebuilt from committed files by `make`.
Each stage reruns when the content of its inputs changes.

## Open items

- Release 1.2 misses the rate switch floor on its routed netlist (581.0 ps at
  SS, 585.7 ps at FF); release 1.3 meets it. Its margin is small, 0.135 ps at
  SS and 0.061 ps at FF, and it holds only for the specified PLL driver's edge
  (integration notes). No test drives a change of `scan_mode`, which may
  change only in reset (review row E5).
- The ECO stage of run 10 reused the list of pins without access points that
  its first, failed attempt had written into the same build folder, so its
  route pass ran once; from an empty folder it runs twice.
- The ECO's full route removes every wire and routes the block again (1 h 01
  min on 14 threads in run 8), because with the other wires in place the
  router found no access point for untouched scan enable pins (DRT-1231) in
  three attempts. It raised two scan enable nets' slew by a third in run 8's
  first ECO, and setup at SS moved from +16.5 to -5.0 ps over it in the ECO of
  record, which `vt_swap` brought back to +10.8 ps.
- The patch pass, which routes only the nets that the reslew pass splits, has
  not yet routed anything in a run of record. A trial was stopped after 30
  minutes, when it had assigned tracks to every net of the block.
- `vt_swap` times setup in `func_hi` at SS only; hold after its swaps is left
  to the sign-off run, which passed it in run 8.
- A host slot access started while the block is paused with the pipeline
  held never completes (review row I1); software must not start one then.
- A DECODE or BRANCH commit carried out after a core reset takes zero from the
  cleared STAGE (review row I8); software writes both again. No bench test
  drives this case.
- `tests/rate_switch_gate_tb.sv` repeats parts of `tests/rate_switch_tb.sv`,
  since Icarus cannot compile the RTL test's queues.
