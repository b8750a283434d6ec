#!/usr/bin/env python3
"""Digest the inputs of the 900 MHz grade's stages (releases 1.0 to 1.5) and compare them with the
digests that release 1.5's commit gives. Each flow stage is its stamp (flow/stages.py); each ECO
stage is the digest of its committed inputs as its stamp reads them, constraint files rendered for
the grade."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from stages import GRADE_PERIOD_PS, ROOT, file_bytes, stamps  # noqa: E402


def digests(settings, groups, period):
    result = {f"stage {name}": value for name, value in stamps(settings, period=period).items()}
    for group in groups:
        name, _, files = group.partition("=")
        digest = hashlib.sha256()
        for file in files.split():
            path = ROOT / file
            if not path.is_file():
                sys.exit(f"release_stamps: no file {file}")
            digest.update(file.encode())
            digest.update(hashlib.sha256(file_bytes(path, period)).digest())
        result[f"inputs {name}"] = digest.hexdigest()
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the make settings that the stamps read")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=FILES",
                        help="an ECO stage and its committed inputs")
    parser.add_argument("--period", type=int, default=GRADE_PERIOD_PS, help="the period at which to read constraints")
    parser.add_argument("--write", type=Path, help="write the digests here")
    parser.add_argument("--against", type=Path, help="compare with the digests in this file")
    args = parser.parse_args()
    found = digests(args.settings, args.group, args.period)
    if args.write:
        note = {"_generated": "by flow/release_stamps.py --write in a checkout of release 1.5's commit (3efc2f9)"}
        args.write.write_text(json.dumps({**note, **found}, indent=1) + "\n")
    if args.against:
        wanted = {key: value for key, value in json.loads(args.against.read_text()).items() if not key.startswith("_")}
        failures = 0
        for key in sorted(set(wanted) | set(found)):
            same = wanted.get(key) == found.get(key)
            failures += not same
            print(f"{'PASS' if same else 'FAIL'}  {key}: {found.get(key, 'missing')[:16]}"
                  f"{'' if same else ', release 1.5 ' + wanted.get(key, 'missing')[:16]}")
        print(f"release_stamps: {'PASS' if not failures else f'FAIL, {failures} of {len(wanted)} differ'}")
        sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
