#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : mapped logic cells per unit of xfmr_engine
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT   = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT  = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM  = FLOW_HOME / "platforms" / "ihp-sg13g2"

STDCELL_LIB = PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM        = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_LIB    = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib" / f"{SRAM}_slow_1p08V_125C.lib"

DONT_USE = ["sg13g2_lgcp_1", "sg13g2_sighold", "sg13g2_slgcp_1", "sg13g2_dfrbp_2"]

UNITS = [
    "mac_lane",
    "rebuild_unit",
    "flux_integrator",
    "output_stage",
    "step_sequencer",
    "input_stage",
    "sram_256x64",
    "axi_regs",
    "core_regs",
]
GLUE      = "top-level glue"
TOLERANCE = 0.03


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_liberty(path):
    cells = {}
    name = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            name = found.group(1)
            cells[name] = {"area": 0.0, "flop": False}
            continue
        if name is None:
            continue
        found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
        if found:
            cells[name]["area"] = float(found.group(1))
        elif re.match(r"\s*(ff|latch)\s*\(", line):
            cells[name]["flop"] = True
    return cells


def counted(cell_type):
    # the flow's synthesis count: buffers and ties are left to placement
    return cell_type.startswith("sg13g2_") and not re.search(r"_(buf|tie)", cell_type)


def mapping_steps(top, period_ps, constraints, options=""):
    dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
    kogge_stone = FLOW_HOME / "platforms" / "common" / "lcu_kogge_stone.v"
    return [
        f"synth -flatten -top {top} -run :fine -extra-map {kogge_stone} {options}",
        f"synth -top {top} -run fine: -extra-map {kogge_stone} {options}",
        "chformal -remove",
        "delete t:$print",
        "opt -purge",
        f"techmap -map {PLATFORM / 'cells_latch.v'}",
        f"dfflibmap -liberty {STDCELL_LIB} {dont_use}",
        "opt",
        "setundef -zero",
        f"abc -script {FLOW_HOME / 'scripts' / 'abc_area.script'} -liberty {STDCELL_LIB} {dont_use} -constr {constraints} -D {period_ps}",
        "splitnets",
        "opt_clean -purge",
        "hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO",
        "check -assert -mapped",
    ]


def write_script(build, design, units):
    top = design["top"]
    files = [str(PROJECT / name) for name in design["files"]]
    period_ps = round(design["clocks"][0]["period_ns"] * 1000)

    constraints = build / "abc.constr"
    constraints.write_text("set_driving_cell sg13g2_buf_4\nset_load 6.0\n")

    lines = [
        "# read",
        f"read_liberty -overwrite -setattr liberty_cell -lib {STDCELL_LIB} {SRAM_LIB}",
        f"read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top {top} --blackboxed-module {SRAM} " + " ".join(files),
        "setattr -unset init",
        f"hierarchy -check -top {top}",
        "opt_clean -purge",
        "design -save elaborated",
        "",
        "# units kept whole",
    ]
    for unit in units:
        lines.append(f"select -assert-any {unit}$*")
        lines.append(f"setattr -mod -set keep_hierarchy 1 {unit}$*")
    # Constants and tied or unused signals are carried across the kept
    # boundaries, as flattening would, to keep the unit sum near the flat run.
    lines += ["", "# hierarchical run"]
    lines += mapping_steps(top, period_ps, constraints, "-hieropt")
    lines.append(f"tee -q -o {build / 'units.json'} stat -json")
    lines += ["", "# flat run", "design -load elaborated"]
    lines += mapping_steps(top, period_ps, constraints)
    lines.append(f"tee -q -o {build / 'flat.json'} stat -json")

    script = build / "unit_cells.ys"
    script.write_text("\n".join(lines) + "\n")
    return script


