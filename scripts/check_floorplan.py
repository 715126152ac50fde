import math
import os
import re
import sys

import odb

# TARGETS
ASPECT_RATIO = 1.5            # die width over height
START_UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.015
PLACED_UTILIZATION_MAX = 0.70
PIN_CHANNEL_UM = 15.0
MIN_HALO_UM = 2.0
TOP_SIGNAL_LAYER = "M7"
TOP_SUPPLY_LAYER = "M9"
RESERVED_PERIOD = 3
CENTRE_PIN_WINDOW_UM = 5.0
PIN_SIDES = [                 # port pattern, edge, layer
    (r"hdr_.*", "south", "M5"),
    (r"vrd_.*", "south", "M5"),
    (r"core_clk|core_rst_n", "south", "M5"),
    (r"reg_.*", "north", "M5"),
    (r"scan_.*", "west", "M4"),
]
CONFIG_VALUES = {
    "DESIGN_NAME": "narew_acl",
    "PLATFORM": "asap7",
    "CORNER": "WC",
    "SYNTH_HDL_FRONTEND": "slang",
}

results = []


def check(name, failures):
    failures = [failure for failure in failures if failure]
    results.append((name, failures))
    if failures:
        print(f"FAIL {name}")
        for failure in failures[:20]:
            print(f"    {failure}")
        if len(failures) > 20:
            print(f"    and {len(failures) - 20} more")
    else:
        print(f"PASS {name}")


# INPUTS
def read_settings(path):
    """Reads the flow's settings, which hold only 'set NAME VALUE' lines and comments."""
    # A braced value can run over several lines. A nested list (spare_rows) is kept as text.
    values = {}
    pending = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split(";#")[0].strip()
            if not pending and (not text or text.startswith("#")):
                continue
            text = f"{pending} {text}" if pending else text
            if text.count("{") > text.count("}"):
                pending = text
                continue
            pending = ""
            match = re.fullmatch(r"set (\w+) (\{.*\}|[^\s{}]+)", text)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{text}'")
            name, value = match.groups()
            if not value.startswith("{"):
                values[name] = value
            elif "{" in value[1:-1]:
                values[name] = value[1:-1].strip()
            else:
                values[name] = value[1:-1].split()
    if pending:
        raise ValueError(f"{path}: unbalanced braces in '{pending}'")
    return values


def read_config(path):
    """Reads config.mk, whose lines are assignments, continuations and comments."""
    values = {}
    pending = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if pending is not None:
                values[pending] += " " + text.rstrip("\\").strip()
                if not text.endswith("\\"):
                    pending = None
                continue
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            match = re.fullmatch(r"(?:export\s+)?(\w+)\s*(?::=|\?=|=)\s*(.*)", text)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{text}'")
            name, value = match.groups()
            values[name] = value.rstrip("\\").strip()
            if value.endswith("\\"):
                pending = name
    return values


def setting(settings, name, kind=float):
    if name not in settings:
        raise KeyError(f"the settings have no '{name}'")
    return kind(settings[name]) if kind else settings[name]


if len(sys.argv) != 4:
    raise SystemExit("usage: check_floorplan.py PLACED.odb SETTINGS.tcl CONFIG.mk")
odb_path, settings_path, config_path = sys.argv[1:]
for path in sys.argv[1:]:
    if not os.path.isfile(path):
        raise SystemExit(f"missing input {path}")
settings = read_settings(settings_path)
config = read_config(config_path)
db = odb.dbDatabase.create()
if odb.read_db(db, odb_path) is None or db.getChip() is None:
    raise SystemExit(f"cannot read {odb_path}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def box_um(box):
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())


def prop(name):
    found = odb.dbDoubleProperty.find(block, name)
    if found is None:
        raise KeyError(f"the database has no property {name}; it was not made by the floorplan script")
    return found.getValue()


