#!/usr/bin/env python3
# =============================================================================
# flat_summary.py   Tables of the flat timing sessions
# =============================================================================

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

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


class SessionError(Exception):
    pass


# Worst paths of every context from the report_checks listings of one session
def read_paths(session, check):
    path = session / f"paths_{check}.txt"
    expected = {"setup": "max", "hold": "min"}[check]
    try:
        text = path.read_text()
    except OSError as error:
        raise SessionError(f"cannot read {path}: {error.strerror}")
    contexts = {}
    current = None
    found = None
    for line in text.splitlines():
        header = re.match(r"==== (\S+) \((\w+), (\w+)\)$", line)
        if header:
            if f"{header.group(2)}_{header.group(3)}" != session.name:
                raise SessionError(f"{path} holds {header.group(2)} {header.group(3)} paths")
            current = contexts.setdefault(header.group(1), [])
            found = None
            continue
        if current is None:
            continue
        if line.startswith("Startpoint: "):
            found = {"start": line.split()[1]}
        elif line.startswith("Endpoint: ") and found is not None:
            found["end"] = line.split()[1]
        elif line.startswith("Path Group: ") and found is not None:
            found["group"] = line[len("Path Group: "):].strip()
        elif line.startswith("Path Type: ") and found is not None:
            if line.split()[2] != expected:
                raise SessionError(f"{path} lists a {line.split()[2]} path under {check}")
        elif line.rstrip().endswith(("slack (MET)", "slack (VIOLATED)")) and found is not None:
            if "end" not in found or "group" not in found:
                raise SessionError(f"{path}: a path before line '{line.strip()}' lacks its endpoint or group")
            found["slack"] = float(line.split()[0])
            current.append(found)
            found = None
    if found is not None:
        raise SessionError(f"{path} ends inside a path")
    if not contexts:
        raise SessionError(f"{path} holds no context")
    empty = [name for name, paths in contexts.items() if not paths]
    if empty:
        raise SessionError(f"{path} gives no path for {', '.join(empty)}")
    return contexts


def worst_paths_text(sessions, contexts_by_session, header):
    lines = list(header)
    for session in sessions:
        mode, corner = session.name.split("_", 1)
        for check in ("setup", "hold"):
            lines += ["", f"== {mode} {corner} {check}"]
            for context, paths in contexts_by_session[(session.name, check)].items():
                lines.append(f"-- {context}")
                for path in sorted(paths, key=lambda path: path["slack"]):
                    lines.append(f"  {path['slack']:8.1f}  {path['group']:<10}  {path['start']}  ->  {path['end']}")
    return "\n".join(lines) + "\n"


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
    parser.add_argument("--worst-paths", type=Path)
    arguments = parser.parse_args()

    sessions = sorted(path for path in arguments.flat_dir.iterdir()
                      if path.is_dir() and (path / "summary.tsv").exists())
    if not sessions:
        print(f"flat_summary: no session results in {arguments.flat_dir}", file=sys.stderr)
        return 1

    # Every listing is read before anything is written, so a session that
    # cannot be read leaves the old files in place.
    paths_by_session = {}
    if arguments.worst_paths:
        try:
            for session in sessions:
                timed = [row["context"] for row in read_table(session / "summary.tsv") if row["context"] != "all"]
                for check in ("setup", "hold"):
                    contexts = read_paths(session, check)
                    missing = [context for context in timed if context not in contexts]
                    if missing:
                        raise SessionError(f"{session}/paths_{check}.txt lacks {', '.join(missing)}")
                    paths_by_session[(session.name, check)] = contexts
        except SessionError as error:
            print(f"flat_summary: {error}", file=sys.stderr)
            return 1

    revision = commit()
    written = time.strftime("%Y-%m-%d %H:%M:%S")
    lines = ["Flat timing of fme_top with four fme_refine instances", ""]
    if arguments.note:
        lines += [f"NOTE: {arguments.note}", ""]
    lines += [f"commit   {revision}", f"written  {written}", ""]

    # Inputs
    rows = []
    for path in arguments.inputs:
        if not path.exists():
            print(f"flat_summary: missing input {path}", file=sys.stderr)
            return 1
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))
        rows.append([str(path), f"{path.stat().st_size:,}", stamp, digest(path)])
    input_rows = rows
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

    # Top side of the partition ports. The budgets themselves are the
    # partition's constraints, which port_budgets.py (make port-budgets) reads
    # and judges; this table gives only the top's figures.
    budgets = {}
    for session in sessions:
        for row in read_table(session / "budgets.tsv"):
            budgets[(row["mode"], row["corner"], row["instance"], row["group"])] = row
    rows = []
    for (mode, corner, instance, group), row in sorted(budgets.items()):
        if corner != "SS":
            continue
        setup = number(row["top_setup_ps"])
        hold_row = budgets.get((mode, "FF", instance, group))
        hold = number(hold_row["top_hold_margin_ps"]) if hold_row else None
        rows.append([mode, instance, group, row["direction"],
                     "-" if setup is None else f"{setup:.1f}",
                     "-" if hold is None else f"{hold:.1f}"])
    lines += ["Top side of the partition ports: worst top delay at SS and hold margin at FF against",
              "a 0 ps minimum (ps); make port-budgets judges them against the partition's constraints", ""]
    lines += table(["mode", "instance", "group", "dir", "top delay", "hold margin"], rows) + [""]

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

    if violations:
        lines += ["FLAT TIMING FAIL:"] + [f"  {item}" for item in violations]
    else:
        lines += ["FLAT TIMING PASS: no negative slack and no unconstrained endpoint in any context"]

    text = "\n".join(lines) + "\n"
    (arguments.flat_dir / "summary.txt").write_text(text)
    print(text, end="")

    # Worst paths of each context
    if arguments.worst_paths:
        header = ["Worst paths of each flat timing context, written by scripts/flat/flat_summary.py",
                  "(make flat-timing) from paths_setup.txt and paths_hold.txt of "
                  f"{', '.join(str(session) for session in sessions)}", ""]
        if arguments.note:
            header += [f"NOTE: {arguments.note}", ""]
        header += [f"commit   {revision}", f"written  {written}"]
        header += [f"input    {row[0]} (sha256 {row[3]})" for row in input_rows]
        header += [f"verdict  {'FLAT TIMING FAIL' if violations else 'FLAT TIMING PASS'}", "",
                   "Up to three paths per path group and context, worst first, one line a path: slack (ps),",
                   "path group, startpoint and endpoint."]
        staged = arguments.worst_paths.with_name(arguments.worst_paths.name + ".part")
        staged.write_text(worst_paths_text(sessions, paths_by_session, header))
        os.replace(staged, arguments.worst_paths)
        print(f"flat_summary: worst paths in {arguments.worst_paths}")

    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
