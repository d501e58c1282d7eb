#!/usr/bin/env python3
# =============================================================================
# run_glsim.py   Top-level testbench on the gate-level netlists
# =============================================================================

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

FIGURES = ["cu32_cycles", "ctu_cycles", "pixel_latency_cycles", "pixel_latency_spread_cycles",
           "result_latency_cycles"]

CELL = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_]*)_ASAP7_75t_(R|L|SL)[ \t]+\S", re.M)
MODULE = re.compile(r"^module[ \t]+([A-Za-z_][A-Za-z0-9_]*)\b.*?^endmodule", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive[ \t]+([A-Za-z_][A-Za-z0-9_]*)\b.*?^endprimitive", re.M | re.S)
FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+)$", re.M)
CYCLES = re.compile(r"^results \d+.*, cycles (\d+)$", re.M)
MEMORY = re.compile(r"^memory calls: (\d+) register-file writes, (\d+) register-file reads, (\d+) RAM writes$", re.M)
# Calls up to the end of the first reset come from the registers' random start
# values, which differ between the two builds; only the calls after it compare.
RESET_MEMORY = re.compile(r"^memory calls at reset end: (\d+) register-file writes, (\d+) register-file reads, "
                          r"(\d+) RAM writes \(cycle \d+\)$", re.M)

TESTBENCH_PACKAGES = ["tb/fme_mem_log_pkg.sv", "tb/fme_tb_pkg.sv"]
TESTBENCH_MODULES = ["tb/fme_tb.sv", "tb/fme_tb_axi_master.sv", "tb/fme_tb_decision.sv", "tb/fme_tb_search.sv"]


class Fail(Exception):
    pass


def log(message):
    print(f"glsim: {message}", flush=True)


def read(path):
    with open(path) as handle:
        return handle.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# The netlists are copied before the build, so a flow that rewrites them in
# the meantime cannot mix two versions into one run.
def take_netlist(path, module, folder):
    if not os.path.isfile(path):
        raise Fail(f"netlist {path} does not exist")
    copy = os.path.join(folder, f"{module}.v")
    shutil.copyfile(path, copy)
    text = read(copy)
    if not re.search(rf"^module {module} ", text, re.M) or not text.rstrip().endswith("endmodule"):
        raise Fail(f"{path} is not a whole netlist of {module}")
    stat = os.stat(path)
    return {"path": path, "copy": copy, "sha256": sha256(copy), "bytes": stat.st_size,
            "modified": time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(stat.st_mtime))}


def used_cells(paths):
    cells = set()
    for path in paths:
        cells.update(f"{base}_ASAP7_75t_{vt}" for base, vt in CELL.findall(read(path)))
    return sorted(cells)


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def kit_models(kit):
    folder = os.path.join(kit, "verilog", "stdcell")
    libraries = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not libraries:
        raise Fail(f"no cell models under {folder}")
    models = {}
    primitives = {}
    for path in libraries:
        text = read(path)
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            models[match.group(1)] = (match.group(0), os.path.relpath(path, kit))

    # The platform's own flops without scan, written for Verilator
    dff = os.path.join(folder, "dff.v")
    for match in MODULE.finditer(read(dff)):
        models[match.group(1)] = (match.group(0), os.path.relpath(dff, kit))

    own = os.path.join(HERE, "scan_flops.v")
    for match in MODULE.finditer(read(own)):
        models[match.group(1)] = (match.group(0), os.path.relpath(own, ROOT))
    return models, primitives


