import csv
import json
import math
import os
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
LONG_UM = 20.0
BINS = [(0.0, 20.0), (20.0, 100.0), (100.0, 500.0), (500.0, math.inf)]
SOURCES = ("extracted", "global", "global_new", "placement", "placement_new")


def fail(message):
    print(f"wire_calibration: FAIL {message}")
    sys.exit(1)


def read_lengths(path, tool):
    if not os.path.exists(path):
        fail(f"no {path}")
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split()
        columns = [header.index(f"{layer}_wl") for layer in LAYERS]
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != f"{tool}:" or len(fields) != len(header):
                fail(f"unparsed line in {path}: {line.strip()}")
            lengths[fields[1]] = {
                "total": float(fields[2]),
                "vias": int(fields[4]),
                "layers": [float(fields[column]) for column in columns],
            }
    if not lengths:
        fail(f"{path} lists no net")
    return lengths


# Lines of "layer NAME r c", "via NAME r", "signal r c" and "clock r c" (kOhm/um, pF/um, ohm).
def read_values(path):
    if not os.path.exists(path):
        fail(f"no {path}")
    values = {"layer": {}, "via": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] in ("layer", "via"):
                values[fields[0]][fields[1]] = [float(field) for field in fields[2:]]
            elif fields[0] in ("signal", "clock"):
                values[fields[0]] = [float(field) for field in fields[1:]]
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    return values


def read_nets(folder):
    path = os.path.join(folder, "nets.csv")
    if not os.path.exists(path):
        fail(f"no {path}")
    routed = read_lengths(os.path.join(folder, "routed_lengths.csv"), "drt")
    routes = read_lengths(os.path.join(folder, "global_lengths.csv"), "grt")
    nets = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            name = row["net"]
            if name not in routed or name not in routes:
                continue
            net = {key: float(value) for key, value in row.items() if key.endswith(("_c", "_r"))}
            net["clock"] = row["type"] == "clock"
            net["pins"] = int(row["pins"])
            net["name"] = name
            net["routed"] = routed[name]
            net["global"] = routes[name]
            nets.append(net)
    if not nets:
        fail(f"no net of {path} has both a routed and a global length")
    return nets


# Least squares by the normal equations, with partial pivoting.
def least_squares(rows, targets):
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * target for row, target in zip(rows, targets)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(matrix[i][column]))
        if abs(matrix[pivot][column]) < 1e-12 * max(1.0, abs(matrix[column][column])):
            return None
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for i in range(column + 1, size):
            factor = matrix[i][column] / matrix[column][column]
            for j in range(column, size):
                matrix[i][j] -= factor * matrix[column][j]
            vector[i] -= factor * vector[column]
    solution = [0.0] * size
    for i in reversed(range(size)):
        solution[i] = (vector[i] - sum(matrix[i][j] * solution[j] for j in range(i + 1, size))) / matrix[i][i]
    return solution


def is_long(net):
    return net["routed"]["total"] > LONG_UM


def steiner_length(net, values):
    per_um = values["clock" if net["clock"] else "signal"][1] * 1e3
    return net["placement_c"] / per_um


# The estimator's networks cannot be read back, so an estimate's resistance is taken as its
# layer lengths times the layer values, scaled as its capacitance is, plus one cut per via.
def global_resistance(net, values, scale):
    wires = sum(length * values["layer"][layer][0] * 1e3
                for layer, length in zip(LAYERS, net["global"]["layers"]))
    return scale * wires + net["global"]["vias"] * values["via"]["Via1"][0]


def ratio(numerator, denominator):
    return numerator / denominator if denominator > 0 else float("nan")


