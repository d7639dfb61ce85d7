"""Per-layer wire resistance and capacitance fitted to an extracted layout.

Reads the routed DEF and its SPEF, sums each net's routed length on every layer and its
via count on every cut layer, and fits, by least squares over all signal nets, the
capacitance per um of each layer to the nets' total capacitance and the resistance per
um of each layer (with one value per via) to their total resistance, for comparison
with the layer values that the flow's estimates use.

usage: python3 scripts/layer_rc_fit.py final.def parasitics.spef
"""
import re
import sys
from collections import defaultdict

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def read_def(path):
    units = 1000.0
    nets = {}
    in_nets = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = [defaultdict(float), defaultdict(int)]
                continue
            match = re.search(r"(?:ROUTED|NEW) (M\d)\s+(.*)", text)
            if not match or name is None:
                continue
            layer, rest = match.groups()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            previous = None
            for x_text, y_text in points:
                x = previous[0] if x_text == "*" else float(x_text)
                y = previous[1] if y_text == "*" else float(y_text)
                if previous is not None:
                    nets[name][0][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
            via = re.search(r"\)\s+(\w+)\s*$", rest)
            if via and not via.group(1).startswith("RECT"):
                below = int(layer[1:])
                via_name = via.group(1).upper()
                digits = re.findall(r"\d", via_name)
                if len(digits) >= 2:
                    below = min(int(digits[0]), int(digits[1]))
                if 1 <= below <= 6:
                    nets[name][1][f"V{below}"] += 1
    return nets


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    names = {}
    totals = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                current = names.get(fields[1], fields[1])
                totals[current] = [float(fields[2]) * 1000.0, 0.0]
                section = "net"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                current = None
                continue
            if section == "res" and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    totals[current][1] += float(fields[3])
    return totals


def main():
    routed = read_def(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    by_name = {unescape(name): value for name, value in routed.items()}
    rows_c, target_c, rows_r, target_r = [], [], [], []
    for name, (cap, res) in extracted.items():
        entry = by_name.get(unescape(name))
        if entry is None:
            continue
        lengths, vias = entry
        if sum(lengths.values()) < 1.0:
            continue
        rows_c.append([lengths[layer] for layer in LAYERS])
        target_c.append(cap)
        rows_r.append([lengths[layer] for layer in LAYERS] + [vias[cut] for cut in CUTS])
        target_r.append(res)
    rows_c = np.array(rows_c)
    rows_r = np.array(rows_r)
    cap_fit, *_ = np.linalg.lstsq(rows_c, np.array(target_c), rcond=None)
    res_fit, *_ = np.linalg.lstsq(rows_r, np.array(target_r), rcond=None)
    print(f"layer_rc_fit: {len(target_c)} nets")
    print("layer length_um fF_per_um ohm_per_um")
    for index, layer in enumerate(LAYERS):
        print(f"{layer} {rows_c[:, index].sum():.0f} {cap_fit[index]:.4f} {res_fit[index]:.2f}")
    for index, cut in enumerate(CUTS):
        print(f"{cut} {rows_r[:, len(LAYERS) + index].sum():.0f} ohm_per_via {res_fit[len(LAYERS) + index]:.2f}")


if __name__ == "__main__":
    main()
