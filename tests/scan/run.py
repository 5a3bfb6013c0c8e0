#!/usr/bin/env python3
# ============================================================================
# run.py : scan shift simulation through every chain
# ============================================================================

import argparse
import json
import os
import pathlib
import random
import re
import subprocess
import sys

here = pathlib.Path(__file__).resolve().parent
root = here.parent.parent

# chain clocks as interface section 2.1 gives them
CHAIN_CLOCKS = {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core",
                4: "clk_core", 5: "clk_core", 6: "clk_core", 7: "clk_fabric"}
PATTERN_BITS = 256

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group()
source.add_argument("--netlist", help="Verilog netlist with stitched chains")
source.add_argument("--db", help="layout database, written out as Verilog first")
parser.add_argument("--build", default=str(root / "build/checks/scan"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

passed = 0
failed = 0


def check(ok, text):
    global passed, failed
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if ok:
        passed += 1
    else:
        failed += 1


def finish(message=None):
    if message:
        check(False, message)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or passed == 0 else 0)


def run(command, log, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True,
                                timeout=arguments.timeout, **options)
    except (OSError, subprocess.TimeoutExpired) as error:
        finish(f"{command[0]}: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        finish(f"{command[0]} exited with {result.returncode}, see {log}")
    return result


def stage_key(path):
    numbers = re.match(r"(\d+)_(\d+)", path.name)
    return (int(numbers.group(1)), int(numbers.group(2))) if numbers else (0, 0)


build = pathlib.Path(arguments.build)
build.mkdir(parents=True, exist_ok=True)
design = json.loads((root / "design.json").read_text())
top = design["top"]
kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
cell_liberty = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
macro_liberties = [kit / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib"
                   for macro in design.get("macros", [])]
for liberty in [cell_liberty, *macro_liberties]:
    if not liberty.is_file():
        finish(f"missing Liberty {liberty}")

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Without an argument the latest stage of the layout flow is taken, the
# final database first.
if arguments.netlist:
    netlist = pathlib.Path(arguments.netlist).resolve()
else:
    database = arguments.db
    if not database:
        final = root / "build/flow/6_final.odb"
        staged = sorted((root / "build/flow/db").glob("*.odb"), key=stage_key)
        database = final if final.is_file() else (staged[-1] if staged else None)
    if not database or not pathlib.Path(database).is_file():
        finish("no layout database or netlist to check")
    database = pathlib.Path(database).resolve()
    netlist = build / "netlist.v"
    netlist.unlink(missing_ok=True)
    print(f"INFO writing {netlist} from {database}")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
         str(here / "write_netlist.tcl")], build / "write_netlist.log",
        env={**os.environ, "SCAN_DB": str(database), "SCAN_NETLIST": str(netlist)})
if not netlist.is_file():
    finish(f"no netlist {netlist}")
print(f"INFO netlist {netlist}")

# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

# Per cell: pin directions and functions, and whether it holds a flop or is
# a clock gate. Liberty groups are followed by brace depth.
cells = {}
cell = pin = None
depth = cell_depth = pin_depth = 0
for line in cell_liberty.read_text().splitlines():
    text = line.strip()
    opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
    if opened:
        kind, name = opened.groups()
        if kind == "cell":
            cell = cells.setdefault(name, {"pins": {}, "flop": False, "gate": False})
            cell_depth = depth + 1
        elif kind == "pin" and cell is not None:
            pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
            pin_depth = depth + 1
        elif kind == "ff" and cell is not None:
            cell["flop"] = True
    attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
    if attribute and cell is not None:
        key, value = attribute.groups()
        if key == "clock_gating_integrated_cell":
            cell["gate"] = True
        elif pin is not None and key in ("direction", "function"):
            pin[key] = value.strip()
    depth += text.count("{") - text.count("}")
    if pin is not None and depth < pin_depth:
        pin = None
    if cell is not None and depth < cell_depth:
        cell = None


