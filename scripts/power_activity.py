#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "korhogo_acq"
OWN_MODELS = ROOT / "scripts" / "power_cells.v"
WRAPPER = ROOT / "scripts" / "power_bench.sv"


def fail(message):
    print(f"POWER ACTIVITY FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    with log.open("a") as output:
        output.write(" ".join(map(str, command)) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(f"{command[0]} ended with code {result.returncode} (log {log})")


# CELL MODELS
def cell_library(netlist_text, work):
    used = set(re.findall(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S", netlist_text, re.M))
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    stdcell = pdk / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    if not stdcell.is_file():
        fail(f"kit model {stdcell} is missing")
    kit = {match.group(1): match.group(0) for match in
           re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", stdcell.read_text(), re.S | re.M)}
    own = set(re.findall(r"^module\s+(\w+)", OWN_MODELS.read_text(), re.M))

    cells = ["`timescale 1ns/1ps"]
    macros = []
    for name in sorted(used - own):
        if name.startswith("RM_IHPSG13"):
            path = pdk / f"sg13g2_sram/verilog/{name}.v"
            if not path.is_file():
                fail(f"no model for macro {name}")
            macros.append(path)
            for core in set(re.findall(r"^\s*(RM_IHPSG13_\w+_core_\w+|SRAM_\w+)\s", path.read_text(), re.M)):
                found = [other for other in path.parent.glob("*core_behavioral*.v")
                         if re.search(rf"^module\s+{core}\b", other.read_text(), re.M)]
                if not found:
                    fail(f"model of {core} for macro {name} not found")
                macros += [file for file in found if file not in macros]
        elif name not in kit:
            fail(f"no model for cell {name}")
        elif re.search(r"\bihp_\w+\s*\(", kit[name]):
            fail(f"cell {name} has only a table model in the kit and none in {OWN_MODELS.name}")
        else:
            cells.append(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", kit[name], flags=re.S | re.M))
    library = work / "kit_cells.v"
    library.write_text("\n\n".join(cells) + "\n")
    return [library, OWN_MODELS] + macros


# ACTIVITY TABLE
# OpenSTA's SAIF reader takes no slash in a name, and every flat instance
# name of the netlist has one (u_lane_0/u_stage_4/_0858_), so the pins of
# the design are listed in a table of their own instead. Only ports of the
# cells are kept, not the nets inside the cell models.
def port_names(model_files):
    ports = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
            names = re.findall(r"(\w+)\s*(?:,|$)", re.sub(r"//[^\n]*", "", match.group(2)))
            ports[match.group(1)] = set(names)
    return ports


def activity_table(saif, netlist_text, ports, scope, table, clocks):
    cells = {name.replace("\\", ""): cell for cell, name in
             re.findall(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\S+)\s*\(", netlist_text, re.M)}
    header = re.search(rf"^module\s+{TOP}\s*\((.*?)\);", netlist_text, re.S | re.M)
    top_ports = {name.replace("\\", "") for name in re.findall(r"(\\?\S+?)\s*(?:,|$)", header.group(1))}
    duration = None
    path = []
    rows = 0
    instances = set()
    found = []
    with saif.open() as source:
        for line in source:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")")) * 1e-12
            elif text.startswith("(INSTANCE "):
                path.append(text.split(None, 1)[1])
            elif path and line.rstrip("\n") == " " * len(path) + ")":
                path.pop()
            elif text.startswith("(") and " (T0 " in text and path[:len(scope)] == scope:
                depth = len(path) - len(scope)
                name, _, counts = text[1:].partition(" ")
                name = name.replace("\\", "")
                values = dict(re.findall(r"\((T\w) (\d+)\)", counts))
                if depth == 0:
                    bit = re.sub(r"\[\d+\]$", "", name)
                    if name not in top_ports and bit not in top_ports:
                        continue
                    pin = name
                elif depth == 1:
                    instance = path[-1].replace("\\", "")
                    cell = cells.get(instance)
                    if cell is None or re.sub(r"\[\d+\]$", "", name) not in ports.get(cell, ()):
                        continue
                    instances.add(instance)
                    pin = f"{instance}/{name}"
                else:
                    continue
                if duration is None:
                    fail(f"{saif} gives no DURATION ahead of its nets")
                found.append((pin, int(values.get("T0", 0)), int(values.get("T1", 0)), int(values.get("TC", 0))))

    # Verilator's SAIF can give a free-running testbench clock a single
    # toggle, and with it every net that the netlist's buffers make a copy of
    # it. Those rows, the same figures as the short clock port's, are marked
    # so that the estimate takes the clock definition for them. A gated
    # branch has figures of its own and keeps them.
    short = set()
    for pin, low, high, toggles in found:
        if pin in clocks and toggles < duration / (clocks[pin] * 1e-9):
            print(f"clock port {pin}: {toggles} toggles in {duration * 1e6:.1f} us, short of its period, "
                  "its copies take the clock definition")
            short.add((low, high, toggles))
    with table.open("w") as output:
        output.write("pin\tdensity\tduty\n")
        for pin, low, high, toggles in found:
            if (low, high, toggles) in short:
                output.write(f"{pin}\tclock\tclock\n")
            else:
                output.write(f"{pin}\t{toggles / duration:.6g}\t{high * 1e-12 / duration:.6g}\n")
            rows += 1
    if rows == 0:
        fail(f"no pin of scope {'/'.join(scope)} found in {saif}")
    return rows, len(instances), len(cells)


def write_table(arguments, netlist_text, models, design):
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    rows, annotated, total = activity_table(arguments.saif, netlist_text, port_names(models),
                                            ["power_bench", "bench", "dut"], arguments.table, clocks)
    print(f"activity of {rows} pins on {annotated} of {total} instances in {arguments.table}")


def main():
    parser = argparse.ArgumentParser(description="Run the workload test on a netlist and write its SAIF.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--saif", required=True, type=Path)
    parser.add_argument("--table", required=True, type=Path, help="activity table for the power estimate")
    parser.add_argument("--convert", action="store_true", help="only convert an existing SAIF into the table")
    parser.add_argument("--period", type=float, default=None, help="clk period in ns, design.json by default")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    start = time.time()
    design = json.loads((ROOT / "design.json").read_text())
    period = arguments.period
    if period is None:
        period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    if not arguments.netlist.is_file():
        fail(f"netlist {arguments.netlist} is missing")
    netlist_text = arguments.netlist.read_text()
    if not re.search(rf"^module\s+{TOP}\b", netlist_text, re.M):
        fail(f"module {TOP} not found in {arguments.netlist}")

    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    log = work / "activity.log"
    log.write_text("")
    models = cell_library(netlist_text, work)

    if arguments.convert:
        if not arguments.saif.is_file():
            fail(f"activity file {arguments.saif} is missing")
        write_table(arguments, netlist_text, models, design)
        return

    # BUILD
    bench = [ROOT / name for name in design["bench"]["files"]]
    includes = [f"-I{ROOT / name}" for name in design["bench"]["inc"]]
    for path in bench + [WRAPPER]:
        if not path.is_file():
            fail(f"missing source {path}")
    threads = str(arguments.threads)
    build = ["verilator", "--binary", "--timing", "--trace-saif", "-O3", "--x-assign", "0", "--x-initial", "0",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "power_bench",
             "-j", threads, "--build-jobs", threads, "--Mdir", str(work / "obj"), "-o", "power_bench",
             *includes, *map(str, bench), str(WRAPPER), str(arguments.netlist), *map(str, models)]
    run(build, log, arguments.timeout)
    print(f"built in {time.time() - start:.0f} s")

    # WORKLOAD
    # The bench reads its data files relative to the checkout.
    arguments.saif.parent.mkdir(parents=True, exist_ok=True)
    arguments.saif.unlink(missing_ok=True)
    simulation = [str(work / "obj" / "power_bench"), "+test=workload", f"+period_ns={period}",
                  f"+activity={arguments.saif.resolve()}"]
    before = log.stat().st_size
    run(simulation, log, arguments.timeout, cwd=ROOT)
    output = log.read_text()[before:]
    verdicts = [line for line in output.splitlines() if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        fail(f"the workload test did not pass on the netlist (log {log})")
    if not arguments.saif.is_file() or arguments.saif.stat().st_size == 0:
        fail(f"no activity written to {arguments.saif}")
    write_table(arguments, netlist_text, models, design)
    finish = re.search(r"\$finish at ([^;\s]+)", output)
    print(f"workload passed{' at ' + finish.group(1) if finish else ''}, {time.time() - start:.0f} s, "
          f"activity in {arguments.saif}")


if __name__ == "__main__":
    main()
