#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF([HL])x")
OTHER_FLOP = re.compile(r"^DFF")
LATCH = re.compile(r"^D([HL])Lx")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise SyntaxError("unparsed text near '%s'" % text[position:match.start()].strip()[:40])
        found.append(match.group())
        position = match.end()
    if text[position:].strip():
        raise SyntaxError("unparsed text at the end of %s" % path)
    return found


def parse_netlist(path, top):
    """Flat structural Verilog as written by openroad."""
    stream = tokens(path)
    position = 0
    buses = {}
    netlist = None

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise SyntaxError("unexpected end of %s" % path)
        token = stream[position]
        if expected is not None and token != expected:
            raise SyntaxError("expected '%s', found '%s' (token %d)" % (expected, token, position))
        position += 1
        return token

    def peek():
        return stream[position] if position < len(stream) else None

    def identifier():
        token = take()
        if not re.match(r"\\|[A-Za-z_]", token):
            raise SyntaxError("expected a name, found '%s'" % token)
        return token.lstrip("\\")

    def bus_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def reference():
        token = peek()
        if token == "{":
            take("{")
            bits = []
            while True:
                bits += reference()
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            take()
            return ["constant:" + token]
        name = identifier()
        if peek() == "[":
            take("[")
            index = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = 1 if index < low else -1
                return ["%s[%d]" % (name, bit) for bit in range(index, low + step, step)]
            take("]")
            return ["%s[%d]" % (name, index)]
        if name in buses:
            high, low = buses[name]
            step = 1 if high < low else -1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    while position < len(stream):
        take("module")
        name = identifier()
        take("(")
        while take() != ")":
            pass
        take(";")
        current = Netlist()
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = bus_range() if peek() == "[" else None
                while True:
                    signal = identifier()
                    if width:
                        buses[signal] = width
                    if keyword != "wire":
                        bits = [signal]
                        if width:
                            high, low = width
                            bits = ["%s[%d]" % (signal, bit) for bit in range(min(high, low), max(high, low) + 1)]
                        for bit in bits:
                            current.ports[bit] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = reference()
                take("=")
                right = reference()
                take(";")
                if len(left) != len(right):
                    raise SyntaxError("assign of unequal widths")
                for target, source in zip(left, right):
                    current.aliases[target] = source
            else:
                cell = keyword
                instance = identifier()
                if peek() == "#":
                    raise SyntaxError("parameters on instance %s" % instance)
                take("(")
                connections = []
                while peek() != ")":
                    take(".")
                    pin = identifier()
                    take("(")
                    bits = reference() if peek() != ")" else []
                    take(")")
                    connections.append((pin, bits))
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                current.cells[instance] = cell
                current.pins[instance] = connections
        take("endmodule")
        if name == top:
            netlist = current
    if netlist is None:
        raise SyntaxError("no module %s in %s" % (top, path))
    return netlist


def pin_directions(paths):
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", " ", text)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for kind, pin in re.findall(r"\b(input|output|inout)\b\s+(?:(?:wire|logic|reg)\s+)?(?:\[[^\]]*\]\s*)?(\w+)", module.group(2)):
                pins[pin] = kind
            directions[module.group(1)] = pins
    return directions


