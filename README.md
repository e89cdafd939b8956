# Montalcino-DCS event scheduler (`dcs_top`)

`dcs_top` is the dynamic-circuit event scheduler of a qubit control chip. It
takes one 64-bit measurement result per cycle from the readout discriminator
(west), runs a four-lane coprocessor step on it, looks the syndrome up in two
decode tables, reads one precompiled event word per channel from eight branch
SRAMs, keeps each channel's pending events in a time-ordered window, and issues
up to one event per channel per cycle to the pulse generators (east). A
request/acknowledge register port on `reg_clk` (south) loads the tables and
reads status. It is built flat in ASAP7 at 850 MHz (`func_hi`) and 625 MHz
(`func_lo`), with a scan mode (`scan_shift`) on the same layout: about 55,000
cells and 12 fakeram SRAMs.

![dcs_top routed, run 5](doc/images/dcs_top_routed.png)

The first picture shows the signal wires of run 5 after detailed routing
(M2 to M7, power hidden), with the 520 east pins on M6 along column B. The
second shows the placement density of the same run.

![dcs_top placement density, run 5](doc/images/dcs_top_placed.png)

The placement of run 5 (commit 4e4a064) has the history
SRAMs in the north-west corner, decode SRAMs back to back with branch column A,
the queue strip between the two branch columns, and column B on the east edge.
It is drawn by `scripts/layout_image.tcl`, and `make floorplan-report` gives the
macro and strip coordinates.

## Targets and measured results

