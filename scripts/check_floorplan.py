#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

# placed utilization, cells and taps and macros over the core, in percent
UTILIZATION_RANGE = (50.0, 60.0)

# slots, each with the core's long side 1.2 times its short side
SLOTS = ("wide", "tall")
TALL_ROWS = ("split", "north")
SLOT_ASPECT = 1.2
ASPECT_TOLERANCE = 0.01

DATA_MACRO = "fakeram_256x128"
TAG_MACRO = "fakeram7_64x256"
META_MACRO = "fakeregfile_64x64"
DATA_WAYS = 8
MIN_PAIR_CHANNEL = 10.0
EDGE_TOLERANCE = 0.1

# the kit's poly runs one way only, so a macro may be turned or mirrored but never rotated by 90 degrees
UPRIGHT_ORIENTATIONS = ("R0", "R180", "MX", "MY")

# tall slot
# A row's orientations run from west to east and depend on the side that its clock ends face.
ROW_ORIENTATIONS = {"south": ("R180", "MX", "R180", "MX"), "north": ("MY", "R0", "MY", "R0")}
MIN_EDGE_STRIP = 20.0
# The die reaches past the last bump row in the north, so the register files keep out of that strip.
META_NORTH_CLEARANCE = 40.0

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
# As in make, a conditional setting gives way to the environment, which is how a run picks the tall slot's rows.
def read_config(path, settings=None):
    settings = {} if settings is None else settings
    with open(path) as config:
        for line in config:
            included = re.match(r"^include\s+.*?([\w.]+\.mk)\s*$", line)
            if included:
                read_config(os.path.join(os.path.dirname(path), included.group(1)), settings)
                continue
            match = re.match(r"^export\s+(\w+)\s*(\??)=\s*(.*?)\s*$", line)
            if not match:
                continue
            name, conditional, value = match.groups()
            if conditional and name in os.environ:
                settings[name] = os.environ[name]
            elif not conditional or name not in settings:
                settings[name] = value
    return settings


def read_slot(settings):
    slot = settings.get("FLOORPLAN_SLOT")
    if slot not in SLOTS:
        raise ValueError(f"FLOORPLAN_SLOT is {slot}, not one of {', '.join(SLOTS)}")
    if slot == "wide":
        return slot, None
    rows = settings.get("FLOORPLAN_ROWS")
    if rows not in TALL_ROWS:
        raise ValueError(f"FLOORPLAN_ROWS is {rows}, not one of {', '.join(TALL_ROWS)}")
    return slot, rows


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


def check_utilization(records, slot, report):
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
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect, ratio = (width / height, "width over height") if slot == "wide" else (height / width, "height over width")
    report.check(abs(aspect / SLOT_ASPECT - 1) <= ASPECT_TOLERANCE,
                 f"core of the {slot} slot is {width:.3f} x {height:.3f} um, {ratio} {aspect:.3f}, "
                 f"not {SLOT_ASPECT} within {100 * ASPECT_TOLERANCE:.0f}%")
    print(f"utilization {utilization:.1f}% (cells {area[1]}, taps {area[3]}, macros {area[5]} um2, core {core_area:.1f} um2)")
    print(f"core {width:.3f} x {height:.3f} um, {ratio} {aspect:.4f} ({slot} slot)")


def check_macros(records, settings, slot, rows, report):
    die = box(records["die"][0])
    core = box(records["core"][0])
    keepout = min(float(settings.get("MACRO_ROWS_HALO_X", "nan")), float(settings.get("MACRO_ROWS_HALO_Y", "nan")))
    report.check(keepout == keepout, "config.mk sets no MACRO_ROWS_HALO_X or MACRO_ROWS_HALO_Y")
    data = {}
    band = []
    for name, master, orientation, status, *rest in records["macro"]:
        bounds = box(rest[:4])
        gap = float(rest[4])
        report.check(status in ("FIRM", "LOCKED", "FIXED"), f"macro {name} is {status}, not fixed")
        report.check(orientation in UPRIGHT_ORIENTATIONS,
                     f"macro {name} is {orientation}, across the kit's poly direction")
        report.check(core[0] <= bounds[0] and core[1] <= bounds[1] and bounds[2] <= core[2] and bounds[3] <= core[3],
                     f"macro {name} lies outside the core")
        report.check(gap >= keepout - 0.001, f"a standard cell lies {gap:.3f} um from macro {name}, within its keep-out")
        if master == DATA_MACRO:
            match = re.search(r"way[^0-9]*([0-9]+)", name)
            if not match:
                raise ValueError(f"no way index in data macro {name}")
            data[int(match.group(1))] = (name, orientation, bounds)
        elif master in (TAG_MACRO, META_MACRO):
            band.append((name, master, orientation, bounds))
        else:
            report.check(False, f"macro {name} of {master} has no place in the floorplan")
    report.check(sorted(data) == list(range(DATA_WAYS)), f"data ways found: {sorted(data)}")
    if sorted(data) != list(range(DATA_WAYS)):
        return

    blockages = [(fields[0], box(fields[1:])) for fields in records["blockage"]]
    if slot == "wide":
        check_wide_macros(core, data, band, blockages, report)
    else:
        # a pin lane reaches past the halo that the placer blocks around every macro anyway
        check_tall_macros(die, core, rows, data, band, blockages, 2 * keepout, report)