def median(values):
    ordered = sorted(value for value in values if math.isfinite(value))
    return ordered[len(ordered) // 2] if ordered else float("nan")


def length_scale(nets, values):
    estimated = sum(net["global_c"] for net in nets if is_long(net))
    modelled = sum(sum(length * values["layer"][layer][1] * 1e3
                       for layer, length in zip(LAYERS, net["global"]["layers"]))
                   for net in nets if is_long(net))
    return ratio(estimated, modelled)


def print_ratio_table(nets, columns, title):
    print(f"\n{title}")
    print(f"{'nets':<8} {'routed um':>10} {'count':>7}" + "".join(f" {label:>16}" for label, _ in columns))
    for kind in ("signal", "clock"):
        for low, high in BINS:
            chosen = [net for net in nets if net["clock"] == (kind == "clock")
                      and low < net["routed"]["total"] <= high]
            if not chosen:
                continue
            cells = []
            for _, pair in columns:
                total = ratio(sum(pair(net)[0] for net in chosen), sum(pair(net)[1] for net in chosen))
                middle = median(ratio(*pair(net)) for net in chosen)
                cells.append(f" {total:7.3f} ({middle:5.2f})")
            span = f"{low:.0f}-{high:.0f}" if math.isfinite(high) else f">{low:.0f}"
            print(f"{kind:<8} {span:>10} {len(chosen):7d}" + "".join(cells))


def fit(folder):
    nets = read_nets(folder)
    old = read_values(os.path.join(folder, "values_old.txt"))
    long_nets = [net for net in nets if is_long(net)]
    if not long_nets:
        fail(f"no net longer than {LONG_UM:.0f} um to fit")

    # LAYERS TO FIT
    routed_sum = [sum(net["routed"]["layers"][i] for net in long_nets) for i in range(len(LAYERS))]
    global_sum = [sum(net["global"]["layers"][i] for net in long_nets) for i in range(len(LAYERS))]
    fitted = [i for i, length in enumerate(routed_sum) if length > 0.01 * sum(routed_sum)]
    if not fitted:
        fail("no layer carries routed length")

    # PER ROUTED UM
    rows = [[net["routed"]["layers"][i] for i in fitted] for net in long_nets]
    capacitance = least_squares(rows, [net["extracted_c"] for net in long_nets])
    rows_with_vias = [row + [net["routed"]["vias"]] for row, net in zip(rows, long_nets)]
    resistance = least_squares(rows_with_vias, [net["extracted_r"] for net in long_nets])
    if capacitance is None or resistance is None:
        fail(f"the fit over {len(long_nets)} nets is singular")
    if min(capacitance) <= 0 or min(resistance) <= 0:
        fail(f"the fit over {len(long_nets)} nets gives a value of zero or less")
    via_ohms = resistance.pop()

    # GLOBAL-ROUTE VALUES
    # Each layer takes its routed value times the routed over global length on that layer. The
    # estimator's own lengths differ from the router's report by a common factor, and a second
    # common factor makes the long nets' estimate add up to the extraction.
    scale = length_scale(nets, old)
    detour = {i: ratio(routed_sum[i], global_sum[i]) for i in fitted}
    modelled = sum(sum(capacitance[k] * detour[i] * net["global"]["layers"][i] for k, i in enumerate(fitted))
                   for net in long_nets)
    balance = ratio(sum(net["extracted_c"] for net in long_nets), modelled)
    new = {"layer": {layer: list(old["layer"][layer]) for layer in LAYERS}}
    for k, i in enumerate(fitted):
        if global_sum[i] > 0:
            new["layer"][LAYERS[i]] = [resistance[k] * 1e-3 * detour[i] / scale,
                                       capacitance[k] * 1e-3 * detour[i] * balance / scale]
    routed_vias = sum(net["routed"]["vias"] for net in long_nets)
    global_vias = sum(net["global"]["vias"] for net in long_nets)
    new["via"] = {via: [via_ohms * ratio(routed_vias, global_vias)] for via in VIAS}

    # PLACEMENT VALUES
    # Capacitance is the extraction's total over the Steiner length. Resistance takes only the
    # part that grows with length: the via stacks at each pin add about as much again on a
    # 100 um net, but they act on the pin's own load only.
    pin_ohms = {}
    for kind in ("signal", "clock"):
        chosen = [net for net in long_nets if net["clock"] == (kind == "clock")]
        if not chosen:
            new[kind] = list(old[kind])
            continue
        length = sum(steiner_length(net, old) for net in chosen)
        split = least_squares([[steiner_length(net, old), net["pins"]] for net in chosen],
                              [net["extracted_r"] for net in chosen])
        if split is None or split[0] <= 0:
            fail(f"no resistance per Steiner um from {len(chosen)} {kind} nets")
        pin_ohms[kind] = split[1]
        new[kind] = [split[0] * 1e-3, sum(net["extracted_c"] for net in chosen) * 1e-3 / length]

    with open(os.path.join(folder, "calibrated.tcl"), "w") as handle:
        for layer in LAYERS:
            r, c = new["layer"][layer]
            handle.write(f"set_layer_rc -layer {layer} -resistance {r:.5E} -capacitance {c:.5E}\n")
        for via in VIAS:
            handle.write(f"set_layer_rc -via {via} -resistance {new['via'][via][0] * 1e-3:.5E}\n")
        for kind in ("signal", "clock"):
            r, c = new[kind]
            handle.write(f"set_wire_rc -{kind} -resistance {r:.5E} -capacitance {c:.5E}\n")

    # REPORT
    print(f"wire_calibration: {len(long_nets)} of {len(nets)} nets longer than {LONG_UM:.0f} um routed")
    print(f"\n{'layer':<8} {'routed um':>11} {'global um':>11} {'routed/gl':>9} "
          f"{'C/um fit':>10} {'R/um fit':>10} {'old C':>11} {'new C':>11} {'old R':>11} {'new R':>11}")
    for i, layer in enumerate(LAYERS):
        if i in fitted:
            k = fitted.index(i)
            fit_c, fit_r, gain = f"{capacitance[k] * 1e-3:.4E}", f"{resistance[k] * 1e-3:.4E}", f"{detour[i]:9.3f}"
        else:
            fit_c, fit_r, gain = f"{'-':>10}", f"{'-':>10}", f"{'-':>9}"
        print(f"{layer:<8} {routed_sum[i]:11.0f} {global_sum[i]:11.0f} {gain} {fit_c} {fit_r} "
              f"{old['layer'][layer][1]:.5E} {new['layer'][layer][1]:.5E} "
              f"{old['layer'][layer][0]:.5E} {new['layer'][layer][0]:.5E}")
    print(f"vias: {routed_vias} routed, {global_vias} global, {via_ohms:.2f} ohm a via fitted, "
          f"{new['via']['Via1'][0]:.2f} ohm a global via")
    print(f"estimate over reported global length: {scale:.4f}; capacitance balance: {balance:.4f}")
    for kind in ("signal", "clock"):
        print(f"set_wire_rc -{kind}: R {old[kind][0]:.5E} to {new[kind][0]:.5E} kOhm/um, "
              f"C {old[kind][1]:.5E} to {new[kind][1]:.5E} pF/um, {pin_ohms.get(kind, 0.0):.1f} ohm a pin apart")

    print(f"\nlength ratios over nets longer than {LONG_UM:.0f} um, routed/global per layer, then totals")
    for kind in ("signal", "clock"):
        chosen = [net for net in long_nets if net["clock"] == (kind == "clock")]
        per_layer = " ".join(
            f"{LAYERS[i]} {ratio(sum(n['routed']['layers'][i] for n in chosen), sum(n['global']['layers'][i] for n in chosen)):.3f}"
            for i in fitted)
        routed = sum(net["routed"]["total"] for net in chosen)
        routes = sum(net["global"]["total"] for net in chosen)
        steiner = sum(steiner_length(net, old) for net in chosen)
        print(f"{kind}: {per_layer}; routed/global {ratio(routed, routes):.3f}, "
              f"routed/steiner {ratio(routed, steiner):.3f}, global/steiner {ratio(routes, steiner):.3f}")

    print_ratio_table(nets, [
        ("C ext/global", lambda net: (net["extracted_c"], net["global_c"])),
        ("C ext/placement", lambda net: (net["extracted_c"], net["placement_c"])),
        ("R ext/global", lambda net: (net["extracted_r"], global_resistance(net, old, scale))),
        ("R ext/placement", lambda net: (net["extracted_r"], steiner_length(net, old)
                                         * old["clock" if net["clock"] else "signal"][0] * 1e3)),
    ], "values in force: extracted over estimate, sum over nets (median of nets)")


def compare(folder):
    nets = read_nets(folder)
    old = read_values(os.path.join(folder, "values_old.txt"))
    new = read_values(os.path.join(folder, "values_new.txt"))
    if "global_new_c" not in nets[0]:
        fail("nets.csv has no estimate with the fitted values")
    scale = length_scale(nets, old)
    print_ratio_table(nets, [
        ("C ext/global", lambda net: (net["extracted_c"], net["global_new_c"])),
        ("C ext/placement", lambda net: (net["extracted_c"], net["placement_new_c"])),
        ("R ext/global", lambda net: (net["extracted_r"], global_resistance(net, new, scale))),
        ("R ext/placement", lambda net: (net["extracted_r"], steiner_length(net, old)
                                         * new["clock" if net["clock"] else "signal"][0] * 1e3)),
    ], "fitted values: extracted over estimate, sum over nets (median of nets)")

    path = os.path.join(folder, "slack.csv")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{path} lists no endpoint")
    print(f"\nsetup slack of the {len(rows)} worst extracted endpoints, each on its own worst path (ns);")
    print("a difference is the estimate's slack less the extraction's")
    print(f"{'source':<14} {'worst':>8} {'mean':>8} {'diff mean':>10} {'sd':>6} {'p90':>7} {'p95':>7} {'max':>7}")
    for label in SOURCES:
        slack = [float(row[label]) for row in rows]
        print(f"{label:<14} {min(slack):8.3f} {sum(slack) / len(slack):8.3f} "
              + spread([float(row[label]) - float(row["extracted"]) for row in rows]))

    compare_paths(folder, nets, old)


def spread(values):
    ordered = sorted(values)
    mean = sum(values) / len(values)
    deviation = math.sqrt(sum((value - mean) ** 2 for value in values) / len(values))
    return (f"{mean:10.3f} {deviation:6.3f} {ordered[int(0.9 * len(ordered))]:7.3f} "
            f"{ordered[int(0.95 * len(ordered))]:7.3f} {ordered[-1]:7.3f}")


# report_checks writes one JSON document a path, one after the other.
def read_paths(path):
    if not os.path.exists(path):
        fail(f"no {path}")
    with open(path) as handle:
        text = handle.read()
    decoder = json.JSONDecoder()
    checks = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        try:
            document, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            fail(f"unparsed report in {path}: {error}")
        checks.extend(document["checks"])
    if not checks:
        fail(f"{path} holds no path")
    return checks


def clock_arrival(check, side):
    path = check.get(f"{side}_clock_path") or []
    return path[-1]["arrival"] * 1e9 if path else 0.0


# The worst paths of the extraction through the same pins under each estimate: slack, launch
# and capture clock arrival and data delay, then the nets that add most delay over the paths.
def compare_paths(folder, nets, old):
    extracted = read_paths(os.path.join(folder, "paths_extracted.json"))
    by_name = {net["name"].replace("\\", ""): net for net in nets}
    print(f"\nthe {len(extracted)} worst extracted paths, each timed through its own pins (ns);")
    print("estimate less extraction: slack, and the delays that make it up")
    print(f"{'source':<14} {'part':<8} {'mean':>10} {'sd':>6} {'p90':>7} {'p95':>7} {'max':>7}")
    blame = {}
    for label in SOURCES[1:]:
        estimated = read_paths(os.path.join(folder, f"paths_{label}.json"))
        if len(estimated) != len(extracted):
            fail(f"paths_{label}.json has {len(estimated)} paths, the extraction {len(extracted)}")
        parts = {"slack": [], "launch": [], "capture": [], "data": []}
        for wired, guess in zip(extracted, estimated):
            pins = [point["pin"] for point in wired["source_path"]]
            if guess["endpoint"] != wired["endpoint"] or [point["pin"] for point in guess["source_path"]] != pins:
                fail(f"paths_{label}.json takes another path to {wired['endpoint']}")
            launch = (clock_arrival(guess, "source"), clock_arrival(wired, "source"))
            parts["slack"].append((guess["slack"] - wired["slack"]) * 1e9)
            parts["launch"].append(launch[1] - launch[0])
            parts["capture"].append(clock_arrival(guess, "target") - clock_arrival(wired, "target"))
            parts["data"].append((wired["data_arrival_time"] - guess["data_arrival_time"]) * 1e9
                                 - (launch[1] - launch[0]))
            if label in ("global", "placement"):
                points = wired["source_path"]
                for i in range(1, len(points)):
                    step = (points[i]["arrival"] - points[i - 1]["arrival"]
                            - guess["source_path"][i]["arrival"] + guess["source_path"][i - 1]["arrival"]) * 1e9
                    name = points[i].get("net", "")
                    blame.setdefault(label, {}).setdefault(name, [0.0, 0])
                    blame[label][name][0] += step
                    blame[label][name][1] += 1
        for part, values in parts.items():
            print(f"{label:<14} {part:<8} " + spread(values))
    print("launch and capture: the extraction's clock arrival less the estimate's, so a later launch")
    print("and an earlier capture both count against the estimate; data: extra data delay")

    for label in ("placement", "global"):
        print(f"\nnets that add most data delay over these paths, extraction over {label} estimate, summed over the paths")
        print(f"{'delay':>7} {'steps':>5} {'C ext':>8} {'C est':>8} {'routed':>8} {'global':>8} {'Steiner':>8}  net")
        for name, (delay, steps) in sorted(blame[label].items(), key=lambda item: -item[1][0])[:15]:
            net = by_name.get(name)
            if net is None:
                print(f"{delay:7.3f} {steps:5d} {'':>44}  {name}")
                continue
            print(f"{delay:7.3f} {steps:5d} {net['extracted_c']:8.1f} {net[label + '_c']:8.1f} "
                  f"{net['routed']['total']:8.0f} {net['global']['total']:8.0f} "
                  f"{steiner_length(net, old):8.0f}  {name}")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("fit", "compare"):
        fail("usage: wire_calibration.py fit|compare FOLDER")
    if sys.argv[1] == "fit":
        fit(sys.argv[2])
    else:
        compare(sys.argv[2])
