#!/usr/bin/env python3
"""Scan chains of an srp netlist: traced from its own connections, then flushed in Icarus."""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_models import SimError, cell_models, compile_and_run, fail, sram_models  # noqa: E402

CHAINS = 8
RING_CHAIN = 7
MARGIN = 200

# Cells that a chain may pass through: (input, output, inverting)
REPEATERS = [
    (re.compile(r"sg13g2_(buf|dlygate\w*|dlygate4sd\d)_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
]
# Cells that a clock passes on its way from a port: (cell, clock input)
CLOCK_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$"), "A", "X"),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y"),
    (re.compile(r"sg13g2_slgcp_\d+$"), "CLK", "GCLK"),
    (re.compile(r"sg13g2_lgcp_\d+$"), "CLK", "GCLK"),
    (re.compile(r"sg13g2_mux2_\d+$"), "A0", "X"),
]

TOKEN = re.compile(r"(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=])|(\s+)|(.)")


class Netlist:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.ports_on = defaultdict(list)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def tokens_of(text, source):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = []
    for match in TOKEN.finditer(text):
        token, space, other = match.groups()
        if other is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise SimError(f"{source}:{line}: cannot read '{text[match.start():match.start() + 40].strip()}'")
        if token is not None:
            found.append(token[1:] if token.startswith("\\") else token)
    return found


def read_netlist(path, top):
    """A flat structural netlist as written by OpenROAD: one module, bit-level connections."""
    statements = []
    current = []
    for token in tokens_of(path.read_text(), path):
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            statements.append([token])
        else:
            current.append(token)

    netlist = Netlist()
    modules = 0

    def reference(items, start):
        """A net name with an optional bit select, or a constant; returns (name, next index)."""
        name = items[start]
        if re.match(r"\d+'", name):
            return "const:" + name, start + 1
        if items[start + 1:start + 2] == ["["]:
            if items[start + 3] != "]":
                raise SimError(f"{path}: part select on {name} is not read")
            return f"{name}[{items[start + 2]}]", start + 4
        return name, start + 1

    for items in statements:
        if not items:
            continue
        keyword = items[0]
        if keyword == "module":
            modules += 1
            if items[1] != top:
                raise SimError(f"{path}: module {items[1]} found; only a flat {top} is read")
        elif keyword == "endmodule":
            continue
        elif keyword in ("input", "output", "inout"):
            names = [item for item in items[1:] if item not in (",",)]
            width = None
            if names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                bits = [name] if width is None else [f"{name}[{index}]" for index in
                                                     range(min(width), max(width) + 1)]
                (netlist.inputs if keyword == "input" else netlist.outputs).update(bits)
        elif keyword == "wire":
            continue
        elif keyword == "assign":
            target, after = reference(items, 1)
            if items[after] != "=":
                raise SimError(f"{path}: assign to {target} is not read")
            source, end = reference(items, after + 1)
            if end != len(items):
                raise SimError(f"{path}: assign to {target} is more than one net")
            netlist.alias[target] = source
        else:
            cell, instance = items[0], items[1]
            if items[2] != "(" or items[-1] != ")":
                raise SimError(f"{path}: statement '{' '.join(items[:6])}' is not read")
            pins = {}
            index = 3
            while index < len(items) - 1:
                if items[index] == ",":
                    index += 1
                    continue
                if items[index] != "." or items[index + 2] != "(":
                    raise SimError(f"{path}: connection {index} of {instance} is not by name")
                pin = items[index + 1]
                if items[index + 3] == ")":
                    index += 4
                    continue
                if items[index + 3] == "{":
                    # a bus pin: its bits are listed from the highest
                    bits = []
                    after = index + 4
                    while items[after] != "}":
                        if items[after] == ",":
                            after += 1
                            continue
                        net, after = reference(items, after)
                        bits.append(net)
                    for position, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{position}]"] = net
                    after += 1
                else:
                    net, after = reference(items, index + 3)
                    pins[pin] = net
                if items[after] != ")":
                    raise SimError(f"{path}: pin {pin} of {instance} is not read")
                index = after + 1
            netlist.cells[instance] = cell
            netlist.pins[instance] = pins
    if modules != 1:
        raise SimError(f"{path}: {modules} modules, expected one")
    for instance, pins in netlist.pins.items():
        for pin, net in pins.items():
            netlist.loads[netlist.net(net)].append((instance, pin))
    for port in netlist.outputs:
        netlist.ports_on[netlist.net(port)].append(port)
    return netlist


