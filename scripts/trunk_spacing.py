# usage: $PYTHON_EXE scripts/trunk_spacing.py
#   DEF       the routed top, default build/gpm_array/final/gpm_array.def
#   TILE_LEF  the tile's abstract, default build/gpm_tile/final/gpm_tile.lef; empty reads none
#   RULE      the rule (a glob), default trunk_ndr of flow/gpm_array/setup.tcl
import fnmatch
import os
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PURPOSES = {"", ".SPECIAL", ".VIA", ".PIN"}
REPORTED_PLACES = 10


def fail(message):
    print(f"FAIL trunk spacing: {message}")
    sys.exit(1)


class ParseError(Exception):
    pass


# statements of one DEF section, comments dropped
def statements(lines, end):
    pending = []
    for line in lines:
        line = re.sub(r"(^|\s)#.*", "", line)
        if line.split()[:2] == ["END", end]:
            if " ".join(pending).strip():
                raise ParseError(f"unterminated statement before END {end}")
            return
        pieces = line.split(";")
        for piece in pieces[:-1]:
            pending.append(piece)
            yield " ".join(pending)
            pending = []
        pending.append(pieces[-1])
    raise ParseError(f"no END {end}")


def number(token):
    try:
        return float(token)
    except ValueError:
        raise ParseError(f"'{token}' is not a number") from None


# via placements of one net's routing, in DEF units
def net_vias(tokens, name):
    vias = []
    point = None
    routing = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            key = tokens[index + 1] if index + 1 < len(tokens) else ""
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                index += 3 if key == "SHIELD" else 2
                routing = index < len(tokens) and tokens[index] != "+"
                point = None
                index += routing
            elif key == "VIA":
                via = tokens[index + 2]
                index += 3
                if index < len(tokens) and tokens[index] in ORIENTS:
                    index += 1
                while index < len(tokens) and tokens[index] == "(":
                    vias.append((via, number(tokens[index + 1]), number(tokens[index + 2])))
                    index += 4
                routing = False
            elif key == "SUBNET":
                raise ParseError(f"net {name} has subnets")
            else:
                routing = False
                index += 2
        elif not routing:
            index += 1
        elif token == "NEW":
            point = None
            index += 2
        elif token in ("TAPER", "VIRTUAL"):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise ParseError(f"net {name}: bad point ( {' '.join(values)} )")
            x = point[0] if values[0] == "*" and point else number(values[0])
            y = point[1] if values[1] == "*" and point else number(values[1])
            point = (x, y)
            index = close + 1
        else:
            if point is None:
                raise ParseError(f"net {name}: via {token} without a point")
            vias.append((token, *point))
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
    return vias


def scan_def(path, pattern):
    units = None
    rules = None
    nets = {}
    single = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = number(words[3])
            elif words[:1] == ["NONDEFAULTRULES"]:
                rules = {}
                for statement in statements(text, "NONDEFAULTRULES"):
                    tokens = statement.split()
                    if not tokens:
                        continue
                    if tokens[0] != "-":
                        raise ParseError(f"non-default rule statement '{statement[:60]}'")
                    spacing = rules.setdefault(tokens[1], {})
                    layer = None
                    for index, token in enumerate(tokens):
                        if token == "LAYER":
                            layer = tokens[index + 1]
                        elif token == "SPACING" and layer:
                            spacing[layer] = number(tokens[index + 1])
                if len(rules) != int(words[1]):
                    raise ParseError(f"{len(rules)} non-default rules, {words[1]} declared")
            elif words[:1] == ["NETS"]:
                count = 0
                for statement in statements(text, "NETS"):
                    if not statement.strip():
                        continue
                    count += 1
                    if "NONDEFAULTRULE" not in statement:
                        continue
                    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
                    if tokens[0] != "-":
                        raise ParseError(f"net statement '{statement[:60]}'")
                    for index in range(len(tokens) - 2):
                        if tokens[index:index + 2] == ["+", "NONDEFAULTRULE"]:
                            rule = tokens[index + 2]
                            if fnmatch.fnmatchcase(rule, pattern):
                                name = re.sub(r"\\(.)", r"\1", tokens[1])
                                first = tokens.index("+") if "+" in tokens else len(tokens)
                                routed = {"ROUTED", "FIXED", "COVER"} & set(tokens[first:])
                                if tokens[2:first].count("(") < 2 and not routed:
                                    single.append(name)
                                else:
                                    nets[name] = (rule, net_vias(tokens, name))
                if count != int(words[1]):
                    raise ParseError(f"{count} nets, {words[1]} declared")
    if units is None:
        raise ParseError("no UNITS DISTANCE MICRONS")
    return units, rules, nets, single


