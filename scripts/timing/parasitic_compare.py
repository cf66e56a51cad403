#!/usr/bin/env python3
# ============================================================================
# parasitic_compare.py  Estimated against extracted nets and paths
# ============================================================================

import csv
import gzip
import re
import statistics
import sys
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
WORST_PATHS = 200
LENGTH_BINS = [(0, 20), (20, 50), (50, 100), (100, 200), (200, 10000)]


def fail(message):
    sys.exit(f"parasitic_compare: {message}")


# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

DRIVER_LINE = re.compile(r"^\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)$")
LOAD_LINE = re.compile(r"^\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)$")
SLACK_LINE = re.compile(r"^\s+([-0-9.]+)\s+slack \((MET|VIOLATED)\)")


def read_pin_nets(path):
    pin_nets = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            fail(f"unreadable line in {path}: {line}")
        pin_nets[fields[0]] = fields[1]
    return pin_nets


def read_paths(path, pin_nets):
    """Returns {endpoint: {slack, nets: [{net, cap, driver_delay, wire_delay, load_slew}]}}."""
    paths = {}
    current = None
    driver = None
    in_data = False
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"slack": None, "nets": []}
            driver = None
            in_data = False
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            paths[line.split()[1]] = current
            continue
        if "clock network delay" in line:
            in_data = True
            continue
        if "data arrival time" in line:
            in_data = False
            continue
        match = SLACK_LINE.match(line)
        if match:
            current["slack"] = float(match.group(1))
            current = None
            continue
        if not in_data:
            continue
        match = DRIVER_LINE.match(line)
        if match:
            pin = match.group(7)
            # An input port drives the net of its own name.
            if pin not in pin_nets and "/" in pin:
                fail(f"no net for driving pin {pin} of {path}")
            driver = {"net": pin_nets.get(pin, pin), "cap": float(match.group(2)),
                      "driver_delay": float(match.group(4)), "driver_slew": float(match.group(3))}
            continue
        match = LOAD_LINE.match(line)
        if match and driver is not None:
            driver["wire_delay"] = float(match.group(2))
            driver["load_slew"] = float(match.group(1))
            current["nets"].append(driver)
            driver = None
    if not paths:
        fail(f"no path read from {path}")
    for name, entry in paths.items():
        if entry["slack"] is None:
            fail(f"no slack line for {name} in {path}")
    return paths


# ----------------------------------------------------------------------------
# SPEF totals
# ----------------------------------------------------------------------------