class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.cells = netlist.cells
        self.inputs = defaultdict(dict)
        self.outputs = defaultdict(dict)
        self.sinks = defaultdict(list)
        self.driver = {}
        self.out_ports = defaultdict(list)
        for port, kind in netlist.ports.items():
            net = netlist.net(port)
            if kind == "input":
                self.driver[net] = ("port", port)
            else:
                self.out_ports[net].append(port)
        for instance, connections in netlist.pins.items():
            cell = netlist.cells[instance]
            if cell not in directions:
                raise KeyError("no simulation model for cell %s (instance %s)" % (cell, instance))
            for pin, bits in connections:
                if pin not in directions[cell]:
                    raise KeyError("cell %s has no pin %s in its model" % (cell, pin))
                for bit in bits:
                    net = netlist.net(bit)
                    if directions[cell][pin] == "output":
                        self.driver[net] = ("cell", instance)
                        self.outputs[instance][pin] = net
                    else:
                        self.sinks[net].append((instance, pin))
                        self.inputs[instance][pin] = net

    def clock_root(self, instance):
        """Clock port of a register and whether the clock arrives inverted."""
        net = self.inputs[instance].get("CLK")
        inverted = False
        for _ in range(256):
            if net is None or net not in self.driver:
                return None, inverted, "clock pin of %s is undriven" % instance
            kind, source = self.driver[net]
            if kind == "port":
                return source, inverted, None
            cell = self.cells[source]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.inputs[source].get("A")
            elif CLOCK_GATE.match(cell):
                net = self.inputs[source].get("CLK")
            else:
                return None, inverted, "clock of %s passes through %s (%s)" % (instance, source, cell)
        return None, inverted, "clock of %s loops" % instance

    def next_stops(self, net, path, visited):
        """Scan inputs and scan outputs reached from a net through buffers, inverters and latches."""
        stops = []
        for port in self.out_ports.get(net, []):
            if port.startswith("scan_out["):
                stops.append(("port", port, path))
        for instance, pin in self.sinks.get(net, []):
            cell = self.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", instance, path))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" or LATCH.match(cell) and pin == "D":
                if instance in visited:
                    continue
                visited.add(instance)
                output = self.outputs[instance].get("Q" if LATCH.match(cell) else "Y")
                if output is not None:
                    stops += self.next_stops(output, path + [instance], visited)
        return stops


def arrival(time, edge, transparent):
    """Next time, in quarter cycles with rising edges at multiples of 4, that a stage passes data."""
    if transparent is not None:
        if (time % 4 < 2) == (transparent == "high"):
            return time
        edge = "rise" if transparent == "high" else "fall"
    phase = 0 if edge == "rise" else 2
    return time + 1 + (phase - time - 1) % 4


def trace(design, chains, ring_chain):
    results = []
    owner = {}
    for index in range(chains):
        result = dict(chain=index, errors=[], flops=0, inversions=0, buffers=0, inverters=0, latches=0,
                      domain=None, delay=None, end=None, members=[])
        results.append(result)
        start = "scan_in[%d]" % index
        if start not in design.netlist.ports:
            result["errors"].append("no port %s" % start)
            continue
        net = design.netlist.net(start)
        last = start
        visited = set()
        while True:
            stops = design.next_stops(net, [], set())
            if not stops:
                result["errors"].append("broken after %s: reaches no scan flop or scan_out" % last)
                break
            if len(stops) > 1:
                result["errors"].append("forks after %s into %s" % (last, ", ".join(stop[1] for stop in stops[:4])))
                break
            kind, target, path = stops[0]
            result["members"] += path
            if kind == "port":
                result["end"] = target
                break
            if target in visited:
                result["errors"].append("loops back to %s" % target)
                break
            if target in owner:
                result["errors"].append("shares %s with chain %d" % (target, owner[target]))
                break
            visited.add(target)
            owner[target] = index
            result["members"].append(target)
            last = target
            net = design.outputs[target].get("QN") or design.outputs[target].get("Q")
            if net is None:
                result["errors"].append("%s has no output" % target)
                break
        expected_end = "scan_out[%d]" % index
        if result["end"] is not None and result["end"] != expected_end:
            result["errors"].append("ends at %s instead of %s" % (result["end"], expected_end))

        # stages, polarity and clocks
        time = -1
        inverted = False
        domains = set()
        for member in result["members"]:
            cell = design.cells[member]
            flop = SCAN_FLOP.match(cell)
            latch = LATCH.match(cell)
            if flop or latch:
                root, clock_inverted, problem = design.clock_root(member)
                if problem:
                    result["errors"].append(problem)
                    continue
                domains.add(root)
            if flop:
                edge = "rise" if (flop.group(1) == "H") != clock_inverted else "fall"
                time = arrival(time, edge, None)
                result["flops"] += 1
                if "QN" in design.outputs[member]:
                    inverted = not inverted
                    result["inversions"] += 1
            elif latch:
                transparent = "high" if (latch.group(1) == "H") != clock_inverted else "low"
                time = arrival(time, None, transparent)
                result["latches"] += 1
            elif INVERTER.match(cell):
                inverted = not inverted
                result["inversions"] += 1
                result["inverters"] += 1
            else:
                result["buffers"] += 1
        result["domain"] = "+".join(sorted(domains)) if domains else "none"
        if len(domains) > 1:
            result["errors"].append("mixes clock domains %s" % ", ".join(sorted(domains)))
        expected_domain = "ring_clk" if index == ring_chain else "clk"
        if len(domains) == 1 and domains != {expected_domain}:
            result["errors"].append("is on %s instead of %s" % (result["domain"], expected_domain))
        if result["flops"] == 0 and not result["errors"]:
            result["errors"].append("holds no scan flop")
        # the last stage's value is sampled a quarter cycle ahead of each rising edge
        result["delay"] = (time + 1 + 3) // 4
        result["polarity"] = int(inverted)

    unchained = sorted(instance for instance, cell in design.cells.items()
                       if (SCAN_FLOP.match(cell) or OTHER_FLOP.match(cell)) and instance not in owner)
    return results, unchained


