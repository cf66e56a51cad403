# ============================================================================
# floorplan.py  Outline, blocks, keep-out and pin map from DEF
# ============================================================================

import argparse
import collections
import re
import sys

EDGE_TOLERANCE = 0.5


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        pattern = r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)"
        for name, width, height in re.findall(pattern, text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def stem(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

def read_def(path, masters):
    units, die, blocks, pins, blockages = 1000, None, [], [], []
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) / units for value in re.findall(r"-?\d+", line)]
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in masters:
                x, y = (int(value) / units for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)[0])
                blocks.append((words[1], words[2], x, y, words[-2]))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
                           "shapes": []}
                    pins.append(pin)
                elif words[:2] == ["+", "LAYER"]:
                    box = [int(value) / units for value in re.findall(r"-?\d+", line)]
                    pin["shapes"].append((words[2], box))
                elif words[1] in ("FIXED", "PLACED"):
                    pin["at"] = [int(value) / units for value in re.findall(r"-?\d+", line)[:2]]
            elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"]:
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                blockages.append((words[2], [int(value) / units for corner in corners for value in corner]))
    if die is None:
        sys.exit(f"floorplan: no DIEAREA in {path}")
    return die, blocks, pins, blockages


def edge_of(x, y, die):
    x0, y0, x1, y1 = die
    for name, distance in (("west", x - x0), ("east", x1 - x), ("south", y - y0), ("north", y1 - y)):
        if abs(distance) <= EDGE_TOLERANCE:
            return name
    return "inside"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, blocks, pins, blockages = read_def(args.def_file, set(sizes))
    print(f"die  {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    print("\nblocks  instance master x_um y_um width_um height_um orient")
    for name, master, x, y, orient in sorted(blocks, key=lambda block: (block[1], block[2], block[3])):
        width, height = sizes[master]
        print(f"block  {name} {master} {x:.3f} {y:.3f} {width:.3f} {height:.3f} {orient}")

    print("\nkeep-out  layers x0 y0 x1 y1 (um)")
    by_box = collections.defaultdict(list)
    for layer, box in blockages:
        by_box[tuple(box)].append(layer)
    for box, layers in by_box.items():
        print(f"keep-out  {','.join(layers)} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}")

    groups = collections.defaultdict(lambda: {"count": 0, "low": 1e9, "high": -1e9, "stems": set()})
    lanes = collections.defaultdict(lambda: {"count": 0, "low": 1e9, "high": -1e9, "clocks": {}, "at": []})
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in pin["shapes"]})
            supplies.append((pin["name"], layers, len(pin["shapes"])))
            continue
        if "at" not in pin or len(pin["shapes"]) != 1:
            print(f"pin  {pin['name']}: not one placed shape")
            continue
        x, y = pin["at"]
        layer = pin["shapes"][0][0]
        edge = edge_of(x, y, die)
        group = groups[(edge, layer)]
        along = y if edge in ("west", "east") else x
        group["count"] += 1
        group["low"] = min(group["low"], along)
        group["high"] = max(group["high"], along)
        group["stems"].add(re.sub(r"_\d+$", "_n", stem(pin["name"])))

        match = re.fullmatch(r"(rx_data|tx_data|rxclk|txclk)_(\d)(\[\d+\])?", pin["name"])
        if match:
            lane = lanes[int(match.group(2))]
            lane["count"] += 1
            lane["low"] = min(lane["low"], along)
            lane["high"] = max(lane["high"], along)
            lane["at"].append(along)
            if match.group(1).endswith("clk"):
                lane["clocks"][match.group(1)] = along

    print("\npins  edge layer count from_um to_um signals")
    for (edge, layer), group in sorted(groups.items()):
        print(f"pins  {edge} {layer} {group['count']} {group['low']:.3f} {group['high']:.3f} "
              f"{' '.join(sorted(group['stems']))}")
    print(f"pins  total {sum(group['count'] for group in groups.values())} signal pins")

    if lanes:
        print("\nlane  index pins from_um to_um least_pitch_um clock pins (um)")
    for index, lane in sorted(lanes.items()):
        at = sorted(lane["at"])
        pitch = min(high - low for low, high in zip(at, at[1:]))
        clocks = " ".join(f"{name} {x:.3f}" for name, x in sorted(lane["clocks"].items()))
        print(f"lane  {index} {lane['count']} {lane['low']:.3f} {lane['high']:.3f} {pitch:.3f} {clocks}")

    print()
    for name, layers, shapes in supplies:
        print(f"supply  {name} {' '.join(layers)} {shapes} shapes")


if __name__ == "__main__":
    main()
