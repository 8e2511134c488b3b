import argparse
import bisect
import collections
import os
import re
import statistics
import sys

import odb

# STAGES
# Register, macro-pin and port groups of the top by their place in the data flow. The first
# match wins, and a group that matches nothing keeps its own name in the tables.
STAGES = [
    (r"^port (in_data|in_meta)\b", "ingress ports"),
    (r"^reg u_steer\.(main_|skid_|gen_skid_slot)", "ingress skid"),
    (r"^reg u_steer\.steer_", "steering register"),
    (r"^reg (column_data|column_meta|column_cmd|slice_in_valid)\b", "column registers"),
    (r"^block u_slice_\d+/(in_data|in_meta|in_cmd|in_valid)\b", "slice inputs"),
    (r"^block u_slice_\d+/(out_data|out_desc|out_valid)\b", "slice outputs"),
    (r"^block u_slice_\d+/(out_avail|in_credit|evt_)", "slice status"),
    (r"^block u_slice_\d+/out_grant\b", "slice grants"),
    (r"^reg u_merge\.bus_\w+_1\b", "release bus register"),
    (r"^reg u_merge\.u_egress\.entries\b", "egress buffer"),
    (r"^reg u_merge\.u_egress\.", "egress pointers"),
    (r"^reg (out_data|out_desc|out_valid)\b", "egress output register"),
    (r"^port (out_data|out_desc|out_valid)\b", "egress ports"),
    (r"^port pt_in_", "pass-through input ports"),
    (r"^reg (u_passthru\.u_east\.d|u_passthru\.west_)", "pass-through west stage"),
    (r"^reg pt_out_", "pass-through east stage"),
    (r"^port pt_out_", "pass-through output ports"),
    (r"^reg (slice_grant|u_merge\.)", "release arbiter"),
    (r"^reg (u_regs\.|u_passthru\.|u_steer\.gen_credit|u_steer\.credit_seen|cmd_|core_ready|evt_|s_axil_)",
     "registers and counters"),
    (r"^(port scan_|block u_slice_\d+/scan_)", "scan ports"),
]

REPEATERS = ("BUF", "INV", "HB")
FLOPS = ("SDF", "DFF", "ICG")
DATA_WIDTH = 16          # smaller groups are controls, used only where a cone has nothing wider
CONE_DEPTH = 12
MATCHING_SHARE = 0.95    # markers whose crossing guides must name exactly the report's nets


class Broken(Exception):
    pass


def group_name(name):
    name = re.sub(r"\\?\[\d+\\?\]", "[*]", name)
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def um(value, dbu):
    return value / dbu


# REPORT

MARKER = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\s*srcs:(?P<sources>[^\n]*)\n"
    r"\s*comment: capacity:(?P<capacity>\d+) usage:(?P<usage>\d+) overflow:(?P<overflow>\d+)\n"
    r"\s*bbox = \((?P<x0>[\d.]+), (?P<y0>[\d.]+)\) - \((?P<x1>[\d.]+), (?P<y1>[\d.]+)\) on Layer (?P<layer>\S+)\n")


def read_report(path):
    if not os.path.isfile(path):
        raise Broken(f"missing congestion report {path}")
    text = open(path, errors="replace").read()
    if text and not text.endswith("\n"):
        text += "\n"
    markers = []
    position = 0
    while position < len(text):
        match = MARKER.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            shown = text[position:].split("\n", 1)[0]
            raise Broken(f"{path} line {line}: unparsed: {shown!r}")
        sources = match["sources"].split()
        for source in sources:
            if not source.startswith("net:"):
                raise Broken(f"{path}: source {source!r} is not a net")
        capacity, usage, overflow = (int(match[key]) for key in ("capacity", "usage", "overflow"))
        if overflow != usage - capacity or overflow <= 0:
            raise Broken(f"{path}: marker at ({match['x0']}, {match['y0']}) has capacity {capacity}, "
                         f"usage {usage} and overflow {overflow}")
        markers.append({
            "direction": match[1],
            "nets": [source[4:] for source in sources],
            "capacity": capacity,
            "usage": usage,
            "overflow": overflow,
            "box": tuple(float(match[key]) for key in ("x0", "y0", "x1", "y1")),
            "crossings": [],
        })
        position = match.end()
    if not markers:
        raise Broken(f"{path}: no congestion markers")
    return markers


