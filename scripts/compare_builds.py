#!/usr/bin/env python3
"""Compares two builds of one commit, database by database.

Every stage database of the flow, the layout of each clock balance round,
the base ECO's, the flight ECO's and revision B's final databases, their
netlists and chain maps must be the same file in both builds, and each
revision's GDS the same layout (KLayout's strmcmp, since a GDS carries the
time it was written). A file that either build lacks fails, and so does a
comparison that cannot run.
"""
import argparse
import hashlib
import pathlib
import subprocess
import sys

# Each revision's final layout, in the order the make builds them
REVISIONS = ["flow-eco", "flow-flight", "flow-flight-b"]
REQUIRED = [f"{stage}/results/6_final.odb" for stage in ["flow", "flow-clock-1", *REVISIONS]]


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def listed(build):
    names = set()
    for pattern in ["flow/results/*.odb", "flow-clock-*/results/6_final.odb",
                    "flow-*/results/6_final.v", "flow*/results/scan_chains.tsv"]:
        names.update(str(path.relative_to(build)) for path in build.glob(pattern))
    for revision in REVISIONS:
        names.add(f"{revision}/results/6_final.odb")
        names.add(f"{revision}/results/6_final.v")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", type=pathlib.Path, help="build folder of the first run")
    parser.add_argument("second", type=pathlib.Path, help="build folder of the second run")
    args = parser.parse_args()

    failures = 0
    names = sorted(listed(args.first) | listed(args.second) | set(REQUIRED))
    print(f"{'file':44} {'sha1 first':14} {'sha1 second':14} verdict")
    for name in names:
        first, second = args.first / name, args.second / name
        missing = [label for label, path in (("first", first), ("second", second)) if not path.is_file()]
        if missing:
            print(f"{name:44} {'':14} {'':14} FAIL, not in the {' and '.join(missing)} build")
            failures += 1
            continue
        one, two = sha1(first), sha1(second)
        verdict = "same" if one == two else "FAIL, differs"
        failures += one != two
        print(f"{name:44} {one[:12]:14} {two[:12]:14} {verdict}")

    for revision in REVISIONS:
        name = f"{revision}/results/6_final.gds"
        first, second = args.first / name, args.second / name
        if not first.is_file() or not second.is_file():
            print(f"{name:44} strmcmp: FAIL, a GDS is missing")
            failures += 1
            continue
        try:
            result = subprocess.run(["strmcmp", "--silent", str(first), str(second)],
                                    capture_output=True, text=True, timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"{name:44} strmcmp: FAIL, did not run ({error})")
            failures += 1
            continue
        if result.returncode == 0:
            print(f"{name:44} strmcmp: same layout")
        else:
            print(f"{name:44} strmcmp: FAIL, exit {result.returncode} {result.stdout.strip()[-200:]}")
            failures += 1

    print(f"compare builds: {'PASS' if failures == 0 else 'FAIL'}, {failures} differences or missing files")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
