#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

# placed utilization, cells and taps and macros over the core, in percent
UTILIZATION_RANGE = (50.0, 60.0)

DATA_MACRO = "fakeram_256x128"
SOUTH_MACROS = ("fakeram7_64x256", "fakeregfile_64x64")
DATA_WAYS = 8
MIN_PAIR_CHANNEL = 10.0
NORTH_EDGE_TOLERANCE = 0.1

# pins by edge
EDGE_PATTERNS = {
    "west": (r"lsu_.*", r"version_.*", r"core_clk", r"core_rst_n"),
    "east": (r"l2_.*",),
    "south": (r"ahb_.*", r"fabric_clk", r"fabric_rst_n", r"scan_.*"),
}
EDGE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "south": ("M5", "M7")}
WIDE_BUSES = ("lsu_req_wdata", "lsu_resp_data", "l2_fill_data", "l2_wb_data")
SOUTH_CENTRE_TOLERANCE = 0.1

# routing layers
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
POWER_ONLY_LAYERS = ("M8", "M9")
MAX_ROUTING_LAYER = "M7"

# scan
CHAIN_CLOCKS = ["core_clk"] * 8 + ["fabric_clk"]
MAX_SCAN_ENABLE_FANOUT = 32

RECORD_FIELDS = {
    "die": 4,
    "core": 4,
    "area": 6,
    "macro": 9,
    "blockage": 5,
    "supply_pin": None,
    "supply_layers": None,
    "pin": 6,
    "scan_flops": 1,
    "chain": 5,
    "scan_chained": 1,
    "scan_enable_fanout": 1,
    "spare": None,
    "spare_output": 4,
}
REQUIRED_RECORDS = ("die", "core", "area", "macro", "pin", "supply_layers", "scan_flops", "chain",
                    "scan_chained", "scan_enable_fanout", "spare")

# spare cells: the flow's hook after global placement holds the recipe
SPARE_HOOK = "POST_GLOBAL_PLACE_TCL"
SPARE_NAME = re.compile(r"spare_([a-z0-9]+)_([a-z0-9]+)_([0-9]+)")
PLACED = ("PLACED", "FIRM", "LOCKED", "FIXED")
TIE_NET = re.compile(r"spare_[a-z0-9]+_tie_[0-9]+")
TIE_DRIVER = re.compile(r"spare_[a-z0-9]+_tielo_[0-9]+/L")


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


# a grade's settings include the base's from the same folder, and its later lines win
def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            included = re.match(r"^include\s+.*?([\w.]+\.mk)\s*$", line)
            if included:
                settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
                continue
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_records(path):
    records = {name: [] for name in RECORD_FIELDS}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind not in RECORD_FIELDS:
                raise ValueError(f"{path}:{number}: unknown record '{kind}'")
            count = RECORD_FIELDS[kind]
            if count is not None and len(words) - 1 != count:
                raise ValueError(f"{path}:{number}: '{kind}' needs {count} fields, has {len(words) - 1}")
            records[kind].append(words[1:])
    for kind in REQUIRED_RECORDS:
        if not records[kind]:
            raise ValueError(f"{path}: no '{kind}' record")
    return records


def box(fields):
    return tuple(float(value) for value in fields)


def check_utilization(records, report):
    die = box(records["die"][0])
    core = box(records["core"][0])
    area = records["area"][0]
    if area[0::2] != ["cells", "taps", "macros"]:
        raise ValueError(f"unexpected area record {' '.join(area)}")
    used = float(area[1]) + float(area[3]) + float(area[5])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * used / core_area
    low, high = UTILIZATION_RANGE
    report.check(low <= utilization <= high,
                 f"utilization {utilization:.1f}% is outside {low:.0f} to {high:.0f}%")
    report.check(die[0] <= core[0] and die[1] <= core[1] and core[2] <= die[2] and core[3] <= die[3],
                 "core lies outside the die")
    print(f"utilization {utilization:.1f}% (cells {area[1]}, taps {area[3]}, macros {area[5]} um2, core {core_area:.1f} um2)")