def single_input(name):
    """Input pin and inversion of a buffer or inverter, else None."""
    pins = cells.get(name, {}).get("pins", {})
    inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
    outputs = [data for data in pins.values() if data["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not outputs[0]["function"]:
        return None
    function = outputs[0]["function"].replace(" ", "").replace("(", "").replace(")", "")
    if function == inputs[0]:
        return inputs[0], 0
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return inputs[0], 1
    return None


# ----------------------------------------------------------------------------
# Models and netlist graph
# ----------------------------------------------------------------------------

# Functional models come from the Liberty. The SRAM is an empty stub, as
# test_mode holds its enable low, and the clock gate, which has a statetable
# only, takes the model from the four-state check.
models = build / "cells.v"
stubs = build / "macros.v"
liberty_reads = " ".join(f"read_liberty -lib {path};" for path in macro_liberties)
run(["yosys", "-q", "-p",
     f"read_liberty -ignore_miss_func {cell_liberty}; write_verilog -noattr {models}; "
     f"design -reset; {liberty_reads} write_verilog -noattr -blackboxes {stubs}"],
    build / "models.log")
gate_model = root / "tests/xstate/sg13g2_slgcp_1.sv"

graph_file = build / "netlist.json"
run(["yosys", "-q", "-p",
     f"read_liberty -lib {cell_liberty}; {liberty_reads} read_verilog {netlist}; "
     f"hierarchy -check -top {top}; write_json {graph_file}"], build / "graph.log")
module = json.loads(graph_file.read_text())["modules"][top]

drivers = {}
port_bits = {}
for name, port in module["ports"].items():
    for index, bit in enumerate(port["bits"]):
        label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
        port_bits[label] = bit
        if port["direction"] == "input":
            drivers[bit] = ("port", label, None)
for name, instance in module["cells"].items():
    for pin, direction in instance.get("port_directions", {}).items():
        if direction == "output":
            for bit in instance["connections"][pin]:
                drivers[bit] = ("cell", name, pin)


def net(instance, pin):
    """First bit on a pin, None where the pin is left open."""
    bits = instance["connections"].get(pin, [])
    return bits[0] if bits else None


def trace(bit, through_gates=False):
    """Follow a net back through buffers and inverters (and clock gates)."""
    parity = 0
    seen = set()
    while bit not in seen:
        seen.add(bit)
        if bit is None:
            return ("open", "input", None, parity)
        if bit not in drivers:
            return ("undriven", str(bit), None, parity)
        kind, name, pin = drivers[bit]
        if kind == "port":
            return (kind, name, None, parity)
        instance = module["cells"][name]
        passing = single_input(instance["type"])
        if passing:
            bit = net(instance, passing[0])
            parity ^= passing[1]
        elif through_gates and cells.get(instance["type"], {}).get("gate"):
            bit = net(instance, "CLK")
        else:
            return ("cell", name, pin, parity)
    return ("loop", str(bit), None, parity)


# ----------------------------------------------------------------------------
# Chains by tracing
# ----------------------------------------------------------------------------

# Each chain is followed back from scan_out through Q (or Q_N) and SCD to
# scan_in. Every flop on it must take its clock from the chain's clock port
# and its scan enable from scan_en.
flops = {name for name, instance in module["cells"].items()
         if cells.get(instance["type"], {}).get("flop")}
on_chain = {}
lengths = {}
parities = {}
for chain, clock in CHAIN_CLOCKS.items():
    problems = []
    members = []
    parity = 0
    kind, name, pin, step_parity = trace(port_bits.get(f"scan_out[{chain}]"))
    parity ^= step_parity
    while kind == "cell" and name in flops and "SCD" in module["cells"][name]["connections"]:
        if name in on_chain:
            problems.append(f"{name} is on chain {on_chain[name]} too")
            break
        on_chain[name] = chain
        members.append(name)
        instance = module["cells"][name]
        parity ^= 1 if pin == "Q_N" else 0
        clock_source = trace(net(instance, "CLK"), through_gates=True)
        if clock_source[:2] != ("port", clock) or clock_source[3]:
            problems.append(f"{name} is clocked from {clock_source[1]}")
        enable_source = trace(net(instance, "SCE"))
        if enable_source[:2] != ("port", "scan_en") or enable_source[3]:
            problems.append(f"{name} takes its scan enable from {enable_source[1]}")
        kind, name, pin, step_parity = trace(net(instance, "SCD"))
        parity ^= step_parity
    if (kind, name) != ("port", f"scan_in[{chain}]"):
        problems.append(f"the chain leads back to {kind} {name}"
                        + (f" pin {pin}" if pin else ""))
    if not members:
        problems.append("no flop")
    lengths[chain] = len(members) if not problems else None
    parities[chain] = parity
    detail = f"{len(members)} flops on {clock}"
    if parity:
        detail += ", inverting"
    if problems:
        detail += "; " + "; ".join(problems[:3])
        if len(problems) > 3:
            detail += f"; {len(problems) - 3} more"
    check(not problems, f"chain {chain} traced: {detail}")

missing = sorted(flops - set(on_chain))
check(not missing, f"every flop on a chain: {len(on_chain)} of {len(flops)}"
      + (f", missing {', '.join(missing[:3])}" if missing else ""))

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

# Each chain gets its own seeded stream, long enough that every flop sees
# PATTERN_BITS values and the last of them reaches scan_out.
longest = max([length for length in lengths.values() if length] + [len(on_chain) // 8, 1])
cycles = longest + max(longest, PATTERN_BITS)
streams = {}
for chain in CHAIN_CLOCKS:
    generator = random.Random(1000 + chain)
    streams[chain] = [generator.getrandbits(1) for _ in range(cycles)]
stimulus = build / "stimulus.hex"
stimulus.write_text("".join(
    f"{sum(streams[chain][cycle] << chain for chain in CHAIN_CLOCKS):02x}\n"
    for cycle in range(cycles)))

simulation = build / "simulation"
binary = simulation / "scan_tb"
binary.unlink(missing_ok=True)
run(["verilator", "--binary", "--timing", "-j", str(arguments.threads),
     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
     "--timescale", "1ns/1ps", "--top-module", "scan_tb", "--Mdir", str(simulation),
     "-CFLAGS", "-O0", "-o", "scan_tb",
     str(models), str(stubs), str(gate_model), str(netlist), str(here / "scan_tb.sv")],
    build / "verilator.log")
if not binary.is_file():
    finish("verilator built no simulation")

trace_file = build / "shift.trace"
trace_file.unlink(missing_ok=True)
result = run([str(binary), f"+stimulus={stimulus}", f"+trace={trace_file}",
              f"+cycles={cycles}"], build / "simulation.log")
if "END scan_tb" not in result.stdout or not trace_file.is_file():
    finish("the shift simulation stopped early")

outputs = [int(line.split()[1], 16) for line in trace_file.read_text().splitlines()]
if len(outputs) != cycles:
    finish(f"the shift trace holds {len(outputs)} of {cycles} cycles")

def measure(sent, seen):
    """Smallest delay at which scan_out repeats the stream, with its inversion."""
    for delay in range(0, cycles - PATTERN_BITS // 4 + 1):
        for parity in (0, 1):
            if all(seen[cycle] == sent[cycle - delay] ^ parity for cycle in range(delay, cycles)):
                return delay, parity
    return None


for chain in CHAIN_CLOCKS:
    measured = measure(streams[chain], [(value >> chain) & 1 for value in outputs])

    expected = lengths[chain]
    shown = f"measured {measured[0]}" if measured else "pattern never seen"
    if expected is None:
        check(False, f"chain {chain} shift: {shown}, no traced length to compare")
    else:
        compared = cycles - expected
        check(measured == (expected, parities[chain]),
              f"chain {chain} shift: {compared} pattern bits after {expected} cycles, {shown}")

finish()
