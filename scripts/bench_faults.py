#!/usr/bin/env python3
# =============================================================================
# bench_faults.py   One-line RTL faults that the top-level testbench must catch
# =============================================================================
#
# Each fault file names one line of the RTL, its text, the faulty text and the
# testbench runs that must catch it. The script builds the testbench once on the
# RTL as it stands and once on a copy of the RTL with each fault put in, runs the
# named runs on both, and passes when every run ends with BENCH PASS on the RTL
# as it stands and, for every fault, at least one named run does not (it fails,
# crashes or times out). A fault whose line does not hold its stated text, a
# build that fails or a run that cannot start makes the script fail: nothing is
# skipped.
#
# Fault file (key: value lines, keys in any order; text after the first ': '):
#     file: rtl/top/fme_registers.sv
#     line: 146
#     old:  the line's text, leading and trailing blanks aside
#     new:  the faulty text that replaces it
#     runs: axi reset_axi          (the +test names that must catch it)
#     why:  one line on what the fault changes at the ports
# =============================================================================

import argparse
import glob
import hashlib
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan"))
import cell_models  # noqa: E402

KEYS = ("file", "line", "old", "new", "runs", "why")
RUN_SECONDS = 300
CELLS = ["ICGx1_ASAP7_75t_R"]

# The sign-off command's bench build: same options, packages first, the
# testbench's own modules last.
VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--cc", "--main", "--exe", "--prefix", "Vbench",
    "--top-module", "fme_tb", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4",
]


class FaultError(Exception):
    pass


def read_fault(path):
    fault = {"name": os.path.splitext(os.path.basename(path))[0]}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            key, separator, value = text.partition(":")
            key = key.strip()
            if not separator or key not in KEYS:
                raise FaultError(f"{path}:{number}: unparsed line: {text}")
            if key in fault:
                raise FaultError(f"{path}:{number}: {key} given twice")
            fault[key] = value.strip()
    missing = [key for key in KEYS if key not in fault]
    if missing:
        raise FaultError(f"{path}: missing {', '.join(missing)}")
    if not fault["line"].isdigit():
        raise FaultError(f"{path}: line is not a number: {fault['line']}")
    fault["line"] = int(fault["line"])
    fault["runs"] = fault["runs"].split()
    if not fault["runs"]:
        raise FaultError(f"{path}: no runs named")
    if not fault["file"].startswith("rtl/"):
        raise FaultError(f"{path}: the fault must lie in rtl/, not {fault['file']}")
    if fault["old"] == fault["new"]:
        raise FaultError(f"{path}: old and new text are the same")
    return fault


def design_files(rtl_root):
    """Design files in the order of designs/fme_top.json."""
    files = [os.path.join(rtl_root, "fme_pkg.sv")]
    for folder in ("common", "refine", "top"):
        files += sorted(glob.glob(os.path.join(rtl_root, folder, "*.sv")))
    files.append(os.path.join(rtl_root, "fme_top.sv"))
    return files


def bench_files(rtl_root, cells):
    tb = os.path.join(ROOT, "tb")
    files = [os.path.join(rtl_root, "fme_pkg.sv"), os.path.join(tb, "fme_mem_log_pkg.sv"),
             os.path.join(tb, "fme_tb_pkg.sv"), cells]
    files += sorted(glob.glob(os.path.join(ROOT, "sim", "macros", "*.sv")))
    files += design_files(rtl_root)[1:]
    files += [os.path.join(tb, name) for name in
              ("fme_tb.sv", "fme_tb_axi_master.sv", "fme_tb_decision.sv", "fme_tb_search.sv")]
    return files


def digest(files, command):
    hasher = hashlib.sha256(" ".join(command).encode())
    for path in files:
        with open(path, "rb") as handle:
            hasher.update(path.encode() + b"\0" + handle.read())
    return hasher.hexdigest()


def build(folder, rtl_root, cells, jobs, log):
    """Build the bench in folder/obj; skipped when no input's content changed."""
    files = bench_files(rtl_root, cells)
    include = [f"-I{os.path.join(ROOT, 'tb')}"] + [f"-I{path}" for path in
                                                    (rtl_root, os.path.join(rtl_root, "common"),
                                                     os.path.join(rtl_root, "refine"),
                                                     os.path.join(rtl_root, "top"))]
    obj = os.path.join(folder, "obj")
    command = ["verilator"] + VERILATOR_OPTIONS + ["--Mdir", obj, "--build", "-j", str(jobs)] + include + files
    stamp = os.path.join(folder, "build.sha256")
    key = digest(files, command)
    binary = os.path.join(obj, "bench")
    if os.path.exists(stamp) and os.path.exists(binary) and open(stamp).read().strip() == key:
        log(f"  {os.path.basename(folder)}: build unchanged")
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        raise FaultError(f"{os.path.basename(folder)}: Verilator build failed (exit {result.returncode}), "
                         f"see {os.path.join(folder, 'build.log')}")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    log(f"  {os.path.basename(folder)}: built")
    return binary


