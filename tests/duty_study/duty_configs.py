# ============================================================================
# duty_configs.py
# Candidate and sweep configuration lists
# ============================================================================
import itertools
import os
import pathlib

study = pathlib.Path(os.environ["DUTY_STUDY_OUT"])
flavours = ["SL", "L", "R"]
icg_sizes = ["x1", "x2", "x2p67DC", "x3", "x4", "x4DC", "x5", "x5p33DC", "x6p67DC", "x8DC"]
inverter_sizes = ["xp33", "xp67", "x1", "x2", "x3", "x4", "x5", "x6", "x8", "x11", "x13"]
nand_sizes = ["xp33", "xp5", "xp67", "x1", "x1p5", "x2"]
nor_sizes = ["xp33", "xp67", "x1", "x1p5", "x2"]


def cell(kind, size, flavour="SL"):
    return f"{kind}{size}_ASAP7_75t_{flavour}"


def row(label, netlist, icg, stage1="-", stage2="-", combine="-", trim="0.0"):
    return f"{label} {netlist} {icg} {stage1} {stage2} {combine} {trim}"


# fixed candidates
rows = ["# label netlist icg stage1 stage2 combine trim"]
icg1 = cell("ICG", "x1")
rows.append(row("c1_current", "icg_ao222.v", icg1, combine=cell("AO222", "x2")))
for flavour in flavours:
    for size in icg_sizes:
        icg = cell("ICG", size, flavour)
        rows.append(row(f"c2_{size}_{flavour}", "icg_ao222.v", icg, combine=cell("AO222", "x2")))
for flavour in ["L", "R"]:
    rows.append(row(f"c2_ao222_{flavour}", "icg_ao222.v", icg1, combine=cell("AO222", "x2", flavour)))
for size in ["x2", "x4", "x6"]:
    rows.append(row(f"c2_or2{size}", "icg_or2.v", icg1, combine=cell("OR2", size)))
for pin in ["a", "b"]:
    for size in nand_sizes:
        nand = cell("NAND2", size)
        for trim in ["0.0", "matched"]:
            tag = "open" if trim == "0.0" else "equal"
            rows.append(row(f"c3_nand2{size}_pin{pin}_{tag}", f"icg_nand2_nand2_pin{pin}.v",
                            icg1, nand, nand, trim=trim))
for size in inverter_sizes:
    inverter = cell("INV", size)
    for trim in ["0.0", "matched"]:
        tag = "open" if trim == "0.0" else "equal"
        rows.append(row(f"c3_inv{size}_{tag}", "icg_inv_inv.v", icg1, inverter, inverter, trim=trim))
for nor, inverter in itertools.product(nor_sizes, ["x1", "x2", "x3"]):
    rows.append(row(f"c3_nor2{nor}_inv{inverter}", "icg_nor2_inv.v", icg1,
                    cell("NOR2", nor), cell("INV", inverter)))
for inverter, nand in itertools.product(["xp67", "x1", "x2"], ["xp67", "x1", "x2"]):
    rows.append(row(f"c3_inv{inverter}_nand2{nand}", "icg_inv_nand2.v", icg1,
                    cell("INV", inverter), cell("NAND2", nand)))
(study / "configs").mkdir(exist_ok=True)
(study / "configs" / "candidates.txt").write_text("\n".join(rows) + "\n")

# cancellation sweep, nominal conditions only
trims = ["0.0", "0.5", "1.0", "2.0"]
inverters = [cell("INV", s, f) for f in flavours for s in inverter_sizes]
nands = [cell("NAND2", s, f) for f in flavours for s in nand_sizes]
nors = [cell("NOR2", s, f) for f in flavours for s in nor_sizes]
pairs = {
    "icg_inv_inv.v": itertools.product(inverters, inverters),
    "icg_nand2_nand2_pina.v": itertools.product(nands, nands),
    "icg_nand2_nand2_pinb.v": itertools.product(nands, nands),
    "icg_nor2_inv.v": itertools.product(nors, inverters),
    "icg_inv_nand2.v": itertools.product(inverters, nands),
}
rows = ["# label netlist icg stage1 stage2 combine trim"]
count = 0
for netlist, combos in pairs.items():
    combos = list(combos)
    for size in icg_sizes:
        icg = cell("ICG", size)
        for first, second in combos:
            for trim in trims:
                count += 1
                rows.append(row(f"s{count}", netlist, icg, first, second, trim=trim))
(study / "configs" / "sweep.txt").write_text("\n".join(rows) + "\n")
print(count)
