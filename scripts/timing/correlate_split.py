#!/usr/bin/env python3
"""Split the global-route to sign-off slack difference of chosen endpoints by path section and net."""

import argparse
import bisect
import gzip
import os
import re
import subprocess
import sys

LIMIT_PS = 25.0
WORST = 500
CONTRAST = 4
# Net classes: a data net is long or of high fanout from these figures, and short below the last.
HIGH_FANOUT = 8
LONG_UM = 25.0
SHORT_UM = 10.0

NUMBER = r"-?\d+(?:\.\d+)?"
PIN_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+){{3,5}})([\^v])\s+(\S+)\s+\((.+)\)\s*$")
EVENT_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+([a-z].*?)\s*$")
TOTAL_LINE = re.compile(rf"^\s*({NUMBER})\s+data (arrival|required) time\s*$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
TEXT_LINES = re.compile(r"^(Startpoint:|Endpoint:|Path Group:|Path Type:|Fanout\s+Cap|-+$|\s+\(.*\)$|\s*$)")


class SplitError(Exception):
    pass


# Cell lines split by load and slew, left whole (no table), or with no table change to split
SPLITS = {"split": 0, "whole": 0, "flat": 0}


def need(path):
    if not os.path.isfile(path):
        raise SplitError(f"missing {path}")
    return path


# Endpoint choice
def read_slack_table(path):
    """{endpoint: (slack in ps, startpoint)} from sign-off's table or from endpoint_slack.tcl's."""
    slacks = {}
    with open(need(path)) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != "max":
                continue
            if len(fields) == 7:
                if fields[2] not in ("setup", "output setup"):
                    continue
                endpoint, value, startpoint = fields[5], fields[4], fields[6]
            elif len(fields) == 5:
                endpoint, value, startpoint = fields[2], fields[3], fields[4]
            else:
                raise SplitError(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                slack = 1e3 * float(value)
            except ValueError:
                raise SplitError(f"{path}:{number}: unparsed slack: {line.strip()}")
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, startpoint)
    if not slacks:
        raise SplitError(f"{path}: no setup slack")
    return slacks


def choose(estimate_path, reference_path, paths_path):
    estimate = read_slack_table(estimate_path)
    reference = read_slack_table(reference_path)
    ends = sorted(reference, key=lambda end: reference[end][0])[:WORST]
    missing = [end for end in ends if end not in estimate]
    if missing:
        raise SplitError(f"{len(missing)} endpoints have no global-route slack, first {missing[0]}")
    differences = {end: estimate[end][0] - reference[end][0] for end in ends}
    outside = sorted((end for end in ends if abs(differences[end]) > LIMIT_PS), key=lambda end: -differences[end])
    inside = sorted((end for end in ends if abs(differences[end]) <= LIMIT_PS), key=lambda end: -abs(differences[end]))
    chosen = outside + inside[:CONTRAST]
    with open(paths_path, "w") as paths:
        for end in chosen:
            paths.write(f"{end}\t{reference[end][1]}\t\n")
    return {end: (differences[end], end in outside) for end in chosen}


# Path reports
def parse_reports(path):
    """{endpoint: path} from correlate_split.tcl's report, every line accounted for."""
    paths, current, section = {}, None, None
    with open(need(path)) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if line.startswith("### endpoint\t"):
                fields = line.split("\t")
                current = {"endpoint": fields[1], "startpoint": fields[2], "match": fields[3],
                           "launch": [], "data": [], "capture": [], "events": {"launch": [], "capture": []},
                           "arrival": None, "required": None, "slack": None}
                paths[fields[1]] = current
                section = None
                continue
            if current is None:
                if line.strip():
                    raise SplitError(f"{where}: unparsed line: {line}")
                continue
            pin = PIN_LINE.match(line)
            if pin:
                values = [float(value) for value in pin.group(1).split()]
                if len(values) == 5:
                    fanout, cap, slew, delay, time = values
                    kind = "out"
                elif len(values) == 3:
                    fanout, cap = None, None
                    slew, delay, time = values
                    kind = "in"
                else:
                    raise SplitError(f"{where}: unparsed line: {line}")
                if section is None:
                    raise SplitError(f"{where}: pin before a clock edge: {line}")
                name = pin.group(3)
                if section == "launch" and name == current["startpoint"]:
                    section = "data"
                current[section].append({"pin": name, "edge": pin.group(2), "cell": pin.group(4), "kind": kind,
                                         "fanout": fanout, "cap": cap, "slew": slew, "delay": delay, "time": time})
                continue
            total = TOTAL_LINE.match(line)
            if total:
                key = "arrival" if total.group(2) == "arrival" else "required"
                # The summary under the path repeats both totals
                if current[key] is not None:
                    continue
                current[key] = float(total.group(1))
                if key == "arrival":
                    if section != "data":
                        raise SplitError(f"{where}: startpoint {current['startpoint']} not on the path")
                    section = "done"
                continue
            slack = SLACK_LINE.match(line)
            if slack:
                current["slack"] = float(slack.group(1))
                continue
            event = EVENT_LINE.match(line)
            if event:
                label = event.group(3)
                if label.startswith("clock ") and label.endswith("edge)"):
                    section = "launch" if section is None else "capture"
                    current["events"][section].append((label, float(event.group(1))))
                elif section in ("launch", "capture", "data"):
                    current["events"]["capture" if section == "capture" else "launch"].append((label, float(event.group(1))))
                else:
                    raise SplitError(f"{where}: unparsed line: {line}")
                continue
            if line.strip() == "No paths found.":
                raise SplitError(f"{where}: no path for {current['endpoint']}")
            if TEXT_LINES.match(line):
                continue
            raise SplitError(f"{where}: unparsed line: {line}")
    for endpoint, path_data in paths.items():
        for key in ("arrival", "required", "slack"):
            if path_data[key] is None:
                raise SplitError(f"{path}: no {key} for {endpoint}")
        if not path_data["launch"] or not path_data["capture"] or not path_data["data"]:
            raise SplitError(f"{path}: incomplete path for {endpoint}")
    if not paths:
        raise SplitError(f"{path}: no paths")
    return paths


def parse_nets(path):
    nets, by_driver = {}, {}
    with open(need(path)) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "net" and len(fields) == 8:
                    nets[fields[1]] = {"driver": fields[2], "type": fields[3], "rule": fields[4],
                                       "loads": int(fields[5]), "pin_cap": float(fields[6]),
                                       "wire_cap": float(fields[7]), "length": None, "layers": {}}
                    by_driver[fields[2]] = fields[1]
                elif fields[0] == "length" and len(fields) == 3:
                    nets[fields[1]]["length"] = float(fields[2])
                elif fields[0] == "layer" and len(fields) == 4:
                    nets[fields[1]]["layers"][fields[2]] = float(fields[3])
                else:
                    raise ValueError
            except (ValueError, KeyError):
                raise SplitError(f"{path}:{number}: unparsed line: {line.strip()}")
    unrouted = [name for name, net in nets.items() if net["length"] is None]
    if unrouted:
        raise SplitError(f"{path}: {len(unrouted)} nets without a routed length, first {unrouted[0]}")
    return nets, by_driver


# Liberty delay tables
class Liberty:
    def __init__(self, files, cells):
        self.arcs = {}
        wanted = set(cells)
        for path in files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(need(path), "rt") as library:
                text = library.read()
            for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^)\"\s]+)\"?\s*\)\s*\{", text):
                if match.group(1) in wanted:
                    self.read_cell(match.group(1), group_body(text, match.end() - 1))

    @property
    def cells(self):
        return {key[0] for key in self.arcs}

    def read_cell(self, cell, body):
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([^)\"\s]+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin.end() - 1)
            for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
                timing_body = group_body(pin_body, timing.end() - 1)
                related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", timing_body)
                if not related:
                    continue
                for edge, table_name in (("^", "cell_rise"), ("v", "cell_fall")):
                    table = re.search(rf"\b{table_name}\s*\([^)]*\)\s*\{{", timing_body)
                    if table:
                        table_body = group_body(timing_body, table.end() - 1)
                        # Scalar and one-axis tables (the partition's timing views) have no slew
                        # and load pair to split by: their arcs go whole to the driven net.
                        if not re.search(r"\bindex_2\s*\(", table_body):
                            continue
                        key = (cell, related.group(1).strip(), pin.group(1), edge)
                        self.arcs.setdefault(key, read_table(table_body))

    def has_arc(self, cell, related, pin, edge):
        return (cell, related, pin, edge) in self.arcs

    def delay(self, cell, related, pin, edge, slew, cap):
        table = self.arcs.get((cell, related, pin, edge))
        return None if table is None else interpolate(table, slew, cap)


def group_body(text, brace):
    depth = 0
    for position in range(brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:position]
    raise SplitError("unbalanced Liberty group")


def read_table(body):
    def numbers(name):
        found = re.search(rf"\b{name}\s*\((.*?)\)\s*;", body, re.S)
        if not found:
            raise SplitError(f"Liberty table without {name}")
        return [float(value) for value in re.findall(NUMBER, found.group(1).replace("\\", ""))]
    slews, caps, values = numbers("index_1"), numbers("index_2"), numbers("values")
    if len(values) != len(slews) * len(caps):
        raise SplitError("Liberty table of the wrong size")
    return slews, caps, [values[row * len(caps):(row + 1) * len(caps)] for row in range(len(slews))]


def interpolate(table, slew, cap):
    slews, caps, values = table

    def bracket(axis, value):
        index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    row, x = bracket(slews, slew)
    column, y = bracket(caps, cap)
    return ((1 - x) * (1 - y) * values[row][column] + x * (1 - y) * values[row + 1][column]
            + (1 - x) * y * values[row][column + 1] + x * y * values[row + 1][column + 1])


# Attribution
def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def section_items(estimate, reference, sign, previous):
    """Contribution of every line to (estimate slack - reference slack), matched by pin name."""
    reference_pins = {item["pin"]: item for item in reference}
    estimate_pins = {item["pin"] for item in estimate}
    items = []
    for item in estimate:
        other = reference_pins.get(item["pin"])
        if other is None:
            items.append({"item": item, "other": None, "value": sign * item["delay"], "eco": True})
            continue
        items.append({"item": item, "other": other, "value": sign * (item["delay"] - other["delay"]),
                      "eco": item["cell"] != other["cell"], "input": previous.get(instance(item["pin"]))})
        if item["kind"] == "in":
            previous[instance(item["pin"])] = (item, other)
    for item in reference:
        if item["pin"] not in estimate_pins:
            items.append({"item": item, "other": None, "value": -sign * item["delay"], "eco": True})
    return items


def attribute(estimate, reference, nets_estimate, nets_reference, liberty):
    """Section totals and {net: contribution}, with each cell's change split by load and input slew."""
    sections = {"launch": -1, "data": -1, "capture": 1}
    totals = {name: 0.0 for name in sections}
    per_net, eco = {}, 0.0
    driver_net = nets_estimate[1]
    net_of_input = {}
    # The launch register's clock pin feeds its clock-to-output arc in the data section
    previous = {}
    for name, sign in sections.items():
        if name == "capture":
            previous = {}
        items = section_items(estimate[name], reference[name], sign, previous)
        # Each load pin on the path belongs to the net driven by the output line before it
        last_driver = None
        for entry in items:
            item = entry["item"]
            if item["kind"] == "out":
                last_driver = item["pin"]
            elif last_driver in driver_net:
                net_of_input[item["pin"]] = driver_net[last_driver]
        for entry in items:
            item, value = entry["item"], entry["value"]
            totals[name] += value
            if entry["eco"]:
                eco += value
                continue
            if item["kind"] == "in":
                net = net_of_input.get(item["pin"])
                if net is None:
                    raise SplitError(f"no net found for load pin {item['pin']}")
                per_net[net] = per_net.get(net, 0.0) + value
                continue
            net = driver_net.get(item["pin"])
            if net is None:
                raise SplitError(f"no net found for driver pin {item['pin']}")
            input_pair = entry.get("input")
            load_part = value
            if input_pair is not None and liberty.has_arc(item["cell"], input_pair[0]["pin"].rsplit("/", 1)[1],
                                                          item["pin"].rsplit("/", 1)[1], item["edge"]):
                load_part = split_cell(entry, input_pair, liberty)
                feeding = net_of_input.get(input_pair[0]["pin"])
                if feeding is None:
                    raise SplitError(f"no net found for load pin {input_pair[0]['pin']}")
                per_net[feeding] = per_net.get(feeding, 0.0) + value - load_part
            else:
                # Ports, macros and partitions (no two-axis table): the whole change goes to the driven net
                SPLITS["whole"] += 1
            per_net[net] = per_net.get(net, 0.0) + load_part
    check = ((estimate["required"] - estimate["capture"][-1]["time"])
             - (reference["required"] - reference["capture"][-1]["time"]))
    return totals, check, per_net, eco


def split_cell(entry, input_pair, liberty):
    item, other = entry["item"], entry["other"]
    related = input_pair[0]["pin"].rsplit("/", 1)[1]
    pin = item["pin"].rsplit("/", 1)[1]
    slews = (input_pair[0]["slew"], input_pair[1]["slew"])
    caps = (item["cap"], other["cap"])

    def delay(slew, cap):
        return liberty.delay(item["cell"], related, pin, item["edge"], slew, cap)
    both, reference = delay(slews[0], caps[0]), delay(slews[1], caps[1])
    load_only = delay(slews[1], caps[0])
    if None in (both, reference, load_only):
        raise SplitError(f"no Liberty arc {item['cell']} {related} to {pin} for {item['pin']}")
    if abs(both - reference) < 0.05:
        SPLITS["flat"] += 1
        return entry["value"]
    SPLITS["split"] += 1
    # Scaled to the measured change, which carries the derate and the effective capacitance
    return entry["value"] * (load_only - reference) / (both - reference)


def classify(net, estimate_net, final_net):
    if estimate_net is None or final_net is None:
        return "unknown"
    if estimate_net["type"] == "CLOCK":
        return "clock, rule at global route only" if estimate_net["rule"] != "-" and final_net["rule"] == "-" else "clock, same rule"
    length = final_net["length"]
    if estimate_net["loads"] >= HIGH_FANOUT or length >= LONG_UM:
        return "data, high fanout or long"
    if length < SHORT_UM:
        return "data, short (pin access and vias)"
    return "data, other"


# Sessions
def run_session(arguments, name, odb, spef, paths):
    work = arguments.work
    environment = dict(os.environ, LOMPOC_MODE="func", SIGNOFF_MODE="func", SPLIT_ODB=odb,
                       SPLIT_LIBERTY=" ".join(arguments.liberty), SPLIT_SDC=arguments.sdc, SPLIT_PATHS=paths,
                       SPLIT_REPORT=os.path.join(work, f"{name}.rpt"), SPLIT_NETS=os.path.join(work, f"{name}.nets"),
                       SPLIT_SPEF=spef or "", SPLIT_RC_TABLES=" ".join(arguments.rc_tables))
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as output:
        status = subprocess.call(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", arguments.tcl],
                                 env=environment, stdout=output, stderr=subprocess.STDOUT)
    if status:
        raise SplitError(f"{name} session failed ({status}), see {log}")


def through_pins(path):
    return " ".join(item["pin"] for item in path["data"][1:] if item["pin"] != path["endpoint"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True, help="global-route slack table of correlate.sh")
    parser.add_argument("--reference", required=True, help="sign-off's slack table")
    parser.add_argument("--global-route", required=True, help="global-route database")
    parser.add_argument("--base", nargs=2, required=True, metavar=("ODB", "SPEF"), help="routed base variant")
    parser.add_argument("--final", nargs=2, required=True, metavar=("ODB", "SPEF"), help="design that sign-off reads")
    parser.add_argument("--rc-tables", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--reuse", action="store_true", help="read the session outputs already in --work")
    arguments = parser.parse_args()

    try:
        for path in [arguments.global_route, arguments.sdc, arguments.tcl, *arguments.base, *arguments.final,
                     *arguments.rc_tables, *arguments.liberty]:
            need(path)
        os.makedirs(arguments.work, exist_ok=True)
        chosen = choose(arguments.estimate, arguments.reference, os.path.join(arguments.work, "endpoints.tsv"))

        # Sign-off's path first, then the same pins in the other two
        through = os.path.join(arguments.work, "through.tsv")
        if not arguments.reuse:
            run_session(arguments, "final", *arguments.final, os.path.join(arguments.work, "endpoints.tsv"))
        final = parse_reports(os.path.join(arguments.work, "final.rpt"))
        with open(through, "w") as table:
            for end in chosen:
                table.write(f"{end}\t{final[end]['startpoint']}\t{through_pins(final[end])}\n")
        if not arguments.reuse:
            run_session(arguments, "global_route", arguments.global_route, None, through)
            run_session(arguments, "base", *arguments.base, through)
        estimate = parse_reports(os.path.join(arguments.work, "global_route.rpt"))
        base = parse_reports(os.path.join(arguments.work, "base.rpt"))
        nets = {name: parse_nets(os.path.join(arguments.work, f"{name}.nets")) for name in ("global_route", "base", "final")}
        cells = {item["cell"] for paths in (estimate, base, final) for path in paths.values()
                 for section in ("launch", "data", "capture") for item in path[section]}
        liberty = Liberty(arguments.liberty, cells)
        report(arguments.work, chosen, estimate, base, final, nets, liberty)
    except SplitError as error:
        print(f"correlate_split: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


def per_um(net):
    if not net.get("length"):
        return "?"
    return f"{net['wire_cap'] / net['length']:.3f}"


def layers(net):
    return " ".join(f"{layer}:{length:.0f}" for layer, length in sorted(net.get("layers", {}).items())) or "?"


def report(work, chosen, estimate, base, final, nets, liberty):
    rows, net_totals = [], {}
    for end, (difference, outside) in chosen.items():
        for name, paths in (("global_route", estimate), ("base", base)):
            if paths[end]["match"] != "matched":
                raise SplitError(f"{name}: sign-off's path to {end} not found through the same pins")
        totals, check, per_net, eco = attribute(estimate[end], final[end], nets["global_route"], nets["final"], liberty)
        route_totals, route_check, route_net, _ = attribute(estimate[end], base[end], nets["global_route"], nets["base"], liberty)
        total = estimate[end]["slack"] - final[end]["slack"]
        closure = total - sum(totals.values()) - check
        if abs(closure) > 0.05:
            raise SplitError(f"{end}: sections add to {total - closure:.2f} ps against {total:.2f} ps")
        by_class = {}
        for net, value in per_net.items():
            kind = classify(net, nets["global_route"][0].get(net), nets["final"][0].get(net))
            by_class[kind] = by_class.get(kind, 0.0) + value
            record = net_totals.setdefault(net, {"final": 0.0, "route": 0.0, "ends": 0, "class": kind})
            if outside:
                record["final"] += value
                record["route"] += route_net.get(net, 0.0)
                record["ends"] += 1
        rows.append((end, outside, difference, total, estimate[end]["slack"] - base[end]["slack"],
                     base[end]["slack"] - final[end]["slack"], totals, check, eco, by_class))

    classes = ["clock, rule at global route only", "clock, same rule", "data, high fanout or long",
               "data, short (pin access and vias)", "data, other", "unknown"]
    with open(os.path.join(work, "split_endpoints.tsv"), "w") as table:
        table.write("# Generated by scripts/timing/correlate_split.py; differences are global route less extracted, ps\n")
        table.write("\t".join(["endpoint", "outside", "correlate", "total", "route", "eco", "launch", "capture", "data",
                               "check", "eco_cells", *classes]) + "\n")
        for end, outside, difference, total, route, eco_part, totals, check, eco, by_class in rows:
            table.write("\t".join([end, "yes" if outside else "no", f"{difference:.1f}", f"{total:.1f}", f"{route:.1f}",
                                   f"{eco_part:.1f}", f"{totals['launch']:.1f}", f"{totals['capture']:.1f}",
                                   f"{totals['data']:.1f}", f"{check:.1f}", f"{eco:.1f}",
                                   *(f"{by_class.get(kind, 0.0):.1f}" for kind in classes)]) + "\n")

    with open(os.path.join(work, "split_nets.tsv"), "w") as table:
        table.write("# Generated by scripts/timing/correlate_split.py; nets on the paths of the endpoints outside "
                    f"{LIMIT_PS:.0f} ps, summed over them, ps\n")
        table.write("\t".join(["net", "class", "endpoints", "sum_final", "sum_route", "driver", "cell", "loads", "rule",
                               "wire_cap_global_route", "wire_cap_base", "wire_cap_final", "length_global_route",
                               "length_final", "cap_per_um_global_route", "cap_per_um_final", "layers_global_route",
                               "layers_final"]) + "\n")
        cell_of = {item["pin"]: item["cell"] for path in final.values() for section in ("launch", "data", "capture")
                   for item in path[section]}
        for net, record in sorted(net_totals.items(), key=lambda entry: -abs(entry[1]["final"])):
            if not record["ends"]:
                continue
            estimate_net = nets["global_route"][0].get(net) or {}
            base_net = nets["base"][0].get(net) or {}
            final_net = nets["final"][0].get(net) or {}
            driver = estimate_net.get("driver", final_net.get("driver", "?"))
            table.write("\t".join(str(value) for value in [
                net, record["class"], record["ends"], f"{record['final']:.1f}", f"{record['route']:.1f}", driver,
                cell_of.get(driver, "?"), estimate_net.get("loads", "?"), estimate_net.get("rule", "?"),
                estimate_net.get("wire_cap", "?"), base_net.get("wire_cap", "?"), final_net.get("wire_cap", "?"),
                estimate_net.get("length", "?"), final_net.get("length", "?"), per_um(estimate_net), per_um(final_net),
                layers(estimate_net), layers(final_net)]) + "\n")

    outside_rows = [row for row in rows if row[1]]
    summed = sum(row[3] for row in outside_rows)
    class_sums = {kind: sum(row[9].get(kind, 0.0) for row in outside_rows) for kind in classes}
    lines = [f"{len(outside_rows)} endpoints outside {LIMIT_PS:.0f} ps, {len(rows) - len(outside_rows)} inside for contrast",
             f"summed difference over those outside: {summed:.1f} ps"]
    lines += [f"  {kind:36s} {value:8.1f} ps" for kind, value in class_sums.items()]
    lines.append(f"  {'ECO netlist change':36s} {sum(row[8] for row in outside_rows):8.1f} ps")
    lines.append(f"  {'check (CRPR, setup)':36s} {sum(row[7] for row in outside_rows):8.1f} ps")
    lines.append(f"cell lines split by load and input slew: {SPLITS['split']}, left whole (port, macro or partition): "
                 f"{SPLITS['whole']}, too small to split: {SPLITS['flat']}")
    with open(os.path.join(work, "correlate_split.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
