#!/usr/bin/env python3
"""Run the flow's stages in order, redoing a stage only when the content of its inputs changed."""

import argparse
import hashlib
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Stage, ORFS targets, committed inputs, config.mk section, outputs
STAGES = [
    ("synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"],
     ["flow/design_json.py", "flow/flow.sdc", "constraints/func.sdc", "flow/synth_canonicalize.tcl"],
     "Synthesis", ["1_2_yosys.v", "1_synth.odb", "1_synth.sdc"]),
    ("floorplan", ["do-floorplan"],
     ["flow/floorplan.tcl", "flow/scan_swap.tcl", "flow/pins.tcl", "flow/grid.tcl", "flow/macros.tcl",
      "flow/pdn.tcl", "flow/power_pins.tcl"],
     "Floorplan", ["2_floorplan.odb", "2_floorplan.sdc"]),
    ("place", ["do-place"],
     ["flow/scan_stitch.tcl", "flow/connect_supplies.tcl", "flow/place_repair.tcl", "flow/parasitics.tcl"],
     "Placement", ["3_place.odb", "3_place.sdc", "scan_chains.txt"]),
    ("cts", ["do-cts"],
     ["flow/cts_pre.tcl", "flow/cts_post.tcl", "flow/clock_tree.tcl", "flow/scan_reorder.tcl"],
     "Clock tree", ["4_cts.odb", "4_cts.sdc"]),
    ("grt", ["do-5_1_grt"],
     ["flow/grt_post.tcl"],
     "Global route", ["5_1_grt.odb", "5_1_grt.sdc"]),
    ("route", ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
     [],
     "Detailed route", ["5_route.odb", "5_route.sdc"]),
    ("final", ["do-finish", "do-gds"],
     [],
     "Finishing", ["6_final.odb", "6_final.gds", "6_final.v", "6_final.sdc"]),
]
COMMON_INPUTS = ["flow/derive_tech.py"]

# The core clock period of the 900 MHz grade (releases 1.0 to 1.5), in ps
GRADE_PERIOD_PS = 1111
# The lines of constraints/func.sdc that set the period variables, from the first to the last
PERIOD_BLOCK_START = "# Core clock period (ps):"
PERIOD_BLOCK_END = "set core_half_period "


