# ============================================================================
# manifest.py  Hand-off manifest from the file list and opens
# ============================================================================

import argparse
import csv
import pathlib
import re
import sys

COLUMNS = ["file", "level", "view", "corner_or_mode", "source", "run", "commit",
           "stamps", "opened_by", "result", "detail"]

# Physical-only cells have no timing view, so a netlist that lists them
# links them as black boxes. Every other warning is reported.
ACCEPTED = [re.compile(r"Warning 198: .* module (FILLER|TAPCELL|DECAP)\w* not found")]


# ----------------------------------------------------------------------------
# Opens
# ----------------------------------------------------------------------------

# Each open log starts with the line "opens: <tool> <file> ...", and the
# session's exit status is in the file beside it. A session that opens
# several files one by one names each in its result lines.
def read_open(log):
    lines = log.read_text(errors="replace").splitlines()
    if not lines or not lines[0].startswith("opens: "):
        return None, {}, f"{log}: no opens line"
    tool, *files = lines[0].split()[1:]

    status_file = log.with_suffix(".status")
    status = status_file.read_text().strip() if status_file.is_file() else "none"
    errors = [line for line in lines if re.match(r"(Error|ERROR|\[ERROR)", line)]
    warnings = [line for line in lines if re.match(r"(Warning|\[WARNING)", line)
                and not any(pattern.search(line) for pattern in ACCEPTED)]

    judged = {}
    for name in files:
        results = [line for line in lines if line.startswith(("OPENED  ", "FAILED  "))]
        own = [line for line in results if f" {name}:" in line]
        results = own or results
        failed = [line for line in results if line.startswith("FAILED")]
        if status != "0" or not results or failed or errors:
            reason = (errors + failed + [f"exit status {status}, {len(results)} result lines"])[0]
            judged[name] = ("failed", f"{log.name}: {reason}")
            continue
        detail = "; ".join(line[len("OPENED  "):] for line in results)
        if warnings:
            judged[name] = ("warnings", f"{log.name}: {len(warnings)} warnings, first {warnings[0]}; {detail}")
        else:
            judged[name] = ("clean", f"{log.name}: {detail}")
    return tool, judged, ""


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", required=True, type=pathlib.Path)
    parser.add_argument("--stamps", required=True, type=pathlib.Path)
    parser.add_argument("--opens", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    stamps = {}
    for line in args.stamps.read_text().splitlines():
        level, state = line.split("\t")
        stamps[level] = state

    opened = {}
    for log in sorted(args.opens.glob("*.log")):
        tool, judged, problem = read_open(log)
        if problem:
            opened.setdefault(str(log), []).append((tool, "failed", problem))
        for name, (result, detail) in judged.items():
            opened.setdefault(name, []).append((tool, result, detail))

    rows, failures = [], 0
    for line in args.files.read_text().splitlines():
        name, level, view, corner, source, run, commit = line.split("\t")
        opens = opened.pop(name, [])
        if not opens:
            result, tools, detail = "failed", "none", "not opened"
        else:
            results = {result for _, result, _ in opens}
            result = "failed" if "failed" in results else "warnings" if "warnings" in results else "clean"
            tools = " ".join(sorted({tool for tool, _, _ in opens}))
            detail = " | ".join(detail for _, _, detail in opens)
        failures += result == "failed"
        rows.append([name, level, view, corner, source, run, commit, stamps.get(level, "unknown"),
                     tools, result, detail])
    for name, opens in opened.items():
        failures += 1
        rows.append([name, "", "", "", "", "", "", "", opens[0][0], "failed", "opened but not listed"])

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)

    for row in rows:
        print(f"{row[9]:<8}  {row[0]:<36} {row[8]}")
    print(f"handoff: {len(rows)} files, {failures} failed to open, manifest {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
