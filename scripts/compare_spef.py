#!/usr/bin/env python3
import re
import sys


def read_nets(path, wanted):
    totals = {}
    units = {"R": 1.0, "C": 1.0}
    names = {}
    with open(path) as spef:
        text = spef.read()
    for key, value, unit in re.findall(r"^\*([RC])_UNIT\s+([0-9.eE+-]+)\s+(\S+)", text, re.M):
        scale = {"OHM": 1.0, "KOHM": 1e3, "FF": 1.0, "PF": 1e3}[unit.upper()]
        units[key] = float(value) * scale
    for index, name in re.findall(r"^\*(\d+)\s+(\S+)", text[text.find("*NAME_MAP"):text.find("*PORTS") if "*PORTS" in text else None], re.M):
        names["*" + index] = name
    for block in re.split(r"^\*D_NET\s+", text, flags=re.M)[1:]:
        header = block.split("\n", 1)[0].split()
        net = names.get(header[0], header[0]).replace("\\", "")
        if net not in wanted:
            continue
        total_cap = float(header[1]) * units["C"]
        resistance = 0.0
        section = block.split("*RES", 1)
        if len(section) == 2:
            for line in section[1].split("*END")[0].strip().splitlines():
                fields = line.split()
                if len(fields) >= 4:
                    resistance += float(fields[3]) * units["R"]
        totals[net] = (resistance, total_cap)
    return totals


def main():
    if len(sys.argv) < 4 or "--nets" not in sys.argv:
        sys.exit("usage: compare_spef.py SPEF... --nets NET...")
    split = sys.argv.index("--nets")
    files = sys.argv[1:split]
    nets = set(sys.argv[split + 1:])
    results = [read_nets(path, nets) for path in files]
    print("net, " + ", ".join(f"R ohm ({name}), C fF ({name})" for name in files))
    missing = 0
    for net in sorted(nets):
        row = [net]
        for totals in results:
            if net not in totals:
                row += ["missing", "missing"]
                missing += 1
            else:
                row += [f"{totals[net][0]:.1f}", f"{totals[net][1]:.2f}"]
        print(", ".join(row))
    if missing:
        sys.exit(f"{missing} net entries missing")


main()
