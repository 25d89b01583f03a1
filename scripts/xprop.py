#!/usr/bin/env python3
"""Four-state reset check of srp netlists in Icarus."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_models import SimError, cell_models, compile_and_run, fail, sram_models  # noqa: E402

CONTROL_OUTPUTS = {
    "func": ["clu_ready", "out_valid", "ring_out_valid"],
    "shift": [f"scan_out[{chain}]" for chain in range(8)],
}
LINE = re.compile(r"^XPROP (\w+) (\S+) samples (\d+) unknown (\d+)(?: first ([\d.]+) ns)?$")


def judge(netlist_name, mode, output):
    """Rows of (netlist, mode, output, samples, unknown, first) and a list of misses."""
    rows = []
    misses = []
    seen = set()
    done = False
    for line in output.splitlines():
        if not line.startswith("XPROP"):
            continue
        if line == f"XPROP {mode} done":
            done = True
            continue
        match = LINE.match(line)
        if not match or match.group(1) != mode:
            raise SimError(f"unparsed line from the testbench: {line}")
        _, name, samples, unknown, first = match.groups()
        samples = int(samples)
        unknown = int(unknown)
        seen.add(name)
        rows.append((netlist_name, mode, name, samples, unknown, first or "-"))
        if samples == 0:
            misses.append(f"{netlist_name} {mode}: {name} was never sampled")
        elif unknown:
            misses.append(f"{netlist_name} {mode}: {name} unknown in {unknown} of {samples} samples from {first} ns")
    if not done:
        raise SimError(f"{netlist_name} {mode}: the testbench did not finish")
    for name in CONTROL_OUTPUTS[mode]:
        if name not in seen:
            raise SimError(f"{netlist_name} {mode}: no result for {name}")
    return rows, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, metavar="NAME=FILE")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--build", default="build/own-checks/xprop")
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    build = Path(args.build)
    testbench = Path(__file__).resolve().parent / "xprop_tb.sv"
    rows = []
    misses = []
    try:
        cells = cell_models(build)
        srams = sram_models()
        for item in args.netlist:
            name, _, path = item.partition("=")
            path = Path(path)
            if not path.is_file():
                raise SimError(f"missing netlist {path}")
            sources = [testbench, *cells, *srams, path]
            for mode in args.modes.split(","):
                log = build / f"{name}_{mode}.log"
                output = compile_and_run(build, f"{name}_{mode}", sources, [f"+mode={mode}"], log, args.timeout)
                found, missed = judge(name, mode, output)
                rows += found
                misses += missed
    except SimError as error:
        fail(str(error))

    lines = ["Control outputs after both resets, four-state (Icarus)", ""]
    lines.append(f"{'netlist':<10} {'mode':<6} {'output':<16} {'samples':>8} {'unknown':>8}  first unknown (ns)")
    for netlist_name, mode, name, samples, unknown, first in rows:
        lines.append(f"{netlist_name:<10} {mode:<6} {name:<16} {samples:>8} {unknown:>8}  {first}")
    lines.append("")
    lines += [f"MISS {miss}" for miss in misses]
    lines.append("xprop: FAIL" if misses else "xprop: PASS")
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
