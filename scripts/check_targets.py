#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

IR_LIMITS = {"dsr_slice": 1.0, "dsr_top": 2.0}
IR_TOTAL = 3.0


class Broken(Exception):
    pass


def geometry(level, database, timeout, threads):
    if not os.path.isfile(database):
        raise Broken(f"missing database {database}")
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", "scripts/check_targets.tcl"]
    environment = dict(os.environ, LEVEL=level, DB=database)
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Broken(f"openroad on {database} took over {timeout} s")
    output = run.stdout + run.stderr
    errors = [line for line in output.splitlines() if line.startswith(("ERROR", "Error", "[ERROR"))]
    if run.returncode or errors:
        raise Broken(f"openroad on {database} exited {run.returncode}: " + " / ".join(errors or output.splitlines()[-5:]))
    rows = []
    ended = False
    for line in output.splitlines():
        fields = line.split("\t")
        if fields[0] == "end":
            ended = fields[1:] == [level]
        elif fields[0] == "target":
            if len(fields) != 6 or fields[1] != level or fields[5] not in ("PASS", "FAIL"):
                raise Broken(f"unparsed line from check_targets.tcl: {line!r}")
            rows.append(tuple(fields[1:]))
    if not ended or not rows:
        raise Broken(f"check_targets.tcl did not finish on {database}")
    return rows


def ir_drops(level, report):
    """{net: worst static drop in % of the supply} from a sign-off report."""
    if not os.path.isfile(report):
        raise Broken(f"missing sign-off report {report}")
    with open(report) as stream:
        try:
            checks = json.load(stream)["checks"]
        except (ValueError, KeyError, TypeError):
            raise Broken(f"{report} is not a sign-off report")
    if "ir" not in checks:
        raise Broken(f"{report} has no ir check (was it an --early or --only run?)")
    drops = {}
    for item in checks["ir"].get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([-+0-9.eE]+) % \(at most", item.get("text", ""))
        if not value:
            raise Broken(f"{report}: no drop figure for {match.group(1)} ({item.get('text')!r})")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise Broken(f"{report}: the ir check gives no drop for any supply net")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Floorplan, cell and IR-drop targets of both levels")
    parser.add_argument("--slice-db", default=os.environ.get("SLICE_DB", "build/dsr_slice/final.odb"))
    parser.add_argument("--top-db", default=os.environ.get("TOP_DB", "build/dsr_top/final.odb"))
    parser.add_argument("--slice-report", default=os.environ.get("SLICE_REPORT", "build/signoff/dsr_slice/report.json"))
    parser.add_argument("--top-report", default=os.environ.get("TOP_REPORT", "build/signoff/dsr_top/report.json"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each openroad session")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "1")))
    arguments = parser.parse_args()

    if not shutil.which("openroad"):
        print("check_targets: openroad is not on PATH")
        return 1
    if not os.path.isfile("scripts/check_targets.tcl") or not os.path.isfile("flow/platform.tcl"):
        print("check_targets: run from the project's root")
        return 1

    rows = []
    broken = []
    levels = {"dsr_slice": (arguments.slice_db, arguments.slice_report),
              "dsr_top": (arguments.top_db, arguments.top_report)}
    drops = {}
    for level, (database, report) in levels.items():
        try:
            rows += geometry(level, database, arguments.timeout, min(arguments.threads, 4))
        except Broken as error:
            broken.append(str(error))
            rows.append((level, "geometry", "not measured", "", "FAIL"))
        try:
            drops[level] = ir_drops(level, report)
        except Broken as error:
            broken.append(str(error))
            rows.append((level, "ir_drop", "not measured", f"at most {IR_LIMITS[level]} %", "FAIL"))

    # IR DROP
    for level, found in drops.items():
        for net, share in sorted(found.items()):
            rows.append((level, f"ir_drop {net}", f"{share:.3f} %", f"at most {IR_LIMITS[level]} %",
                         "PASS" if share <= IR_LIMITS[level] else "FAIL"))
    if len(drops) == 2:
        for net in sorted(set(drops["dsr_slice"]) | set(drops["dsr_top"])):
            if net not in drops["dsr_slice"] or net not in drops["dsr_top"]:
                rows.append(("both", f"ir_drop {net}", "not measured at both levels", f"at most {IR_TOTAL} %", "FAIL"))
                continue
            total = drops["dsr_slice"][net] + drops["dsr_top"][net]
            rows.append(("both", f"ir_drop {net}", f"{total:.3f} %", f"at most {IR_TOTAL} %",
                         "PASS" if total <= IR_TOTAL else "FAIL"))

    # TABLE
    header = ("level", "figure", "value", "limit", "verdict")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(5)]
    for row in [header] + rows:
        print("  ".join(str(field).ljust(width) for field, width in zip(row, widths)).rstrip())
    for message in broken:
        print(f"ERROR: {message}")
    failed = [row for row in rows if row[4] != "PASS"]
    print(f"check_targets: {len(rows) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed or broken else 0


if __name__ == "__main__":
    sys.exit(main())
