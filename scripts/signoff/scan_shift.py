#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
HERE = Path(__file__).resolve().parent
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PLAIN_FLOP = re.compile(r"sg13g2_(df|dlh|dll)\w+")
LOCKUP_LATCH = "sg13g2_dllrq_1"
COMPARED_BITS = 200


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def read_ports(text, top):
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"module {top} not found in the netlist")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2)):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        fail(f"no ports read from module {top}")
    return ports, module.group(2)


def cell_types(body):
    types = {}
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", body, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        types[master] = types.get(master, 0) + 1
    return types


def write_bench(path, top, ports, clocks, held, chains, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    for name, (direction, width) in sorted(ports.items()):
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append(f"  reg [{chains - 1}:0] shifted_in [0:{cycles - 1}];")
    lines.append(f"  reg [{chains - 1}:0] shifted_out [0:{cycles - 1}];")
    lines.append("  integer cycle, chain, length, step, found, inverted, matched;")
    connections = ", ".join(f".{name}({name})" for name in sorted(ports))
    lines.append(f"  {top} dut ({connections});")
    lines.append("  initial begin")
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input":
            continue
        value = held.get(name, 0)
        lines.append(f"    {name} = {width}'d{value};")
    lines.append("    #10;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = $urandom;")
    lines.append("      shifted_in[cycle] = scan_in;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("      #4;")
    lines.append("      shifted_out[cycle] = scan_out;")
    lines.append("      #1;")
    lines.append("    end")
    # A chain of length L puts the bit taken at edge t on scan_out after edge t + L - 1.
    lines.append(f"    for (chain = 0; chain < {chains}; chain = chain + 1) begin")
    lines.append("      found = 0;")
    lines.append(f"      for (length = 1; length <= {cycles - COMPARED_BITS} && found == 0; length = length + 1) begin")
    lines.append("        for (inverted = 0; inverted < 2 && found == 0; inverted = inverted + 1) begin")
    lines.append("          matched = 1;")
    lines.append(f"          for (step = length - 1; step < {cycles} && matched == 1; step = step + 1) begin")
    lines.append("            if ((shifted_out[step][chain] ^ inverted[0]) !== shifted_in[step - length + 1][chain]) matched = 0;")
    lines.append("          end")
    lines.append("          if (matched == 1) begin")
    lines.append("            found = length;")
    lines.append('            $display("CHAIN %0d LENGTH %0d INVERTED %0d", chain, length, inverted);')
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append('      if (found == 0) $display("CHAIN %0d BROKEN", chain);')
    lines.append("    end")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dcu")
    parser.add_argument("--work", required=True)
    parser.add_argument("--clocks", default="clk ring_clk")
    parser.add_argument("--hold", default="scan_en=1 test_mode=1 rst_n=1 ring_rst_n=1")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    # NETLIST
    text = netlist.read_text()
    ports, body = read_ports(text, args.top)
    if "scan_in" not in ports or "scan_out" not in ports:
        fail("the top has no scan_in or scan_out port")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        fail(f"scan_in has {chains} bits but scan_out has {ports['scan_out'][1]}")
    clocks = args.clocks.split()
    held = {}
    for item in args.hold.split():
        name, value = item.split("=")
        held[name] = int(value)
    for name in clocks + list(held):
        if name not in ports:
            fail(f"the top has no port {name}")
    types = cell_types(body)
    scan_flops = sum(count for master, count in types.items() if SCAN_FLOP.fullmatch(master))
    plain = {master: count for master, count in types.items()
             if PLAIN_FLOP.fullmatch(master) and master != LOCKUP_LATCH}
    if plain:
        fail("registers without a scan input: " + ", ".join(f"{count} {master}" for master, count in plain.items()))
    if scan_flops == 0:
        fail("no scan flops in the netlist")
    print(f"scan_shift: {netlist}, {chains} chains, {scan_flops} scan flops")

    # CELL MODELS
    # Cells come from the typical Liberty, with the clock gate's own model, and macros as empty
    # shells, since no chain passes through them.
    macros = sorted(master for master in types if master.startswith("RM_IHPSG13"))
    script = [f"read_liberty -ignore_miss_func {KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    for master in macros:
        script.append(f"read_liberty -lib {KIT}/sg13g2_sram/lib/{master}_typ_1p20V_25C.lib")
    script.append(f"write_verilog -noattr {work}/cells.v")
    script.append(f"write_verilog -noattr -blackboxes {work}/macros.v")
    run(["yosys", "-q", "-p", "; ".join(script)], work / "cells.log", 300)
    models = (work / "cells.v").read_text() + (work / "macros.v").read_text()
    missing = [master for master in types
               if not re.search(r"\bmodule\s+" + re.escape(master) + r"\b", models)
               and master != "sg13g2_slgcp_1"]
    if missing:
        fail("no model for " + ", ".join(missing))

    # BENCH
    cycles = scan_flops + COMPARED_BITS + 1
    bench = work / "scan_shift_bench.v"
    write_bench(bench, args.top, ports, clocks, held, chains, cycles)
    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)
    run(["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_bench", "--Mdir", str(build), "-o", "scan_shift_bench",
         str(bench), str(netlist), str(work / "cells.v"), str(work / "macros.v"), str(HERE / "sg13g2_slgcp_1.v")],
        work / "verilator.log", args.timeout)
    run([str(build / "scan_shift_bench")], work / "shift.log", args.timeout)

    # RESULT
    log = (work / "shift.log").read_text()
    if "SHIFT DONE" not in log:
        fail(f"the bench stopped early, see {work / 'shift.log'}")
    lengths = {}
    broken = []
    for line in log.splitlines():
        if line.startswith("CHAIN"):
            words = line.split()
            if words[2] == "BROKEN":
                broken.append(int(words[1]))
            elif words[2] == "LENGTH":
                lengths[int(words[1])] = (int(words[3]), int(words[5]))
            else:
                fail(f"unread line in the bench log: {line}")
    for chain in range(chains):
        if chain in lengths:
            length, inverted = lengths[chain]
            print(f"scan_shift: chain {chain} shifts through {length} flops" + (", inverted" if inverted else ""))
    if broken:
        fail("no pattern came out of chain " + ", ".join(str(chain) for chain in broken))
    if len(lengths) != chains:
        fail(f"{chains - len(lengths)} chains gave no result")
    total = sum(length for length, _ in lengths.values())
    if total != scan_flops:
        fail(f"the chains shift through {total} flops, but the netlist has {scan_flops}")
    print(f"scan_shift: PASS, {chains} chains, {total} flops")


if __name__ == "__main__":
    main()
