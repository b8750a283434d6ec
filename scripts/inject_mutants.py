#!/usr/bin/env python3
"""Mutants of release 1.5's refused ERR_INJECT write, each run against the bench's inject_double case."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
TARGET = "sac_ahb_regs.sv"

TERM = ("  assign inject_refused   = command_write && (command_index == INDEX_ERR_INJECT) && command_wdata[17] &&\n"
        "                            (command_wdata[6:0] == command_wdata[14:8]);\n")

# name: (text in the term, its replacement)
MUTANTS = {
    "compare_dropped": ("(command_wdata[6:0] == command_wdata[14:8])", "1'b1"),
    "compare_inverted": ("(command_wdata[6:0] == command_wdata[14:8])", "(command_wdata[6:0] != command_wdata[14:8])"),
    "compare_narrowed": ("(command_wdata[6:0] == command_wdata[14:8])", "(command_wdata[5:0] == command_wdata[13:8])"),
    "double_dropped": ("command_wdata[17] &&\n", "1'b1 &&\n"),
    "double_inverted": ("command_wdata[17] &&\n", "!command_wdata[17] &&\n"),
}


def design_files(design_json):
    design = json.loads(Path(design_json).read_text())
    return [ROOT / name for name in design["files"]]


def mutant_text(original, name):
    if original.count(TERM) != 1:
        raise SystemExit(f"inject_mutants: the term inject_refused is not in {TARGET} as expected")
    if name == "original":
        return original
    old, new = MUTANTS[name]
    if TERM.count(old) != 1:
        raise SystemExit(f"inject_mutants: {name}: edit did not apply")
    return original.replace(TERM, TERM.replace(old, new))


def build(name, text, files, work, flow_home):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    source = folder / TARGET
    if not source.exists() or source.read_text() != text:
        source.write_text(text)
    sources = [source if path.name == TARGET else path for path in files]
    macros = sorted((ROOT / "macros").glob("*.sv"))
    bench = [ROOT / "tb" / "tamarack_sac_tb.sv", *sorted((ROOT / "tb").glob("*.svh"))]

    # The C++ is compiled at -O0. The inject_double run is short, and optimizing the bench's long test
    # processes takes minutes per build (sign-off compiles them plainly for the same reason).
    argv = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
            "-I" + str(ROOT / "tb"), "-j", "1", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0", "--Mdir", str(folder / "obj"),
            "--top-module", "tamarack_sac_tb", str(ROOT / "tb" / "tamarack_sac_tb.sv"), *map(str, sources),
            *map(str, macros), str(Path(flow_home) / KIT_CELLS)]

    # Keep a build whose inputs and command are unchanged, since make fix-rtl copies the RTL afresh each time.
    digest = hashlib.sha256("\0".join(argv).encode())
    for path in [*sources, *macros, *bench]:
        digest.update(path.read_bytes())
    stamp = folder / "build.stamp"
    program = folder / "obj" / "Vtamarack_sac_tb"
    if program.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return name, True, "kept", 0.0
    stamp.unlink(missing_ok=True)
    start = time.time()
    with open(folder / "build.log", "w") as log:
        done = subprocess.run(argv, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if done.returncode != 0 or not program.exists():
        return name, False, f"build failed, see {folder / 'build.log'}", seconds
    stamp.write_text(digest.hexdigest())
    return name, True, "built", seconds


def verdict(text):
    """The bench's last line before Verilator's closing lines, and whether the run passed."""
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", text, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.splitlines() if line.strip() and not line.startswith("FIGURE ")]
    last = lines[-1] if lines else "no output"
    passed = last == "BENCH PASS" and "BENCH FAIL" not in text and not re.search(r"%(Error|Fatal)", text)
    failure = next((line.strip() for line in text.splitlines() if line.startswith("BENCH FAIL")), last)
    return passed, last if passed else failure


def run(name, work, plusargs, minutes):
    folder = work / name
    log = folder / "run.log"
    argv = [str(folder / "obj" / "Vtamarack_sac_tb"), "+verilator+seed+1", *plusargs.split(), "+period_ns=1.111"]
    start = time.time()
    try:
        done = subprocess.run(argv, cwd=ROOT, capture_output=True, text=True, timeout=60 * minutes)
        output = done.stdout + done.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + f"\nno verdict after {minutes} minutes\n"
    log.write_text(output)
    passed, line = verdict(output)
    return name, passed, line, time.time() - start


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="build/eco15/design.json", help="design.json of the patched RTL")
    parser.add_argument("--work", default="build/inject-mutants")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--run", default="+test=inject_double +version=2", help="plusargs of the run")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--minutes", type=float, default=5.0, help="time-out of one run")
    args = parser.parse_args(argv)

    start = time.time()
    work = (ROOT / args.work).resolve()
    files = design_files(ROOT / args.design)
    targets = [path for path in files if path.name == TARGET]
    if len(targets) != 1:
        raise SystemExit(f"inject_mutants: {args.design} does not list {TARGET} once")
    original = targets[0].read_text()
    names = ["original", *MUTANTS]
    texts = {name: mutant_text(original, name) for name in names}
    print(f"inject_mutants: {len(MUTANTS)} mutants of inject_refused in {targets[0].relative_to(ROOT)}, "
          f"run {args.run!r}, {args.threads} threads")

    # builds, then runs, side by side
    with concurrent.futures.ThreadPoolExecutor(max(1, args.threads)) as pool:
        builds = list(pool.map(lambda name: build(name, texts[name], files, work, args.flow_home), names))
        for name, built, text, seconds in builds:
            print(f"build {name:18s} {text}{f' in {seconds:.0f} s' if seconds else ''}")
        broken = [name for name, built, _, _ in builds if not built]
        runs = list(pool.map(lambda name: run(name, work, args.run, args.minutes),
                             [name for name in names if name not in broken]))

    failures = [f"{name} does not build" for name in broken]
    caught = 0
    for name, passed, line, seconds in runs:
        if name == "original":
            print(f"{'PASS' if passed else 'FAIL':8s} {name:18s} {line} ({seconds:.1f} s)")
            if not passed:
                failures.append("the unmutated design fails the run")
        else:
            print(f"{'SURVIVED' if passed else 'CAUGHT':8s} {name:18s} {line} ({seconds:.1f} s)")
            if passed:
                failures.append(f"{name} survived")
            else:
                caught += 1

    minutes = (time.time() - start) / 60
    if failures:
        print(f"INJECT MUTANTS FAIL: {caught} of {len(MUTANTS)} mutants caught; " + "; ".join(failures)
              + f" ({minutes:.1f} minutes)")
        return 1
    print(f"INJECT MUTANTS PASS: {caught} of {len(MUTANTS)} mutants caught, the unmutated design passes "
          f"({minutes:.1f} minutes)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