def write_cell_models(cells, kit, path):
    models, primitives = kit_models(kit)
    sources = {}
    texts = []
    for cell in cells:
        model = cell.rsplit("_", 1)[0] + "_R"
        if model not in models:
            raise Fail(f"no model of {cell} ({model}) in the kit or in scripts/glsim")
        text, source = models[model]

        # A sequential UDP updates at once in Verilator, so a flop built on
        # one races its neighbours on a zero-delay clock tree.
        if "altos_dff" in text:
            raise Fail(f"the kit's model of {cell} is a UDP flop, which Verilator cannot order; "
                       "add a model to scripts/glsim/scan_flops.v")
        texts.append(text.replace(f"module {model}", f"module {cell}", 1))
        sources[cell] = source

    needed = [name for name in sorted(primitives) if any(re.search(rf"\b{name}\b", text) for text in texts)]
    rule = "// " + "=" * 76 + "\n"
    with open(path, "w") as handle:
        handle.write(rule + "// cells.v   Cell models written by scripts/glsim/run_glsim.py\n" + rule + "\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for name in needed:
            handle.write(primitives[name] + "\n\n")
        for text in texts:
            handle.write(text + "\n\n")
    return sources


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

def rtl_files():
    design = json.loads(read(os.path.join(ROOT, "designs", "fme_top.json")))
    files = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not matches:
            raise Fail(f"designs/fme_top.json names {pattern}, which matches nothing")
        files += [os.path.relpath(match, ROOT) for match in matches]
    return files


def run_logged(command, log_path, timeout, cwd):
    with open(log_path + ".cmd", "w") as handle:
        handle.write(f"cd {cwd} && " + " ".join(command) + "\n")
    start = time.monotonic()
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Fail(f"{os.path.basename(log_path)} timed out after {timeout} s")
    return result.returncode, time.monotonic() - start


def build(sources, folder, threads, optimize, timeout):
    obj = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-UNOPTFLAT", "-Wno-ZERODLY",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "fme_tb", "--Mdir", obj, "-o", "bench", "-j", str(threads),
               "-CFLAGS", optimize] + sources
    log_path = os.path.join(folder, "build.log")
    status, seconds = run_logged(command, log_path, timeout, ROOT)
    if status != 0 or not os.path.isfile(os.path.join(obj, "bench")):
        raise Fail(f"build failed, see {log_path}")
    return seconds


