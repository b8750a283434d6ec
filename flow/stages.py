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


def config_sections(path):
    """The lines of flow/config.mk under each '# Heading', the head of the file under ''."""
    sections = {"": []}
    current = ""
    for line in path.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("# ") and stripped[2:] in {stage[3] for stage in STAGES}:
            current = stripped[2:]
            sections[current] = []
        elif stripped and not stripped.startswith("#"):
            sections[current].append(stripped)
    return sections


def digest_files(names, digest):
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
            digest.update(hashlib.sha256(file.read_bytes()).digest())


def digest_sources(digest):
    """The RTL that synthesis reads, and the entries of design.json that name it."""
    design = json.loads((ROOT / "design.json").read_text())
    entries = {key: design.get(key) for key in ("top", "files", "inc", "defines")}
    digest.update(json.dumps(entries, sort_keys=True).encode())
    digest_files(entries["files"] or [], digest)
    digest_files(entries["inc"] or [], digest)


def stamps(settings):
    sections = config_sections(ROOT / "flow/config.mk")
    previous = hashlib.sha256()
    digest_files(COMMON_INPUTS, previous)
    previous.update("\n".join(sections[""]).encode())
    previous.update(settings.encode())
    result = {}
    for name, _, inputs, section, _ in STAGES:
        digest = hashlib.sha256(previous.digest())
        if name == "synth":
            digest_sources(digest)
        digest_files(inputs, digest)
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
    parser.add_argument("last", choices=[stage[0] for stage in STAGES])
    args = parser.parse_args()

    args.results.mkdir(parents=True, exist_ok=True)
    stamp_path = args.results / "stages.json"
    done = json.loads(stamp_path.read_text()) if stamp_path.exists() else {}
    wanted = stamps(args.settings)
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
