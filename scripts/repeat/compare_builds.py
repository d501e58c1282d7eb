#!/usr/bin/env python3
# =============================================================================
# compare_builds.py   Stage-by-stage comparison of two level builds
# =============================================================================
"""Usage: compare_builds.py DIR_A DIR_B [STAGE ...]

Compares the databases of two builds of one level (build/fme_top of two
checkouts, say) stage by stage: the MD5 sum of every .odb, of the final
netlist, of the SPEF without its *DATE line and of the GDS with the dates of
its library and structures masked. Where two databases differ, both are
dumped by scripts/repeat/dump_db.tcl and compared instance by instance (name,
cell, location, orientation, status) and net by net (pins, routed length).
Exits 0 when every file is equal, 1 when one differs, 2 when one is missing
or cannot be read.
"""

import hashlib
import os
import subprocess
import sys
import tempfile
from pathlib import Path

STAGES = {
    "fme_top": ["2_floorplan", "3_pdn", "4_gpl", "5_place_legal", "5_place", "6_cts_legal", "6_cts_tree",
                "6_cts_hold", "6_cts", "7_grt_setup", "7_grt_hold", "7_grt_shift", "7_grt", "8_route",
                "8_eco", "9_final"],
    "fme_refine": ["2_floorplan", "3_pdn", "4_gpl", "5_place_legal", "5_place", "6_cts_legal", "6_cts_tree",
                   "6_cts_hold", "6_cts", "7_grt_setup", "7_grt_hold", "7_grt", "8_route", "8_eco", "9_final"],
}
DUMP = Path(__file__).with_name("dump_db.tcl")
SHOWN = 8

# GDSII record types whose data open with dates
DATED = {0x01, 0x05}


class Missing(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Missing(f"missing {path}")
    return path.read_bytes()


def gds_digest(path):
    data = bytearray(read(path))
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4:
            raise Missing(f"{path}: bad record at byte {offset}")
        if kind in DATED:
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
        if kind == 0x04:
            break
    else:
        raise Missing(f"{path} ends without ENDLIB")
    return hashlib.md5(bytes(data)).hexdigest()


def spef_digest(path):
    lines = read(path).split(b"\n")
    return hashlib.md5(b"\n".join(line for line in lines if not line.startswith(b"*DATE"))).hexdigest()


def plain_digest(path):
    return hashlib.md5(read(path)).hexdigest()


def dump(database, out):
    environment = dict(os.environ, DUMP_DB=str(database), DUMP_OUT=str(out))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(DUMP)], env=environment,
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not Path(f"{out}.insts").is_file():
        raise Missing(f"dump of {database} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    tables = []
    for kind in ("insts", "nets"):
        rows = {}
        for line in Path(f"{out}.{kind}").read_text().splitlines():
            name, _, rest = line.partition(" ")
            rows[name] = rest
        tables.append(rows)
    return tables


def differences(first, second):
    names = sorted(set(first) | set(second))
    return [(name, first.get(name, "(absent)"), second.get(name, "(absent)")) for name in names
            if first.get(name) != second.get(name)]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    first, second = Path(sys.argv[1]), Path(sys.argv[2])
    level = "fme_refine" if "fme_refine" in first.resolve().parts else "fme_top"
    stages = sys.argv[3:] or STAGES[level]
    print(f"compare_builds: {first} against {second} ({level})")
    print(f"{'file':<22} {'A':<14} {'B':<14} verdict")

    differing = []
    parted = []
    try:
        files = [(f"{stage}.odb", plain_digest) for stage in stages]
        files += [("9_final.v", plain_digest), ("9_final.spef", spef_digest), ("9_final.gds", gds_digest)]
        for name, digest in files:
            a, b = digest(first / name), digest(second / name)
            verdict = "equal" if a == b else "DIFFERS"
            print(f"{name:<22} {a[:12]:<14} {b[:12]:<14} {verdict}")
            if a != b:
                parted.append(name)
                if name.endswith(".odb"):
                    differing.append(name)

        # The first database that parts is shown instance by instance.
        if differing:
            with tempfile.TemporaryDirectory() as scratch:
                name = differing[0]
                insts_a, nets_a = dump(first / name, Path(scratch) / "a")
                insts_b, nets_b = dump(second / name, Path(scratch) / "b")
                for kind, rows in (("instances", differences(insts_a, insts_b)), ("nets", differences(nets_a, nets_b))):
                    print(f"{name}: {len(rows)} {kind} differ")
                    for row_name, a, b in rows[:SHOWN]:
                        print(f"  {row_name}\n    A {a[:160]}\n    B {b[:160]}")
    except (Missing, subprocess.TimeoutExpired) as error:
        print(f"compare_builds: {error}", file=sys.stderr)
        return 2

    if parted:
        print(f"BUILDS DIFFER: {len(parted)} of {len(files)} files, first {parted[0]}")
        return 1
    print(f"BUILDS EQUAL: {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