UNIT_SCALE = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path, wanted):
    """Total capacitance (fF) and summed resistance (ohm) of the wanted nets."""
    opener = gzip.open if path.suffix == ".gz" else open
    names = {}
    totals = {}
    cap_scale = res_scale = None
    net = None
    section = None
    divider_escape = re.compile(r"\\(.)")
    with opener(path, "rt") as channel:
        for line in channel:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * UNIT_SCALE[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * UNIT_SCALE[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                name = divider_escape.sub(r"\1", name)
                net = name if name in wanted else None
                if net is not None:
                    totals[net] = {"cap": float(fields[2]) * cap_scale, "res": 0.0}
                section = None
            elif net is None:
                if line.startswith("*") and line[1:2].isdigit() and not totals:
                    index, name = line.split()[:2]
                    names[index] = name
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    totals[net]["res"] += float(fields[3]) * res_scale
    if cap_scale is None or res_scale is None:
        fail(f"no units in {path}")
    return totals


# ----------------------------------------------------------------------------
# Wire length by layer
# ----------------------------------------------------------------------------

def read_lengths(path):
    """Wire length by layer (um) from report_wire_length -verbose -file."""
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"empty wire length file {path}")
    header = lines[0].split()
    if "net" not in header:
        fail(f"no net column in {path}: {header}")
    lengths = {}
    for line in lines[1:]:
        entry = dict(zip(header, line.split()))
        lengths[entry["net"]] = {layer: float(entry.get(f"{layer}_wl", 0)) for layer in LAYERS}
    return lengths


# ----------------------------------------------------------------------------
# Summaries
# ----------------------------------------------------------------------------

def quantiles(values):
    if not values:
        return "no data"
    values = sorted(values)
    pick = lambda fraction: values[min(len(values) - 1, int(fraction * len(values)))]
    return (f"n {len(values):4d}  min {values[0]:8.2f}  p10 {pick(0.1):8.2f}  median {pick(0.5):8.2f}"
            f"  p90 {pick(0.9):8.2f}  max {values[-1]:8.2f}  mean {statistics.fmean(values):8.2f}")


def main():
    if len(sys.argv) != 2:
        fail("usage: parasitic_compare.py OUT_DIR")
    out_dir = Path(sys.argv[1])
    for name in ("setup_paths_extracted.txt", "setup_paths_estimated.txt", "eco.spef",
                 "estimated_ss.spef", "wire_length_extracted.csv", "wire_length_estimated.csv",
                 "slew_pins_extracted.txt", "slew_pins_estimated.txt"):
        if not (out_dir / name).exists():
            fail(f"missing input {out_dir / name}")

    extracted = read_paths(out_dir / "setup_paths_extracted.txt", read_pin_nets(out_dir / "pin_nets_extracted.txt"))
    estimated = read_paths(out_dir / "setup_paths_estimated.txt", read_pin_nets(out_dir / "pin_nets_estimated.txt"))
    routed_lengths = read_lengths(out_dir / "wire_length_extracted.csv")
    guide_lengths = read_lengths(out_dir / "wire_length_estimated.csv")

    # The report holds the worst paths of each path group, and the worst
    # WORST_PATHS over all groups are compared.
    worst = sorted(extracted.items(), key=lambda item: item[1]["slack"])[:WORST_PATHS]
    nets = {}
    path_gaps = []
    for endpoint, path in worst:
        other = estimated.get(endpoint)
        if other is None:
            continue
        path_gaps.append((endpoint, other["slack"], path["slack"], path["slack"] - other["slack"]))
        other_nets = {entry["net"]: entry for entry in other["nets"]}
        for entry in path["nets"]:
            match = other_nets.get(entry["net"])
            if match is not None:
                nets[entry["net"]] = (match, entry)

    slew_rows = []
    slew_est = {}
    for line in (out_dir / "slew_pins_estimated.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 3:
            slew_est[fields[0]] = float(fields[1])
    for line in (out_dir / "slew_pins_extracted.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in slew_est:
            slew_rows.append((fields[0], fields[2], slew_est[fields[0]], float(fields[1])))

    wanted = set(nets) | {row[1] for row in slew_rows}
    spef_extracted = read_spef(out_dir / "eco.spef", wanted)
    spef_estimated = read_spef(out_dir / "estimated_ss.spef", wanted)

    table = out_dir / "net_correlation.csv"
    with table.open("w", newline="") as channel:
        writer = csv.writer(channel)
        writer.writerow(["net", "kind", "guide_um", "routed_um", "top_layer_guide", "top_layer_routed",
                         "res_est_ohm", "res_ext_ohm", "cap_est_ff", "cap_ext_ff",
                         "wire_delay_est_ps", "wire_delay_ext_ps", "driver_delay_est_ps", "driver_delay_ext_ps",
                         "load_slew_est_ps", "load_slew_ext_ps"]
                        + [f"guide_{layer}" for layer in LAYERS] + [f"routed_{layer}" for layer in LAYERS])
        rows = []
        for name in sorted(wanted):
            guide = guide_lengths.get(name, {})
            routed = routed_lengths.get(name, {})
            est = spef_estimated.get(name)
            ext = spef_extracted.get(name)
            if est is None or ext is None:
                continue
            path_pair = nets.get(name)
            top = lambda layers: max([layer for layer in LAYERS if layers.get(layer, 0) > 0], default="-")
            row = {
                "net": name, "kind": "path" if path_pair else "slew",
                "guide": sum(guide.values()), "routed": sum(routed.values()),
                "top_guide": top(guide), "top_routed": top(routed),
                "res_est": est["res"], "res_ext": ext["res"], "cap_est": est["cap"], "cap_ext": ext["cap"],
                "guide_layers": guide, "routed_layers": routed,
            }
            if path_pair:
                before, after = path_pair
                row.update(wd_est=before["wire_delay"], wd_ext=after["wire_delay"],
                           dd_est=before["driver_delay"], dd_ext=after["driver_delay"],
                           slew_est=before["load_slew"], slew_ext=after["load_slew"])
            rows.append(row)
            writer.writerow([name, row["kind"], f"{row['guide']:.2f}", f"{row['routed']:.2f}",
                             row["top_guide"], row["top_routed"], f"{est['res']:.1f}", f"{ext['res']:.1f}",
                             f"{est['cap']:.3f}", f"{ext['cap']:.3f}"]
                            + [f"{row[key]:.2f}" if key in row else "" for key in
                               ("wd_est", "wd_ext", "dd_est", "dd_ext", "slew_est", "slew_ext")]
                            + [f"{guide.get(layer, 0):.2f}" for layer in LAYERS]
                            + [f"{routed.get(layer, 0):.2f}" for layer in LAYERS])

    print(f"paths compared {len(path_gaps)} of {len(worst)}, nets {len(rows)}, slew pins {len(slew_rows)}")
    print("path slack gap, extracted minus estimated (ps):")
    print("  " + quantiles([gap for _, _, _, gap in path_gaps]))

    print("per net on the worst paths, by routed length:")
    print(f"  {'length um':>11} {'nets':>5} {'routed/guide':>13} {'R ext/est':>10} {'C ext/est':>10}"
          f" {'wire ps est':>12} {'wire ps ext':>12} {'wire gap':>9} {'stage gap':>10} {'gap p90':>8}")
    path_rows = [row for row in rows if "wd_est" in row]
    for low, high in LENGTH_BINS:
        members = [row for row in path_rows if low <= row["routed"] < high]
        if not members:
            continue
        ratio = lambda key_ext, key_est: statistics.median(
            [row[key_ext] / row[key_est] for row in members if row[key_est] > 0] or [float("nan")])
        wire_gap = [row["wd_ext"] - row["wd_est"] for row in members]
        stage_gap = [row["wd_ext"] + row["dd_ext"] - row["wd_est"] - row["dd_est"] for row in members]
        print(f"  {low:4d}-{high:<6d} {len(members):5d} {ratio('routed', 'guide'):13.2f} {ratio('res_ext', 'res_est'):10.2f}"
              f" {ratio('cap_ext', 'cap_est'):10.2f} {statistics.fmean(row['wd_est'] for row in members):12.2f}"
              f" {statistics.fmean(row['wd_ext'] for row in members):12.2f} {statistics.fmean(wire_gap):9.2f}"
              f" {statistics.fmean(stage_gap):10.2f} {sorted(stage_gap)[int(0.9 * (len(stage_gap) - 1))]:8.2f}")

    print("per net, all compared nets, by top routed layer:")
    print(f"  {'layer':>6} {'nets':>5} {'routed/guide':>13} {'R ext/est':>10} {'C ext/est':>10} {'C/um est':>9} {'C/um ext':>9} {'R/um est':>9} {'R/um ext':>9}")
    for layer in LAYERS:
        members = [row for row in rows if row["top_routed"] == layer and row["routed"] > 5 and row["guide"] > 5]
        if not members:
            continue
        median = lambda values: statistics.median(values) if values else float("nan")
        print(f"  {layer:>6} {len(members):5d} {median([r['routed'] / r['guide'] for r in members]):13.2f}"
              f" {median([r['res_ext'] / r['res_est'] for r in members if r['res_est'] > 0]):10.2f}"
              f" {median([r['cap_ext'] / r['cap_est'] for r in members if r['cap_est'] > 0]):10.2f}"
              f" {median([r['cap_est'] / r['guide'] for r in members]):9.3f} {median([r['cap_ext'] / r['routed'] for r in members]):9.3f}"
              f" {median([r['res_est'] / r['guide'] for r in members]):9.3f} {median([r['res_ext'] / r['routed'] for r in members]):9.3f}")

    print("slew pins, extracted minus estimated (ps):")
    print("  " + quantiles([ext - est for _, _, est, ext in slew_rows]))
    print("  extracted over 320 ps whose estimate is under 300 ps: "
          f"{sum(1 for _, _, est, ext in slew_rows if ext > 320 and est < 300)} of {len(slew_rows)}")
    print("  ratio extracted/estimated: " + quantiles([ext / est for _, _, est, ext in slew_rows if est > 0]))


if __name__ == "__main__":
    main()
