"""Per-layer resistance and capacitance of the verdict feedthrough nets, fitted on sign-off's SPEF,
and the reference net of one repeater over the hop's width of M6 for scripts/hop_reference.tcl."""
import argparse
import re
import sys

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("lengths_log")
parser.add_argument("spef")
parser.add_argument("reference_spef")
parser.add_argument("--width", type=float, default=57.5, help="hop width in um, partition and channel")
parser.add_argument("--segments", type=int, default=20)
parser.add_argument("--guides", help="guide dump of the global-route database, for the rows of the pin column")
parser.add_argument("--cut", type=float, default=28.0, help="x in um at which the guides are counted")
parser.add_argument("--rows", default="204:226", help="y range in um of the pin column")
arguments = parser.parse_args()

LAYERS = ["M2", "M3", "M4", "M5", "M6"]

# ROUTED LENGTHS
lengths = {}
net = None
ended = False
for line in open(arguments.lengths_log):
    match = re.match(r"NET (\S+)$", line)
    if match:
        net = match.group(1)
        lengths[net] = {}
        continue
    match = re.match(r"\s+Layer (M\d)\s*:\s*([\d.]+)um", line)
    if match and net:
        if match.group(1) not in LAYERS:
            sys.exit(f"HOP-REPORT FAIL: {net} has wire on {match.group(1)}")
        lengths[net][match.group(1)] = float(match.group(2))
    if line.strip() == "END":
        ended = True
if not ended or not lengths:
    sys.exit("HOP-REPORT FAIL: the lengths session ended early or found no feedthrough net")
missing = [name for name, layers in lengths.items() if not layers]
if missing:
    sys.exit(f"HOP-REPORT FAIL: no routed length for {len(missing)} nets, first {missing[0]}")

# SPEF
names = {}
capacitance = {}
resistance = {}
net = None
section = None
with open(arguments.spef) as spef:
    for line in spef:
        if line.startswith("*D_NET"):
            _, index, total = line.split()
            name = names.get(index, index)
            net = name if name in lengths else None
            section = None
            if net:
                capacitance[net] = float(total) * 1000
                resistance[net] = 0.0
            continue
        match = re.match(r"(\*\d+) (\S+)$", line)
        if match and net is None:
            names[match.group(1)] = match.group(2).replace("\\", "")
            continue
        if net is None:
            continue
        if line.startswith("*RES"):
            section = "res"
        elif line.startswith("*"):
            section = "end" if line.startswith("*END") else None
            if section == "end":
                net = None
        elif section == "res":
            fields = line.split()
            resistance[net] += float(fields[3])
absent = sorted(set(lengths) - set(capacitance))
if absent:
    sys.exit(f"HOP-REPORT FAIL: {len(absent)} feedthrough nets are not in the SPEF, first {absent[0]}")

# FIT
# Each net's total is taken as a sum over its layers' lengths plus a constant for pins and vias.
nets = sorted(lengths)
matrix = np.array([[lengths[name].get(layer, 0.0) for layer in LAYERS] + [1.0] for name in nets])
cap_fit, *_ = np.linalg.lstsq(matrix, np.array([capacitance[name] for name in nets]), rcond=None)
res_fit, *_ = np.linalg.lstsq(matrix, np.array([resistance[name] for name in nets]), rcond=None)
print(f"nets fitted: {len(nets)}")
print("layer   fF/um   ohm/um")
for layer, cap, res in zip(LAYERS, cap_fit, res_fit):
    print(f"{layer:6s} {cap:6.3f} {res:8.1f}")
print(f"pins and vias: {cap_fit[-1]:.2f} fF, {res_fit[-1]:.0f} ohm")

# FEEDTHROUGH OUTPUTS
outputs = [name for name in nets if name.startswith("verdict_out_")]
totals = {name: sum(lengths[name].values()) for name in outputs}
vertical = {name: lengths[name].get("M3", 0.0) + lengths[name].get("M5", 0.0) for name in outputs}
print(f"verdict_out nets: {len(outputs)}, length mean {np.mean(list(totals.values())):.1f} um, "
      f"max {max(totals.values()):.1f} um, over {arguments.width + 12.5:.1f} um: "
      f"{sum(total > arguments.width + 12.5 for total in totals.values())}")
