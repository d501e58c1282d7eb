#!/usr/bin/env python3
# =============================================================================
# manifest.py   Collect the hand-off files and write their manifest
# =============================================================================
"""Usage: manifest.py LIST OUT_DIR

Copies every file of LIST (see scripts/handoff/views.txt) into OUT_DIR and
writes OUT_DIR/manifest.json and OUT_DIR/SHA256SUMS. Exits 1 with a FAIL line
for each listed file that is missing or empty, before anything is written, and
2 when the list, the repository or OUT_DIR cannot be used.
"""

import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

SIGNOFF_REPORTS = {
    "fme_refine": "build/signoff/fme_refine/report.json",
    "fme_top": "build/signoff/fme_top/report.json",
}
PENDING = "signoff/pending"


class Unusable(Exception):
    pass


def read_list(path):
    entries = []
    try:
        handle = open(path)
    except OSError as error:
        raise Unusable(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) != 3:
                raise Unusable(f"{path}:{number}: a name, a source and a description are needed")
            name, source, description = fields
            expanded = os.path.expandvars(source)
            if "$" in expanded:
                raise Unusable(f"{path}:{number}: {source} uses a variable that is not set")
            entries.append({"name": name, "source": expanded, "description": description})

    names = [entry["name"] for entry in entries if entry["name"] != "-"]
    doubled = sorted({name for name in names if names.count(name) > 1})
    if doubled:
        raise Unusable(f"{path}: names given twice: {', '.join(doubled)}")
    if not names:
        raise Unusable(f"{path}: no file to hand off")
    return entries


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    try:
        result = subprocess.run(["git", *args], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unusable(f"git {' '.join(args)} failed: {error}")
    return result.stdout


# -----------------------------------------------------------------------------
# Sign-off state
# -----------------------------------------------------------------------------

# Each level's last verdict is recorded with whether its report read the very
# files handed off, because a report can be older than the views.
def signoff_state(files):
    by_source = {entry["source"]: entry["sha256"] for entry in files}
    state = {}
    for level, path in SIGNOFF_REPORTS.items():
        if not os.path.isfile(path):
            state[level] = {"report": path, "verdict": "no report"}
            continue
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError):
            state[level] = {"report": path, "verdict": "unreadable report"}
            continue
        read = [source for source in report.get("inputs", {}) if source in by_source]
        differing = [source for source in read if report["inputs"][source] != by_source[source]]
        state[level] = {
            "report": path,
            "verdict": report.get("verdict", "unknown"),
            "inputs_handed_off": len(read),
            "inputs_changed_since": differing,
        }
    return state


def open_items():
    if not os.path.isfile(PENDING):
        return []
    with open(PENDING) as handle:
        return [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    list_path, out_dir = sys.argv[1:]

    try:
        entries = read_list(list_path)
        if os.path.exists(out_dir) and (not os.path.isdir(out_dir) or os.listdir(out_dir)):
            raise Unusable(f"{out_dir} is not an empty folder, so it would mix with an earlier hand-off")
        commit = git("rev-parse", "HEAD").strip()
        changes = git("status", "--porcelain").splitlines()
    except Unusable as error:
        print(f"ERROR manifest.py: {error}")
        return 2

    missing = [entry for entry in entries
               if not os.path.isfile(entry["source"]) or os.path.getsize(entry["source"]) == 0]
    for entry in missing:
        print(f"FAIL {entry['source']} is missing or empty ({entry['name']}: {entry['description']})")
    if missing:
        print(f"manifest.py: {len(missing)} of {len(entries)} listed files missing, nothing written")
        return 1

    copied = []
    referenced = []
    for entry in entries:
        if entry["name"] == "-":
            referenced.append({"source": entry["source"], "bytes": os.path.getsize(entry["source"]),
                               "sha256": sha256(entry["source"]), "description": entry["description"]})
            continue

        target = os.path.join(out_dir, entry["name"])
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(entry["source"], target)
        size = os.path.getsize(target)
        if size != os.path.getsize(entry["source"]):
            print(f"FAIL {target} has {size} bytes, but {entry['source']} has another size")
            return 1
        copied.append({"name": entry["name"], "source": entry["source"], "bytes": size,
                       "sha256": sha256(target), "description": entry["description"]})
        print(f"{entry['name']:28s} {size:>12,d}  {copied[-1]['sha256'][:12]}")

    manifest = {
        "design": "fme_top",
        "collected_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S"),
        "commit": commit,
        "tree_clean": not changes,
        "tree_changes": changes,
        "files": copied,
        "referenced": referenced,
        "signoff": signoff_state(copied),
        "open_items": open_items(),
    }
    with open(os.path.join(out_dir, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    with open(os.path.join(out_dir, "SHA256SUMS"), "w") as handle:
        for entry in copied:
            handle.write(f"{entry['sha256']}  {entry['name']}\n")

    total = sum(entry["bytes"] for entry in copied)
    clean = "clean" if not changes else f"{len(changes)} uncommitted changes"
    print(f"manifest.py: {len(copied)} files ({total:,d} bytes) and {len(referenced)} kit files recorded "
          f"in {out_dir}/manifest.json, commit {commit[:12]}, tree {clean}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
