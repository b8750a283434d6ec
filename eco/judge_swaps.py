#!/usr/bin/env python3
"""Keep a candidate threshold swap only where every setup session kept it."""

import sys

if len(sys.argv) < 3:
    sys.exit("usage: judge_swaps.py CANDIDATES JUDGEMENT...")
candidates = [line.split() for line in open(sys.argv[1]) if line.strip()]
verdicts = {}
for path in sys.argv[2:]:
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or fields[0] not in ("keep", "drop"):
            sys.exit(f"{path}: cannot read '{line.strip()}'")
        verdicts.setdefault(fields[1], []).append((fields[0], path, fields[4]))
for fields in candidates:
    if len(fields) != 3:
        sys.exit(f"{sys.argv[1]}: cannot read '{' '.join(fields)}'")
    name = fields[0]
    judged = verdicts.get(name, [])
    if len(judged) != len(sys.argv) - 2:
        sys.exit(f"{name}: judged in {len(judged)} of {len(sys.argv) - 2} sessions")
    verdict = "keep" if all(word == "keep" for word, _, _ in judged) else "drop"
    print(verdict, *fields)