def repeater(cell):
    for pattern, input_pin, output_pin, inverting in REPEATERS:
        if pattern.match(cell):
            return input_pin, output_pin, inverting
    return None


def is_scan_flop(netlist, instance):
    pins = netlist.pins[instance]
    return "SCD" in pins and "Q" in pins and not netlist.cells[instance].startswith("sg13g2_slgcp")


def next_in_chain(netlist, net, inverted, seen):
    """Scan data pins and scan_out bits that a net reaches through repeaters: [(kind, name, inverted)]."""
    net = netlist.net(net)
    if net in seen:
        return []
    seen.add(net)
    found = []
    for port in netlist.ports_on.get(net, []):
        if port.startswith("scan_out["):
            found.append(("port", port, inverted))
    for instance, pin in netlist.loads[net]:
        cell = netlist.cells[instance]
        if pin == "SCD" and is_scan_flop(netlist, instance):
            found.append(("flop", instance, inverted))
            continue
        passing = repeater(cell)
        if passing and pin == passing[0] and passing[1] in netlist.pins[instance]:
            found += next_in_chain(netlist, netlist.pins[instance][passing[1]], inverted ^ passing[2], seen)
    return found


def clock_port(netlist, instance, drivers):
    net = netlist.net(netlist.pins[instance].get("CLK", ""))
    for _ in range(64):
        if net in netlist.inputs:
            return net
        if net not in drivers:
            return None
        driver = drivers[net]
        cell = netlist.cells[driver]
        for pattern, clock_input, _ in CLOCK_CELLS:
            if pattern.match(cell):
                net = netlist.net(netlist.pins[driver].get(clock_input, ""))
                break
        else:
            return None
    return None


