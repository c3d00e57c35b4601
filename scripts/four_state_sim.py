#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def fail(message):
    print(f"four-state simulation: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL in Icarus Verilog")
    parser.add_argument("--work", default="build/four_state_sim", help="folder for the compiled simulation")
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="design.json to simulate, its paths read from the project's root")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file RTL")
    args = parser.parse_args()

    # SOURCES
    design_file = pathlib.Path(args.design)
    if not design_file.exists():
        fail(f"no design description {design_file}")
    design = json.loads(design_file.read_text())
    replacements = {}
    for item in args.replace:
        original, _, copy = item.partition("=")
        if original not in design["files"] or not copy:
            fail(f"--replace {item} names no RTL file of design.json")
        replacements[original] = copy
    rtl = [replacements.get(name, str(ROOT / name)) for name in design["files"]]

    library = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [library / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              library / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    models += [library / f"{macro}.v" for macro in design["macros"]]
    bench = ROOT / "scripts" / "four_state_sim.sv"
    for path in [bench, *models, *map(pathlib.Path, rtl)]:
        if not path.exists():
            fail(f"missing source {path}")

    core_clock = next((clock for clock in design["clocks"] if clock["port"] == "clk"), None)
    if core_clock is None:
        fail("design.json gives no clock clk")
    period_ps = round(core_clock["period_ns"] * 1000)

    # BUILD
    # The bench comes first, so that its timescale holds for the RTL and models
    # that give none.
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    image = work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb",
               f"-Pfour_state_tb.CLOCK_PERIOD_PS={period_ps}", "-o", str(image),
               str(bench), *map(str, models), *rtl]
    try:
        build = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"iverilog did not run: {error}")
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0 or not image.exists():
        print(build.stdout + build.stderr)
        fail(f"Icarus could not compile the design (exit {build.returncode}), see the messages above")

    # Icarus makes an always_comb with a constant part select sensitive to the
    # whole vector. That costs time, not correctness, so those lines are only
    # counted. Every other message is shown.
    sensitivity = 0
    for line in (build.stdout + build.stderr).splitlines():
        if "sorry: constant selects in always_* processes" in line:
            sensitivity += 1
        elif line.strip():
            print(f"iverilog: {line}")
    if sensitivity:
        print(f"iverilog: {sensitivity} processes made sensitive to whole vectors (constant selects)")

    # RUN
    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"vvp did not finish: {error}")
    (work / "run.log").write_text(run.stdout + run.stderr)
    print(run.stdout, end="")
    if run.stderr:
        print(run.stderr, end="")
    lines = run.stdout.splitlines()
    if run.returncode != 0:
        fail(f"vvp exited with {run.returncode}")
    if any(line.startswith("FOUR-STATE FAIL") for line in lines):
        fail("an output was unknown or an access was not answered after reset")
    if "FOUR-STATE PASS" not in (line.strip() for line in lines):
        fail("the bench ended without its verdict")
    print("four-state simulation: PASS")


if __name__ == "__main__":
    main()
