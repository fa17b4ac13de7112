#!/usr/bin/env python3
"""Global-route wire capacitance with a per-layer term for the routing density around each net."""

import argparse
import json
import os
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fit_layer_rc  # noqa: E402
import spef  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TIMING = os.path.join(ROOT, "scripts/timing")
MIN_LENGTH_UM = 20.0
TOLERANCE = 0.10
SOURCES = ("tracks", "router")


def fail(message):
    sys.exit(f"rc_coupling: {message}")


def openroad(script, environment, log, threads=2):
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads),
                                 os.path.join(TIMING, script)],
                                env=dict(os.environ, **environment), stdout=output, stderr=subprocess.STDOUT)
    if result.returncode:
        fail(f"openroad failed, see {log}")


def estimates(odb, tables, work, reuse):
    """Global-route SPEFs: 1 fF/um on every layer (length), and the level's tables (the estimate)."""
    length_table = os.path.join(work, "length.tcl")
    spef.write_table(length_table, {layer: (0.0, 1.0) for layer in spef.LAYERS})
    length_spef = os.path.join(work, "length.spef")
    table_spef = os.path.join(work, "table.spef")
    if not (reuse and os.path.exists(length_spef) and os.path.exists(table_spef)):
        liberty = subprocess.run([os.path.join(TIMING, "liberty.sh"), "SS"], check=True,
                                 capture_output=True, text=True).stdout.split()[0]
        jobs = f"{length_spef} {length_table}\n{table_spef} " + " ".join(tables)
        openroad("grt_parasitics.tcl", {"GRT_ODB": odb, "GRT_LIBERTY": liberty, "GRT_JOBS": jobs},
                 os.path.join(work, "grt_parasitics.log"))
    return length_spef, table_spef


def dump(odb, work, reuse):
    if not (reuse and all(os.path.exists(os.path.join(work, name))
                          for name in ("segments.txt", "grid.txt", "usage.txt"))):
        openroad("rc_coupling.tcl", {"COUPLING_ODB": odb, "COUPLING_OUT": work}, os.path.join(work, "rc_coupling.log"),
                 threads=1)