# routing layers and their plain SPACING
def routing_layers(path):
    with open(path) as channel:
        text = re.sub(r"#[^\n]*", "", channel.read())
    text = re.sub(r'"[^"]*"', '""', text)
    spacing = {}
    for match in re.finditer(r"\bLAYER\s+(\S+)\s(.*?)\bEND\s+\1\b", text, re.S):
        body = [statement.split() for statement in match.group(2).split(";")]
        if ["TYPE", "ROUTING"] not in body:
            continue
        values = [float(words[1]) for words in body if len(words) == 2 and words[0] == "SPACING"]
        spacing[match.group(1)] = min(values, default=None)
    return spacing


def lef_files(tile_lef):
    import tkinter
    tcl = tkinter.Tcl()
    tcl.eval("source flow/lib/platform.tcl")
    files = [tcl.getvar("tech_lef")]
    files += [tcl.eval(f"cell_lef {vt}") for vt in tcl.eval("dict keys $vt_suffix").split()]
    files.append(tcl.getvar("sram_lef"))
    if tile_lef:
        files.append(tile_lef)
    return files


def trunk_rule():
    import tkinter
    tcl = tkinter.Tcl()
    # the level's setup reads the platform's settings, as the flow sources them
    tcl.eval("source flow/lib/platform.tcl")
    tcl.eval("source flow/gpm_array/setup.tcl")
    return tcl.getvar("trunk_ndr")


