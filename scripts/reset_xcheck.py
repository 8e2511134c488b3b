#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# PORT RULES

RESET_CYCLES = {"rst_n": 16, "reg_rst_n": 8, "pt_rst_n": 16}
DIVIDED_CLOCKS = {"reg_clk": ("clk", 2)}
CLOCK_OFFSET_PS = {"pt_clk": 313}   # asynchronous clocks start out of phase
MODE_INPUTS = {"test_mode": 0, "scan_en": 0}
TEST_PORTS = {"scan_in", "scan_out"}
DOMAIN_PREFIXES = [("s_axil_", "reg_clk"), ("pt_", "pt_clk")]

# Multi-bit and side-band outputs are only looked at while their valid is high.
QUALIFIERS = {
    "out_data": "out_valid",
    "out_desc": "out_valid",
    "pt_out_data": "pt_out_valid",
    "pt_out_keep": "pt_out_valid",
    "pt_out_last": "pt_out_valid",
    "s_axil_bresp": "s_axil_bvalid",
    "s_axil_rdata": "s_axil_rvalid",
    "s_axil_rresp": "s_axil_rvalid",
}


class CheckError(Exception):
    pass


def require_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"tool not found: {name}")


def run(command, log, timeout, cwd=None):
    started = time.monotonic()
    # Each tool runs in its own process group, so that a time-out also ends the children that a
    # wrapper such as verilator starts.
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            if sys.exc_info()[0] is subprocess.TimeoutExpired:
                raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s (log {log})")
            raise
    if returncode != 0:
        lines = Path(log).read_text(errors="replace").splitlines()
        tail = "\n".join(lines[-20:])
        raise CheckError(f"{Path(command[0]).name} exited with {returncode} (log {log})\n{tail}")
    return time.monotonic() - started


def module_file(files, top):
    pattern = re.compile(r"^\s*module\s+" + re.escape(top) + r"\b", re.M)
    for name in files:
        if pattern.search(Path(name).read_text(errors="replace")):
            return name
    raise CheckError(f"no file in the list defines module {top}")


def read_ports(top_file, top, work, timeout):
    ports_json = work / "ports.json"
    run(["yosys", "-q", "-p", f"read_verilog -sv -lib {top_file}; write_json {ports_json}"],
        work / "ports.log", timeout)
    modules = json.loads(ports_json.read_text())["modules"]
    if top not in modules:
        raise CheckError(f"yosys found no module {top} in {top_file}")
    return [(name, port["direction"], len(port["bits"])) for name, port in modules[top]["ports"].items()]


def domain_of(port, clocks):
    for prefix, clock in DOMAIN_PREFIXES:
        if port.startswith(prefix):
            if clock not in clocks:
                raise CheckError(f"port {port} belongs to {clock}, which the design does not declare")
            return clock
    if "clk" not in clocks:
        raise CheckError(f"no clock for port {port}")
    return "clk"


def classify(ports, design, ready_idle):
    clocks = {clock["port"]: round(clock["period_ns"] * 1000) for clock in design["clocks"]}
    resets = {}
    for entry in [design["reset"]] + design.get("more_resets", []):
        name = entry["port"]
        clock = name.replace("rst_n", "clk")
        if entry["active"] != "low" or clock not in clocks or name not in RESET_CYCLES:
            raise CheckError(f"no rule for reset {name}")
        resets[name] = (clock, RESET_CYCLES[name])

    widths = {name: width for name, _, width in ports}
    roles = {}
    for name, direction, width in ports:
        if name in clocks:
            roles[name] = ("clock", None)
        elif name in resets:
            roles[name] = ("reset", resets[name][0])
        elif name in TEST_PORTS:
            roles[name] = ("test", None)
        elif direction == "input":
            if name in MODE_INPUTS:
                roles[name] = ("mode", MODE_INPUTS[name])
            elif width == 1 and re.search(r"(valid|grant)$", name):
                roles[name] = ("handshake", 0)
            elif width == 1 and name.endswith("ready"):
                roles[name] = ("handshake", ready_idle)
            else:
                roles[name] = ("data", None)
        elif name in QUALIFIERS:
            if QUALIFIERS[name] not in widths:
                raise CheckError(f"qualifier {QUALIFIERS[name]} of {name} is not a port")
            roles[name] = ("qualified", QUALIFIERS[name])
        elif width == 1:
            roles[name] = ("control", None)
        else:
            raise CheckError(f"no rule for output {name} ({width} bits)")
    return clocks, resets, roles


