#!/usr/bin/env python3
# ============================================================================
# run.py : four-state reset check in Icarus Verilog
# ============================================================================

import argparse
import glob
import json
import pathlib
import subprocess
import sys

here = pathlib.Path(__file__).resolve().parent
root = here.parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--build", default=str(root / "build/checks/xstate"))
parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                    help="simulate FILE in place of the design file RTL")
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args()

passed = 0
failed = 0


def finish(message=None):
    if message:
        print(f"FAIL {message}")
    print(f"{passed} passed, {failed + (1 if message else 0)} failed")
    sys.exit(1 if failed or message or passed == 0 else 0)


# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

design = json.loads((root / "design.json").read_text())
files = []
for pattern in design["files"]:
    matches = sorted(glob.glob(str(root / pattern)))
    if not matches:
        finish(f"design.json names {pattern}, which matches no file")
    for match in matches:
        if match not in files:
            files.append(match)

for replacement in arguments.replace:
    original, _, substitute = replacement.partition("=")
    original = str((root / original).resolve())
    if original not in files or not pathlib.Path(substitute).is_file():
        finish(f"cannot replace {replacement}")
    files[files.index(original)] = str(pathlib.Path(substitute).resolve())
    print(f"INFO {original} replaced by {substitute}")

models = [here / "sg13g2_slgcp_1.sv",
          here / "RM_IHPSG13_1P_256x64_c2_bm_bist.sv",
          here / "xstate_tb.sv"]
include = [f"-I{root / directory}" for directory in design.get("inc", [])]

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

build = pathlib.Path(arguments.build)
build.mkdir(parents=True, exist_ok=True)
image = build / "xstate_tb.vvp"
image.unlink(missing_ok=True)

try:
    compiled = subprocess.run(["iverilog", "-g2012", "-s", "xstate_tb", "-o", str(image),
                               *include, *files, *map(str, models)],
                              capture_output=True, text=True, timeout=arguments.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    finish(f"iverilog: {error}")
(build / "compile.log").write_text(compiled.stdout + compiled.stderr)

# Icarus reports constructs that it does not simulate as "sorry". Only the
# wider sensitivity of always_comb to a constant select is harmless.
harmless = "sorry: constant selects in always_* processes are not fully supported"
messages = [line for line in (compiled.stdout + compiled.stderr).splitlines()
            if harmless not in line and "warning:" not in line]
if compiled.returncode != 0 or not image.is_file():
    print("\n".join(messages[:20]))
    finish(f"iverilog exited with {compiled.returncode}, see {build / 'compile.log'}")
unsupported = [line for line in messages if "sorry" in line.lower()]
if unsupported:
    print("\n".join(unsupported[:20]))
    finish("iverilog does not support every construct")

try:
    simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                               timeout=arguments.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    finish(f"vvp: {error}")
(build / "simulation.log").write_text(simulated.stdout + simulated.stderr)

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

ended = False
for line in simulated.stdout.splitlines():
    if line.startswith(("PASS", "FAIL", "INFO")):
        print(line)
    if line.startswith("PASS"):
        passed += 1
    elif line.startswith("FAIL"):
        failed += 1
    elif line.startswith("END xstate_tb"):
        ended = True

if simulated.returncode != 0 or not ended:
    print(simulated.stdout[-2000:] + simulated.stderr[-2000:])
    finish(f"vvp exited with {simulated.returncode} before the end of the sequence")
finish()