def trace_chains(netlist):
    drivers = {}
    for instance, cell in netlist.cells.items():
        outputs = ["Q", "Q_N", "X", "Y", "GCLK"]
        for pin in outputs:
            if pin in netlist.pins[instance]:
                drivers[netlist.net(netlist.pins[instance][pin])] = instance

    chains = []
    errors = []
    on_chain = set()
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if start not in netlist.inputs or end not in netlist.outputs:
            raise SimError(f"the netlist has no {start} or no {end}")
        flops = []
        inverted = False
        net = start
        while True:
            reached = next_in_chain(netlist, net, inverted, set())
            if len(reached) != 1:
                where = flops[-1] if flops else start
                names = ", ".join(name for _, name, _ in reached) or "nothing"
                errors.append(f"chain {chain}: after {where} ({len(flops)} flops) it reaches {names}")
                break
            kind, name, inverted = reached[0]
            if kind == "port":
                if name != end:
                    errors.append(f"chain {chain}: ends on {name}")
                break
            if name in on_chain:
                errors.append(f"chain {chain}: {name} is on a chain twice")
                break
            on_chain.add(name)
            flops.append(name)
            net = netlist.pins[name]["Q"]

        domains = defaultdict(int)
        for flop in flops:
            domains[clock_port(netlist, flop, drivers) or "unknown"] += 1
        chains.append({"chain": chain, "flops": flops, "inverted": inverted, "domains": dict(domains)})
        expected = "clk_ring" if chain == RING_CHAIN else "clk_core"
        others = {domain: count for domain, count in domains.items() if domain != expected}
        if others:
            errors.append(f"chain {chain}: {others} besides {expected}")

    scan_flops = [name for name in netlist.cells if is_scan_flop(netlist, name)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    return chains, errors, len(scan_flops)


def compare(chain, pattern, trace):
    """Bits after the chain's own length must repeat scan_in; also find the delay that does."""
    bit = chain["chain"]
    length = len(chain["flops"])
    flip = 1 if chain["inverted"] else 0
    sent = [(value >> bit) & 1 for value in pattern]
    seen = [row[2][7 - bit] for row in trace]

    compared = 0
    wrong = 0
    unknown = 0
    for cycle in range(length, len(seen)):
        compared += 1
        if seen[cycle] not in "01":
            unknown += 1
        elif int(seen[cycle]) != sent[cycle - length] ^ flip:
            wrong += 1

    measured = None
    for delay in range(0, len(seen) - MARGIN // 2):
        if all(seen[cycle] in "01" and int(seen[cycle]) == sent[cycle - delay] ^ flip
               for cycle in range(delay, len(seen))):
            measured = delay
            break
    return compared, wrong, unknown, measured


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="srp")
    parser.add_argument("--build", default="build/own-checks/scan")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    lines = ["Scan chains, traced in the netlist and flushed in shift mode (Icarus, clk_scan 40 ns)", ""]
    misses = []
    try:
        path = Path(args.netlist)
        if not path.is_file():
            raise SimError(f"missing netlist {path}")
        netlist = read_netlist(path, args.top)
        chains, errors, scan_flops = trace_chains(netlist)
        misses += errors
        if not any(chain["flops"] for chain in chains):
            raise SimError("no chain holds a flop")

        cycles = max(len(chain["flops"]) for chain in chains) + MARGIN
        generator = random.Random(args.seed)
        pattern = [generator.randrange(256) for _ in range(cycles)]
        pattern_file = build / "pattern.hex"
        pattern_file.write_text("".join(f"{value:02x}\n" for value in pattern))
        trace_file = build / "trace.txt"
        if trace_file.exists():
            trace_file.unlink()

        testbench = Path(__file__).resolve().parent / "scan_flush_tb.sv"
        sources = [testbench, *cell_models(build), *sram_models(), path]
        output = compile_and_run(build, "scan_flush", sources,
                                 [f"+cycles={cycles}", f"+pattern={pattern_file}", f"+trace={trace_file}"],
                                 build / "scan_flush.log", args.timeout)
        if f"SCAN done {cycles}" not in output:
            raise SimError(f"the testbench did not finish: {output.strip()[-200:]}")

        trace = []
        for line in trace_file.read_text().splitlines():
            match = re.match(r"^(\d+) ([01xz]{8}) ([01xz]{8})$", line)
            if not match:
                raise SimError(f"unparsed trace line: {line}")
            trace.append((int(match.group(1)), match.group(2), match.group(3)))
        if len(trace) != cycles + 1:
            raise SimError(f"trace has {len(trace)} lines for {cycles} cycles")
        for cycle, applied, _ in trace[1:]:
            if applied != f"{pattern[cycle - 1]:08b}":
                raise SimError(f"cycle {cycle}: scan_in was {applied}, the pattern says {pattern[cycle - 1]:08b}")
    except SimError as error:
        fail(str(error))

    lines.append(f"{scan_flops} scan flops in the netlist, {cycles} shift cycles")
    lines.append("")
    lines.append(f"{'chain':>5} {'netlist':>8} {'measured':>8} {'compared':>8} {'wrong':>6} {'unknown':>7} "
                 f"{'inverted':>8}  domains")
    for chain in chains:
        compared, wrong, unknown, measured = compare(chain, pattern, trace)
        length = len(chain["flops"])
        domains = ", ".join(f"{domain} {count}" for domain, count in sorted(chain["domains"].items()))
        lines.append(f"{chain['chain']:>5} {length:>8} {measured if measured is not None else '-':>8} "
                     f"{compared:>8} {wrong:>6} {unknown:>7} {'yes' if chain['inverted'] else 'no':>8}  {domains}")
        if measured != length:
            misses.append(f"chain {chain['chain']}: {length} flops in the netlist, shifted delay "
                          f"{measured if measured is not None else 'not found'}")
        if wrong or unknown:
            misses.append(f"chain {chain['chain']}: {wrong} wrong and {unknown} unknown of {compared} bits")

    lines.append("")
    lines += [f"MISS {miss}" for miss in misses]
    lines.append("scan-flush: FAIL" if misses else "scan-flush: PASS")
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