def module_figures(types, library):
    figures = {"cells": 0, "flops": 0, "area": 0.0}
    for cell_type, number in types.items():
        if not counted(cell_type):
            continue
        if cell_type not in library:
            fail(f"cell {cell_type} is not in {STDCELL_LIB.name}")
        figures["cells"] += number
        figures["area"] += number * library[cell_type]["area"]
        if library[cell_type]["flop"]:
            figures["flops"] += number
    return figures


def unit_table(statistics, top, units, library):
    modules = {name.lstrip("\\"): entry["num_cells_by_type"] for name, entry in statistics["modules"].items()}
    if top not in modules:
        fail(f"top module {top} is missing from the result")

    rows = {unit: {"instances": 0, "cells": 0, "flops": 0, "area": 0.0} for unit in units + [GLUE]}

    # walk the kept hierarchy and charge every module to its unit
    pending = [(top, GLUE)]
    while pending:
        module, unit = pending.pop()
        for key, value in module_figures(modules[module], library).items():
            rows[unit][key] += value
        for cell_type, number in modules[module].items():
            child = cell_type.lstrip("\\")
            if child not in modules or child in library or child == SRAM:
                continue
            if number != 1:
                fail(f"module {child} has {number} instances in {module}")
            child_unit = unit
            if module == top:
                child_unit = child.split("$")[0]
                if child_unit not in rows:
                    fail(f"module {child} belongs to no listed unit")
                rows[child_unit]["instances"] += 1
            pending.append((child, child_unit))

    rows[GLUE]["instances"] = 1
    for unit in units:
        if rows[unit]["instances"] == 0:
            fail(f"unit {unit} is missing from the result")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Mapped logic cells per unit of the design.")
    parser.add_argument("--build", default="build/unit_cells", help="scratch folder for the script, log and statistics")
    parser.add_argument("--units", default=",".join(UNITS), help="comma-separated unit modules kept whole")
    options = parser.parse_args()

    build = Path(options.build).absolute()
    build.mkdir(parents=True, exist_ok=True)
    design = json.load(open(PROJECT / "design.json"))
    units = [unit for unit in options.units.split(",") if unit]

    # synthesis
    script = write_script(build, design, units)
    log = build / "unit_cells.log"
    for stale in ("units.json", "flat.json"):
        (build / stale).unlink(missing_ok=True)
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        errors = [line.strip() for line in open(log, errors="replace") if line.startswith("ERROR")]
        for line in errors[-3:]:
            print(line)
        fail(f"yosys exited with {result.returncode}, log {log}")

    # figures
    library = read_liberty(STDCELL_LIB)
    rows = unit_table(json.load(open(build / "units.json")), design["top"], units, library)
    flat_statistics = json.load(open(build / "flat.json"))["modules"]
    flat_key = "\\" + design["top"]
    if flat_key not in flat_statistics:
        fail(f"top module {design['top']} is missing from the flat run")
    flat = module_figures(flat_statistics[flat_key]["num_cells_by_type"], library)

    # table
    print(f"{'Unit':<18} {'Instances':>9} {'Logic cells':>11} {'Flops':>7} {'Area um2':>10}")
    total = {"cells": 0, "flops": 0, "area": 0.0}
    for unit, row in rows.items():
        print(f"{unit:<18} {row['instances']:>9} {row['cells']:>11} {row['flops']:>7} {row['area']:>10.0f}")
        for key in total:
            total[key] += row[key]
    print(f"{'Sum of units':<18} {'':>9} {total['cells']:>11} {total['flops']:>7} {total['area']:>10.0f}")
    print(f"{'Flat run':<18} {'':>9} {flat['cells']:>11} {flat['flops']:>7} {flat['area']:>10.0f}")

    # agreement with the flat run
    difference = (total["cells"] - flat["cells"]) / flat["cells"]
    print(f"unit sum against flat run: {difference * 100:+.2f} %")
    if abs(difference) > TOLERANCE:
        fail(f"unit sum {total['cells']} differs from the flat run's {flat['cells']} by more than {TOLERANCE * 100:.0f} %")
    print("PASS")


if __name__ == "__main__":
    main()