def check_macros(records, settings, report):
    core = box(records["core"][0])
    keepout = min(float(settings.get("MACRO_ROWS_HALO_X", "nan")), float(settings.get("MACRO_ROWS_HALO_Y", "nan")))
    report.check(keepout == keepout, "config.mk sets no MACRO_ROWS_HALO_X or MACRO_ROWS_HALO_Y")
    data = {}
    south = []
    for name, master, orientation, status, *rest in records["macro"]:
        bounds = box(rest[:4])
        gap = float(rest[4])
        report.check(status in ("FIRM", "LOCKED", "FIXED"), f"macro {name} is {status}, not fixed")
        report.check(core[0] <= bounds[0] and core[1] <= bounds[1] and bounds[2] <= core[2] and bounds[3] <= core[3],
                     f"macro {name} lies outside the core")
        report.check(gap >= keepout - 0.001, f"a standard cell lies {gap:.3f} um from macro {name}, within its keep-out")
        if master == DATA_MACRO:
            match = re.search(r"way[^0-9]*([0-9]+)", name)
            if not match:
                raise ValueError(f"no way index in data macro {name}")
            data[int(match.group(1))] = (name, orientation, bounds)
        elif master in SOUTH_MACROS:
            south.append((name, orientation, bounds))
        else:
            report.check(False, f"macro {name} of {master} has no place in the floorplan")
    report.check(sorted(data) == list(range(DATA_WAYS)), f"data ways found: {sorted(data)}")
    if sorted(data) != list(range(DATA_WAYS)):
        return

    # north row, four facing pairs from west to east
    for way in range(DATA_WAYS):
        name, orientation, bounds = data[way]
        expected = "R180" if way % 2 == 0 else "MX"
        report.check(orientation == expected, f"way {way} ({name}) is {orientation}, not {expected}")
        report.check(core[3] - bounds[3] <= NORTH_EDGE_TOLERANCE, f"way {way} ({name}) is not on the north edge")
        if way > 0:
            report.check(data[way - 1][2][2] <= bounds[0], f"way {way} is not east of way {way - 1}")
    data_bottom = min(bounds[1] for _, _, bounds in data.values())
    blockages = [box(fields[1:]) for fields in records["blockage"]]
    for pair in range(DATA_WAYS // 2):
        west = data[2 * pair][2]
        east = data[2 * pair + 1][2]
        channel = east[0] - west[2]
        report.check(channel >= MIN_PAIR_CHANNEL, f"channel of pair {pair} is {channel:.2f} um wide")
        covered = any(blockage[0] <= west[2] + 0.01 and blockage[2] >= east[0] - 0.01
                      and blockage[1] <= west[1] + 0.1 and blockage[3] >= west[3] - 0.1 for blockage in blockages)
        report.check(covered, f"channel of pair {pair} has no placement blockage")

    # south band, pins facing west
    report.check(len(south) == 5, f"{len(south)} tag and metadata macros found, not 5")
    for name, orientation, bounds in south:
        report.check(orientation in ("R0", "MX"), f"macro {name} is {orientation}, its pins do not face west")
        report.check(bounds[3] <= data_bottom, f"macro {name} is not in the south band")


def pin_edge(bounds, die):
    tolerance = 0.01
    if abs(bounds[0] - die[0]) < tolerance:
        return "west"
    if abs(bounds[2] - die[2]) < tolerance:
        return "east"
    if abs(bounds[1] - die[1]) < tolerance:
        return "south"
    if abs(bounds[3] - die[3]) < tolerance:
        return "north"
    return "inside"


def check_pins(records, report):
    die = box(records["die"][0])
    pins = {}
    for name, layer, *rest in records["pin"]:
        bounds = box(rest)
        pins[name] = (layer, bounds, pin_edge(bounds, die))

    for name, (layer, bounds, edge) in pins.items():
        wanted = [side for side, patterns in EDGE_PATTERNS.items() if any(re.fullmatch(p, name) for p in patterns)]
        if len(wanted) != 1:
            report.check(False, f"pin {name} belongs to no edge")
            continue
        report.check(edge == wanted[0], f"pin {name} is on the {edge} edge, not the {wanted[0]}")
        report.check(layer in EDGE_LAYERS[wanted[0]], f"pin {name} is on {layer}")
        report.check(layer in SIGNAL_LAYERS, f"pin {name} is on {layer}, above the signal layers")

    def along(name):
        layer, bounds, edge = pins[name]
        return (bounds[1] + bounds[3]) / 2 if edge in ("west", "east") else (bounds[0] + bounds[2]) / 2

    # buses in bit order along their edge, the widest on alternating layers
    buses = {}
    for name in pins:
        match = re.fullmatch(r"(.*)\[([0-9]+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), name))
    for bus, bits in buses.items():
        bits.sort()
        positions = [along(name) for _, name in bits]
        report.check(all(a < b for a, b in zip(positions, positions[1:])), f"bus {bus} is not in bit order")
        if bus in WIDE_BUSES:
            layers = [pins[name][0] for _, name in bits]
            report.check(all(a != b for a, b in zip(layers, layers[1:])), f"bus {bus} does not alternate layers")
    for bus in WIDE_BUSES:
        report.check(bus in buses, f"wide bus {bus} has no pins")

    # clock and reset at the southern end of the west edge
    west = sorted((along(name), name) for name, pin in pins.items() if pin[2] == "west")
    report.check({name for _, name in west[:2]} == {"core_clk", "core_rst_n"},
                 "core_clk and core_rst_n are not at the southern end of the west edge")

    # test ports at the western end of the south edge, the bus port's clock and reset at the middle
    south = [(along(name), name) for name, pin in pins.items() if pin[2] == "south"]
    scan = [position for position, name in south if name.startswith("scan_")]
    others = [position for position, name in south if not name.startswith("scan_")]
    report.check(bool(scan) and bool(others) and max(scan) < min(others),
                 "scan ports are not at the western end of the south edge")
    middle = (die[0] + die[2]) / 2
    for name in ("fabric_clk", "fabric_rst_n"):
        if name in pins:
            report.check(abs(along(name) - middle) <= SOUTH_CENTRE_TOLERANCE * (die[2] - die[0]),
                         f"{name} is not at the middle of the south edge")
        else:
            report.check(False, f"no pin {name}")


def check_layers(records, settings, report):
    report.check(settings.get("MAX_ROUTING_LAYER") == MAX_ROUTING_LAYER,
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {MAX_ROUTING_LAYER}")
    report.check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS,
                 f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    supplies = {fields[0]: set(fields[1:]) for fields in records["supply_layers"]}
    for net in ("VDD", "VSS"):
        report.check(net in supplies and set(POWER_ONLY_LAYERS) <= supplies[net],
                     f"{net} has no straps on {' and '.join(POWER_ONLY_LAYERS)}")


def check_scan(records, report):
    chains = {}
    for index, length, clocks, meta, end in records["chain"]:
        chains[int(index)] = (int(length), clocks.split(","), int(meta), end)
    report.check(sorted(chains) == list(range(len(CHAIN_CLOCKS))), f"scan chains found: {sorted(chains)}")
    lengths = {}
    for index, clock in enumerate(CHAIN_CLOCKS):
        if index not in chains:
            continue
        length, clocks, meta, end = chains[index]
        report.check(length > 0, f"chain {index} is empty")
        report.check(clocks == [clock], f"chain {index} is clocked by {','.join(clocks)}, not {clock}")
        report.check(meta == 0, f"chain {index} holds {meta} synchronizer first stages")
        report.check(end == f"scan_out[{index}]", f"chain {index} ends at {end}, not scan_out[{index}]")
        lengths.setdefault(clock, []).append(length)
    for clock, values in lengths.items():
        report.check(max(values) - min(values) <= 1, f"chains on {clock} differ in length: {values}")
    flops = int(records["scan_flops"][0][0])
    chained = int(records["scan_chained"][0][0])
    report.check(flops > 0 and chained == flops, f"{chained} of {flops} scan flip-flops are in chains")
    fanout = int(records["scan_enable_fanout"][0][0])
    report.check(fanout <= MAX_SCAN_ENABLE_FANOUT, f"scan_en drives {fanout} pins from one net")
    print("scan chains " + ", ".join(f"{index}:{chains[index][0]}" for index in sorted(chains))
          + f", scan enable fanout {fanout}")


def tcl_value(text, name, path):
    """The value of 'set NAME VALUE' in a Tcl script, braces taken off."""
    match = re.search(r"^set\s+" + re.escape(name) + r"\s+", text, re.M)
    if not match:
        raise ValueError(f"{path}: no 'set {name}'")
    position = match.end()
    if text[position] != "{":
        return text[position:text.index("\n", position)].strip()
    depth = 0
    for index in range(position, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[position + 1:index]
    raise ValueError(f"{path}: 'set {name}' has no closing brace")


def read_spare_plan(settings, flow_dir):
    hook = settings.get(SPARE_HOOK)
    if not hook:
        raise ValueError(f"config.mk sets no {SPARE_HOOK}, the spare cells' script")
    path = hook.replace("$(FLOW_DIR)", flow_dir)
    with open(path) as script:
        text = script.read()
    recipe = {}
    for line in tcl_value(text, "spare_recipe", path).splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[2].isdigit():
            raise ValueError(f"{path}: unreadable recipe line '{line.strip()}'")
        recipe[words[0]] = (words[1], int(words[2]))
    if not recipe or "tielo" not in recipe:
        raise ValueError(f"{path}: the recipe has no tie-low cells")
    columns = int(tcl_value(text, "spare_grid_columns", path))
    rows = int(tcl_value(text, "spare_grid_rows", path))
    clusters = [f"c{index:02d}" for index in range(columns * rows)]
    for line in tcl_value(text, "spare_unit_clusters", path).splitlines():
        words = line.split()
        if words:
            clusters.append(words[0])
    return {
        "path": path,
        "recipe": recipe,
        "clusters": clusters,
        "tie_fanout": int(tcl_value(text, "spare_tie_fanout", path)),
        "port_skip": tcl_value(text, "spare_port_skip", path).split(),
    }


def read_used_spares(path):
    """Spares that an ECO takes, each with the inputs that it leaves on their tie net."""
    used = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if not SPARE_NAME.fullmatch(words[0]):
                raise ValueError(f"{path}:{number}: '{words[0]}' is not a spare's name")
            if words[0] in used:
                raise ValueError(f"{path}:{number}: spare {words[0]} is listed twice")
            tied = words[1:]
            if tied == ["-"]:
                tied = []
            if "-" in tied:
                raise ValueError(f"{path}:{number}: '-' stands alone for no tied input")
            used[words[0]] = set(tied)
    if not used:
        raise ValueError(f"{path} lists no spare")
    return used


def tie_driven(cluster, net, driver):
    return re.fullmatch(r"spare_" + cluster + r"_tielo_[0-9]+/L", driver) is not None \
        and net.startswith(f"spare_{cluster}_tie_")


def check_spares(records, plan, report, used=None):
    # one cluster for each edge with ports other than the test ports
    die = box(records["die"][0])
    edges = set()
    for name, layer, *rest in records["pin"]:
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in plan["port_skip"]):
            edges.add(pin_edge(box(rest), die))
    edges.discard("inside")
    wanted_clusters = plan["clusters"] + [edge for edge in ("west", "east", "south", "north") if edge in edges]
    recipe = plan["recipe"]
    used = used or {}

    spares = {}
    for fields in records["spare"]:
        if len(fields) < 5:
            raise ValueError(f"spare record '{' '.join(fields)}' is short")
        name, master, status, x, y, *pins = fields
        match = SPARE_NAME.fullmatch(name)
        if not match:
            report.check(False, f"spare {name} is not named spare_<cluster>_<kind>_<n>")
            continue
        inputs = []
        outputs = []
        for pin in pins:
            parts = pin.split(":")
            if parts[0] == "in" and len(parts) == 4:
                inputs.append(parts[1:])
            elif parts[0] == "out" and len(parts) == 3:
                outputs.append(parts[1:])
            else:
                raise ValueError(f"spare {name}: unreadable pin '{pin}'")
        spares[name] = (match.group(1), match.group(2), master, status, inputs, outputs)

    # loads of each spare output, written from a final layout
    loads = {}
    for name, pin, net, count in records["spare_output"]:
        loads[(name, pin)] = (net, int(count))

    counts = {}
    tie_loads = {}
    in_use = []
    for name, (cluster, kind, master, status, inputs, outputs) in sorted(spares.items()):
        counts.setdefault(cluster, {}).setdefault(kind, 0)
        counts[cluster][kind] += 1
        report.check(cluster in wanted_clusters, f"spare {name} belongs to no cluster of the plan")
        if kind not in recipe:
            report.check(False, f"spare {name} is of kind {kind}, which is not in the recipe")
            continue
        report.check(master == recipe[kind][0], f"spare {name} is {master}, not {recipe[kind][0]}")
        report.check(status in PLACED, f"spare {name} is {status}, not placed")
        if name in used:
            in_use.append(check_used_spare(name, cluster, kind, master, inputs, outputs, used[name], loads, tie_loads,
                                           report))
            continue
        for pin, net, driver in inputs:
            report.check(tie_driven(cluster, net, driver),
                         f"input {name}/{pin} is on net {net} driven by {driver}, "
                         f"not by a tie-low cell of cluster {cluster}")
            tie_loads[net] = tie_loads.get(net, 0) + 1
        for pin, net in outputs:
            if kind == "tielo":
                report.check(re.fullmatch(r"spare_" + cluster + r"_tie_[0-9]+", net) is not None,
                             f"tie-low cell {name} drives net {net}, not a tie net of cluster {cluster}")
            else:
                report.check(net == "-", f"output {name}/{pin} of a spare drives net {net}")
    for name in sorted(set(used) - set(spares)):
        report.check(False, f"spare {name} is listed as used, and the layout has no such spare")
    for net, count in sorted(tie_loads.items()):
        report.check(count <= plan["tie_fanout"], f"tie net {net} drives {count} inputs, over {plan['tie_fanout']}")

    for cluster in wanted_clusters:
        if cluster not in counts:
            report.check(False, f"spare cluster {cluster} is missing")
            continue
        for kind, (cell, count) in recipe.items():
            found = counts[cluster].get(kind, 0)
            report.check(found == count, f"cluster {cluster} has {found} {kind} spares, not {count}")

    by_kind = {kind: sum(cluster.get(kind, 0) for cluster in counts.values()) for kind in recipe}
    print(f"spares: {len(spares)} cells in {len(counts)} clusters, {len(wanted_clusters)} planned "
          f"with {sum(count for _, count in recipe.values())} cells each ({os.path.basename(plan['path'])})")
    print("spares by kind: " + ", ".join(f"{kind} {count}" for kind, count in by_kind.items()))
    print("spares by cluster: " + ", ".join(f"{cluster} {sum(counts[cluster].values())}" for cluster in sorted(counts)))
    if used:
        print(f"spares listed as used: {len(used)}, {len(in_use)} of them in the layout, "
              f"the other {len(spares) - len(in_use)} spares checked as tied and open")
        for line in in_use:
            print(f"listed spare: {line}")


def check_used_spare(name, cluster, kind, master, inputs, outputs, tied, loads, tie_loads, report):
    """Inputs on functional nets but those listed as tied, and every output driving a load."""
    report.check(kind not in ("tielo",), f"spare {name} is a tie-low cell, which an ECO cannot take")
    functional = []
    for pin, net, driver in inputs:
        if pin in tied:
            report.check(tie_driven(cluster, net, driver),
                         f"input {name}/{pin} is listed as tied, but is on net {net} driven by {driver}")
            tie_loads[net] = tie_loads.get(net, 0) + 1
        elif TIE_NET.fullmatch(net) or TIE_DRIVER.fullmatch(driver):
            report.check(False, f"input {name}/{pin} of a used spare is still on tie net {net}")
        elif net == "-" or driver == "-":
            report.check(False, f"input {name}/{pin} of a used spare is on net {net}, which nothing drives")
        else:
            report.passes += 1
            functional.append(pin)
    for pin in sorted(tied - {pin for pin, _, _ in inputs}):
        report.check(False, f"spare {name} ({master}) has no input {pin} to leave tied")
    driven = []
    for pin, net in outputs:
        if (name, pin) not in loads:
            report.check(False, f"the report gives no load count for output {name}/{pin}")
            continue
        counted_net, count = loads[(name, pin)]
        if counted_net != net:
            raise ValueError(f"output {name}/{pin} is on net {net} in one record and {counted_net} in another")
        report.check(net != "-" and count > 0, f"output {name}/{pin} of a used spare drives no load")
        driven.append(f"{pin} drives {count} load{'s' if count != 1 else ''} on {net}")
    kept = sorted(tied & {pin for pin, _, _ in inputs})
    return (f"{name} {master}, inputs {' '.join(functional) or 'none'} on functional nets"
            + (f", {' '.join(kept)} tied" if kept else "") + ", " + ", ".join(driven or ["no output"]))


def main():
    parser = argparse.ArgumentParser(description="Check the placed floorplan against the floorplan and scan targets.")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--flow-dir", help="folder of the flow's scripts, by default that of config.mk")
    parser.add_argument("--spares-used", help="table of the spares that an ECO takes, with the inputs it leaves tied")
    parser.add_argument("report", help="floorplan report written after detailed placement")
    arguments = parser.parse_args()

    try:
        settings = read_config(arguments.config)
        records = read_records(arguments.report)
        report = Report()
        check_utilization(records, report)
        check_macros(records, settings, report)
        check_pins(records, report)
        check_layers(records, settings, report)
        check_scan(records, report)
        flow_dir = arguments.flow_dir or os.path.dirname(os.path.abspath(arguments.config))
        used = read_used_spares(arguments.spares_used) if arguments.spares_used else None
        check_spares(records, read_spare_plan(settings, flow_dir), report, used)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1

    for failure in report.failures:
        print(f"FAIL: {failure}")
    print(f"{report.passes} checks passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