def check_wide_macros(core, data, band, blockages, report):
    # north row, four facing pairs from west to east
    for way in range(DATA_WAYS):
        name, orientation, bounds = data[way]
        expected = "R180" if way % 2 == 0 else "MX"
        report.check(orientation == expected, f"way {way} ({name}) is {orientation}, not {expected}")
        report.check(core[3] - bounds[3] <= EDGE_TOLERANCE, f"way {way} ({name}) is not on the north edge")
        if way > 0:
            report.check(data[way - 1][2][2] <= bounds[0], f"way {way} is not east of way {way - 1}")
    data_bottom = min(bounds[1] for _, _, bounds in data.values())
    for pair in range(DATA_WAYS // 2):
        west = data[2 * pair][2]
        east = data[2 * pair + 1][2]
        channel = east[0] - west[2]
        report.check(channel >= MIN_PAIR_CHANNEL, f"channel of pair {pair} is {channel:.2f} um wide")
        covered = any(blockage[0] <= west[2] + 0.01 and blockage[2] >= east[0] - 0.01
                      and blockage[1] <= west[1] + 0.1 and blockage[3] >= west[3] - 0.1 for _, blockage in blockages)
        report.check(covered, f"channel of pair {pair} has no placement blockage")

    # south band, pins facing west
    report.check(len(band) == 5, f"{len(band)} tag and metadata macros found, not 5")
    for name, _, orientation, bounds in band:
        report.check(orientation in ("R0", "MX"), f"macro {name} is {orientation}, its pins do not face west")
        report.check(bounds[3] <= data_bottom, f"macro {name} is not in the south band")


def check_tall_macros(die, core, rows, data, band, blockages, min_lane, report):
    # two rows of four, the northern one first
    by_y = {}
    for way, (name, orientation, bounds) in data.items():
        by_y.setdefault(round(bounds[1], 3), []).append(way)
    row_size = DATA_WAYS // 2
    in_rows = len(by_y) == 2 and all(len(ways) == row_size for ways in by_y.values())
    sizes = ", ".join(str(len(by_y[y])) for y in sorted(by_y, reverse=True))
    report.check(in_rows, f"data macros stand in rows of {sizes}, not in two rows of {row_size}")
    if not in_rows:
        return
    data_rows = [sorted(by_y[y], key=lambda way: data[way][2][0]) for y in sorted(by_y, reverse=True)]
    north_row, south_row = data_rows
    bottom = [min(data[way][2][1] for way in row) for row in data_rows]
    top = [max(data[way][2][3] for way in row) for row in data_rows]

    # rows and band by arrangement
    report.check(core[3] - top[0] <= EDGE_TOLERANCE, "the northern data row is not on the north edge")
    if rows == "split":
        facing = ("south", "north")
        report.check(bottom[1] - core[1] <= EDGE_TOLERANCE, "the southern data row is not on the south edge")
        band_y = (top[1], bottom[0])
    else:
        facing = ("south", "south")
        report.check(top[1] <= bottom[0], "the data rows overlap")
        band_y = (core[1], bottom[1])

    # each row two facing pairs, back to back
    for row_name, row, clock_side in zip(("north", "south"), data_rows, facing):
        for column, way in enumerate(row):
            name, orientation, bounds = data[way]
            expected = ROW_ORIENTATIONS[clock_side][column]
            report.check(orientation == expected,
                         f"way {way} ({name}) in column {column} of the {row_name} row is {orientation}, "
                         f"not {expected}, with its clock end to the {clock_side}")
            if column > 0:
                report.check(data[row[column - 1]][2][2] <= bounds[0], f"way {way} overlaps way {row[column - 1]}")
        for pair in range(row_size // 2):
            check_pair_channel(row_name, pair, data[row[2 * pair]], data[row[2 * pair + 1]], blockages, min_lane,
                               report)

    # strips along the west and east edges, free of macros
    macros = [(name, bounds) for name, _, bounds in data.values()] + [(name, bounds) for name, _, _, bounds in band]
    for name, bounds in macros:
        report.check(bounds[0] - core[0] >= MIN_EDGE_STRIP - 0.001,
                     f"macro {name} stands {bounds[0] - core[0]:.2f} um from the west core edge, "
                     f"within the strip of {MIN_EDGE_STRIP:.0f} um")
        report.check(core[2] - bounds[2] >= MIN_EDGE_STRIP - 0.001,
                     f"macro {name} stands {core[2] - bounds[2]:.2f} um from the east core edge, "
                     f"within the strip of {MIN_EDGE_STRIP:.0f} um")

    # tag and metadata macros
    tags = [(name, bounds) for name, master, _, bounds in band if master == TAG_MACRO]
    metas = [(name, bounds) for name, master, _, bounds in band if master == META_MACRO]
    report.check(len(tags) == 1 and len(metas) == 4,
                 f"{len(tags)} tag and {len(metas)} metadata macros found, not 1 and 4")
    place = "between the data rows" if rows == "split" else "below the data rows"
    for name, bounds in tags:
        report.check(band_y[0] <= bounds[1] and bounds[3] <= band_y[1], f"tag macro {name} is not {place}")
    for name, bounds in metas:
        report.check(bounds[3] <= die[3] - META_NORTH_CLEARANCE,
                     f"metadata macro {name} reaches {die[3] - bounds[3]:.2f} um from the die's north edge, "
                     f"within {META_NORTH_CLEARANCE:.0f} um")
    print(f"floorplan: tall slot, {rows} rows, ways " + " ".join(map(str, north_row)) + " north and "
          + " ".join(map(str, south_row)) + f" south, band {band_y[0]:.3f} to {band_y[1]:.3f} um")


# a soft blockage along each pin edge of a pair channel, over the macro's height
def check_pair_channel(row_name, pair, west_macro, east_macro, blockages, min_lane, report):
    west = west_macro[2]
    east = east_macro[2]
    channel = east[0] - west[2]
    report.check(channel >= MIN_PAIR_CHANNEL, f"channel of pair {pair} of the {row_name} row is {channel:.2f} um wide")
    lanes = ((west_macro, west[2], west[2] + min_lane), (east_macro, east[0] - min_lane, east[0]))
    for (name, _, bounds), lane_x0, lane_x1 in lanes:
        covered = any(kind == "soft" and blockage[0] <= lane_x0 + 0.01 and blockage[2] >= lane_x1 - 0.01
                      and blockage[1] <= bounds[1] + 0.1 and blockage[3] >= bounds[3] - 0.1
                      for kind, blockage in blockages)
        report.check(covered, f"channel of pair {pair} of the {row_name} row has no soft blockage lane of "
                              f"{min_lane:.1f} um along the pin edge of {name}")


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


def check_pins(records, slot, report):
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

    # test ports at the western end of the south edge
    south = [(along(name), name) for name, pin in pins.items() if pin[2] == "south"]
    scan = [position for position, name in south if name.startswith("scan_")]
    others = [position for position, name in south if not name.startswith("scan_")]
    report.check(bool(scan) and bool(others) and max(scan) < min(others),
                 "scan ports are not at the western end of the south edge")

    # the bus port's clock and reset at the middle of the edge, or among the bus port's pins in the tall slot
    middle = (die[0] + die[2]) / 2
    ahb = [along(name) for name, pin in pins.items() if pin[2] == "south" and name.startswith("ahb_")]
    for name in ("fabric_clk", "fabric_rst_n"):
        if name not in pins:
            report.check(False, f"no pin {name}")
        elif slot == "wide":
            report.check(abs(along(name) - middle) <= SOUTH_CENTRE_TOLERANCE * (die[2] - die[0]),
                         f"{name} is not at the middle of the south edge")
        else:
            report.check(bool(ahb) and min(ahb) < along(name) < max(ahb), f"{name} is not among the AHB pins")
    if slot == "tall":
        check_pins_beside_macros(records, pins, report)


# south-edge pins other than the test ports clear of the macros that stand on the south core edge
def check_pins_beside_macros(records, pins, report):
    core = box(records["core"][0])
    standing = [(name, box(rest[:4])) for name, _, _, _, *rest in records["macro"]
                if float(rest[1]) - core[1] <= EDGE_TOLERANCE]
    for name, (layer, bounds, edge) in sorted(pins.items()):
        if edge != "south" or name.startswith("scan_"):
            continue
        under = [macro for macro, extent in standing if bounds[0] < extent[2] and extent[0] < bounds[2]]
        report.check(not under, f"pin {name} at x {bounds[0]:.3f} um faces macro {under[0] if under else ''} "
                                f"on the south core edge")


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
        slot, rows = read_slot(settings)
        check_utilization(records, slot, report)
        check_macros(records, settings, slot, rows, report)
        check_pins(records, slot, report)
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