# SETTINGS
check("settings match the targets", [
    None if math.isclose(setting(settings, "aspect_ratio"), ASPECT_RATIO) else f"aspect_ratio {settings['aspect_ratio']}",
    None if math.isclose(setting(settings, "target_utilization"), START_UTILIZATION)
    else f"target_utilization {settings['target_utilization']}",
    None if setting(settings, "pin_channel") == PIN_CHANNEL_UM else f"pin_channel {settings['pin_channel']}",
    None if setting(settings, "macro_halo") >= MIN_HALO_UM else f"macro_halo {settings['macro_halo']}",
    None if setting(settings, "top_signal_layer", str) == TOP_SIGNAL_LAYER
    else f"top_signal_layer {settings['top_signal_layer']}",
    None if setting(settings, "signal_layers", str).split("-")[-1] == TOP_SIGNAL_LAYER
    else f"signal_layers {settings['signal_layers']}",
    None if setting(settings, "clock_layers", str).split("-")[-1] == TOP_SIGNAL_LAYER
    else f"clock_layers {settings['clock_layers']}",
    None if int(setting(settings, "m7_reserved_period")) == RESERVED_PERIOD
    else f"m7_reserved_period {settings['m7_reserved_period']}",
    None if dict(zip(*[iter(setting(settings, "pin_layers", None))] * 2)) == {"north": "M5", "south": "M5", "west": "M4"}
    else f"pin_layers {settings['pin_layers']}",
])
check("synthesis settings", [
    *[None if config.get(name) == value else f"{name} is '{config.get(name)}', not '{value}'"
      for name, value in CONFIG_VALUES.items()],
    None if config.get("ASAP7_USE_VT", "").split()[:1] == ["LVT"] else f"ASAP7_USE_VT '{config.get('ASAP7_USE_VT')}' does not start with LVT",
])

# OUTLINE AND UTILIZATION
ratio = (die[2] - die[0]) / (die[3] - die[1])
start = prop("start_utilization")
core_area = (core[2] - core[0]) * (core[3] - core[1])
used = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in block.getInsts())
placed = used / core_area
print(f"    die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, ratio {ratio:.4f}, "
      f"utilization {100 * start:.2f}% at the floorplan, {100 * placed:.2f}% placed")
check("outline and utilization", [
    None if abs(ratio - ASPECT_RATIO) <= 0.005 else f"die ratio {ratio:.4f}",
    None if abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE else f"starting utilization {start:.4f}",
    None if placed <= PLACED_UTILIZATION_MAX else f"placed utilization {placed:.4f}",
])

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def find_ways(master, pattern):
    found = {}
    for inst in macros:
        match = re.search(pattern + r"\\?\[(\d+)\\?\]", inst.getName())
        if inst.getMaster().getName() == master and match:
            found.setdefault(int(match.group(1)), []).append(inst)
    return found


groups = {
    "u_s1_way": find_ways("fakeram_256x128", "u_s1_way"),
    "u_s2_way": find_ways("fakeram_256x128", "u_s2_way"),
    "u_cnt_bank": find_ways("fakeram_256x64", "u_cnt_bank"),
}
failures = [f"{len(macros)} macros, not 12" if len(macros) != 12 else None]
for name, found in groups.items():
    if sorted(found) != [0, 1, 2, 3] or any(len(insts) != 1 for insts in found.values()):
        failures.append(f"{name}: found {sorted(found)}")
check("twelve macros found by master and name", failures)
if failures != [None]:
    raise SystemExit(1)
ways = {name: [found[index][0] for index in range(4)] for name, found in groups.items()}
box = {inst.getName(): box_um(inst.getBBox()) for inst in macros}

failures = []
north = ways["u_s1_way"] + ways["u_s2_way"]
for inst in north:
    if abs(box[inst.getName()][3] - core[3]) > 1e-3:
        failures.append(f"{inst.getName()} top at {box[inst.getName()][3]:.3f}, core top {core[3]:.3f}")
for inst in ways["u_cnt_bank"]:
    if abs(box[inst.getName()][1] - core[1]) > 1e-3:
        failures.append(f"{inst.getName()} bottom at {box[inst.getName()][1]:.3f}, core bottom {core[1]:.3f}")
if abs(box[north[0].getName()][0] - core[0]) > 1e-3:
    failures.append(f"stage-1 way 0 is not flush with the core's west edge")
for west, east in zip(north, north[1:]):
    if box[west.getName()][0] >= box[east.getName()][0]:
        failures.append(f"{west.getName()} is not west of {east.getName()}")
