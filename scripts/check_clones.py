#!/usr/bin/env python3
import math
import re
import sys
from pathlib import Path

UNITS = ("tsi_lane", "tsi_bary")
OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}


def kept_registers(source):
    """Bits of each register assigned in an always_ff block that carries (* keep *)."""
    text = Path(source).read_text()
    names = set()
    for block in re.finditer(r"\(\*\s*keep\s*\*\)\s*always_ff(.*?)\bend\s*\n\s*\n", text, re.S):
        names.update(re.findall(r"(\w+)\s*(?:\[[^\]]*\])*\s*<=", block.group(1)))
    widths = {}
    for name in names:
        declaration = re.search(r"logic\s*((?:\[[^\]]*\]\s*)*)\b" + name + r"\b\s*((?:\[[^\]]*\]\s*)*);", text)
        dimensions = re.findall(r"\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", "".join(declaration.groups())) if declaration else []
        widths[name] = math.prod(abs(int(high) - int(low)) + 1 if low else int(high) for high, low in dimensions)
    return widths


def drivers(body):
    """The cell that drives each net, with its type and input nets."""
    found = {}
    for cell in re.finditer(r"^\s+(\w+)\s+(\S+)\s*\((.*?)\);", body, re.S | re.M):
        kind, name, pins = cell.groups()
        connections = re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", pins)
        inputs = [net.lstrip("\\") for pin, net in connections if pin not in OUTPUTS]
        for pin, net in connections:
            if pin in OUTPUTS:
                found[net.lstrip("\\")] = (kind, name, inputs)
    return found


def source_flop(net, found):
    """The flop behind a net, through buffers and inverters."""
    for _ in range(16):
        if net not in found:
            return None
        kind, name, inputs = found[net]
        if kind.startswith(("DFF", "SDF")):
            return name
        if not kind.startswith(("BUF", "INV", "HB")) or not inputs:
            return None
        net = inputs[0]
    return None


def main():
    netlist = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/1_synth.v").read_text()
    failures = 0
    seen = set()
    for match in re.finditer(r"^module\s+\\?(\S+)\s*\(.*?^endmodule", netlist, re.S | re.M):
        module, body = match.group(1), match.group(0)
        unit = next((unit for unit in UNITS if module == unit or module.startswith(unit + "$")), None)
        if unit is None:
            continue
        seen.add(unit)
        found = drivers(body)
        instances = {instance.lstrip("\\") for kind, instance, _ in found.values() if kind.startswith(("DFF", "SDF"))}
        for name, width in sorted(kept_registers(f"rtl/{unit}.sv").items()):
            nets = [net for net in found if re.fullmatch(re.escape(name) + r"(\[\d+\])*", net)]
            flops = {source_flop(net, found) for net in nets} - {None}
            flops |= {flop for flop in instances if re.match(re.escape(name) + r"(\[\d+\])*\$", flop)}
            print(f"{module} {name}: {len(flops)} flops for {width} bits")
            if len(flops) < width:
                print(f"FAIL {module} {name} has {len(flops)} flops for its {width} bits")
                failures += 1
    missing = set(UNITS) - seen
    if missing:
        print(f"check_clones: {', '.join(sorted(missing))} not in the netlist")
        return 1
    if failures:
        print(f"check_clones: {failures} registers lost copies")
        return 1
    print("check_clones: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