def command_trace(arguments):
    netlist = parse_netlist(arguments.netlist, arguments.top)
    design = Design(netlist, pin_directions(arguments.models))
    results, unchained = trace(design, arguments.chains, arguments.ring_chain)
    width = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    extra = ["design has %d scan inputs, %d expected" % (width, arguments.chains)] if width != arguments.chains else []

    with open(arguments.table, "w") as table:
        for result in results:
            run = int(not result["errors"])
            table.write("%d %d %d %d\n" % (result["chain"], run, result["delay"] if run else 0, result["polarity"]))
    for result in results:
        del result["members"]
    Path(arguments.summary).write_text(json.dumps(dict(chains=results, unchained=unchained, errors=extra), indent=1))

    for result in results:
        print("chain %d: %s, %d flops, %d shift cycles, %d inversions, %d buffers, %d latches, ends at %s%s" % (
            result["chain"], result["domain"], result["flops"], result["delay"], result["inversions"],
            result["buffers"], result["latches"], result["end"],
            "".join("; " + error for error in result["errors"])))
    if unchained:
        print("%d flops on no chain: %s" % (len(unchained), ", ".join(unchained[:20])))
    for error in extra:
        print(error)


def command_report(arguments):
    summary = json.loads(Path(arguments.summary).read_text())
    simulated = {}
    if Path(arguments.log).exists():
        for line in Path(arguments.log).read_text().splitlines():
            match = re.match(r"chain (\d+) checked (\d+) mismatches (\d+)(.*)", line)
            if match:
                simulated[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4).strip())
        finished = "shift done" in Path(arguments.log).read_text()
    else:
        finished = False

    passed = 0
    failed = 0
    print("%-6s %-13s %6s  %s" % ("chain", "domain", "length", "result"))
    for result in summary["chains"]:
        index = result["chain"]
        problems = list(result["errors"])
        if not problems:
            if not finished or index not in simulated:
                problems.append("no simulation result")
            else:
                checked, mismatches, detail = simulated[index]
                if mismatches:
                    problems.append("%d of %d bits wrong, %s" % (mismatches, checked, detail))
                elif checked == 0:
                    problems.append("no bit checked")
        if problems:
            failed += 1
            verdict = "FAIL " + "; ".join(problems)
        else:
            passed += 1
            verdict = "pass"
            if result["delay"] != result["flops"]:
                verdict += " (%d shift cycles)" % result["delay"]
        print("%-6d %-13s %6d  %s" % (index, result["domain"], result["flops"], verdict))
    if summary["unchained"]:
        failed += 1
        names = summary["unchained"]
        print("%-6s %-13s %6d  FAIL on no chain: %s%s" % ("-", "-", len(names), ", ".join(names[:8]),
                                                        ", ..." if len(names) > 8 else ""))
    for error in summary["errors"]:
        failed += 1
        print("%-6s %-13s %6s  FAIL %s" % ("-", "-", "-", error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace")
    tracer.add_argument("--netlist", required=True)
    tracer.add_argument("--models", nargs="+", required=True)
    tracer.add_argument("--top", default="lonavala_tsi")
    tracer.add_argument("--chains", type=int, default=24)
    tracer.add_argument("--ring-chain", type=int, default=23)
    tracer.add_argument("--table", required=True)
    tracer.add_argument("--summary", required=True)
    reporter = commands.add_parser("report")
    reporter.add_argument("--summary", required=True)
    reporter.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        command_trace(arguments)
        return 0
    return command_report(arguments)


if __name__ == "__main__":
    sys.exit(main())