print(f"vertical wire (M3 and M5) on them: mean {np.mean(list(vertical.values())):.1f} um, "
      f"max {max(vertical.values()):.1f} um")
print("longest outputs: net, length um, M2 M3 M4 M5 M6 um, C fF, R ohm")
for name in sorted(outputs, key=lambda name: -totals[name])[:5]:
    layers = " ".join(f"{lengths[name].get(layer, 0.0):5.1f}" for layer in LAYERS)
    print(f"{name} {totals[name]:6.1f} {layers} {capacitance[name]:6.2f} {resistance[name]:6.0f}")

# GUIDES ACROSS THE PIN COLUMN
# A horizontal guide one gcell tall that spans the cut counts once in its row.
if arguments.guides:
    bottom, top = (float(value) for value in arguments.rows.split(":"))
    rows = {}
    groups = {}
    ended = False
    for line in open(arguments.guides):
        if line.strip() == "END":
            ended = True
        if not line.startswith("GUIDE"):
            continue
        _, group, layer, x0, y0, x1, y1 = line.split()
        x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
        if y0 < bottom or y1 > top + 1 or not x0 < arguments.cut < x1 or x1 - x0 < y1 - y0:
            continue
        feedthrough = "1" if group == "feedthrough" else "0"
        row = rows.setdefault(round(y0, 2), {})
        row[(layer, feedthrough)] = row.get((layer, feedthrough), 0) + 1
        groups[group] = groups.get(group, 0) + 1
    if not ended or not rows:
        sys.exit("HOP-REPORT FAIL: the guide dump ended early or has no guide across the pin column")
    horizontal = sorted({layer for row in rows.values() for layer, _ in row})
    print(f"horizontal guides across x = {arguments.cut} um, other / feedthrough, by gcell row:")
    print("row (um) " + " ".join(f"{layer:>9s}" for layer in horizontal))
    for y in sorted(rows):
        counts = " ".join(f"{rows[y].get((layer, '0'), 0):4d}/{rows[y].get((layer, '1'), 0):<4d}" for layer in horizontal)
        print(f"{y:8.2f} {counts}")
    print("the same guides by the driver's module: " +
          ", ".join(f"{group} {count}" for group, count in sorted(groups.items(), key=lambda item: -item[1])))

# REFERENCE NET
# One repeater drives the hop's width of M6 as a ladder of equal segments.
m6 = LAYERS.index("M6")
segment_res = res_fit[m6] * arguments.width / arguments.segments
segment_cap = cap_fit[m6] * arguments.width / arguments.segments / 1000
print(f"reference: {arguments.width} um of M6, {res_fit[m6] * arguments.width:.0f} ohm, "
      f"{cap_fit[m6] * arguments.width:.2f} fF")
lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "hop_reference"', '*DATE "none"', '*VENDOR "none"',
         '*PROGRAM "scripts/hop_report.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
         '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER []', '*T_UNIT 1 NS', '*C_UNIT 1 PF', '*R_UNIT 1 OHM',
         '*L_UNIT 1 HENRY', '', '*PORTS', 'verdict_in I', 'verdict_out O', '',
         f'*D_NET verdict_out {segment_cap * arguments.segments:.6f}', '*CONN', '*I repeater:Y O',
         '*P verdict_out O', '*CAP']
lines += [f'{index} verdict_out:{index} {segment_cap:.6f}' for index in range(1, arguments.segments + 1)]
lines.append('*RES')
node = 'repeater:Y'
for index in range(1, arguments.segments + 1):
    lines.append(f'{index} {node} verdict_out:{index} {segment_res:.4f}')
    node = f'verdict_out:{index}'
lines += [f'{arguments.segments + 1} {node} verdict_out 0.001', '*END']
with open(arguments.reference_spef, "w") as out:
    out.write("\n".join(lines) + "\n")
