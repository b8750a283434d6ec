#!/usr/bin/env python3
"""Print committed inputs one after another as a stage's stamp reads them: each constraint file as
its grade reads it (flow/stages.py), every other file as it is. For the 900 MHz grade the output is
that of cat on the same files."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from stages import GRADE_PERIOD_PS, file_bytes  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=int, default=GRADE_PERIOD_PS, help="the grade's core clock period in ps")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp_cat: no file {name}")
        sys.stdout.buffer.write(file_bytes(path, args.period))


if __name__ == "__main__":
    main()