Each figure names the run or check that made it. Run 5 is the RTL of commit
de4de3d with the back end of commit 4e4a064; its sign-off figures come from
`signoff run` on its routed database before the ECO stages (runs/
005_run5_repaired.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, func_hi (SS, 5% OCV, 35 ps) | slack >= 0 at 1176.47 ps | +10.3 ps SS, +282.6 TT, +363.6 FF | signoff, run 5 |
| core_clk setup, func_lo | slack >= 0 at 1600 ps | +425.0 ps SS | signoff, run 5 |
| Hold, functional modes | slack >= 0 | +1.2 ps SS, -2.0 TT, -3.9 FF (miss, 9 endpoints) | signoff, run 5 |
| Hold, scan_shift | slack >= 0 | -46.3 ps SS, -42.1 FF (miss, res_data inputs) | signoff, run 5 |
| Setup, scan_shift | slack >= 0 | +1003.7 ps SS | signoff, run 5 |
| Insertion, pin to every flop and SRAM | <= 350 ps | 354 to 393 ps func_hi, 350 to 389 ps func_lo (miss) | `make check-insertion`, run 5 |
| Skew within core_clk | <= 80 ps | 38.8 ps | `make check-insertion`, run 5 |
| Mean insertion, func_hi against func_lo | <= 20 ps | 4.5 ps | `make check-insertion`, run 5 |
| Port registers from the mean arrival | <= 30 ps | 14.8 ps | signoff clocks, run 5 |
| Loop latency, port to port | <= 10 cycles | 9 cycles | signoff bench, `test=workload` |
| Sustained rate | 1 result and 8 events per cycle | 1.000 and 8.000 | signoff bench, `test=workload` |
| SLVT share | <= 35% of cells | 16.02% | `make check-cell-mix`, run 5 |
| Utilization | 53% | 52.76% (53,648 cells) | `make check-cell-mix`, run 5 |
| Outline | 1.3 tall to 1 wide at 53% | core 146.34 x 190.08 um, die 150.40 x 194.32 um (29,225.7 um2) | `scripts/outline.tcl` on run 4 |
| Rate switch, shortest phase at the mux output | >= 588 ps | 588.235 ps, RTL without cell delays, nothing lost in 24 switches | `make check-rate-switch` |
| Routing layers | signals M2 to M7, M8 and M9 power | met | signoff routing, run 5 |
| Router violations, DRC, LVS | none | 0, DRC and LVS pass | signoff, run 5 |
| Static IR drop | <= 3% per rail | 1.40% VDD, 1.27% VSS | signoff ir, run 5 |
| Power, workload at TT | | 75.2 mW (61.0 mW SRAMs) | signoff power, run 5 |
| Slew | <= 320 ps | 52 pins over at SS (miss) | signoff electrical, run 5 |
| Scan shift | all chains | all 8 chains | `make check-scan-shift`, run 5 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | signoff mutants |
| Coverage | 90% lines and branches | 98.7% lines, 96.4% branches | signoff coverage |

## Status

The design is **not signed off**. The recorded full `signoff run` of run 5's
routed database ended in SIGNOFF OPEN: 26 check groups passed, and hold
(input paths into the intake flops, up to -46.3 ps in `scan_shift` and -3.9 ps
at FF in the functional modes) and slew (52 to 67 pins over 320 ps on constant
nets) failed. Each miss stands in `signoff/pending` with its figure. Setup is
met in every mode and corner, and routing, DRC, LVS, equivalence, clocks, power and IR drop pass.
The core clock insertion misses the specification's 350 ps by up to 43 ps.

The ECO stage (tie split, slew repair with the test ports free) and the stage
`eco_hold` (hold in `scan_shift` on the routed database) were written for
these misses. The ECO's detailed route stopped at a pin without an access
point (DRT-1231), so both are left out of the chain to the GDS, and the
signed-off database is the detailed route as it stands.

**RTL freeze** is declared at commit de4de3d. From here an RTL change needs a
reason from a report, a review or a failing test, given in its commit and in
`runs/`.

## Required tools

The flow needs the tools installed on this machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, and the `signoff` command, which is
the project's sign-off and is not part of this repository.

## Test command

    make -j3 ci

This runs what CI runs on every landing: `signoff run --only
lock,design,bench,mutants,coverage`; the flow from synthesis through global
placement with `signoff run --early` on the placed database; the floorplan and
scan target check with its two bad cases; and the four-state reset check and
the rate switch check, each with its bad case. On a clean clone it took about
40 minutes on 8 threads, most of it in timing-driven global placement, which
is over the 20 minutes aimed at.

`make signoff` rebuilds every stage that its inputs require, runs the full
`signoff run` into `build/signoff/dcs_top`, and then runs the own checks on the
layout (insertion and skew, cell mix, scan shift, floorplan) and on the RTL
(reset X, rate switch). A full build from a clean checkout takes about four
hours on 8 threads, most of it in detailed routing and sign-off.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `dcs_pkg` |
| `tb/` | Top-level testbench and reference model |
| `constraints/` | SDC for `func_hi`, `func_lo` and `scan_shift` |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `scripts/` | Own checks and the layout picture |
| `tests/` | Reset and rate switch checks; `tests/cases/` holds their bad inputs |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, review table, east pin order |
| `runs/` | Run table and records |

`build/` holds every result and is rebuilt from committed files by `make`.
Each stage reruns when the content of its inputs changes.

## Open items

- Hold at the intake flops behind `res_data`, in `scan_shift` and at FF in the
  functional modes, and the slew misses on constant nets. The stages `eco`
  and `eco_hold` are written for them, but the ECO route stops with DRT-1231,
  and its retry cannot yet read the pin from the log in time.
- Core clock insertion of 350 to 393 ps against 350 ps. About 138 ps lies
  ahead of the tree's root, and the gated branches are one clock gate and two
  buffer levels deeper than the free ones, which the tree pads with delay
  buffers.
- The rate switch has been checked on RTL only, without cell delays.
- Mutant survivors of earlier draws that no port can show: `u_decode.lk_slot[14]` (the history
  slot kind past EX, where history and rule slots behave alike), and in the
  reset of `u_coprocessor.op_write`, which the next edge rewrites from
  stages that are themselves in reset for the specified four cycles.
- The M7 layer of the grid carries continuous straps where the plan has short
  landing arrays.
- `flow/eco.tcl` and `flow/eco_hold.tcl` repeat their net signature, routing
  and fill code.
