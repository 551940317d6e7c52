#!/usr/bin/env python3
"""Hand-off check of the engine's abstract and timing views.

The abstract's pins and every timing view's pins must equal the engine's
DEF pins by name and direction (supply pins by name and use). The timing
views' interface arcs (setup of the ingress, match and APB inputs, clock to
output of their outputs) must agree with the interface paths of the engine's
final timing at the same corner within a tolerance; see the integration notes,
"Views of the engine".

    check_views.py --def DEF --lef LEF --sdc SDC --tolerance PS
                   --corner NAME LIB PATHS [--corner NAME LIB PATHS ...]

PATHS is the final timing's report of the interface paths at that corner
(flow/top/port_arcs.tcl). Prints one line per finding and a last line
"PASS views: ..." or "FAIL views: ..."; exits 1 on a failure, and on any
file or line that it cannot read.
"""

import argparse
import bisect
import re
import sys


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


# DEF
def def_pins(path):
    text = read(path)
    match = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no PINS section in {path}")
    pins = {}
    for entry in match.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            raise Unreadable(f"cannot read the DEF pin entry '{entry[:60]}'")
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if not direction:
            raise Unreadable(f"the DEF pin {name} has no direction")
        pins[name] = (direction.group(1), use.group(1) if use else "SIGNAL")
    if len(pins) != int(match.group(1)):
        raise Unreadable(f"{path} counts {match.group(1)} pins but lists {len(pins)}")
    return pins


# LEF
def lef_pins(path):
    text = read(path)
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, not one")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", macros[0][1], re.S | re.M):
        direction = re.search(r"^\s*DIRECTION (\w+) ;", body, re.M)
        use = re.search(r"^\s*USE (\w+) ;", body, re.M)
        if not direction:
            raise Unreadable(f"the LEF pin {name} has no direction")
        pins[name] = (direction.group(1), use.group(1) if use else "SIGNAL")
    if len(pins) != len(re.findall(r"^\s*PIN ", macros[0][1], re.M)):
        raise Unreadable(f"cannot read every PIN of {path}")
    return pins


# Liberty
def groups(text, start, end):
    """Yield (head, body_start, body_end) of the groups directly inside text[start:end]."""
    position = start
    pattern = re.compile(r'([A-Za-z_]+)\s*\(([^)]*)\)\s*\{')
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = min((i for i in (text.find("{", index, end), text.find("}", index, end)) if i >= 0), default=-1)
            if brace < 0:
                raise Unreadable("an unclosed group in a Liberty file")
            depth += 1 if text[brace] == "{" else -1
            index = brace + 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(text, name):
    match = re.search(r"^\s*%s\s*:\s*\"?([^\";]+)\"?\s*;" % name, text, re.M)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.sub(r"[\s\\\"]", "", text).split(",") if value != ""]