# DATABASE

def read_database(path):
    if not os.path.isfile(path):
        raise Broken(f"missing database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Broken(f"{path}: no block")
    return database, chip.getBlock()


def place_markers(markers, block):
    dbu = block.getDbUnitsPerMicron()
    grid = block.getGCellGrid()
    if grid is None:
        raise Broken("database has no gcell grid")
    columns = list(grid.getGridX())
    rows = list(grid.getGridY())
    placed = {}
    for marker in markers:
        x0, y0 = (round(value * dbu) for value in marker["box"][:2])
        column = bisect.bisect_right(columns, x0) - 1
        row = bisect.bisect_right(rows, y0) - 1
        if column < 0 or row < 0 or columns[column] != x0 or rows[row] != y0:
            raise Broken(f"marker at ({marker['box'][0]}, {marker['box'][1]}) is not on the database's gcell grid")
        for name in marker["nets"]:
            if block.findNet(name) is None:
                raise Broken(f"net {name} of the marker at ({marker['box'][0]}, {marker['box'][1]}) "
                             "is not in the database")
        marker["gcell"] = (marker["direction"][0], column, row)
        if marker["gcell"] in placed:
            raise Broken(f"two {marker['direction'].lower()} markers at ({marker['box'][0]}, {marker['box'][1]})")
        placed[marker["gcell"]] = marker
    return placed, columns, rows


# A net crosses a horizontal marker where one of its guides on a horizontal layer spans the
# gcell's east edge, and a vertical one where a guide on a vertical layer spans its north edge.
# A cut is a vertical line on a gcell edge, between two heights.
def find_crossings(block, tech, placed, columns, rows, cuts):
    directions = {}
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING":
            directions[layer.getName()] = layer.getDirection()
    guides = 0
    for net in block.getNets():
        for guide in net.getGuides():
            guides += 1
            layer = guide.getLayer().getName()
            box = guide.getBox()
            if directions.get(layer) == "HORIZONTAL":
                first = bisect.bisect_right(columns, box.xMin())
                last = bisect.bisect_left(columns, box.xMax())
                low = bisect.bisect_right(rows, box.yMin()) - 1
                high = bisect.bisect_left(rows, box.yMax())
                for edge in range(first, last):
                    for row in range(low, high):
                        marker = placed.get(("H", edge - 1, row))
                        if marker:
                            marker["crossings"].append((net, layer))
                for cut in cuts:
                    if box.xMin() < cut["x"] < box.xMax() and box.yMin() < cut["top"] and box.yMax() > cut["bottom"]:
                        cut["crossings"].append((net, layer))
            elif directions.get(layer) == "VERTICAL":
                first = bisect.bisect_right(rows, box.yMin())
                last = bisect.bisect_left(rows, box.yMax())
                low = bisect.bisect_right(columns, box.xMin()) - 1
                high = bisect.bisect_left(columns, box.xMax())
                for edge in range(first, last):
                    for column in range(low, high):
                        marker = placed.get(("V", column, edge - 1))
                        if marker:
                            marker["crossings"].append((net, layer))
    if guides == 0:
        raise Broken("database has no route guides (not globally routed)")


# FLOORPLAN ZONES
# Rows and columns come from the placed hard macros. With two rows the gap between them is
# the spine.

def intervals(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def zone_finder(block):
    boxes = [inst.getBBox() for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst.isPlaced()]
    if not boxes:
        raise Broken("database has no placed hard macros to name the regions by")
    dbu = block.getDbUnitsPerMicron()
    row_spans = intervals((um(box.yMin(), dbu), um(box.yMax(), dbu)) for box in boxes)
    column_spans = intervals((um(box.xMin(), dbu), um(box.xMax(), dbu)) for box in boxes)
    if len(row_spans) == 2:
        row_names = ["south row", "spine", "north row"]
    else:
        row_names = []
        for index in range(len(row_spans)):
            row_names += [f"row {index}", f"between rows {index} and {index + 1}"]
        row_names = row_names[:-1]

    def band(value, spans, names, before, after):
        if value < spans[0][0]:
            return before
        for index, (low, high) in enumerate(spans):
            if value < high:
                return names[2 * index] if value >= low else names[2 * index - 1]
        return after

    column_names = []
    for index in range(len(column_spans)):
        column_names += [f"column {index}", f"channel {index}-{index + 1}"]

    def zone(x, y):
        row = band(y, row_spans, row_names, "south edge", "north edge")
        column = band(x, column_spans, column_names, "west column", "east column")
        return f"{row}, {column}"

    return zone


# ENDPOINTS

class Netlist:
    def __init__(self, block):
        self.sizes = collections.Counter()
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                for iterm in inst.getITerms():
                    self.sizes[self.describe_pin(iterm)] += 1
            elif master.getName().startswith(FLOPS):
                self.sizes["reg " + group_name(inst.getName())] += 1
        for bterm in block.getBTerms():
            self.sizes["port " + group_name(bterm.getName())] += 1
        self.cone_memo = {}
        self.length_memo = {}

    def describe_pin(self, iterm):
        return f"block {iterm.getInst().getName()}/{group_name(iterm.getMTerm().getName())}"

    @staticmethod
    def repeater(inst):
        master = inst.getMaster()
        return not master.isBlock() and master.getName().startswith(REPEATERS)

    # Endpoints are (kind, group, role, location): kind is reg, block, port or gate.
    def endpoint(self, iterm):
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock():
            found, x, y = iterm.getAvgXY()
            role = "clock" if iterm.getSigType() == "CLOCK" else "data"
            return ("block", self.describe_pin(iterm), role, (x, y) if found else self.centre(inst))
        pin = iterm.getMTerm().getName()
        if master.getName().startswith(FLOPS):
            role = {"SI": "scan chain", "SE": "scan enable", "CLK": "clock"}.get(pin, "data")
            return ("reg", "reg " + group_name(inst.getName()), role, self.centre(inst))
        return ("gate", inst, "data", self.centre(inst))

    def centre(self, inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    def port(self, bterm):
        location = None
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                location = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        return ("port", "port " + group_name(bterm.getName()), "data", location)

    def root(self, net):
        while True:
            driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(driver) != 1 or not self.repeater(driver[0].getInst()):
                return net
            inputs = [iterm.getNet() for iterm in driver[0].getInst().getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
            if len(inputs) != 1:
                return net
            net = inputs[0]

    def sources(self, net):
        found = [self.port(bterm) for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
        found += [self.endpoint(iterm) for iterm in net.getITerms() if iterm.isOutputSignal()]
        return found

    def sinks(self, net, depth=0):
        found = [self.port(bterm) for bterm in net.getBTerms() if bterm.getIoType() in ("OUTPUT", "INOUT")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if self.repeater(inst) and depth < 64:
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        found += self.sinks(output.getNet(), depth + 1)
            else:
                found.append(self.endpoint(iterm))
        return found

    # Registers, macro pins and ports behind (or ahead of) a net, through logic.
    def cone(self, net, backward):
        key = (net.getName(), backward)
        if key in self.cone_memo:
            return self.cone_memo[key]
        found = []
        seen = set()
        frontier = [net]
        for _ in range(CONE_DEPTH):
            following = []
            for current in frontier:
                start = self.root(current) if backward else current
                for end in (self.sources(start) if backward else self.sinks(start)):
                    if end[0] != "gate":
                        found.append(end)
                        continue
                    gate = end[1]
                    if gate.getName() in seen:
                        continue
                    seen.add(gate.getName())
                    for iterm in gate.getITerms():
                        wanted = iterm.isInputSignal() if backward else iterm.isOutputSignal()
                        if wanted and iterm.getNet() is not None and iterm.getSigType() == "SIGNAL":
                            following.append(iterm.getNet())
            frontier = following
            if not frontier:
                break
        self.cone_memo[key] = found
        return found

    def chain_length(self, net, depth=0):
        name = net.getName()
        if name in self.length_memo:
            return self.length_memo[name]
        steps = 0
        for guide in net.getGuides():
            box = guide.getBox()
            layer = guide.getLayer()
            extent = box.dx() if layer.getDirection() == "HORIZONTAL" else box.dy()
            span = min(box.dx(), box.dy())
            steps += max(0, extent - span)
        length = steps
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and self.repeater(inst) and depth < 64:
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        length += self.chain_length(output.getNet(), depth + 1)
        self.length_memo[name] = length
        return length


def stage_of(group):
    for pattern, stage in STAGES:
        if re.search(pattern, group):
            return stage
    return group


def pick_data(ends, sizes):
    data = [end for end in ends if end[2] == "data"]
    if not data:
        return ends
    wide = [end for end in data if sizes[end[1]] >= DATA_WIDTH]
    return wide or data


def slice_numbers(ends):
    numbers = set()
    for end in ends:
        match = re.match(r"block u_slice_(\d+)/", end[1])
        if match:
            numbers.add(int(match[1]))
    return numbers


# Slices that at least a tenth of a bus's signals reach, with their counts.
def slice_text(slices_by_signal):
    counts = collections.Counter(number for numbers in slices_by_signal.values() for number in numbers)
    shown = [f"{number}:{count}" for number, count in sorted(counts.items())
             if count >= 0.1 * len(slices_by_signal)]
    return " ".join(shown)


def describe(ends, sizes):
    roles = {end[2] for end in ends}
    if ends and len(roles) == 1 and roles != {"data"}:
        return roles.pop(), []
    chosen = pick_data(ends, sizes)
    stages = collections.Counter(stage_of(end[1]) for end in chosen)
    if not stages:
        return "none", chosen
    named = sorted(stage for stage, _ in stages.most_common(3))
    more = len(stages) - len(named)
    return " + ".join(named) + (f" + {more} more" if more else ""), chosen


def classify(netlist, net):
    root = netlist.root(net)
    direct_sources = netlist.sources(root)
    sources = direct_sources
    if any(end[0] == "gate" for end in sources):
        sources = [end for end in sources if end[0] != "gate"] + netlist.cone(root, True)
    direct_sinks = netlist.sinks(net)
    sinks = direct_sinks
    if any(end[0] == "gate" for end in sinks):
        sinks = [end for end in sinks if end[0] != "gate"] + netlist.cone(net, False)
    if net.getSigType() == "CLOCK" or root.getSigType() == "CLOCK":
        return ("clock tree", "clock pins"), root, [], [], []
    source_stage, source_ends = describe(sources, netlist.sizes)
    sink_stage, sink_ends = describe([end for end in sinks if end[2] == "data"] or sinks, netlist.sizes)
    # Logic that a register or pin drives on the way to its sinks, named after that source.
    logic = []
    named = [end for end in direct_sources if end[0] != "gate"]
    if len(named) == 1:
        for end in direct_sinks:
            if end[0] == "gate":
                logic.append(("gate", f"logic after {named[0][1]}", "data", end[3]))
    return (source_stage, sink_stage), root, source_ends, sink_ends, logic


# TABLES

def table(headers, rows, aligns=None):
    widths = [len(header) for header in headers]
    for row in rows:
        widths = [max(width, len(str(cell))) for width, cell in zip(widths, row)]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    lines = ["  ".join(f"{header:{align}{width}}" for header, align, width in zip(headers, aligns, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)))
    return "\n".join(lines)


def spread(values):
    ordered = sorted(values)
    low = ordered[int(0.1 * (len(ordered) - 1))]
    high = ordered[int(0.9 * (len(ordered) - 1))]
    return low, statistics.mean(ordered), high


def main():
    parser = argparse.ArgumentParser(description="Buses that cross the overflowing gcells of a global route")
    parser.add_argument("--db", required=True, help="global-routed database")
    parser.add_argument("--report", required=True, help="global router's congestion report")
    parser.add_argument("--out", help="file for the tables, besides standard output")
    parser.add_argument("--rows", type=int, default=20, help="buses in the bus table")
    parser.add_argument("--buses", type=int, default=10, help="buses in the placement table")
    parser.add_argument("--cut", action="append", default=[], metavar="X:BOTTOM:TOP",
                        help="count the buses across a vertical line (um)")
    parser.add_argument("--relief", action="append", default=[], metavar="NAME=PATTERN",
                        help="overflow left at the markers without the buses whose names match")
    arguments = parser.parse_args()

    cuts = []
    for text in arguments.cut:
        try:
            x, bottom, top = (float(value) for value in text.split(":"))
        except ValueError:
            raise Broken(f"cut {text!r} is not X:BOTTOM:TOP")
        cuts.append({"text": text, "um": (x, bottom, top), "crossings": []})
    reliefs = []
    for text in arguments.relief:
        name, _, pattern = text.partition("=")
        if not name or not pattern:
            raise Broken(f"relief {text!r} is not NAME=PATTERN")
        try:
            reliefs.append((name, re.compile(pattern)))
        except re.error as error:
            raise Broken(f"relief {text!r}: {error}")

    markers = read_report(arguments.report)
    database, block = read_database(arguments.db)
    dbu = block.getDbUnitsPerMicron()
    placed, columns, rows = place_markers(markers, block)
    die = block.getDieArea()
    for cut in cuts:
        x, bottom, top = (round(value * dbu) for value in cut["um"])
        if not (die.xMin() < x < die.xMax() and die.yMin() <= bottom < top <= die.yMax()):
            raise Broken(f"cut {cut['text']} is not inside the die")
        cut["x"] = min(columns, key=lambda line: abs(line - x))
        cut["bottom"], cut["top"] = bottom, top
    find_crossings(block, database.getTech(), placed, columns, rows, cuts)

    # MATCH AGAINST THE REPORT
    differing = []
    for marker in markers:
        crossing = {net.getName() for net, _ in marker["crossings"]}
        if crossing != set(marker["nets"]):
            differing.append(marker)
    if len(differing) > (1 - MATCHING_SHARE) * len(markers):
        raise Broken(f"{len(differing)} of {len(markers)} markers name other nets than the guides cross "
                     "(report and database from different runs?)")

    # CLASSIFY
    netlist = Netlist(block)
    zone = zone_finder(block)
    layers = sorted({layer for marker in markers for _, layer in marker["crossings"]},
                    key=lambda name: (len(name), name))
    buses = collections.defaultdict(lambda: {
        "signals": set(), "crossings": 0, "share": 0.0, "layers": collections.Counter(),
        "zones": collections.Counter(), "slices": {}, "sources": {}, "sinks": {}, "logic": {}})
    regions = collections.defaultdict(lambda: {
        "markers": 0, "overflow": 0, "x": [], "y": [], "nets": set(), "layers": collections.Counter(),
        "buses": collections.defaultdict(lambda: {"signals": set(), "crossings": 0,
                                                  "layers": collections.Counter()})})
    classified = {}
    for marker in markers:
        x0, y0, x1, y1 = marker["box"]
        place = zone((x0 + x1) / 2, (y0 + y1) / 2)
        region = regions[place]
        region["markers"] += 1
        region["overflow"] += marker["overflow"]
        region["x"] += [x0, x1]
        region["y"] += [y0, y1]
        for net, layer in marker["crossings"]:
            name = net.getName()
            if name not in classified:
                classified[name] = classify(netlist, net)
            key, root, sources, sinks, logic = classified[name]
            bus = buses[key]
            bus["signals"].add(root.getName())
            bus["crossings"] += 1
            bus["share"] += marker["overflow"] / len(marker["crossings"])
            bus["layers"][layer] += 1
            bus["zones"][place] += 1
            bus["slices"][root.getName()] = slice_numbers(sources + sinks)
            for end in sources:
                bus["sources"][(end[1], end[3])] = end
            for end in sinks:
                bus["sinks"][(end[1], end[3])] = end
            for end in logic:
                bus["logic"][(end[1], end[3])] = end
            region["nets"].add(name)
            region["layers"][layer] += 1
            entry = region["buses"][key]
            entry["signals"].add(root.getName())
            entry["crossings"] += 1
            entry["layers"][layer] += 1

    def label(key):
        return f"{key[0]} -> {key[1]}"

    # TABLES
    output = []
    total = sum(marker["overflow"] for marker in markers)
    output.append(f"database  {arguments.db}")
    output.append(f"report    {arguments.report}")
    output.append(f"markers   {len(markers)} ({sum(m['direction'] == 'Horizontal' for m in markers)} horizontal), "
                  f"overflow {total}, crossing nets {len(classified)}")
    output.append(f"markers whose crossing guides name other nets than the report: {len(differing)}")
    for marker in differing[:5]:
        crossing = {net.getName() for net, _ in marker["crossings"]}
        output.append(f"  ({marker['box'][0]}, {marker['box'][1]}): report only "
                      f"{sorted(set(marker['nets']) - crossing)}, guides only {sorted(crossing - set(marker['nets']))}")

    output.append("\nREGIONS\n")
    rows_out = []
    for name, region in sorted(regions.items(), key=lambda item: -item[1]["overflow"]):
        rows_out.append([name, region["markers"], region["overflow"],
                         f"{min(region['x']):.0f}-{max(region['x']):.0f}",
                         f"{min(region['y']):.0f}-{max(region['y']):.0f}", len(region["nets"])]
                        + [region["layers"][layer] for layer in layers])
    output.append(table(["region", "markers", "overflow", "x (um)", "y (um)", "nets"] + layers, rows_out))

    # A bus's share of the overflow gives every crossing of a marker an equal part of its overflow.
    output.append("\nBUSES\n")
    ranked = sorted(buses.items(), key=lambda item: -item[1]["share"])
    rows_out = []
    for key, bus in ranked[:arguments.rows]:
        lengths = [netlist.chain_length(block.findNet(signal)) / dbu for signal in bus["signals"]]
        main_zone, main_count = bus["zones"].most_common(1)[0]
        rows_out.append([label(key), slice_text(bus["slices"]),
                         len(bus["signals"]), bus["crossings"], f"{bus['share']:.0f}"]
                        + [bus["layers"][layer] for layer in layers]
                        + [f"{statistics.mean(lengths):.0f}", f"{main_zone} ({100 * main_count // bus['crossings']}%)"])
    rest = ranked[arguments.rows:]
    if rest:
        rows_out.append([f"{len(rest)} other buses", "", sum(len(bus["signals"]) for _, bus in rest),
                         sum(bus["crossings"] for _, bus in rest), f"{sum(bus['share'] for _, bus in rest):.0f}"]
                        + [sum(bus["layers"][layer] for _, bus in rest) for layer in layers] + ["", ""])
    output.append(table(["bus (source -> sink)", "slices", "signals", "crossings", "overflow"] + layers
                        + ["route (um)", "main region"], rows_out,
                        ["<", "<", ">", ">", ">"] + [">"] * len(layers) + [">", "<"]))

    output.append("\nBUSES BY REGION\n")
    rows_out = []
    for name, region in sorted(regions.items(), key=lambda item: -item[1]["overflow"]):
        entries = sorted(region["buses"].items(), key=lambda item: -item[1]["crossings"])
        shown = entries[:6]
        for key, entry in shown:
            rows_out.append([name, label(key), len(entry["signals"]), entry["crossings"]]
                            + [entry["layers"][layer] for layer in layers])
        if len(entries) > len(shown):
            rest = [entry for _, entry in entries[len(shown):]]
            rows_out.append([name, f"{len(rest)} other buses", sum(len(entry["signals"]) for entry in rest),
                             sum(entry["crossings"] for entry in rest)]
                            + [sum(entry["layers"][layer] for entry in rest) for layer in layers])
    output.append(table(["region", "bus (source -> sink)", "signals", "crossings"] + layers, rows_out,
                        ["<", "<", ">", ">"] + [">"] * len(layers)))

    if reliefs:
        output.append("\nOVERFLOW WITHOUT THE MATCHING BUSES (first order, nothing rerouted)\n")
        rows_out = []
        for name, pattern in reliefs:
            matched = [key for key in buses if pattern.search(label(key))]
            if not matched:
                raise Broken(f"relief {name}: no bus matches {pattern.pattern!r}")
            left = 0
            cleared = 0
            removed = 0
            for marker in markers:
                taken = 0
                for net, _ in marker["crossings"]:
                    if pattern.search(label(classified[net.getName()][0])):
                        taken += 1
                removed += taken
                remaining = max(0, marker["overflow"] - taken)
                left += remaining
                cleared += remaining == 0
            rows_out.append([name, len(matched), removed, left, f"{100 * (total - left) / total:.0f}%", cleared])
        output.append(table(["fix", "buses", "crossings taken", "overflow left", "reduction", "markers cleared"],
                            rows_out))

    for cut in cuts:
        x_um = cut["x"] / dbu
        output.append(f"\nCUT AT X = {x_um:.2f} UM FROM Y = {cut['um'][1]:.2f} TO {cut['um'][2]:.2f} UM\n")
        entries = collections.defaultdict(lambda: {"signals": {}, "nets": set(), "layers": collections.Counter()})
        for net, layer in cut["crossings"]:
            name = net.getName()
            if name not in classified:
                classified[name] = classify(netlist, net)
            key, root, sources, sinks, _ = classified[name]
            entry = entries[key]
            entry["signals"][root.getName()] = slice_numbers(sources + sinks)
            entry["nets"].add(name)
            entry["layers"][layer] += 1
        cut_layers = sorted({layer for _, layer in cut["crossings"]}, key=lambda name: (len(name), name))
        rows_out = []
        for key, entry in sorted(entries.items(), key=lambda item: -len(item[1]["nets"])):
            rows_out.append([label(key), slice_text(entry["signals"]), len(entry["signals"]), len(entry["nets"])]
                            + [entry["layers"][layer] for layer in cut_layers])
        rows_out.append(["all", "", sum(len(entry["signals"]) for entry in entries.values()),
                         sum(len(entry["nets"]) for entry in entries.values())]
                        + [sum(entry["layers"][layer] for entry in entries.values()) for layer in cut_layers])
        output.append(table(["bus (source -> sink)", "slices", "signals", "nets"] + cut_layers, rows_out,
                            ["<", "<", ">", ">"] + [">"] * len(cut_layers)))

    output.append("\nPLACEMENT OF THE BUSES' ENDS (um, 10th percentile / mean / 90th percentile)\n")
    rows_out = []
    for key, bus in ranked[:arguments.buses]:
        for side, ends in (("source", bus["sources"]), ("logic", bus["logic"]), ("sink", bus["sinks"])):
            groups = collections.defaultdict(list)
            for group, location in ends:
                if location is not None:
                    groups[group].append(location)
            for group, locations in sorted(groups.items(), key=lambda item: -len(item[1])):
                if len(locations) < 0.05 * len(bus["signals"]):
                    continue
                x_low, x_mean, x_high = spread([x / dbu for x, _ in locations])
                y_low, y_mean, y_high = spread([y / dbu for _, y in locations])
                rows_out.append([label(key), side, group, len(locations),
                                 f"{x_low:.0f} / {x_mean:.0f} / {x_high:.0f}",
                                 f"{y_low:.0f} / {y_mean:.0f} / {y_high:.0f}"])
    output.append(table(["bus (source -> sink)", "end", "group", "cells or pins", "x", "y"], rows_out,
                        ["<", "<", "<", ">", ">", ">"]))

    text = "\n".join(output) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    try:
        main()
    except Broken as error:
        print(f"CONGESTION BUSES FAIL: {error}")
        sys.exit(1)
