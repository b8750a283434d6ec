#!/usr/bin/env python3
"""Flush a pattern through every scan chain of a gate netlist and compare each scan_out with the chain list."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import CheckFailed, read_chains  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LIBERTY_FOLDER = ROOT / "build/flow/platform/asap7/lib/NLDM"
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACRO_MODELS = sorted((ROOT / "macros").glob("*.sv"))
TESTBENCH = Path(__file__).resolve().parent / "scan_flush_tb.sv"
CLOCKS = ("clk_core", "clk_fabric")
CHAIN_COUNT = 16
EXTRA_SHIFTS = 64
MARKER_LENGTH = 7
TIMEOUT_S = 1200

# Yosys leaves out the clock gates, whose Liberty function is a statetable. The latch uses a blocking
# assignment, so a gated edge lands in the same time step as the free clock and no flop behind a gate
# samples the new value of the flop ahead of it.
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""

INSTANCE = re.compile(r"^ +([A-Za-z_]\w*) +(\\\S+ |[A-Za-z_][\w$]*) *\((.*)$", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def run(command, log, timeout):
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except FileNotFoundError:
        raise CheckFailed(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{command[0]} took over {timeout} s")
    log.write_text(" ".join(map(str, command)) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckFailed(f"{command[0]} failed ({log}): {(result.stdout + result.stderr).strip()[-600:]}")
    return time.monotonic() - started


def used_cells(netlist):
    """Masters of the netlist's instances, and those whose every instance has no connection."""
    masters = {}
    for master, _, rest in INSTANCE.findall(netlist.read_text()):
        if master in KEYWORDS:
            continue
        unconnected = rest.strip() == ");"
        masters[master] = masters.get(master, True) and unconnected
    if not masters:
        raise CheckFailed(f"no instance found in {netlist}")
    return masters


def write_cell_models(masters, work):
    """Functional models of the used kit cells from the platform's typical Liberty, plus the clock gates."""
    kit_cells = [name for name in masters if "_ASAP7_75t_" in name]
    vts = {VT_OF_SUFFIX.get(name.rsplit("_", 1)[1]) for name in kit_cells}
    if None in vts:
        raise CheckFailed(f"unknown threshold voltage among {sorted(kit_cells)[:5]}")
    libraries = []
    for group in LIBERTY_GROUPS:
        for vt in sorted(vts):
            found = sorted(LIBERTY_FOLDER.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckFailed(f"expected one {group} {vt} typical Liberty file in {LIBERTY_FOLDER}, found {len(found)}")
            libraries.append(found[0])

    script = work / "cell_models.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries) +
                      f"write_verilog -noattr {work / 'cell_models.v'}\n")
    run(["yosys", "-q", "-s", script], work / "cell_models.log", 600)

    modelled = set(re.findall(r"^module (\S+)\(", (work / "cell_models.v").read_text(), re.M))
    gates = sorted(name for name in kit_cells if name.startswith("ICG") and name not in modelled)
    (work / "clock_gates.v").write_text("\n".join(ICG_MODEL.format(name=name) for name in gates))
    modelled |= set(gates) | {path.stem for path in MACRO_MODELS}

    # Taps and other physical cells carry no signal. They get empty modules, and nothing else may.
    physical = sorted(name for name in masters if name not in modelled and masters[name])
    (work / "physical_cells.v").write_text("".join(f"module {name} ();\nendmodule\n" for name in physical))
    missing = sorted(name for name in masters if name not in modelled and not masters[name])
    if missing:
        raise CheckFailed(f"no model for {len(missing)} masters: {' '.join(missing[:8])}")
    return len(kit_cells), gates, physical


def shift_bit(chain, count):
    """scan_in of chain at its count-th shift (from 1): 0011 walking across the chains, with one marker run of ones."""
    marker_start = 5 + 2 * chain
    if marker_start <= count < marker_start + MARKER_LENGTH:
        return 1
    return 1 if (count + chain) % 4 >= 2 else 0


def write_stimulus(chains, path):
    """One line a shift cycle: which clock pulses, then scan_in[15:0]. The clocks shift one after the other."""
    lines = []
    for clock in CLOCKS:
        members = [chain for chain in chains if chain["clock"] == clock]
        shifts = max(chain["length"] for chain in members) + EXTRA_SHIFTS
        for count in range(1, shifts + 1):
            scan_in = ["0"] * CHAIN_COUNT
            for chain in members:
                scan_in[CHAIN_COUNT - 1 - chain["index"]] = str(shift_bit(chain["index"], count))
            lines.append(("1" if clock == "clk_core" else "0") + ("1" if clock == "clk_fabric" else "0") + "".join(scan_in))
    path.write_text("\n".join(lines) + "\n")
    return lines