class Liberty:
    def __init__(self, path):
        self.path = path
        text = read(path)
        self.templates = {}
        self.cell = None
        library = list(groups(text, 0, len(text)))
        if len(library) != 1 or library[0][0] != "library":
            raise Unreadable(f"{path} holds no single library group")
        _, _, start, end = library[0]
        for kind, name, body_start, body_end in groups(text, start, end):
            body = text[body_start:body_end]
            if kind == "lu_table_template":
                variables = [attribute(body, "variable_%d" % i) for i in (1, 2)]
                indices = [re.search(r'index_%d\s*\("([^"]*)"\)' % i, body) for i in (1, 2)]
                self.templates[name] = [(variable, numbers(index.group(1)) if index else None)
                                        for variable, index in zip(variables, indices) if variable]
            elif kind == "cell":
                if self.cell is not None:
                    raise Unreadable(f"{path} holds more than one cell")
                self.cell = (name, body_start, body_end)
        if self.cell is None:
            raise Unreadable(f"{path} holds no cell")
        self.pins = {}
        self.pg_pins = {}
        self.arcs = {}
        self.read_pins(text, self.cell[1], self.cell[2])

    def read_pins(self, text, start, end):
        for kind, name, body_start, body_end in groups(text, start, end):
            body = text[body_start:body_end]
            if kind == "pg_pin":
                self.pg_pins[name] = attribute(body, "pg_type")
            elif kind == "bus":
                self.read_pins(text, body_start, body_end)
            elif kind == "pin":
                own = re.sub(r"timing\s*\(\)\s*\{.*", "", body, flags=re.S)
                self.pins[name] = attribute(own, "direction")
                for arc_kind, _, arc_start, arc_end in groups(text, body_start, body_end):
                    if arc_kind != "timing":
                        continue
                    arc = text[arc_start:arc_end]
                    # The view writes an arc's early times in a second group
                    # with an sdf_cond; the late times stand in the group without
                    key = (name, attribute(arc, "related_pin"), attribute(arc, "timing_type"))
                    if attribute(arc, "sdf_cond") is not None:
                        key += ("early",)
                    if key in self.arcs:
                        raise Unreadable(f"{self.path}: two groups {key}")
                    tables = {}
                    for table, template, table_start, table_end in groups(text, arc_start, arc_end):
                        tables[table] = self.table(template, text[table_start:table_end])
                    self.arcs[key] = tables

    def table(self, template, body):
        if template == "scalar":
            return ([], numbers(re.search(r'values\s*\((.*?)\)\s*;', body, re.S).group(1)))
        if template not in self.templates:
            raise Unreadable(f"{self.path}: no template {template}")
        axes = []
        for number, (variable, index) in enumerate(self.templates[template], 1):
            own = re.search(r'index_%d\s*\("([^"]*)"\)' % number, body)
            axes.append((variable, numbers(own.group(1)) if own else index))
        values = re.search(r'values\s*\((.*?)\)\s*;', body, re.S)
        if not values:
            raise Unreadable(f"{self.path}: a table without values")
        return (axes, numbers(values.group(1)))


def interpolate(table, point):
    """Bilinear interpolation (linear beyond the last index) at point {variable: value}."""
    axes, values = table
    if not axes:
        return values[0]

    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    if len(axes) == 1:
        variable, index = axes[0]
        lower, upper, weight = bracket(index, point[variable])
        return values[lower] + weight * (values[upper] - values[lower])
    (first, index_1), (second, index_2) = axes
    if len(values) != len(index_1) * len(index_2):
        raise Unreadable("a table whose values do not fill its indices")
    lower_1, upper_1, weight_1 = bracket(index_1, point[first])
    lower_2, upper_2, weight_2 = bracket(index_2, point[second])
    at = lambda i, j: values[i * len(index_2) + j]
    low = at(lower_1, lower_2) + weight_2 * (at(lower_1, upper_2) - at(lower_1, lower_2))
    high = at(upper_1, lower_2) + weight_2 * (at(upper_1, upper_2) - at(upper_1, lower_2))
    return low + weight_1 * (high - low)


# Final timing's interface paths
LINE = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)([\^v]\s+)?(\S.*)$")


def path_points(text, where):
    """[(numbers, edge, description)] of one report, and the clock named in it."""
    points = []
    for line in text.splitlines():
        stripped = line.strip()
        if (not stripped or stripped.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:", "Corner:",
                                                 "Cap ", "---", "(")) or stripped in ("slack (MET)",)):
            continue
        match = LINE.match(line)
        if not match:
            raise Unreadable(f"{where}: cannot read the line '{line}'")
        values = [float(value) for value in match.group(1).split()]
        edge = match.group(2).strip() if match.group(2) else None
        points.append((values, edge, match.group(3)))
    return points