# TESTBENCH

def testbench(top, ports, clocks, resets, roles, cycles, x_in_reset):
    widths = {name: width for name, _, width in ports}
    directions = {name: direction for name, direction, _ in ports}
    domains = {name: domain_of(name, clocks) for name in widths if roles[name][0] in
               ("handshake", "data", "control", "qualified")}

    def decl(name):
        width = widths[name]
        vector = f"[{width - 1}:0] " if width > 1 else ""
        return vector, width

    lines = ["`timescale 1ps/1ps", "", "module xcheck_tb;", ""]

    lines.append("  // PORTS")
    for name, direction, _ in ports:
        vector, width = decl(name)
        role, value = roles[name]
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif role == "clock":
            lines.append(f"  reg {vector}{name} = 1'b0;")
        elif role == "mode":
            lines.append(f"  reg {vector}{name} = {width}'d{value};")
        else:
            lines.append(f"  reg {vector}{name} = {{{width}{{1'bx}}}};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    lines.append("  // CLOCKS")
    independent = [name for name in clocks if name not in DIVIDED_CLOCKS]
    for name in independent:
        period = clocks[name]
        high = period // 2
        low = period - high
        divided = [(child, ratio) for child, (parent, ratio) in DIVIDED_CLOCKS.items()
                   if parent == name and child in clocks]
        lines.append("  initial begin")
        if name in CLOCK_OFFSET_PS:
            lines.append(f"    #{CLOCK_OFFSET_PS[name]};")
        for child, ratio in divided:
            if ratio != 2 or clocks[child] != period * 2:
                raise CheckError(f"{child} must be {name} divided by 2")
            lines.append(f"    {child} = 1'b0;")
        lines.append("    forever begin")
        lines.append(f"      #{low} {name} = 1'b1;")
        for child, _ in divided:
            lines.append(f"      {child} = ~{child};")
        lines.append(f"      #{high} {name} = 1'b0;")
        lines += ["    end", "  end", ""]
    for child, (parent, _) in DIVIDED_CLOCKS.items():
        if child in clocks and parent not in clocks:
            raise CheckError(f"{child} is divided from {parent}, which the design does not declare")

    lines.append("  // RESETS")
    for reset, (clock, length) in resets.items():
        handshakes = [name for name in widths if roles[name][0] == "handshake" and domains[name] == clock]
        idle = [f"    {name} = 1'b{roles[name][1]};" for name in handshakes]
        lines += [f"  reg released_{clock} = 1'b0;", f"  longint release_{clock} = 0;", "  initial begin",
                  f"    repeat (2) @(negedge {clock});", f"    {reset} = 1'b0;"]
        if not x_in_reset:
            lines += idle
        lines += [f"    repeat ({length}) @(posedge {clock});", f"    @(negedge {clock});", f"    {reset} = 1'b1;"]
        if x_in_reset:
            lines += idle
        lines += [f"    release_{clock} = $time;",
                  f"    $display(\"XCHECK RELEASE {reset} %0t\", $time);",
                  f"    released_{clock} = 1'b1;", "  end", ""]

    lines.append("  // MONITORS")
    checked = [name for name in widths if roles[name][0] in ("control", "qualified")]
    for name in checked:
        clock = domains[name]
        if clock not in [entry[0] for entry in resets.values()]:
            raise CheckError(f"output {name} is on {clock}, which has no reset")
        role, qualifier = roles[name]
        sample = clocks[clock] // 5
        condition = f"{qualifier} === 1'b1" if role == "qualified" else "1'b1"
        lines += [f"  integer checks_{name} = 0;", f"  integer unknown_{name} = 0;",
                  f"  longint first_known_{name} = -1;", f"  longint first_unknown_{name} = -1;",
                  f"  longint last_unknown_{name} = -1;",
                  f"  always @(posedge {clock} or negedge {clock}) begin",
                  f"    #{sample};",
                  f"    if (first_known_{name} == -1 && ^{name} !== 1'bx)",
                  f"      first_known_{name} = $time;",
                  f"    if (released_{clock} && {condition}) begin",
                  f"      checks_{name} = checks_{name} + 1;",
                  f"      if (^{name} === 1'bx) begin",
                  f"        if (unknown_{name} < 10)",
                  f"          $display(\"XCHECK UNKNOWN {name} %0t %b\", $time, {name});",
                  f"        if (unknown_{name} == 0)",
                  f"          first_unknown_{name} = $time;",
                  f"        last_unknown_{name} = $time;",
                  f"        unknown_{name} = unknown_{name} + 1;",
                  "      end", "    end", "  end", ""]

    slowest = max(clocks, key=lambda name: clocks[name])
    released = " && ".join(f"released_{clock}" for clock in sorted({entry[0] for entry in resets.values()}))
    lines += ["  // END", "  initial begin", f"    wait ({released});",
              f"    repeat ({cycles}) @(posedge {slowest});"]
    for name in checked:
        clock = domains[name]
        lines.append(f"    $display(\"XCHECK OUTPUT {name} {clock} {roles[name][0]} %0d %0d %0t %0t %0t %0t\", "
                     f"checks_{name}, unknown_{name}, release_{clock}, first_known_{name}, "
                     f"first_unknown_{name}, last_unknown_{name});")
    lines += ["    $display(\"XCHECK END %0t\", $time);", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


# ONE LEVEL

SCENARIOS = {
    "idle": {"ready_idle": 1, "x_in_reset": False},
    "x-in-reset": {"ready_idle": 0, "x_in_reset": True},
}


def check_design(design_path, args, out, report):
    design = json.loads(design_path.read_text())
    top = design["top"]

    files = [ROOT / name for name in design["files"]]
    for old, new in args.replace:
        matches = [index for index, name in enumerate(files) if name.name == old]
        if not matches:
            raise CheckError(f"--replace: {old} is not in {design_path}")
        for index in matches:
            files[index] = Path(new).resolve()
    files += sorted((ROOT / "rtl" / "models").glob("*.v"))
    files.append(ROOT / "tb" / "xcheck" / "clock_gate_model.v")
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        raise CheckError("missing input files: " + ", ".join(missing))

    failures = []
    for scenario in args.scenarios:
        settings = SCENARIOS[scenario]
        work = out / top / scenario
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        top_file = module_file(files, top)
        ports = read_ports(top_file, top, work, args.timeout)
        clocks, resets, roles = classify(ports, design, settings["ready_idle"])
        bench = work / "xcheck_tb.sv"
        bench.write_text(testbench(top, ports, clocks, resets, roles, args.cycles, settings["x_in_reset"]))

        compile_seconds = run(["iverilog", "-g2012", "-o", str(work / "xcheck.vvp"), "-s", "xcheck_tb", str(bench)]
                              + [str(name) for name in files], work / "compile.log", args.timeout)
        sim_log = work / "sim.log"
        sim_seconds = run(["vvp", "-n", str(work / "xcheck.vvp")], sim_log, args.timeout, cwd=work)

        text = sim_log.read_text(errors="replace")
        if "XCHECK END" not in text:
            raise CheckError(f"simulation stopped before its end (log {sim_log})")
        releases = re.findall(r"^XCHECK RELEASE (\S+) (\d+)", text, re.M)
        outputs = re.findall(r"^XCHECK OUTPUT (\S+) (\S+) (\S+) (\d+) (\d+) (\d+) (-?\d+) (-?\d+) (-?\d+)",
                             text, re.M)
        expected = [name for name in roles if roles[name][0] in ("control", "qualified")]
        if sorted(name for name, *_ in outputs) != sorted(expected) or len(releases) != len(resets):
            raise CheckError(f"simulation report is incomplete (log {sim_log})")

        report.append(f"{top} {scenario}: resets " +
                      ", ".join(f"{name} released at {int(at)} ps" for name, at in releases))
        report.append(f"{'output':16} {'clock':8} {'rule':10} {'samples':>8} {'unknown':>8} {'known from':>12}")
        found = []
        control = 0
        samples = []
        for name, clock, rule, checks, unknown, release, known, first, last in outputs:
            known_text = f"{int(known)} ps" if int(known) >= 0 else "never"
            report.append(f"{name:16} {clock:8} {rule:10} {int(checks):8d} {int(unknown):8d} {known_text:>12}")
            if rule == "control":
                control += 1
                samples.append(int(checks))
                if int(checks) == 0:
                    found.append(f"{name}: never sampled")
            if int(unknown):
                cycle = clocks[clock]
                found.append(f"{name}: X or Z in {unknown} of {checks} samples, from {first} ps to {last} ps "
                             f"({(int(first) - int(release)) // cycle} to {(int(last) - int(release)) // cycle} "
                             f"{clock} cycles after release)")
        report.append("")
        print(f"{top} {scenario}: {control} control outputs sampled {min(samples)} to {max(samples)} times, "
              f"{len(outputs) - control} qualified outputs, {len(found)} failing "
              f"(compile {compile_seconds:.1f} s, simulation {sim_seconds:.1f} s)")
        failures += [f"{scenario}: {item}" for item in found]
    return failures


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset.")
    parser.add_argument("designs", nargs="*", default=["designs/dsr_top.json", "designs/dsr_slice.json"])
    parser.add_argument("--out", default=os.environ.get("XCHECK_OUT", "build/checks/reset_xcheck"))
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=PATH",
                        help="use PATH in place of the listed RTL file named FILE")
    parser.add_argument("--cycles", type=int, default=400, help="cycles of the slowest clock after the last release")
    parser.add_argument("--scenario", dest="scenarios", action="append", choices=sorted(SCENARIOS),
                        help="idle: handshake inputs idle from reset assertion, ready inputs 1; "
                             "x-in-reset: handshake inputs X until release, ready inputs 0 (default both)")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool run")
    args = parser.parse_args()
    try:
        args.replace = [entry.split("=", 1) for entry in args.replace]
        if any(len(entry) != 2 for entry in args.replace):
            raise CheckError("--replace takes FILE=PATH")
        for tool in ("iverilog", "vvp", "yosys"):
            require_tool(tool)
        out = Path(args.out)
        if not out.is_absolute():
            out = ROOT / out
        args.scenarios = args.scenarios or list(SCENARIOS)
        out.mkdir(parents=True, exist_ok=True)
        report = []
        failures = {}
        for name in args.designs:
            path = Path(name) if Path(name).is_absolute() else ROOT / name
            if not path.is_file():
                raise CheckError(f"missing design file: {path}")
            failures[path.stem] = check_design(path, args, out, report)
        (out / "report.txt").write_text("\n".join(report))
    except CheckError as error:
        print(f"RESET XCHECK FAIL: {error}")
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"RESET XCHECK FAIL: {type(error).__name__}: {error}")
        return 1

    print(f"report: {out / 'report.txt'}")
    bad = {level: items for level, items in failures.items() if items}
    for level, items in bad.items():
        for item in items:
            print(f"  {level}: {item}")
    if bad:
        print(f"RESET XCHECK FAIL: unknown control outputs in {', '.join(bad)}")
        return 1
    print(f"RESET XCHECK PASS: {', '.join(failures)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