def run(binary, folder, test):
    """Last line of the run, or what stopped it."""
    log_path = os.path.join(folder, f"run.{test}.log")
    command = [binary, "+verilator+seed+1", f"+test={test}", "+period_ns=1"]
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return f"timed out after {RUN_SECONDS} s"
    with open(log_path) as handle:
        lines = [text.strip() for text in handle if text.strip()]
    bench_lines = [text for text in lines if text in ("BENCH PASS", "BENCH FAIL")]
    errors = [text for text in lines if "%Error" in text or "Assertion failed" in text]
    if result.returncode != 0:
        return f"exit {result.returncode}"
    if errors:
        return errors[0]
    if not bench_lines:
        return "no BENCH line"
    if "BENCH FAIL" in bench_lines:
        return "BENCH FAIL"
    return bench_lines[-1]


def put_fault(fault, source_root, target_root):
    if os.path.exists(target_root):
        shutil.rmtree(target_root)
    shutil.copytree(source_root, target_root)
    relative = os.path.relpath(os.path.join(ROOT, fault["file"]), os.path.join(ROOT, "rtl"))
    path = os.path.join(target_root, relative)
    if not os.path.exists(path):
        raise FaultError(f"{fault['name']}: {fault['file']} does not exist")
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = fault["line"] - 1
    if index >= len(lines) or lines[index].strip() != fault["old"]:
        found = lines[index].strip() if index < len(lines) else "(past the end)"
        raise FaultError(f"{fault['name']}: line {fault['line']} of {fault['file']} is '{found}', "
                         f"not '{fault['old']}'")
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + fault["new"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Check that the testbench catches each listed RTL fault.")
    parser.add_argument("--faults", required=True, help="folder of *.fault files")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="make jobs of each Verilator build")
    args = parser.parse_args()

    def log(text):
        print(text, flush=True)

    try:
        paths = sorted(glob.glob(os.path.join(args.faults, "*.fault")))
        if not paths:
            raise FaultError(f"no *.fault file in {args.faults}")
        faults = [read_fault(path) for path in paths]
        out = os.path.abspath(args.out)
        os.makedirs(out, exist_ok=True)
        kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        cells = os.path.join(out, "cells.v")
        cell_models.write_models(CELLS, cells, kit,
                                 "// Cell models written by scripts/scan/cell_models.py for bench_faults.py\n")

        # the RTL as it stands
        clean = os.path.join(out, "clean")
        os.makedirs(clean, exist_ok=True)
        log("building the testbench on the RTL as it stands")
        clean_binary = build(clean, os.path.join(ROOT, "rtl"), cells, args.jobs, log)
        tests = sorted({test for fault in faults for test in fault["runs"]})
        clean_ok = True
        for test in tests:
            outcome = run(clean_binary, clean, test)
            log(f"  clean RTL, +test={test}: {outcome}")
            if outcome != "BENCH PASS":
                clean_ok = False

        caught = 0
        for fault in faults:
            folder = os.path.join(out, fault["name"])
            os.makedirs(folder, exist_ok=True)
            rtl_copy = os.path.join(folder, "rtl")
            put_fault(fault, os.path.join(ROOT, "rtl"), rtl_copy)
            log(f"fault {fault['name']}: {fault['file']} line {fault['line']}: {fault['why']}")
            binary = build(folder, rtl_copy, cells, args.jobs, log)
            outcomes = {}
            for test in fault["runs"]:
                outcomes[test] = run(binary, folder, test)
                log(f"  +test={test}: {outcomes[test]}")
            if any(outcome != "BENCH PASS" for outcome in outcomes.values()):
                caught += 1
                log(f"  caught")
            else:
                log(f"  not caught: every named run passed with the fault in")
    except FaultError as error:
        print(f"BENCH FAULTS FAIL: {error}")
        return 1

    if not clean_ok:
        print(f"BENCH FAULTS FAIL: a named run fails on the RTL as it stands")
        return 1
    if caught != len(faults):
        print(f"BENCH FAULTS FAIL: {caught} of {len(faults)} faults caught")
        return 1
    print(f"BENCH FAULTS PASS: {caught} of {len(faults)} faults caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