stage2_x0 = box[ways["u_s2_way"][0].getName()][0]
stage2_x1 = box[ways["u_s2_way"][3].getName()][2]
for inst in ways["u_cnt_bank"]:
    x0, _, x1, _ = box[inst.getName()]
    if x0 < stage2_x0 - 1e-3 or x1 > stage2_x1 + 1e-3:
        failures.append(f"{inst.getName()} is not under the stage-2 ways")
for name, insts in ways.items():
    for index, inst in enumerate(insts):
        want = "MY" if index % 2 == 0 else "R0"
        if inst.getOrient() != want:
            failures.append(f"{inst.getName()} is {inst.getOrient()}, not {want}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        x, y = inst.getLocation()
        grid = tech.getManufacturingGrid()
        if x % grid or y % grid:
            failures.append(f"{inst.getName()} is off the manufacturing grid")
        x0, y0, x1, y1 = box[inst.getName()]
        if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3:
            failures.append(f"{inst.getName()} leaves the core")
    for west, east in zip(insts[0::2], insts[1::2]):
        channel = box[east.getName()][0] - box[west.getName()][2]
        if abs(channel - PIN_CHANNEL_UM) > 1e-3:
            failures.append(f"channel between {west.getName()} and {east.getName()} is {channel:.3f} um")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = box[first.getName()], box[second.getName()]
        if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
            failures.append(f"{first.getName()} overlaps {second.getName()}")
check("macro rows, order, orientation and channels", failures)

# HALOS
halo = setting(settings, "macro_halo")
failures = [None if math.isclose(prop("macro_halo_um"), halo) else f"floorplan halo {prop('macro_halo_um')} um"]
kept_out = [(x0 - halo + 1e-3, y0 - halo + 1e-3, x1 + halo - 1e-3, y1 + halo - 1e-3) for x0, y0, x1, y1 in box.values()]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


for row in block.getRows():
    area = box_um(row.getBBox())
    for zone in kept_out:
        if overlaps(area, zone):
            failures.append(f"row {row.getName()} enters a macro halo")
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    area = box_um(inst.getBBox())
    for zone in kept_out:
        if overlaps(area, zone):
            failures.append(f"{inst.getName()} lies in a macro halo")
check("macro halos hold no rows and no cells", failures)

# PINS
header_x, verdict_x = [], []
failures = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    rule = next(((edge, layer) for pattern, edge, layer in PIN_SIDES if re.fullmatch(pattern, name)), None)
    if rule is None:
        failures.append(f"{name} has no rule")
        continue
    pins = term.getBPins()
    if not pins or term.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
        failures.append(f"{name} is not placed")
        continue
    for pin in pins:
        for shape in pin.getBoxes():
            x0, y0, x1, y1 = box_um(shape)
            edge = {"south": y0 <= die[1] + 1e-3, "north": y1 >= die[3] - 1e-3,
                    "west": x0 <= die[0] + 1e-3, "east": x1 >= die[2] - 1e-3}
            layer = shape.getTechLayer().getName()
            if not edge[rule[0]] or layer != rule[1]:
                failures.append(f"{name} at ({x0:.3f}, {y0:.3f}) on {layer}, not on the {rule[0]} edge on {rule[1]}")
            centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
            if name.startswith("hdr_"):
                header_x.append(centre_x)
            elif name.startswith("vrd_"):
                verdict_x.append(centre_x)
            elif name in ("core_clk", "core_rst_n"):
                if abs(centre_x - (die[0] + die[2]) / 2) > CENTRE_PIN_WINDOW_UM:
                    failures.append(f"{name} is not at the south centre")
            elif name.startswith("reg_"):
                if centre_x < box[north[-1].getName()][2]:
                    failures.append(f"{name} is not over the north-east corner")
            elif name.startswith("scan_"):
                if centre_y > min(box[inst.getName()][1] for inst in north):
                    failures.append(f"{name} is not below the north row")
stage1_x = (box[ways["u_s1_way"][0].getName()][0], box[ways["u_s1_way"][3].getName()][2])
bank_x0 = min(box[inst.getName()][0] for inst in ways["u_cnt_bank"])
if header_x and (min(header_x) < stage1_x[0] or max(header_x) > stage1_x[1]):
    failures.append("header pins are not all under the stage-1 ways")
if header_x and verdict_x and not (max(header_x) < min(verdict_x) and max(verdict_x) < bank_x0):
    failures.append("verdict pins are not between the header pins and the counter banks")
check("pin sides, layers and order", failures)

# ROUTING LAYERS
def shape_spans(shape):
    """(layer, x0, x1) in um of a wire or supply shape, or of each layer of a via."""
    if not shape.isVia():
        return [(shape.getTechLayer(), um(shape.xMin()), um(shape.xMax()))]
    via = shape.getTechVia() or (shape.getVia() if hasattr(shape, "getVia") else shape.getBlockVia())
    x = shape.getViaXY()[0]
    return [(item.getTechLayer(), um(x + item.xMin()), um(x + item.xMax())) for item in via.getBoxes()]


top_signal = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
top_supply = tech.findLayer(TOP_SUPPLY_LAYER).getRoutingLevel()
failures = []
if block.getMaxRoutingLayer() > top_signal:
    failures.append(f"the block's top routing layer is level {block.getMaxRoutingLayer()}")
for term in block.getBTerms():
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            level = shape.getTechLayer().getRoutingLevel()
            limit = top_supply if term.getSigType() in ("POWER", "GROUND") else top_signal
            if level > limit:
                failures.append(f"port {term.getName()} on {shape.getTechLayer().getName()}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for wire in net.getSWires():
            for shape in wire.getWires():
                if any(layer.getRoutingLevel() > top_supply for layer, _, _ in shape_spans(shape)
                       if layer.getType() == "ROUTING"):
                    failures.append(f"supply shape of {net.getName()} above {TOP_SUPPLY_LAYER}")
    elif net.getWire() is not None:
        iterator = odb.dbWirePathItr()
        iterator.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(shape):
                for layer, _, _ in shape_spans(shape.shape):
                    if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_signal:
                        failures.append(f"net {net.getName()} on {layer.getName()}")
check(f"signals on M1 to {TOP_SIGNAL_LAYER}, supplies up to {TOP_SUPPLY_LAYER}", failures)

# M7 RESERVATION
m7 = tech.findLayer("M7")
offset = setting(settings, "m7_offset")
pitch = setting(settings, "m7_pitch")
phase = int(setting(settings, "m7_reserved_phase"))
period_um = pitch * RESERVED_PERIOD
keepout = um(m7.getWidth()) / 2 + um(m7.getSpacing())
failures = [None if math.isclose(pitch, um(m7.getPitchX()) or um(m7.getPitch())) else f"m7_pitch {pitch}"]


def reserved_between(x0, x1):
    """Reserved track centres strictly closer than the keep-out to the span [x0, x1]."""
    first = math.ceil((x0 - keepout - offset - phase * pitch) / period_um - 1e-9)
    centres = []
    for index in range(first, first + 1 + int((x1 - x0 + 2 * keepout) / period_um) + 1):
        centre = offset + phase * pitch + index * period_um
        if x0 - keepout + 1e-6 < centre < x1 + keepout - 1e-6 and die[0] <= centre <= die[2]:
            centres.append(centre)
    return centres


def check_m7_box(x0, x1, owner):
    for centre in reserved_between(x0, x1):
        failures.append(f"{owner} spans {x0:.3f} to {x1:.3f} um, within {keepout:.3f} um of the reserved track at {centre:.3f} um")


grid = block.findTrackGrid(m7)
if grid is None:
    failures.append("no M7 track grid")
else:
    for index in range(grid.getNumGridPatternsX()):
        origin, count, step = grid.getGridPatternX(index)
        for track in range(count):
            x = um(origin + track * step)
            if any(abs(x - centre) < 1e-6 for centre in reserved_between(x, x)):
                failures.append(f"M7 track at {x:.3f} um is a reserved one")
                break
shapes = 0
for net in block.getNets():
    for wire in net.getSWires():
        for shape in wire.getWires():
            for layer, x0, x1 in shape_spans(shape):
                if layer == m7:
                    shapes += 1
                    check_m7_box(x0, x1, f"supply {net.getName()}")
    if net.getWire() is not None:
        iterator = odb.dbWirePathItr()
        iterator.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(shape):
                for layer, x0, x1 in shape_spans(shape.shape):
                    if layer == m7:
                        shapes += 1
                        check_m7_box(x0, x1, f"net {net.getName()}")
for term in block.getBTerms():
    for pin in term.getBPins():
        for item in pin.getBoxes():
            if item.getTechLayer() == m7:
                shapes += 1
                check_m7_box(um(item.xMin()), um(item.xMax()), f"port {term.getName()}")
for inst in block.getInsts():
    master = inst.getMaster()
    on_m7 = any(item.getTechLayer() == m7 for item in master.getObstructions())
    on_m7 = on_m7 or any(item.getTechLayer() == m7 for mterm in master.getMTerms()
                         for mpin in mterm.getMPins() for item in mpin.getGeometry())
    if on_m7:
        transform = odb.dbTransform(inst.getOrient(), odb.Point(*inst.getOrigin()))
        for item in list(master.getObstructions()) + [g for t in master.getMTerms() for p in t.getMPins() for g in p.getGeometry()]:
            if item.getTechLayer() == m7:
                rect = item.getBox()
                transform.apply(rect)
                shapes += 1
                check_m7_box(um(rect.xMin()), um(rect.xMax()), f"instance {inst.getName()}")
for obstruction in block.getObstructions():
    item = obstruction.getBBox()
    if item.getTechLayer() == m7:
        shapes += 1
        check_m7_box(um(item.xMin()), um(item.xMax()), "an obstruction")
print(f"    {shapes} M7 shapes, keep-out {keepout:.3f} um from every third track")
check("M7 reservation", failures)

# SCAN
asynchronous = setting(settings, "asynchronous_ports", None)
scan_enable = setting(settings, "scan_enable_port", str)


def is_flop(inst):
    return re.match(r"(DFF[HL]QN|SDF[HL])x", inst.getMaster().getName()) is not None


def is_repeater(inst):
    return re.match(r"(BUF|INV|CKINV|HB)", inst.getMaster().getName()) is not None


def driver(net):
    if net is None:
        return None, None
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return "port", term.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return "pin", iterm
    return None, None


def upstream(iterm, through_gates):
    """The port or flop that drives a pin, through repeaters (and clock gates if asked)."""
    while True:
        kind, source = driver(iterm.getNet())
        if kind != "pin":
            return kind, source
        inst = source.getInst()
        name = inst.getMaster().getName()
        if through_gates and name.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif is_repeater(inst):
            iterm = inst.findITerm("A")
        elif is_flop(inst):
            return "flop", inst
        else:
            return "logic", inst


def clock_of(inst):
    kind, source = upstream(inst.findITerm("CLK"), True)
    return source if kind == "port" else f"{kind}:{source.getName() if source else ''}"


# Spare flops are tied off and outside the chains, so they are counted apart by their prefix.
spare_prefix = setting(settings, "spare_prefix", str)
spare_flops = [inst for inst in block.getInsts() if is_flop(inst) and inst.getName().startswith(spare_prefix)]
flops = [inst for inst in block.getInsts() if is_flop(inst) and not inst.getName().startswith(spare_prefix)]
synchronizers = set()
for inst in flops:
    kind, first = upstream(inst.findITerm("D"), False)
    if kind != "flop" or clock_of(first) != clock_of(inst):
        continue
    kind, source = upstream(first.findITerm("D"), False)
    if (kind == "port" and source in asynchronous) or (kind == "flop" and clock_of(source) != clock_of(first)):
        synchronizers.update([first.getName(), inst.getName()])
failures = [None if synchronizers else "no synchronizer found"]
scan_count = 0
for inst in flops:
    plain = inst.getMaster().getName().startswith("DFF")
    if plain and inst.getName() not in synchronizers:
        failures.append(f"{inst.getName()} is a plain {inst.getMaster().getName()}")
    elif not plain and inst.getName() in synchronizers:
        failures.append(f"synchronizer stage {inst.getName()} is a scan flop")
    elif not plain:
        scan_count += 1
        kind, source = upstream(inst.findITerm("SE"), False)
        if (kind, source) != ("port", scan_enable):
            failures.append(f"{inst.getName()} SE is not driven by {scan_enable}")
print(f"    {scan_count} scan flops, {len(synchronizers)} synchronizer flops, "
      f"{len(spare_flops)} spare flops ({spare_prefix}*) left out")
check("scan flops on every register but the synchronizers", failures)

# RESULT
failed = sum(1 for _, failures in results if failures)
print(f"floorplan check: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