def final_arcs(path, corner):
    text = read(path)
    blocks = re.split(r"^### ", text, flags=re.M)
    if blocks[0].strip():
        raise Unreadable(f"{path}: text before the first path")
    arcs = {}
    for block in blocks[1:]:
        head, _, body = block.partition("\n")
        parts = head.split()
        if len(parts) != 3 or parts[0] not in ("setup", "output") or parts[2] != corner:
            raise Unreadable(f"{path}: cannot read the head '### {head}'")
        kind, port, _ = parts
        where = f"{path}, {kind} {port}"
        if body.strip() == "No paths found.":
            arcs[(kind, port)] = None
            continue
        if not re.search(r"^Corner: %s$" % corner, body, re.M):
            raise Unreadable(f"{where}: the path is not of the corner {corner}")
        points = path_points(body, where)
        edges = [i for i, (_, _, text) in enumerate(points) if re.fullmatch(r"clock (\S+) \(rise edge\)", text)]
        if len(edges) != 2:
            raise Unreadable(f"{where}: {len(edges)} clock edges, not 2")
        clock = re.fullmatch(r"clock (\S+) \(rise edge\)", points[edges[0]][2]).group(1)
        capture_clock = re.fullmatch(r"clock (\S+) \(rise edge\)", points[edges[1]][2]).group(1)
        launch, capture = points[edges[0]:edges[1]], points[edges[1]:]
        clock_in = f"{clock} (in)"

        def find(points, description, what):
            found = [point for point in points if point[2] == description]
            if len(found) != 1:
                raise Unreadable(f"{where}: {len(found)} lines '{description}' in the {what}")
            return found[0]

        if kind == "setup":
            if capture_clock != clock:
                raise Unreadable(f"{where}: launched by {clock} and captured by {capture_clock}")
            port_point = find(launch, f"{port} (in)", "data path")
            arrival = find(launch, "data arrival time", "data path")[0][-1]
            clock_point = find(capture, clock_in, "capture clock path")
            setup = find(capture, "library setup time", "capture clock path")[0][-2]
            uncertainty = [i for i, point in enumerate(capture) if point[2] == "clock uncertainty"]
            if len(uncertainty) != 1:
                raise Unreadable(f"{where}: no clock uncertainty line")
            register = capture[uncertainty[0] - 1]
            if not register[2].endswith(")") or "/" not in register[2]:
                raise Unreadable(f"{where}: no register clock pin before the uncertainty")
            value = (arrival - port_point[0][-1]) - setup - (register[0][-1] - clock_point[0][-1])
            arcs[(kind, port)] = dict(clock=clock, edge=port_point[1], value=value,
                                      clock_slew=clock_point[0][1], data_slew=port_point[0][1])
        else:
            clock_point = find(launch, clock_in, "launch clock path")
            port_point = find(launch, f"{port} (out)", "data path")
            index = launch.index(port_point)
            driver = launch[index - 1]
            if len(driver[0]) != 4:
                raise Unreadable(f"{where}: no load on the line ahead of the output port")
            value = port_point[0][-1] - clock_point[0][-1]
            arcs[(kind, port)] = dict(clock=clock, edge=port_point[1], value=value, clock_slew=clock_point[0][1],
                                      load=driver[0][0])
    return arcs


