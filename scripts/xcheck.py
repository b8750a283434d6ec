#!/usr/bin/env python3
"""Four-state simulation of the RTL in Icarus: no control output of tamarack_sac is X or Z after reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb/xcheck_tb.sv"
TIMEOUT_S = 300


class CheckFailed(Exception):
    pass


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S, cwd=ROOT)
    except FileNotFoundError:
        raise CheckFailed(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{command[0]} took over {TIMEOUT_S} s")
    output = result.stdout + result.stderr
    log.write_text(" ".join(map(str, command)) + "\n" + output)
    if result.returncode != 0:
        raise CheckFailed(f"{command[0]} failed ({log}): {output.strip()[-600:]}")
    return output


def without_reset(source, register, work):
    """Copy of an RTL file whose reset branch no longer assigns one register."""
    lines = source.read_text().splitlines(keepends=True)
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"\bif\s*\(\s*!\s*\w*rst\w*\s*\)", line):
            in_reset = True
        elif re.search(r"\bend\s+else\b", line):
            in_reset = False
        elif in_reset and re.match(rf"\s*{re.escape(register)}\s*<=", line):
            copy = work / source.name
            copy.write_text("".join(lines[:number] + lines[number + 1:]))
            print(f"self-test: {source.relative_to(ROOT)} line {number + 1} dropped: {line.strip()}")
            return copy
    raise CheckFailed(f"no reset assignment of {register} in {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/own-checks/xcheck")
    parser.add_argument("--without-reset", metavar="FILE:REGISTER",
                        help="simulate a copy of FILE with the reset of REGISTER removed (the self-test's bad input)")
    arguments = parser.parse_args()

    work = (ROOT / arguments.work).resolve()
    started = time.monotonic()
    try:
        if not shutil.which("iverilog") or not shutil.which("vvp"):
            raise CheckFailed("iverilog or vvp not found")
        design = json.loads((ROOT / arguments.design).read_text())
        sources = [ROOT / name for name in design["files"]]
        macros = [ROOT / "macros" / f"{name}.sv" for name in design["macros"]]
        # The RTL places the kit's clock gate by name, so the kit's own model of it is compiled too.
        if not os.environ.get("FLOW_HOME"):
            raise CheckFailed("FLOW_HOME is not set")
        kit_cells = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
        for path in [*sources, *macros, kit_cells, TESTBENCH]:
            if not path.is_file():
                raise CheckFailed(f"{path} not found")

        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        if arguments.without_reset:
            name, _, register = arguments.without_reset.partition(":")
            # Compared with links resolved, since build/ may be a link
            original = (ROOT / name).resolve()
            resolved = [path.resolve() for path in sources]
            if original not in resolved or not register:
                raise CheckFailed(f"{arguments.without_reset}: not an RTL file of the design and a register")
            at = resolved.index(original)
            sources[at] = without_reset(sources[at], register, work)

        includes = [f"-I{ROOT / folder}" for folder in design.get("inc") or []]
        compiled = run(["iverilog", "-g2012", "-o", work / "xcheck.vvp", "-s", "xcheck_tb", *includes,
                        kit_cells, *macros, *sources, TESTBENCH], work / "compile.log")
        # Icarus accepts the RTL with notes only: it widens some always_comb sensitivities and skips
        # the kit's edge-sensitive specify paths. Anything else it says is shown.
        other = [line for line in compiled.splitlines()
                 if line.strip() and "sorry: constant selects in always_* processes" not in line
                 and "sorry: ifnone with an edge-sensitive path" not in line]
        for line in other[:10]:
            print(f"iverilog: {line}")
        output = run(["vvp", "-n", work / "xcheck.vvp"], work / "simulate.log")
    except (CheckFailed, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        print("XCHECK FAILED: the simulation did not run")
        return 1

    verdicts = [line for line in output.splitlines() if line.startswith("XCHECK")]
    for line in verdicts:
        print(line)
    elapsed = time.monotonic() - started
    if not verdicts or not verdicts[-1].startswith("XCHECK PASS") or any("FAIL" in line for line in verdicts):
        print(f"XCHECK FAILED ({elapsed:.0f} s, log {work / 'simulate.log'})")
        return 1
    print(f"XCHECK PASSED ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