def run_bench(folder, plusargs, seed, timeout):
    command = [os.path.join(folder, "obj", "bench"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    command += plusargs + ["+period_ns=1"]
    log_path = os.path.join(folder, "run.log")
    status, seconds = run_logged(command, log_path, timeout, ROOT)
    text = read(log_path)
    lines = [line for line in text.splitlines() if line and not line.startswith("- ")]
    cycles = CYCLES.search(text)
    memory = MEMORY.search(text)
    reset_memory = RESET_MEMORY.search(text)
    after_reset = None
    if memory and reset_memory:
        after_reset = [int(total) - int(early) for total, early in zip(memory.groups(), reset_memory.groups())]
    return {
        "passed": status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines,
        "status": status,
        "seconds": round(seconds, 1),
        "cycles": int(cycles.group(1)) if cycles else None,
        "figures": {name: int(value) for name, value in FIGURE.findall(text)},
        "memory_calls": [int(value) for value in memory.groups()] if memory else None,
        "memory_calls_after_reset": after_reset,
        "errors": [line for line in lines if line.startswith("ERROR")],
        "log": log_path,
    }


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def summary_text(record):
    gate = record["gate"]
    reference = record.get("rtl")
    lines = [f"commit       {record['commit']}", f"plusargs     {' '.join(record['plusargs'])}",
             f"seed         {record['seed']}"]
    for netlist in record["netlists"]:
        lines.append(f"netlist      {netlist['path']}  {netlist['modified']}  sha256 {netlist['sha256'][:16]}")
    lines.append("")
    lines.append(f"{'':32}{'rtl':>10}{'gate':>10}")
    for name in FIGURES:
        rtl_value = reference["figures"].get(name, "-") if reference else "-"
        gate_value = gate["figures"].get(name, "-")
        lines.append(f"{name:32}{rtl_value:>10}{gate_value:>10}")
    rows = (("cycles", "cycles", None), ("register-file writes", "memory_calls", 0),
            ("register-file reads", "memory_calls", 1), ("RAM writes", "memory_calls", 2),
            ("register-file writes after reset", "memory_calls_after_reset", 0),
            ("register-file reads after reset", "memory_calls_after_reset", 1),
            ("RAM writes after reset", "memory_calls_after_reset", 2),
            ("build s", "build_seconds", None), ("run s", "seconds", None))
    for label, key, index in rows:
        values = []
        for result in (reference, gate):
            value = result.get(key) if result else None
            if value is not None and index is not None:
                value = value[index]
            values.append("-" if value is None else value)
        lines.append(f"{label:32}{values[0]:>10}{values[1]:>10}")
    for label, result in (("rtl", reference), ("gate", gate)):
        if result:
            lines.append(f"{label + ' bench':13}{'PASS' if result['passed'] else 'FAIL'}")
            lines += [f"  {error}" for error in result["errors"][:8]]
    lines.append(f"verdict      {record['verdict']}")
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Run the top-level testbench on the gate-level netlists.")
    parser.add_argument("--top-netlist", default="build/fme_top/9_final.v")
    parser.add_argument("--refine-netlist", default="build/fme_refine/9_final.v")
    parser.add_argument("--out", default="build/glsim")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--optimize", default="-O1")
    parser.add_argument("--no-rtl", action="store_true", help="skip the RTL run that the figures are compared with")
    parser.add_argument("--build-timeout", type=int, default=4 * 3600)
    parser.add_argument("--run-timeout", type=int, default=4 * 3600)
    parser.add_argument("--kit", default=kit)
    args = parser.parse_args()

    out = os.path.abspath(os.path.join(ROOT, args.out))
    gate_dir = os.path.join(out, "gate")
    rtl_dir = os.path.join(out, "rtl")
    for folder in (gate_dir, rtl_dir):
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
    plusargs = args.plusargs.split()
    commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip() or "unknown"
    record = {"commit": commit, "plusargs": plusargs, "seed": args.seed, "netlists": []}

    try:
        # Netlists and cells
        top = take_netlist(os.path.join(ROOT, args.top_netlist), "fme_top", gate_dir)
        refine = take_netlist(os.path.join(ROOT, args.refine_netlist), "fme_refine", gate_dir)
        for netlist, name in ((top, args.top_netlist), (refine, args.refine_netlist)):
            netlist["path"] = name
        record["netlists"] = [top, refine]
        cells = used_cells([top["copy"], refine["copy"]])
        cell_file = os.path.join(gate_dir, "cells.v")
        record["cell_models"] = write_cell_models(cells, args.kit, cell_file)
        log(f"{len(cells)} cell models written to {cell_file}")

        macros = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "sim", "macros", "*.sv")))
        gate_sources = TESTBENCH_PACKAGES + macros + [cell_file, refine["copy"], top["copy"]] + TESTBENCH_MODULES

        # Gate level
        log(f"building the gate-level bench in {gate_dir}")
        record["gate"] = {"build_seconds": round(build(gate_sources, gate_dir, args.threads, args.optimize,
                                                       args.build_timeout), 1)}
        log(f"running {' '.join(plusargs)} on the netlists")
        record["gate"].update(run_bench(gate_dir, plusargs, args.seed, args.run_timeout))
        log(f"gate: {'PASS' if record['gate']['passed'] else 'FAIL'} in {record['gate']['seconds']} s")

        # RTL with the same build and plusargs
        if not args.no_rtl:
            rtl = rtl_files()
            rtl_cells = used_cells([os.path.join(ROOT, path) for path in rtl])
            rtl_cell_file = os.path.join(rtl_dir, "cells.v")
            write_cell_models(rtl_cells, args.kit, rtl_cell_file)
            rtl_sources = ([path for path in rtl if path.endswith("_pkg.sv")] + TESTBENCH_PACKAGES + macros
                           + [rtl_cell_file] + [path for path in rtl if not path.endswith("_pkg.sv")]
                           + TESTBENCH_MODULES)
            log(f"building the RTL bench in {rtl_dir}")
            record["rtl"] = {"build_seconds": round(build(rtl_sources, rtl_dir, args.threads, args.optimize,
                                                          args.build_timeout), 1)}
            record["rtl"].update(run_bench(rtl_dir, plusargs, args.seed, args.run_timeout))
            log(f"rtl: {'PASS' if record['rtl']['passed'] else 'FAIL'} in {record['rtl']['seconds']} s")
    except Fail as failure:
        record["failure"] = str(failure)
        log(f"FAIL: {failure}")

    # Verdict
    passed = "failure" not in record and record.get("gate", {}).get("passed", False)
    if passed and "rtl" in record:
        passed = record["rtl"]["passed"] and record["gate"]["figures"] == record["rtl"]["figures"]
    record["verdict"] = "PASS" if passed else "FAIL"
    with open(os.path.join(out, "glsim.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    if "gate" in record and "figures" in record["gate"]:
        text = summary_text(record)
        with open(os.path.join(out, "summary.txt"), "w") as handle:
            handle.write(text)
        print(text, end="")
    log(f"GLSIM {record['verdict']}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