def render_sdc(text, period):
    """A constraint file as a grade reads it: the lines that set the period variables and the blank
    line after them left out, and the grade's period put in for the variables. For the 900 MHz
    grade this is release 1.5's file byte for byte, so the stamps of releases 1.0 to 1.5 stay."""
    lines = text.splitlines(keepends=True)
    starts = [i for i, line in enumerate(lines) if line.startswith(PERIOD_BLOCK_START)]
    if not starts:
        return text
    ends = [i for i, line in enumerate(lines) if line.startswith(PERIOD_BLOCK_END)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        sys.exit("stages: cannot find the one block that sets the core period")
    last = ends[0] + 1
    if last < len(lines) and not lines[last].strip():
        last += 1
    body = "".join(lines[:starts[0]] + lines[last:])
    body = body.replace("$core_half_period", str(period // 2))
    return body.replace("$core_period", str(period))


def file_bytes(path, period):
    """A committed input's content as a stamp reads it: a constraint file as its grade reads it."""
    if path.suffix == ".sdc":
        return render_sdc(path.read_text(), period).encode()
    return path.read_bytes()


def config_sections(paths):
    """The lines of the flow's configuration files under each '# Heading', the head of each file
    under ''. A grade's file that includes flow/config.mk adds its own lines to each section."""
    sections = {"": []}
    for path in paths:
        current = ""
        for line in path.read_text().splitlines():
            stripped = line.strip()
            if stripped.startswith("# ") and stripped[2:] in {stage[3] for stage in STAGES}:
                current = stripped[2:]
                sections.setdefault(current, [])
            elif stripped and not stripped.startswith("#"):
                sections[current].append(stripped)
    return sections


def digest_files(names, digest, period=GRADE_PERIOD_PS):
    for name in names:
        path = ROOT / name
        if path.is_dir():
            files = sorted(p for p in path.rglob("*") if p.is_file())
        elif path.exists():
            files = [path]
        else:
            files = []
            digest.update(f"missing {name}\n".encode())
        for file in files:
            digest.update(str(file.relative_to(ROOT)).encode())
            digest.update(hashlib.sha256(file_bytes(file, period)).digest())


def digest_sources(digest, design_path="design.json"):
    """The RTL that synthesis reads, and the entries of the design file that name it."""
    design = json.loads((ROOT / design_path).read_text())
    entries = {key: design.get(key) for key in ("top", "files", "inc", "defines")}
    digest.update(json.dumps(entries, sort_keys=True).encode())
    digest_files(entries["files"] or [], digest)
    digest_files(entries["inc"] or [], digest)


def stamps(settings, configs=("flow/config.mk",), design="design.json", period=GRADE_PERIOD_PS, extra=()):
    """Each stage's stamp. The defaults are the 900 MHz grade's: a grade with a configuration file of
    its own, another design file, period or extra inputs of a stage gets stamps of its own."""
    sections = config_sections([ROOT / name for name in configs])
    previous = hashlib.sha256()
    digest_files(COMMON_INPUTS, previous)
    previous.update("\n".join(sections[""]).encode())
    previous.update(settings.encode())
    result = {}
    for name, _, inputs, section, _ in STAGES:
        digest = hashlib.sha256(previous.digest())
        if name == "synth":
            digest_sources(digest, design)
        digest_files(inputs + [file for stage, file in extra if stage == name], digest, period)
        digest.update("\n".join(sections.get(section, [])).encode())
        result[name] = digest.hexdigest()
        previous = digest
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--make", required=True, help="the ORFS make command line")
    parser.add_argument("--settings", default="", help="make settings that change results")
    parser.add_argument("--dry-run", action="store_true")
    parser.add_argument("--adopt", action="store_true",
                        help="record the present inputs as those of outputs that exist, running nothing")
    parser.add_argument("--config", action="append", help="the flow's configuration files, flow/config.mk first")
    parser.add_argument("--design", default="design.json", help="the design file that names the RTL")
    parser.add_argument("--period", type=int, default=GRADE_PERIOD_PS, help="the grade's core clock period in ps")
    parser.add_argument("--input", action="append", default=[], metavar="STAGE:FILE",
                        help="a committed input of a stage beside the common ones")
    parser.add_argument("last", choices=[stage[0] for stage in STAGES])
    args = parser.parse_args()
    if os.environ.get("CORE_PERIOD_PS", str(args.period)) != str(args.period):
        sys.exit(f"stages: CORE_PERIOD_PS is {os.environ['CORE_PERIOD_PS']} in the environment, the stamps read {args.period}")
    extra = []
    for entry in args.input:
        stage, _, name = entry.partition(":")
        if stage not in [stage[0] for stage in STAGES] or not name:
            sys.exit(f"stages: cannot read --input {entry}")
        extra.append((stage, name))

    args.results.mkdir(parents=True, exist_ok=True)
    stamp_path = args.results / "stages.json"
    done = json.loads(stamp_path.read_text()) if stamp_path.exists() else {}
    wanted = stamps(args.settings, args.config or ["flow/config.mk"], args.design, args.period, extra)
    redo = False
    for name, targets, _, _, outputs in STAGES:
        present = all((args.results / output).exists() for output in outputs)
        redo = redo or done.get(name) != wanted[name] or not present
        if args.adopt:
            if present:
                done[name] = wanted[name]
                stamp_path.write_text(json.dumps(done, indent=1) + "\n")
            print(f"stage {name}: {'adopted' if present else 'absent'}")
        elif not redo:
            print(f"stage {name}: unchanged, kept")
        else:
            print(f"stage {name}: running {' '.join(targets)}", flush=True)
            if not args.dry_run:
                start = time.time()
                if name == "synth":
                    # ORFS writes the period that synthesis maps for only when the SDC's date is newer.
                    (args.results / "clock_period.txt").unlink(missing_ok=True)
                for target in targets:
                    if subprocess.run(shlex.split(f"{args.make} {target}"), cwd=ROOT).returncode != 0:
                        done.pop(name, None)
                        stamp_path.write_text(json.dumps(done, indent=1) + "\n")
                        sys.exit(f"stage {name}: {target} failed")
                missing = [output for output in outputs if not (args.results / output).exists()]
                if missing:
                    sys.exit(f"stage {name}: no {', '.join(missing)} after the run")
                done[name] = wanted[name]
                stamp_path.write_text(json.dumps(done, indent=1) + "\n")
                print(f"stage {name}: done in {(time.time() - start) / 60:.1f} min", flush=True)
        if name == args.last:
            break


if __name__ == "__main__":
    main()