def read_grid(path):
    grid = {"layers": {}, "tracks": {}, "rules": {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "dbu":
                grid["dbu"] = float(words[1])
            elif key == "die":
                grid["die"] = [int(word) for word in words[1:5]]
            elif key in ("gcell_x", "gcell_y"):
                grid[key] = numpy.array([int(word) for word in words[1:]])
            elif key == "layer" and len(words) == 5:
                grid["layers"][words[1]] = words[2]
            elif key == "tracks":
                grid["tracks"][words[1]] = numpy.array(sorted(int(word) for word in words[2:]))
            elif key == "rule" and len(words) == 3:
                grid["rules"][spef.clean(words[1])] = words[2]
            else:
                fail(f"{path}:{number}: unexpected line: {line.strip()}")
    for key in ("dbu", "die", "gcell_x", "gcell_y"):
        if key not in grid:
            fail(f"{path}: no {key}")
    if not grid["tracks"]:
        fail(f"{path}: no track grid")

    # Gcell edges from the grid lines to the die's far side
    for key, high in (("gcell_x", grid["die"][2]), ("gcell_y", grid["die"][3])):
        edges = grid[key]
        if edges[-1] < high:
            edges = numpy.append(edges, high)
        if len(edges) < 2:
            fail(f"{path}: {key} has fewer than two lines")
        grid[key] = edges
    return grid


def read_segments(path):
    """Wire segments on one layer per net: (x1, y1, x2, y2, layer), database units, pin stubs excluded."""
    segments = {}
    net = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words in (["("], [")"]):
                continue
            if len(words) == 1:
                net = segments.setdefault(spef.clean(words[0]), [])
            elif len(words) == 6 and net is not None:
                if words[2] == words[5]:
                    net.append((int(words[0]), int(words[1]), int(words[3]), int(words[4]), words[2]))
            else:
                fail(f"{path}:{number}: unexpected line: {line.strip()}")
    if not segments:
        fail(f"{path}: no net")
    return segments


def read_usage(path, grid):
    """The router's capacity and usage by layer, as arrays over the gcells; empty where none was stored."""
    columns, rows = len(grid["gcell_x"]) - 1, len(grid["gcell_y"]) - 1
    capacity, usage = {}, {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 5:
                fail(f"{path}:{number}: unexpected line: {line.strip()}")
            layer, x, y = words[0], int(words[1]), int(words[2])
            if layer not in capacity:
                capacity[layer] = numpy.zeros((columns, rows))
                usage[layer] = numpy.zeros((columns, rows))
            capacity[layer][x, y] = float(words[3])
            usage[layer][x, y] = float(words[4])
    return capacity, usage


def pieces(segments, grid):
    """Every segment cut at gcell edges: net index, layer, column, row, length in um, share of the gcell."""
    x_edges, y_edges = grid["gcell_x"], grid["gcell_y"]
    names = sorted(segments)
    out = {"net": [], "layer": [], "x": [], "y": [], "length": [], "share": []}
    for index, name in enumerate(names):
        for x1, y1, x2, y2, layer in segments[name]:
            if x1 != x2 and y1 != y2:
                fail(f"{name}: diagonal segment on {layer}")
            if x1 == x2 and y1 == y2:
                continue
            horizontal = y1 == y2
            low, high = sorted((x1, x2) if horizontal else (y1, y2))
            edges = x_edges if horizontal else y_edges
            fixed = numpy.searchsorted(y_edges if horizontal else x_edges, y1 if horizontal else x1, "right") - 1
            first = numpy.searchsorted(edges, low, "right") - 1
            last = numpy.searchsorted(edges, high, "left") - 1
            for cell in range(first, last + 1):
                overlap = min(high, edges[cell + 1]) - max(low, edges[cell])
                if overlap <= 0:
                    continue
                out["net"].append(index)
                out["layer"].append(layer)
                out["x"].append(cell if horizontal else fixed)
                out["y"].append(fixed if horizontal else cell)
                out["length"].append(overlap / grid["dbu"])
                out["share"].append(overlap / (edges[cell + 1] - edges[cell]))
    arrays = {key: numpy.array(value) for key, value in out.items()}
    return names, arrays


def track_counts(grid, layer):
    """Tracks of the layer in every gcell, across its preferred direction."""
    columns, rows = len(grid["gcell_x"]) - 1, len(grid["gcell_y"]) - 1
    tracks = grid["tracks"][layer]
    if grid["layers"][layer] == "HORIZONTAL":
        per_row = numpy.diff(numpy.searchsorted(tracks, grid["gcell_y"], "left"))
        return numpy.tile(per_row, (columns, 1)).astype(float)
    per_column = numpy.diff(numpy.searchsorted(tracks, grid["gcell_x"], "left"))
    return numpy.tile(per_column[:, None], (1, rows)).astype(float)


def densities(names, parts, grid, source, router):
    """Length-weighted density around every net on every layer: other nets' tracks over available tracks
    on its own layer, and all nets' on the layers above and below."""
    columns, rows = len(grid["gcell_x"]) - 1, len(grid["gcell_y"]) - 1
    same = numpy.zeros((len(names), len(spef.LAYERS)))
    adjacent = numpy.zeros((len(names), len(spef.LAYERS)))

    # Used and available tracks by gcell on every layer
    used, available = {}, {}
    for layer in spef.LAYERS:
        chosen = parts["layer"] == layer
        if not chosen.any():
            continue
        cell = parts["x"][chosen] * rows + parts["y"][chosen]
        if source == "tracks":
            used[layer] = numpy.bincount(cell, weights=parts["share"][chosen], minlength=columns * rows)
            available[layer] = track_counts(grid, layer).ravel()
        else:
            capacity, usage = router
            if layer not in capacity:
                fail(f"no router capacity on {layer}")
            used[layer] = usage[layer].ravel()
            available[layer] = capacity[layer].ravel()
    full = {layer: numpy.divide(used[layer], available[layer], out=numpy.ones(columns * rows),
                                where=available[layer] > 0) for layer in used}

    for position, layer in enumerate(spef.LAYERS):
        if layer not in used:
            continue
        chosen = parts["layer"] == layer
        net, length, share = parts["net"][chosen], parts["length"][chosen], parts["share"][chosen]
        cell = parts["x"][chosen] * rows + parts["y"][chosen]

        # The net's own share of each gcell comes off, so that only its neighbours count
        key = net.astype(numpy.int64) * (columns * rows) + cell
        _, inverse = numpy.unique(key, return_inverse=True)
        own = numpy.bincount(inverse, weights=share)[inverse]
        room = available[layer][cell]
        # Wire in a gcell without capacity (a macro's keep-out, or a partial gcell at the die's edge)
        # counts as full, since it then runs between blockages.
        density = numpy.where(room > 0, numpy.maximum(used[layer][cell] - own, 0.0) / numpy.maximum(room, 1.0), 1.0)
        neighbours = [spef.LAYERS[index] for index in (position - 1, position + 1)
                      if 0 <= index < len(spef.LAYERS)]
        around = sum(full[other][cell] if other in full else 0.0 for other in neighbours) / len(neighbours)

        total = numpy.bincount(net, weights=length, minlength=len(names))
        for result, values in ((same, density), (adjacent, around)):
            weighted = numpy.bincount(net, weights=length * values, minlength=len(names))
            result[:, position] = numpy.divide(weighted, total, out=numpy.zeros(len(names)), where=total > 0)
    return same, adjacent


def level_data(arguments, work):
    for path in [arguments.global_odb, arguments.extraction] + arguments.table:
        if not os.path.exists(path):
            fail(f"missing {path}")
    os.makedirs(work, exist_ok=True)
    length_spef, table_spef = estimates(arguments.global_odb, arguments.table, work, arguments.reuse)
    dump(arguments.global_odb, work, arguments.reuse)

    table = {}
    for path in arguments.table:
        table.update(spef.platform_rc(path))
    try:
        extracted = spef.read(arguments.extraction)
        lengths = spef.read(length_spef)
        estimate = spef.read(table_spef)
    except ValueError as error:
        fail(str(error))
    grid = read_grid(os.path.join(work, "grid.txt"))
    segments = read_segments(os.path.join(work, "segments.txt"))
    router = read_usage(os.path.join(work, "usage.txt"), grid)

    names, changed = spef.matched(extracted, lengths)
    names = [name for name in names if lengths[name].cap > MIN_LENGTH_UM and extracted[name].cap > 0]
    if len(names) < 100:
        fail(f"only {len(names)} nets longer than {MIN_LENGTH_UM:g} um to judge")
    missing = [name for name in names if name not in estimate]
    if missing:
        fail(f"{len(missing)} nets missing from {table_spef}, first {missing[0]}")
    unrouted = [name for name in names if name not in segments]
    if unrouted:
        fail(f"{len(unrouted)} nets have no global-route segments, first {unrouted[0]}")

    all_names, parts = pieces(segments, grid)
    index = {name: position for position, name in enumerate(all_names)}
    chosen = numpy.array([index[name] for name in names])
    routed = numpy.zeros((len(all_names), len(spef.LAYERS)))
    for position, layer in enumerate(spef.LAYERS):
        mask = parts["layer"] == layer
        routed[:, position] = numpy.bincount(parts["net"][mask], weights=parts["length"][mask],
                                             minlength=len(all_names))
    density, adjacent = {}, {}
    density["tracks"], adjacent["tracks"] = densities(all_names, parts, grid, "tracks", None)
    if router[0]:
        density["router"], adjacent["router"] = densities(all_names, parts, grid, "router", router)

    capacitance = numpy.array([table.get(layer, (0.0, 0.0))[1] for layer in spef.LAYERS])
    table_cap = numpy.array([estimate[name].cap for name in names])
    routed = routed[chosen]
    # What the estimator adds beyond the routed segments: the pin stubs, at the table's values
    stubs = table_cap - routed @ capacitance
    return {
        "names": names,
        "changed": changed,
        "extracted": numpy.array([extracted[name].cap for name in names]),
        "coupling": numpy.array([extracted[name].coupling for name in names]),
        "length": numpy.array([lengths[name].cap for name in names]),
        "table": table_cap,
        "routed": routed,
        "stubs": stubs,
        "density": {source: values[chosen] for source, values in density.items()},
        "adjacent": {source: values[chosen] for source, values in adjacent.items()},
        "capacitance": capacitance,
        "rules": numpy.array([name in grid["rules"] for name in names]),
        "table_spef": table_spef,
    }


def subset(data, mask):
    """The level's per-net arrays restricted to mask; tables and names of the level as they are."""
    part = dict(data)
    for key in ("extracted", "coupling", "length", "table", "routed", "stubs", "rules"):
        part[key] = data[key][mask]
    for key in ("density", "adjacent"):
        part[key] = {source: values[mask] for source, values in data[key].items()}
    part["names"] = [name for name, keep in zip(data["names"], mask) if keep]
    return part


def within(estimate, extracted):
    return numpy.abs(estimate / extracted - 1) <= TOLERANCE


def features(data, source, layer, terms):
    """Per-net factors of a layer's coefficients: 1, then its own density, then the density above and below."""
    position = spef.LAYERS.index(layer)
    values = [numpy.ones(len(data["names"])), data["density"][source][:, position],
              data["adjacent"][source][:, position]]
    return values[:terms]


def fit(data, source, terms):
    """Per-layer coefficients fitted on one level; layers with little wire keep the table's value."""
    routed = data["routed"]
    share = routed.sum(axis=0) / routed.sum()
    layers = [layer for layer in fit_layer_rc.FITTED
              if (routed[:, spef.LAYERS.index(layer)] > 1.0).sum() >= fit_layer_rc.MIN_LAYER_NETS
              and share[spef.LAYERS.index(layer)] >= fit_layer_rc.MIN_LAYER_SHARE]
    best = None
    for robust in (False, True):
        free = list(layers)
        while True:
            fixed = [spef.LAYERS.index(layer) for layer in spef.LAYERS if layer not in free]
            offset = data["stubs"] + routed[:, fixed] @ data["capacitance"][fixed]
            columns = numpy.column_stack([routed[:, spef.LAYERS.index(layer)] * factor for layer in free
                                          for factor in features(data, source, layer, terms)])
            values = fit_layer_rc.least_squares(columns, data["extracted"] - offset, data["extracted"], robust)
            coefficients = {layer: [float(value) for value in values[terms * number:terms * (number + 1)]]
                            for number, layer in enumerate(free)}
            # A layer whose capacitance goes negative anywhere in the observed range keeps the table's value
            negative = [layer for layer in free
                        if numpy.any(sum(value * factor for value, factor in
                                         zip(coefficients[layer], features(data, source, layer, terms)))
                                     [routed[:, spef.LAYERS.index(layer)] > 1.0] <= 0)]
            if not negative:
                break
            free = [layer for layer in free if layer not in negative]
        result = within(model(data, source, coefficients), data["extracted"]).mean()
        if best is None or result > best[1]:
            best = (coefficients, result, robust)
    coefficients, _, robust = best
    return {"source": source, "terms": terms, "robust": robust, "layers": coefficients,
            "held": [layer for layer in spef.LAYERS if layer not in coefficients]}


def model(data, source, coefficients):
    """Stubs at the table's values, plus each routed layer at its coefficients (the table's value where none)."""
    total = data["stubs"].copy()
    for position, layer in enumerate(spef.LAYERS):
        length = data["routed"][:, position]
        if layer in coefficients:
            factors = features(data, source, layer, len(coefficients[layer]))
            total += length * sum(value * factor for value, factor in zip(coefficients[layer], factors))
        else:
            total += length * data["capacitance"][position]
    return total


def describe(label, estimate, data):
    inside = within(estimate, data["extracted"])
    ratios = numpy.sort(estimate / data["extracted"])
    count = len(ratios)
    return (f"{label:44} within 10%: {int(inside.sum())} of {count} ({100 * inside.mean():.1f}%), "
            f"median {ratios[count // 2]:.3f}, 10th {ratios[count // 10]:.3f}, 90th {ratios[(9 * count) // 10]:.3f}")


MODELS = {1: "a alone", 2: "a + b density", 3: "a + b density + c density above and below"}


def run_fit(arguments):
    work = arguments.work
    data = level_data(arguments, work)
    lines = [f"{arguments.name}: global route {arguments.global_odb}",
             f"extraction {arguments.extraction}",
             f"tables {' '.join(arguments.table)}",
             f"{len(data['names'])} nets longer than {MIN_LENGTH_UM:g} um of global route, "
             f"{data['changed']} changed after global route and skipped",
             f"pin stubs {data['stubs'].sum():.1f} fF of {data['table'].sum():.1f} fF estimated; "
             f"clock-rule nets {int(data['rules'].sum())}", ""]

    layer_lines = [f"{'layer':6} {'routed um':>10} {'nets':>6} {'density mean':>13} {'density 10th':>13} "
                   f"{'density 90th':>13}"]
    for position, layer in enumerate(spef.LAYERS):
        used = data["routed"][:, position] > 1.0
        if not used.any():
            continue
        values = data["density"]["tracks"][used, position]
        layer_lines.append(f"{layer:6} {data['routed'][:, position].sum():10.0f} {int(used.sum()):6} "
                           f"{values.mean():13.3f} {numpy.percentile(values, 10):13.3f} "
                           f"{numpy.percentile(values, 90):13.3f}")
    lines += layer_lines + [""]

    results = {"table (the flow's estimate)": data["table"]}
    lines.append(describe("table (the flow's estimate)", data["table"], data))
    fits = {}
    for source in data["density"]:
        for terms, name in MODELS.items():
            if terms == 1 and source != "tracks":
                continue
            label = f"own fit, {name} ({source})"
            fits[label] = fit(data, source, terms)
            results[label] = model(data, source, fits[label]["layers"])
            lines.append(describe(label, results[label], data))
    # Out of sample: fitted on every other net by name, judged on the rest
    order = numpy.argsort(data["names"])
    halves = [numpy.zeros(len(order), dtype=bool) for _ in range(2)]
    halves[0][order[0::2]] = True
    halves[1][order[1::2]] = True
    chosen_label = f"own fit, {MODELS[arguments.terms]} ({arguments.source})"
    for terms in (1, arguments.terms):
        inside = []
        for fitted_half, judged_half in ((halves[0], halves[1]), (halves[1], halves[0])):
            half_fit = fit(subset(data, fitted_half), arguments.source, terms)
            judged = subset(data, judged_half)
            inside.append(within(model(judged, arguments.source, half_fit["layers"]), judged["extracted"]))
        share = numpy.concatenate(inside).mean()
        lines.append(f"{'held-out halves, ' + MODELS[terms] + ' (' + arguments.source + ')':44} within 10%: "
                     f"{100 * share:.1f}%")

    given_label = None
    if arguments.coefficients:
        with open(arguments.coefficients) as handle:
            given = json.load(handle)
        for key in ("source", "terms", "layers"):
            if key not in given:
                fail(f"{arguments.coefficients}: no {key}")
        if given["source"] not in data["density"]:
            fail(f"no {given['source']} density at {arguments.name}")
        given_label = f"given fit, {MODELS[given['terms']]} ({given['source']})"
        results[given_label] = model(data, given["source"], given["layers"])
        lines.append(describe(given_label, results[given_label], data))

    lines.append("")
    for label, fitted in fits.items():
        method = "least squares reweighted by Tukey's biweight" if fitted["robust"] else "least squares"
        lines.append(f"{label}: {method}; table value on {' '.join(fitted['held'])}")
        for layer, values in fitted["layers"].items():
            names = ["a", "b", "c"]
            lines.append(f"  {layer}  " + "  ".join(f"{names[number]} {value:+.4f}" for number, value in enumerate(values))
                         + f"  fF/um (table {data['capacitance'][spef.LAYERS.index(layer)]:.4f})")

    # Coupling share against the remaining error, table and model
    share = data["coupling"] / data["extracted"]
    lines.append("")
    for label in results:
        error = numpy.log(results[label] / data["extracted"])
        lines.append(f"correlation of log error with coupling share, {label}: {numpy.corrcoef(share, error)[0, 1]:+.2f}")

    if arguments.write_coefficients:
        with open(arguments.write_coefficients, "w") as handle:
            json.dump(fits[chosen_label], handle, indent=1)
        lines.append(f"\nwrote {arguments.write_coefficients} ({chosen_label})")

    applied_label = given_label or chosen_label
    applied_source = given["source"] if given_label else arguments.source
    applied = results[applied_label]
    lines.append(f"nets.tsv: model is {applied_label}")
    with open(os.path.join(work, "nets.tsv"), "w") as table:
        table.write("net\tlength\textracted\tcoupling\ttable\tmodel\tratio\t"
                    + "\t".join(f"density_{layer}" for layer in spef.LAYERS) + "\n")
        for number, name in enumerate(data["names"]):
            values = [data["length"][number], data["extracted"][number], data["coupling"][number],
                      data["table"][number], applied[number], applied[number] / data["table"][number]]
            values += list(data["density"][applied_source][number])
            table.write(name + "\t" + "\t".join(f"{value:.6g}" for value in values) + "\n")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def read_ratios(path):
    ratios = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if "net" not in header or "ratio" not in header:
            fail(f"{path}: no net or ratio column")
        net_column, ratio_column = header.index("net"), header.index("ratio")
        for number, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                fail(f"{path}:{number}: {len(words)} fields, {len(header)} expected")
            ratio = float(words[ratio_column])
            if not ratio > 0:
                fail(f"{path}:{number}: ratio {ratio}")
            ratios[words[net_column]] = ratio
    if not ratios:
        fail(f"{path}: no net")
    return ratios


def write_net(out, block, ratio, path, via):
    """One D_NET block with the pin nodes' capacitance put back and every capacitance times ratio.

    The estimator's SPEF writer leaves out the grounded capacitance of pin nodes (half of each pin
    stub) while the D_NET total keeps it. We share the difference among the net's pins by their stub
    resistance less the first via, which is the stub's length, so that a timing session that reads
    the SPEF sees the estimate's whole capacitance where the estimator put it.
    """
    header = block[0].split()
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    section = None
    for line in block[1:]:
        key = line.split()[0]
        if key in parts:
            section = key
        elif key == "*END":
            break
        elif section is None:
            fail(f"{path}: {header[1]}: line outside a section: {line.strip()}")
        else:
            parts[section].append(line.split())

    capacitors = []
    for words in parts["*CAP"]:
        if len(words) not in (3, 4):
            fail(f"{path}: {header[1]}: unparsed capacitance: {' '.join(words)}")
        capacitors.append((words[1:-1], float(words[-1])))
    pins = [words[1] for words in parts["*CONN"] if words[0] in ("*I", "*P")]
    if not pins:
        fail(f"{path}: {header[1]}: no pin")
    total = float(header[2])
    missing = total - sum(value for _, value in capacitors)
    if missing < -1e-4 * max(total, 1.0):
        fail(f"{path}: {header[1]}: capacitance lines exceed the total by {-missing:.4g}")
    if missing > 0:
        stub = dict.fromkeys(pins, 0.0)
        for words in parts["*RES"]:
            if len(words) != 4:
                fail(f"{path}: {header[1]}: unparsed resistance: {' '.join(words)}")
            for node in words[1:3]:
                if node in stub:
                    stub[node] += float(words[3])
        weights = {pin: max(value - via, 0.0) for pin, value in stub.items()}
        if sum(weights.values()) <= 0:
            weights = dict.fromkeys(pins, 1.0)
        share = missing / sum(weights.values())
        capacitors += [([pin], weights[pin] * share) for pin in pins]

    out.write(f"*D_NET {header[1]} {total * ratio:.6g}\n*CONN\n")
    out.writelines(" ".join(words) + "\n" for words in parts["*CONN"])
    if capacitors:
        out.write("*CAP\n")
        for number, (nodes, value) in enumerate(capacitors, 1):
            out.write(f"{number} {' '.join(nodes)} {value * ratio:.6g}\n")
    if parts["*RES"]:
        out.write("*RES\n")
        out.writelines(" ".join(words) + "\n" for words in parts["*RES"])
    out.write("*END\n")
    return max(missing, 0.0)


def run_scale(arguments):
    """Every capacitance of each listed net times its model/table ratio; other nets as they are."""
    ratios = read_ratios(arguments.ratios) if arguments.ratios else {}
    via = None
    for path in arguments.table:
        for line in open(path):
            words = line.split()
            if words[:3] == ["set_layer_rc", "-via", "V1"] and "-resistance" in words:
                via = float(words[words.index("-resistance") + 1])
    if via is None:
        fail(f"no V1 resistance in {' '.join(arguments.table)}")
    names = {}
    scaled = set()
    section = None
    block = None
    restored = 0.0
    with open(arguments.spef) as source, open(arguments.out + ".tmp", "w") as out:
        for number, line in enumerate(source, 1):
            words = line.split()
            key = words[0] if words else ""
            if block is not None:
                if words:
                    block.append(line)
                if key == "*END":
                    name = spef.clean(names.get(block[0].split()[1], block[0].split()[1]))
                    if name in ratios:
                        scaled.add(name)
                    restored += write_net(out, block, ratios.get(name, 1.0), arguments.spef, via)
                    out.write("\n")
                    block = None
                continue
            if key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*D_NET":
                if len(words) != 3:
                    fail(f"{arguments.spef}:{number}: unparsed net: {line.strip()}")
                block = [line]
                continue
            out.write(line)
    if block is not None:
        fail(f"{arguments.spef}: the last net has no *END")
    absent = set(ratios) - scaled
    if absent:
        fail(f"{len(absent)} nets of {arguments.ratios} are not in {arguments.spef}, first {sorted(absent)[0]}")
    os.replace(arguments.out + ".tmp", arguments.out)

    # The written totals must be the model's
    try:
        check = spef.read(arguments.out)
        original = spef.read(arguments.spef)
    except ValueError as error:
        fail(str(error))
    if set(check) != set(original):
        fail(f"{arguments.out}: nets differ from {arguments.spef}")
    worst = max(abs(check[name].cap / (original[name].cap * ratios.get(name, 1.0)) - 1)
                for name in original if original[name].cap > 0)
    if worst > 1e-3:
        fail(f"{arguments.out}: a scaled total is off by {100 * worst:.2f}%")
    print(f"rc_coupling: {len(original)} nets written to {arguments.out}, {len(scaled)} scaled, "
          f"{restored:.1f} fF of pin-node capacitance put back, worst total error {100 * worst:.4f}%")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    measure = commands.add_parser("fit", help="fit and judge the density model on one level")
    measure.add_argument("--name", required=True, help="level name for the report")
    measure.add_argument("--global-odb", required=True)
    measure.add_argument("--extraction", required=True)
    measure.add_argument("--table", action="append", required=True, help="set_layer_rc tables, applied in order")
    measure.add_argument("--work", required=True)
    measure.add_argument("--report", required=True)
    measure.add_argument("--source", choices=SOURCES, default="tracks",
                         help="density from the segments over the track count, or the router's usage over capacity")
    measure.add_argument("--terms", type=int, choices=sorted(MODELS), default=2,
                         help="terms per layer of the model that is written and applied")
    measure.add_argument("--coefficients", help="judge and write ratios with a fit from another level")
    measure.add_argument("--write-coefficients", help="write this level's fit")
    measure.add_argument("--reuse", action="store_true", help="reuse the SPEFs and dumps of an earlier run")

    scale = commands.add_parser("scale", help="scale a global-route SPEF by the model/table ratio of each net")
    scale.add_argument("--spef", required=True)
    scale.add_argument("--ratios", help="nets.tsv of a fit run; without it only the pin-node capacitance is put back")
    scale.add_argument("--table", action="append", required=True, help="the estimate's set_layer_rc tables")
    scale.add_argument("--out", required=True)

    arguments = parser.parse_args()
    return run_fit(arguments) if arguments.command == "fit" else run_scale(arguments)


if __name__ == "__main__":
    sys.exit(main())