# Cell and macro pins and obstructions are not read: a trunk wire that ends on a buffer or tile
# pin cannot keep the rule's spacing from that master's other pins, and the LEF spacing that
# sign-off checks covers them. Other nets' wires, vias and die pins, and the special nets' straps
# and vias, all count.
def read_layout(db, path, lefs):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    config.routing_suffix = ""
    config.routing_datatype = 0
    config.special_routing_suffix = ".SPECIAL"
    config.special_routing_datatype = 1
    config.via_geometry_suffix = ".VIA"
    config.via_geometry_datatype = 2
    config.pins_suffix = ".PIN"
    config.pins_datatype = 3
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.produce_lef_labels = False
    config.produce_fills = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"no klayout module in {sys.executable}: {error}")

    path = os.environ.get("DEF", "build/gpm_array/final/gpm_array.def")
    tile_lef = os.environ.get("TILE_LEF", "build/gpm_tile/final/gpm_tile.lef")
    for file in (path, tile_lef, "flow/lib/platform.tcl", "flow/gpm_array/setup.tcl"):
        if file and not os.path.isfile(file):
            fail(f"{file} is missing")
    try:
        pattern = os.environ.get("RULE") or trunk_rule()
        lefs = lef_files(tile_lef)
    except Exception as error:
        fail(f"cannot read the flow's settings: {error}")
    for file in lefs:
        if not os.path.isfile(file):
            fail(f"{file} is missing")

    try:
        units, rules, nets, single = scan_def(path, pattern)
        lef_layers = routing_layers(lefs[0])
    except (ParseError, ValueError, IndexError, OSError) as error:
        fail(f"cannot parse {path}: {error}")
    # a net with one pin has nothing to route
    for name in single:
        print(f"not measured: net {name} has the rule but a single pin")
    if not nets:
        fail(f"no routed net with the non-default rule {pattern} in {path}")
    used = sorted({rule for rule, _ in nets.values()})
    print(f"{plural(len(nets), 'net')} with {pattern} in {path}")

    # rule spacing in um by rule and layer
    spacing = {}
    if rules is None:
        print(f"note: {path} has no NONDEFAULTRULES section, so {' '.join(used)} is taken as twice"
              " the LEF spacing on every layer")
    for rule in used:
        if rules is None:
            spacing[rule] = {layer: 2 * value for layer, value in lef_layers.items() if value}
        elif rule in rules:
            spacing[rule] = {layer: value / units for layer, value in rules[rule].items()}
        else:
            fail(f"the NONDEFAULTRULES section of {path} lacks {rule}")

    try:
        layout = read_layout(db, path, lefs)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    top = layout.top_cell()
    dbu = layout.dbu
    scale = 1 / (units * dbu)
    layers = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        metal, dot, purpose = name.partition(".")
        if metal in lef_layers and dot + purpose in PURPOSES:
            layers.setdefault(metal, []).append(index)

    # each net's own metal: its wires and die pins, then its vias
    own = {name: {} for name in nets}
    by_property = {db.Layout.properties_id({"net": name}): name for name in nets}
    for metal, indexes in layers.items():
        for index in indexes:
            for shape in top.shapes(index).each():
                name = by_property.get(shape.prop_id)
                if name:
                    own[name].setdefault(metal, db.Region()).insert(shape.polygon)
    for name, metals in own.items():
        if not metals:
            fail(f"no wire of net {name} in the layout read from {path}")
    via_metal = {}
    via_owner = {}
    for name, (rule, vias) in nets.items():
        for via, x, y in vias:
            point = db.Point(round(x * scale), round(y * scale))
            found = None
            for instance in top.each_touching_inst(db.Box(point, point)):
                if instance.cell.name == "VIA_" + via and instance.trans.disp == db.Vector(point):
                    found = instance
                    break
            if found is None:
                fail(f"cannot find via {via} of net {name} at ({x / units:.3f}, {y / units:.3f})"
                     " in the layout")
            via_owner[(found.cell_index, point.x, point.y)] = name
            if via not in via_metal:
                via_metal[via] = {}
                for metal, indexes in layers.items():
                    region = db.Region()
                    for index in indexes:
                        region.insert(found.cell.shapes(index))
                    if not region.is_empty():
                        via_metal[via][metal] = region
            for metal, region in via_metal[via].items():
                own[name].setdefault(metal, db.Region()).insert(region.transformed(found.trans))

    # The DEF reader gives via instances no net, so a via's metal takes its net from the vias
    # found above and any other via is another net's. A shape lying on the trunk counts at 0.
    def neighbours(metal, area):
        iterator = db.RecursiveShapeIterator(layout, top, layers[metal], area, False)
        while not iterator.at_end():
            shape = iterator.shape()
            path = iterator.path()
            if path:
                disp = path[0].specific_trans().disp
                owner = via_owner.get((path[0].cell_inst().cell_index, disp.x, disp.y))
            else:
                owner = shape.property("net")
            yield shape.polygon.transformed(iterator.trans()), owner
            iterator.next()

    failures = 0
    failed_layers = []
    for metal in sorted({metal for metals in own.values() for metal in metals}, key=natural):
        groups = {}
        for name, metals in own.items():
            if metal in metals:
                groups.setdefault(spacing[nets[name][0]].get(metal), []).append(name)
        for rule_spacing, names in sorted(groups.items(), key=lambda item: item[0] or 0):
            if rule_spacing is None:
                print(f"{metal:4} nets {len(names):3}  worst -       rule -      closer -"
                      "  (no spacing in the rule)")
                continue
            limit = round(rule_spacing / dbu)
            search = 2 * limit
            worst = None
            places = {}
            for name in names:
                mine = own[name][metal].merged()
                others = db.Region()
                for polygon, owner in neighbours(metal, mine.sized(search)):
                    if owner != name:
                        others.insert(polygon)
                for polygon in (mine & others).each():
                    worst = 0
                    places.setdefault(("overlap", str(polygon)), (0, name, polygon.bbox()))
                for pair in mine.separation_check(others, search, metrics=db.Metrics.Projection):
                    distance = pair.distance()
                    worst = distance if worst is None else min(worst, distance)
                    if distance < limit:
                        key = frozenset((str(pair.first), str(pair.second)))
                        places.setdefault(key, (distance, name, pair.second.bbox()))
            shown = f">{search * dbu:.3f}" if worst is None else f"{worst * dbu:.3f}"
            print(f"{metal:4} nets {len(names):3}  worst {shown:6}  rule {rule_spacing:.3f}"
                  f"  closer {len(places)}")
            closest = sorted(places.values(), key=lambda place: place[0])
            for distance, name, box in closest[:REPORTED_PLACES]:
                touching = neighbours(metal, db.Region(box.enlarged(1)))
                found = {owner for _, owner in touching if owner != name}
                named = sorted(owner for owner in found if owner) or ["another net's via"]
                centre = box.center()
                where = f"({centre.x * dbu:.3f}, {centre.y * dbu:.3f})"
                print(f"  {metal} {distance * dbu:.3f} at {where} {name} to {', '.join(named)}")
            if places:
                failures += len(places)
                failed_layers.append(metal)

    if failures:
        fail(f"{plural(failures, 'place')} closer than the rule on {' '.join(failed_layers)}")
    print(f"PASS trunk spacing: {plural(len(nets), 'net')} with {pattern}")


try:
    main()
except Exception as error:
    fail(f"cannot complete: {error!r}")
