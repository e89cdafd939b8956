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

![dcs_top placement density, run 3](doc/images/dcs_top_placed.png)

The picture shows the placement density of run 3 (commit 467ca18): history
SRAMs in the north-west corner, decode SRAMs back to back with branch column A,
the queue strip between the two branch columns, and column B on the east edge.
It is drawn by `scripts/layout_image.tcl`.

## Targets and measured results

Each figure names the run or check that made it and the commit it ran on.
Placement figures use ideal clocks and placement parasitics, so they are not
sign-off figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, func_hi (SS, 5% OCV, 35 ps) | slack >= 0 at 1176.47 ps | -14.1 ps at placement, -178.2 ps routed and extracted, no repair | runs/ runs 3 and 4 |
| core_clk setup, func_lo | slack >= 0 at 1600 ps | +409.4 ps at placement | runs/ run 3, 467ca18 |
| Hold | slack >= 0 at FF, 10 ps uncertainty | -63.3 ps at FF, routed, no repair | runs/ run 4, 47ce51b |
| Insertion, pin to every flop and SRAM | <= 350 ps | 361 to 461 ps routed (miss) | runs/ run 4, 47ce51b |
| Skew within core_clk | <= 80 ps | 100 ps routed (miss) | runs/ run 4, 47ce51b |
| Mean insertion, func_hi against func_lo | <= 20 ps | 1.5 ps after the first tree | `make check-insertion` on run 4's first tree |
| Loop latency, port to port | <= 10 cycles | 9 cycles | signoff bench, `test=workload`, 467ca18 |
| Sustained rate | 1 result and 8 events per cycle | 1.000 and 8.000 | signoff bench, `test=workload`, 467ca18 |
| SLVT share | <= 35% of cells | 22.3% placed (28.9% after synthesis) | run 3, 467ca18 |
| Utilization | 53% | 53.5% | run 3, 467ca18 |
| Outline | 1.3 tall to 1 wide | core 144.40 x 187.65 um | run 3, 467ca18 |
| Rate switch, shortest phase at the mux output | >= 588 ps | 588.235 ps high and low, RTL without cell delays, nothing lost in 24 switches | `make check-rate-switch` |
| Routing layers | signals M1 to M7 | global routing on M2 to M7 with no overflow | runs/ run 4, 47ce51b |
| Router violations | none | 8 (M4 spacing at stacked SRAM pins) | runs/ run 4, 47ce51b |
| Static IR drop, DRC, LVS | 3% per rail, no error | not run | |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | signoff mutants, 467ca18 |
| Coverage | 90% lines and branches | 98.6% lines, 96.8% branches | signoff coverage, 467ca18 |

## Status

The design is **not signed off**. The RTL, testbench, constraints and the flow
through detailed placement pass their checks. Scan stitching, the clock trees
and global routing have run (runs/ run 4), and run 4 was routed and streamed
to GDS with every timing repair switched off. The core tree misses its
insertion and skew limits, setup and hold are not closed, 8 router
violations remain, and no full sign-off run has been made. The misses that the project's own checks showed are listed
in `signoff/pending`. RTL freeze has not been declared.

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

- Close setup and hold after the clock tree: the repair after the tree changed
  nothing in run 4, and the worst setup path (time counter, dispatch compare,
  saturating miss counter) is the same at every stage.
- Bring the core tree under 350 ps of insertion and 80 ps of skew.
- Timing repair at each back-end stage, the ECO stage's repair path, and the
  full `signoff run` in all three modes; then RTL freeze and the fixed outline.
- The SRAM stacks leave no gap, which gives 8 M4 spacing violations at the
  bit-0 read-data pins.
- Mutant survivors that no port can show: `u_decode.lk_slot[14]` (the history
  slot kind past EX, where history and rule slots behave alike), and two in
  the reset of `u_coprocessor.op_write`, which the next edge rewrites from
  stages that are themselves in reset for the specified four cycles.
- Global placement reports a weighted routing congestion of 1.14, although
  global routing had no overflow.
- The M7 layer of the grid carries continuous straps where the plan has short
  landing arrays.
