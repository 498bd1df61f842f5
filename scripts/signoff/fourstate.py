#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
HERE = Path(__file__).resolve().parent
CONTROL = re.compile(r".*(ready|valid|status|replay|error|wake)$")
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]
RESET_NS = 250.0
IDLE_CYCLES = 400
TRAFFIC_CYCLES = 400


def fail(message):
    print(f"fourstate: FAIL {message}")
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
        fail(f"module {top} not found after elaboration")
    body = re.sub(r"\bfunction\b.*?\bendfunction\b", "", module.group(2), flags=re.S)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def write_bench(path, top, ports, clocks, resets):
    controls = sorted(name for name, (direction, _) in ports.items() if direction == "output" and CONTROL.match(name))
    if not controls:
        fail("no control outputs among the ports")
    main_clock, main_period = clocks[0]
    lines = ["`timescale 1ns/1ps", "module fourstate_bench;"]
    for name, (direction, width) in sorted(ports.items()):
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append("  integer cycle, misses;")
    lines.append("  reg checking;")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for name in sorted(ports)) + ");")
    for index, (clock, period) in enumerate(clocks):
        # Clocks start apart, so that no edge of one lands on an edge of another.
        lines.append(f"  initial begin {clock} = 1'b0; #{1.3 * index + 0.1:.1f}; forever #{period / 2:.3f} {clock} = ~{clock}; end")
    lines.append(f"  always @(negedge {main_clock}) if (checking) begin")
    for name in controls:
        lines.append(f"    if ((^{name}) === 1'bx) begin misses = misses + 1; "
                     f"if (misses <= 20) $display(\"FOURSTATE UNKNOWN {name} at %0t\", $time); end")
    lines.append("  end")
    lines.append("  initial begin")
    lines.append('    $timeformat(-9, 1, " ns", 10);')
    lines.append("    misses = 0;")
    lines.append("    checking = 1'b0;")
    clock_names = {clock for clock, _ in clocks}
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input" and name not in clock_names:
            lines.append(f"    {name} = {width}'d0;")
    for name in resets:
        lines.append(f"    {name} = 1'b0;")
    lines.append(f"    repeat (2) @(posedge {main_clock});")
    lines.append("    checking = 1'b1;")
    lines.append(f"    #{RESET_NS};")
    lines.append(f"    @(negedge {main_clock});")
    for name in resets:
        lines.append(f"    {name} = 1'b1;")
    lines.append(f"    repeat ({IDLE_CYCLES}) @(negedge {main_clock});")
    # Known random requests, with the bus side always ready and no fill data returning.
    lines.append(f"    for (cycle = 0; cycle < {TRAFFIC_CYCLES}; cycle = cycle + 1) begin")
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input" or name in clock_names or name in resets:
            continue
        if re.match(r"(ld\d_|st_)", name):
            words = (width + 31) // 32
            value = "{" + ", ".join(["$urandom"] * words) + "}" if words > 1 else "$urandom"
            lines.append(f"      {name} = {value};")
        elif name.endswith("_ready"):
            lines.append(f"      {name} = 1'b1;")
    lines.append(f"      @(negedge {main_clock});")
    lines.append("    end")
    lines.append('    $display("FOURSTATE DONE %0d", misses);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return controls


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL from reset, watching the control outputs.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.design).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")
    top = design.get("top")
    files = design.get("files") or []
    if not top or not files:
        fail(f"{args.design} names no top or no files")
    for name in files:
        if not Path(name).is_file():
            fail(f"no RTL file {name}")
    clocks = [(clock["port"], float(clock["period_ns"])) for clock in design.get("clocks") or []]
    resets = [reset["port"] for reset in [design.get("reset")] + (design.get("more_resets") or []) if reset]
    if not clocks or not resets:
        fail(f"{args.design} names no clock or no reset")
    for reset in [design.get("reset")] + (design.get("more_resets") or []):
        if reset and reset.get("active") != "low":
            fail(f"reset {reset['port']} is not active low, which this bench drives")
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # ELABORATION
    # Icarus cannot read all of the RTL's SystemVerilog, so Yosys's slang front end elaborates it
    # to plain Verilog first, with processes kept and nothing optimized. Kit cells and macros stay
    # instances and take the kit's simulation models.
    elaborated = work / "elaborated.v"
    script = [f"read_liberty -lib {KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    for macro in MACROS:
        script.append(f"read_liberty -lib {KIT}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib")
    script.append("read_slang " + " ".join(files) + f" --top {top}")
    script.append(f"hierarchy -top {top}")
    script.append("proc")
    script.append("bwmuxmap")
    script.append(f"write_verilog -noattr {elaborated}")
    run(["yosys", "-q", "-p", "; ".join(script)], work / "elaborate.log", args.timeout)
    text = elaborated.read_text()
    ports = read_ports(text, top)
    for name, _ in clocks:
        if name not in ports:
            fail(f"clock {name} is no port of {top}")

    # SIMULATION
    bench = work / "fourstate_bench.v"
    controls = write_bench(bench, top, ports, clocks, resets)
    models = [str(HERE / "sg13g2_slgcp_1.v")]
    for macro in MACROS:
        models.append(str(KIT / "sg13g2_sram" / "verilog" / f"{macro}.v"))
    models.append(str(KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "fourstate_bench", "-o", str(work / "fourstate.vvp"),
         str(bench), str(elaborated)] + models, work / "iverilog.log", args.timeout)
    run(["vvp", "-n", str(work / "fourstate.vvp")], work / "fourstate.log", args.timeout)

    # RESULT
    log = (work / "fourstate.log").read_text()
    for line in log.splitlines():
        if line.startswith("FOURSTATE UNKNOWN"):
            print(f"fourstate: {line[10:]}")
    done = re.search(r"^FOURSTATE DONE (\d+)$", log, re.M)
    if not done:
        fail(f"the bench stopped early, see {work / 'fourstate.log'}")
    misses = int(done.group(1))
    print(f"fourstate: {len(controls)} control outputs watched: {' '.join(controls)}")
    if misses:
        fail(f"{misses} unknown control output samples after reset")
    print("fourstate: PASS")


if __name__ == "__main__":
    main()