def judge(chain, stimulus, observed):
    """Compare what left scan_out after each shift with what the chain list predicts."""
    index = chain["index"]
    column = CHAIN_COUNT - 1 - index
    bit = 0 if chain["clock"] == "clk_core" else 1
    edges = [cycle for cycle, line in enumerate(stimulus) if line[bit] == "1"]
    sent = [None] + [int(stimulus[cycle][2 + column]) for cycle in edges]
    seen = [None] + [observed[cycle + 1][column] for cycle in edges]
    shifts = len(edges)

    # Every SDFH stage inverts, so after shift k the output is the bit sent at shift k - L + 1, inverted L times.
    def mismatches(length, inversion):
        return [count for count in range(length, shifts + 1) if seen[count] != str(sent[count - length + 1] ^ inversion)]

    length = chain["length"]
    wrong = mismatches(length, length % 2)
    compared = shifts - length + 1
    label = f"chain {index} {chain['clock']} {chain['scan_out']}"
    if not wrong:
        return True, f"{label}: {length} stages, {'inverting' if length % 2 else 'not inverting'}, {compared} bits as predicted"

    first = wrong[0]
    unknown = sum(seen[count] not in "01" for count in range(length, shifts + 1))
    detail = (f"{len(wrong)} of {compared} bits wrong, {unknown} of them X or Z; first after shift {first}, "
              f"{seen[first]} instead of {sent[first - length + 1] ^ (length % 2)}")
    fits = [(other, inversion) for other in range(1, shifts - EXTRA_SHIFTS + 2) for inversion in (0, 1)
            if not mismatches(other, inversion)]
    if fits:
        other, inversion = fits[0]
        detail += f"; behaves as {other} stages, {'inverting' if inversion else 'not inverting'}"
    else:
        detail += "; no chain length explains it"
    return False, f"{label}: {detail}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate netlist of tamarack_sac")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the same run")
    parser.add_argument("--work", default="build/own-checks/scan_flush", help="folder for models, stimulus and logs")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist).resolve()
    work = Path(arguments.work).resolve()
    started = time.monotonic()
    try:
        if not netlist.is_file():
            raise CheckFailed(f"{netlist} not found")
        for tool in ("yosys", "iverilog", "vvp"):
            if not shutil.which(tool):
                raise CheckFailed(f"{tool} not found")
        chains = read_chains(arguments.chains)
        indices = sorted(chain["index"] for chain in chains)
        if indices != list(range(CHAIN_COUNT)) or any(chain["clock"] not in CLOCKS for chain in chains):
            raise CheckFailed(f"expected chains 0 to {CHAIN_COUNT - 1} on {' and '.join(CLOCKS)}, "
                              f"found {indices} on {sorted({chain['clock'] for chain in chains})}")
        for chain in chains:
            if chain["length"] != len(chain["flops"]) or chain["scan_in"] != f"scan_in[{chain['index']}]" \
                    or chain["scan_out"] != f"scan_out[{chain['index']}]":
                raise CheckFailed(f"chain {chain['index']}: header and flop list disagree")

        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        cells, gates, physical = write_cell_models(used_cells(netlist), work)
        print(f"models: {cells} kit masters, clock gates {' '.join(gates) or 'none'} from our own model, "
              f"physical-only {' '.join(physical) or 'none'}")

        stimulus = write_stimulus(chains, work / "stimulus.txt")
        compile_s = run(["iverilog", "-g2012", "-o", work / "flush.vvp", "-s", "scan_flush_tb", TESTBENCH,
                         work / "cell_models.v", work / "clock_gates.v", work / "physical_cells.v",
                         *MACRO_MODELS, netlist], work / "compile.log", TIMEOUT_S)
        simulate_s = run(["vvp", "-n", work / "flush.vvp", f"+stimulus={work / 'stimulus.txt'}",
                          f"+observed={work / 'observed.txt'}", f"+cycles={len(stimulus)}"], work / "simulate.log", TIMEOUT_S)
        print(f"iverilog {compile_s:.0f} s, vvp {simulate_s:.0f} s for {len(stimulus)} shift cycles")

        observed = (work / "observed.txt").read_text().split()
        if len(observed) != len(stimulus) + 2 or observed[-1] != "end" or \
                any(len(line) != CHAIN_COUNT for line in observed[:-1]):
            raise CheckFailed(f"{work / 'observed.txt'} holds {len(observed)} lines, expected {len(stimulus) + 2}")
    except (CheckFailed, OSError, ValueError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        print("SCAN FLUSH FAILED: the flush did not run")
        return 1

    failed = 0
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        passed, detail = judge(chain, stimulus, observed)
        print(f"{'PASS' if passed else 'FAIL'}  {detail}")
        failed += not passed
    flops = sum(chain["length"] for chain in chains)
    elapsed = time.monotonic() - started
    if failed:
        print(f"SCAN FLUSH FAILED: {failed} of {len(chains)} chains ({elapsed:.0f} s)")
        return 1
    print(f"SCAN FLUSH PASSED: {len(chains)} chains, {flops} flops ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
