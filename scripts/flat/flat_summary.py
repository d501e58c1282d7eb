#!/usr/bin/env python3
# =============================================================================
# flat_summary.py   Tables of the flat timing sessions
# =============================================================================

import argparse
import csv
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path

TOP_BUDGET_PS = {"func": 600.0, "shift": 600.0}
SCAN_BUDGET_PS = {"func": 600.0, "shift": 5000.0}


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


# Read-only queries: optional locks are off, so git never rewrites the index.
# git status compares the content of a file whose date alone changed (the
# flow rewrites signoff/fme_top.toml and runs/signoff.csv with equal text),
# where diff-index would call it changed.
def commit():
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True,
                              check=True, env=environment).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                text=True, check=True, env=environment).stdout
        changed = status.strip() != ""
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with local changes" if changed else "")


def number(text):
    return None if text in ("", "-") else float(text)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat_dir", type=Path)
    parser.add_argument("inputs", nargs="+", type=Path)
    parser.add_argument("--note", default=os.environ.get("FLAT_NOTE", ""))
    arguments = parser.parse_args()

    sessions = sorted(path for path in arguments.flat_dir.iterdir()
                      if path.is_dir() and (path / "summary.tsv").exists())
    if not sessions:
        print(f"flat_summary: no session results in {arguments.flat_dir}", file=sys.stderr)
        return 1

    lines = ["Flat timing of fme_top with four fme_refine instances", ""]
    if arguments.note:
        lines += [f"NOTE: {arguments.note}", ""]
    lines += [f"commit   {commit()}", f"written  {time.strftime('%Y-%m-%d %H:%M:%S')}", ""]

    # Inputs
    rows = []
    for path in arguments.inputs:
        if not path.exists():
            print(f"flat_summary: missing input {path}", file=sys.stderr)
            return 1
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))
        rows.append([str(path), f"{path.stat().st_size:,}", stamp, digest(path)])
    lines += table(["input", "bytes", "modified", "sha256"], rows) + [""]

    # Slack by context
    rows = []
    violations = []
    for session in sessions:
        for row in read_table(session / "summary.tsv"):
            rows.append([row[key] for key in ("mode", "corner", "context", "setup_wns_ps", "setup_tns_ps",
                                              "setup_violations", "hold_wns_ps", "hold_tns_ps",
                                              "hold_violations")])
            for kind in ("setup", "hold"):
                slack = number(row[f"{kind}_wns_ps"])
                if slack is not None and slack < 0:
                    violations.append(f"{row['mode']} {row['corner']} {row['context']} {kind} {slack:.1f} ps")
    lines += ["Worst slack and TNS by context (ps)", ""]
    lines += table(["mode", "corner", "context", "setup", "setup TNS", "setup ends", "hold", "hold TNS",
                    "hold ends"], rows) + [""]

    # Partition port budgets, setup at SS and hold at FF
    budgets = {}
    for session in sessions:
        for row in read_table(session / "budgets.tsv"):
            budgets[(row["mode"], row["corner"], row["instance"], row["group"])] = row
    rows = []
    over = []
    for (mode, corner, instance, group), row in sorted(budgets.items()):
        if corner != "SS":
            continue
        budget = SCAN_BUDGET_PS[mode] if group.startswith("scan") else TOP_BUDGET_PS[mode]
        setup = number(row["top_setup_ps"])
        hold_row = budgets.get((mode, "FF", instance, group))
        hold = number(hold_row["top_hold_margin_ps"]) if hold_row else None
        setup_margin = None if setup is None else budget - setup
        rows.append([mode, instance, group, row["direction"], f"{budget:.0f}",
                     "-" if setup is None else f"{setup:.1f}",
                     "-" if setup_margin is None else f"{setup_margin:.1f}",
                     "-" if hold is None else f"{hold:.1f}"])
        if setup_margin is not None and setup_margin < 0:
            over.append(f"{mode} {instance} {group} setup {setup_margin:.1f} ps")
        if hold is not None and hold < 0:
            over.append(f"{mode} {instance} {group} hold {hold:.1f} ps")
    lines += ["Top side of the partition ports: worst delay at SS and hold margin at FF (ps)", ""]
    lines += table(["mode", "instance", "group", "dir", "budget", "top delay", "margin", "hold margin"],
                   rows) + [""]

    # Bus segments
    rows = []
    for session in sessions:
        for row in read_table(session / "buses.tsv"):
            rows.append([row[key] for key in ("mode", "corner", "leg", "segment", "setup_ps", "hold_ps")])
    lines += ["Worst slack of each instance bus segment (ps)", ""]
    lines += table(["mode", "corner", "leg", "segment", "setup", "hold"], rows) + [""]

    # Clock arrival by level
    rows = []
    for session in sessions:
        mode, corner = session.name.split("_", 1)
        for row in read_table(session / "latency.tsv"):
            rows.append([mode, corner, row["level"], row["registers"], row["mean_latency_ps"]])
    lines += ["Mean clock latency of the registers of each level (ps)", ""]
    lines += table(["mode", "corner", "level", "registers", "latency"], rows) + [""]

    # Annotation and run time
    rows = []
    for session in sessions:
        mode, corner = session.name.split("_", 1)
        counts = {}
        for line in (session / "annotation_counts.txt").read_text().splitlines():
            name, _, value = line.rpartition(" ")
            counts[name.strip()] = value
        steps = read_table(session / "runtime.tsv")
        unconstrained = counts.get("unconstrained endpoints", "?")
        rows.append([mode, corner, counts.get("unannotated drivers", "?"),
                     counts.get("of which drive no load", "?"),
                     counts.get("partially unannotated drivers", "?"), unconstrained,
                     f"{float(steps[-1]['elapsed_s']):.0f}"])
        if unconstrained != "0":
            violations.append(f"{mode} {corner} {unconstrained} unconstrained endpoints")
    lines += ["Parasitic annotation, unconstrained endpoints and session time", ""]
    lines += table(["mode", "corner", "unannotated", "unused inputs", "partial", "unconstrained", "time (s)"],
                   rows) + [""]

    if over:
        lines += ["Ports over their top-side budget:"] + [f"  {item}" for item in over] + [""]
    if violations:
        lines += ["FLAT TIMING FAIL:"] + [f"  {item}" for item in violations]
    else:
        lines += ["FLAT TIMING PASS: no negative slack and no unconstrained endpoint in any context"]

    text = "\n".join(lines) + "\n"
    (arguments.flat_dir / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