def sdc_late_derate(path):
    """The late derate of every delay, as the written constraints give it."""
    found = [float(match.group(1)) for match in
             re.finditer(r"^set_timing_derate -late (\S+)$", read(path), re.M)]
    others = re.findall(r"^set_timing_derate .*-late .*$", read(path), re.M)
    if len(found) != 1 or len(others) != 1:
        raise Unreadable(f"{path} gives no single late derate of every delay")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIB", "PATHS"))
    options = parser.parse_args()

    failures = []
    try:
        pins = def_pins(options.def_file)
        signals = {name: direction for name, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
        supplies = {name: use for name, (direction, use) in pins.items() if use in ("POWER", "GROUND")}
        lef = lef_pins(options.lef)
        for name in sorted(set(pins) - set(lef)):
            failures.append(f"the abstract has no pin {name}")
        for name in sorted(set(lef) - set(pins)):
            failures.append(f"the abstract's pin {name} is not a pin of the DEF")
        for name in sorted(set(pins) & set(lef)):
            if lef[name] != pins[name]:
                failures.append(f"the abstract's pin {name} is {lef[name]}, the DEF's {pins[name]}")
        print(f"abstract {options.lef}: {len(lef)} pins against {len(pins)} in the DEF")
        late = sdc_late_derate(options.sdc)
        print(f"late derate {late:g} from {options.sdc}, applied to the views' delay arcs")

        worst = {}
        for corner, lib_path, paths in options.corner:
            lib = Liberty(lib_path)
            for name in sorted(set(signals) - set(lib.pins)):
                failures.append(f"{corner} view: no pin {name}")
            for name in sorted(set(lib.pins) - set(signals)):
                failures.append(f"{corner} view: the pin {name} is not a pin of the DEF")
            for name in sorted(set(signals) & set(lib.pins)):
                if (lib.pins[name] or "").upper() != signals[name]:
                    failures.append(f"{corner} view: the pin {name} is {lib.pins[name]}, the DEF's {signals[name]}")
            kinds = {"primary_power": "POWER", "primary_ground": "GROUND"}
            if {name: kinds.get(kind, kind) for name, kind in lib.pg_pins.items()} != supplies:
                failures.append(f"{corner} view: supply pins {lib.pg_pins}, the DEF's {supplies}")
            print(f"{corner} view {lib_path}: {len(lib.pins)} signal and {len(lib.pg_pins)} supply pins "
                  f"against {len(signals)} and {len(supplies)} in the DEF")

            final = final_arcs(paths, corner)
            compared = 0
            for (kind, port), path in sorted(final.items()):
                group = ("ingress" if port.startswith("s_axis") else "match" if port.startswith("m_axis") else "APB")
                group += " setup" if kind == "setup" else " clock to output"
                timing_type = "setup_rising" if kind == "setup" else "rising_edge"
                found = [key for key in lib.arcs if key[0] == port and key[2] == timing_type]
                if path is None:
                    if found:
                        failures.append(f"{corner} view: {port} has a {timing_type} arc, and final timing no path")
                    continue
                key = (port, path["clock"], timing_type)
                if key not in lib.arcs:
                    failures.append(f"{corner} view: no {timing_type} arc of {port} from {path['clock']}")
                    continue
                tables = lib.arcs[key]
                rise = path["edge"] == "^"
                if kind == "setup":
                    table = tables.get("rise_constraint" if rise else "fall_constraint")
                    point = {"related_pin_transition": path["clock_slew"],
                             "constrained_pin_transition": path["data_slew"]}
                else:
                    table = tables.get("cell_rise" if rise else "cell_fall")
                    point = {"input_net_transition": path["clock_slew"], "total_output_net_capacitance": path["load"]}
                if table is None:
                    failures.append(f"{corner} view: the arc of {port} has no table for a {'rising' if rise else 'falling'} edge")
                    continue
                for variable, _ in table[0]:
                    if variable not in point:
                        raise Unreadable(f"{lib_path}: a table of {port} indexed by {variable}")
                model = interpolate(table, point)
                if kind == "output":
                    # A delay arc of the view carries no derate: a chip flow
                    # derates it as any cell's, and final timing did so inside
                    model *= late
                difference = model - path["value"]
                compared += 1
                entry = worst.setdefault((corner, group), [0, 0.0, None])
                entry[0] += 1
                if abs(difference) >= abs(entry[1]):
                    entry[1], entry[2] = difference, port
                if abs(difference) > options.tolerance:
                    failures.append(f"{corner} {group} {port}: the view gives {model:.2f} ps, "
                                    f"final timing {path['value']:.2f} ps ({difference:+.2f} ps)")
            for key in lib.arcs:
                port, _, timing_type = key[:3]
                kind = {"setup_rising": "setup", "rising_edge": "output"}.get(timing_type)
                if kind and port in signals and (kind, port) not in final and \
                        any(port.startswith(prefix) for prefix in ("s_axis", "m_axis", "apb_p")):
                    failures.append(f"{corner} view: the arc {timing_type} of {port} has no final path to compare")
            if not compared:
                failures.append(f"{corner}: no arc compared")
        for (corner, group), (count, difference, port) in sorted(worst.items()):
            print(f"{corner:8s} {group:24s} {count:4d} arcs, largest difference {difference:+7.2f} ps ({port})")
    except Unreadable as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL views: {failure}")
    if failures:
        print(f"FAIL views: {len(failures)} findings")
        return 1
    print(f"PASS views: the abstract's and every timing view's pins equal the DEF's, and every interface arc "
          f"lies within {options.tolerance:g} ps of final timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
