#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

TOP = "korhogo_acq"
CHAINS = 8
MODELLED = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_dllrq_1", "sg13g2_slgcp_1"}
HELD = {"scan_mode": 1, "scan_en": 1, "rst_n": 1, "s_axi_aresetn": 1}
CLOCKS = ("clk", "s_axi_aclk")
SCRIPTS = Path(__file__).resolve().parent


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# NETLIST
def top_ports(text):
    match = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"module {TOP} not found in the netlist")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+?)\s*;",
                                                match.group(2), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[plain(name)] = (direction, width)
    return ports, match.group(2)


def cell_library(body, work):
    used = set(re.findall(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S", body, re.M))
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    stdcell = pdk / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    udp = pdk / "sg13g2_stdcell/verilog/sg13g2_udp.v"
    for path in (stdcell, udp):
        if not path.is_file():
            fail(f"kit model {path} is missing")
    models = {name: text for text, name in
              ((m.group(0), m.group(1)) for m in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", stdcell.read_text(), re.S | re.M))}
    cells = ["`timescale 1ns/10ps"]
    macros = []
    for name in sorted(used - MODELLED):
        if name.startswith("RM_IHPSG13"):
            path = pdk / f"sg13g2_sram/verilog/{name}.v"
            if not path.is_file():
                fail(f"no model for macro {name}")
            macros.append(str(path))
            for core in set(re.findall(r"^\s*(SRAM_\w+)\s", path.read_text(), re.M)):
                found = [str(other) for other in path.parent.glob("*.v")
                         if re.search(rf"^module\s+{core}\b", other.read_text(), re.M)]
                if len(found) != 1:
                    fail(f"model of {core} for macro {name} not found")
                macros += [str(file) for file in found if str(file) not in macros]
        elif name not in models:
            fail(f"no model for cell {name}")
        elif re.search(r"ihp_dff|ihp_latch|\$setuphold", models[name]):
            fail(f"sequential cell {name} has no model for this simulation")
        else:
            # Icarus refuses some of the kit's specify paths, which carry
            # only zero delays and timing checks, so they are left out.
            cells.append(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", models[name], flags=re.S | re.M))
    library = work / "cells.v"
    library.write_text("\n\n".join(cells) + "\n")
    return [str(udp), str(library), str(SCRIPTS / "scan_shift_sim.v")] + macros, pdk / "sg13g2_sram/verilog"


# CHAIN MAP
def chain_map(path, netlist_body):
    if not path.is_file():
        fail(f"chain map {path} is missing")
    lengths = [0] * CHAINS
    listed = set()
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["chain", "order", "instance"]:
        fail(f"chain map {path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit() or int(fields[0]) >= CHAINS:
            fail(f"chain map line {number} not understood: {line!r}")
        chain, order = int(fields[0]), int(fields[1])
        if order != lengths[chain]:
            fail(f"chain map line {number}: position {order} of chain {chain} out of sequence")
        lengths[chain] += 1
        listed.add(plain(fields[2]))
    flops = {}
    for match in re.finditer(r"^\s*sg13g2_sdfrbpq_[12]\s+(\\\S+|\S+)\s*\((.*?)\);", netlist_body, re.M | re.S):
        flops[plain(match.group(1))] = match.group(2)
    # A free spare flop is in no chain: its clock, data, scan and reset pins are on
    # spare tie nets.
    spares = set()
    for name in set(flops) - listed:
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", flops[name]))
        if name.startswith("spare_") and all(
                re.fullmatch(r"spare_\w+_tie_\d+_net", plain(pins.get(pin, ""))) for pin in ("CLK", "D", "SCD", "SCE", "RESET_B")):
            spares.add(name)
    flops = set(flops) - spares
    if spares:
        print(f"{len(spares)} free spare flops, tied off and in no chain")
    if flops != listed:
        fail(f"{len(flops - listed)} scan flops of the netlist are in no chain, "
             f"{len(listed - flops)} listed instances are no scan flops of the netlist")
    if 0 in lengths:
        fail(f"chain {lengths.index(0)} is empty in the map")
    return lengths


# TESTBENCH
def testbench(ports, lengths, pattern_length, period, work):
    declarations = []
    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name in CLOCKS:
            connections.append(f"    .{name}(shift_clock)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            declarations.append(f"  wire {vector}{name} = {width}'d{HELD.get(name, 0)};")
            connections.append(f"    .{name}({name})")
        else:
            declarations.append(f"  wire {vector}{name};")
            connections.append(f"    .{name}({name})")
    cycles = max(lengths) - 1 + pattern_length
    half = period / 2
    text = f"""`timescale 1ns/10ps
module scan_shift_tb;

  reg [{CHAINS - 1}:0] pattern [0:{pattern_length - 1}];
  integer length [0:{CHAINS - 1}];
  integer compared [0:{CHAINS - 1}];
  integer mismatches [0:{CHAINS - 1}];
  integer unknown [0:{CHAINS - 1}];
  integer cycle;
  integer chain;
  integer bit;
  integer errors;
  reg shift_clock;
  reg [{CHAINS - 1}:0] scan_in;
  wire [{CHAINS - 1}:0] scan_out;
{chr(10).join(declarations)}

  {TOP} dut (
{("," + chr(10)).join(connections)}
  );

  initial begin
    #{(cycles + 10) * period};
    $display("SCAN SHIFT FAIL: time-out after {cycles + 10} shift cycles");
    $finish;
  end

  initial begin
    $readmemb("{work / 'pattern.txt'}", pattern);
{chr(10).join(f"    length[{c}] = {n};" for c, n in enumerate(lengths))}
    for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    shift_clock = 1'b0;
    scan_in = {CHAINS}'d0;

    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = (cycle < {pattern_length}) ? pattern[cycle] : {CHAINS}'d0;
      #{half} shift_clock = 1'b1;
      #{half / 2};
      for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin
        bit = cycle - length[chain] + 1;
        if (bit >= 0 && bit < {pattern_length}) begin
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain] = unknown[chain] + 1;
            if (unknown[chain] <= 5)
              $display("scan_out[%0d] is %b in cycle %0d, where bit %0d was due", chain, scan_out[chain], cycle, bit);
          end else if (scan_out[chain] !== pattern[bit][chain]) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= 5)
              $display("scan_out[%0d] is %b in cycle %0d, where bit %0d was %b", chain, scan_out[chain], cycle, bit, pattern[bit][chain]);
          end
        end
      end
      #{half / 2} shift_clock = 1'b0;
    end

    errors = 0;
    for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d unknown",
               chain, length[chain], compared[chain], mismatches[chain], unknown[chain]);
      errors = errors + mismatches[chain] + unknown[chain];
      if (compared[chain] != {pattern_length})
        errors = errors + 1;
    end
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d bits wrong", errors);
    $finish;
  end

endmodule
"""
    path = work / "scan_shift_tb.v"
    path.write_text(text)
    return path, cycles


# PATTERN
def write_pattern(lengths, margin, seed, work):
    generator = random.Random(seed)
    flush = max(lengths)
    columns = []
    for chain in range(CHAINS):
        bits = [((position + chain) >> 1) & 1 for position in range(flush)]
        bits += [generator.randint(0, 1) for _ in range(margin)]
        columns.append(bits)
    rows = ["".join(str(columns[chain][position]) for chain in reversed(range(CHAINS)))
            for position in range(flush + margin)]
    (work / "pattern.txt").write_text("\n".join(rows) + "\n")
    return flush + margin


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--map", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--period", type=float, default=40.0)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    start = time.time()
    arguments.work.mkdir(parents=True, exist_ok=True)
    if not arguments.netlist.is_file():
        fail(f"netlist {arguments.netlist} is missing")
    ports, body = top_ports(arguments.netlist.read_text())
    for name, direction, width in [("scan_in", "input", CHAINS), ("scan_out", "output", CHAINS),
                                   ("scan_en", "input", 1), ("scan_mode", "input", 1),
                                   ("clk", "input", 1), ("s_axi_aclk", "input", 1)]:
        if ports.get(name) != (direction, width):
            fail(f"port {name} ({direction}, {width} bits) is missing, found {ports.get(name)}")
    lengths = chain_map(arguments.map, body)
    print("chain lengths from the map: " + " ".join(str(n) for n in lengths))

    sources, macro_dir = cell_library(body, arguments.work)
    pattern_length = write_pattern(lengths, arguments.margin, arguments.seed, arguments.work)
    bench, cycles = testbench(ports, lengths, pattern_length, arguments.period, arguments.work)
    print(f"{pattern_length} pattern bits, {cycles} shift cycles at {arguments.period} ns")

    binary = arguments.work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-I", str(macro_dir), "-s", "scan_shift_tb",
                       "-o", str(binary), str(bench), str(arguments.netlist)] + sources
    run_command = ["vvp", "-n", str(binary)]
    log = arguments.work / "scan_shift.log"
    with log.open("w") as output:
        for command in (compile_command, run_command):
            output.write(" ".join(command) + "\n")
            output.flush()
            try:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                fail(f"{command[0]} timed out after {arguments.timeout} s (log {log})")
            except FileNotFoundError:
                fail(f"{command[0]} is not installed")
            if result.returncode != 0:
                fail(f"{command[0]} ended with code {result.returncode} (log {log})")
    lines = [line for line in log.read_text().splitlines() if not line.startswith(("iverilog ", "vvp "))]
    for line in lines:
        if line.startswith(("chain ", "scan_out", "SCAN SHIFT")):
            print(line)
    print(f"{time.time() - start:.0f} s")
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT")]
    if verdicts != ["SCAN SHIFT PASS"]:
        fail(f"no pass from the testbench (log {log})")


if __name__ == "__main__":
    main()
