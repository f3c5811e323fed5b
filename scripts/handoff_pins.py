#!/usr/bin/env python3
"""Pins of a level's abstract LEF and timing models against its final DEF

Usage: python3 handoff_pins.py DEF LEF LIB...
       python3 handoff_pins.py --same-macro DEF PLACED_LEF LEF

The second form compares the macro of an abstract LEF with the master of the
same name that a parent level placed (PLACED_LEF, written from the parent's
database by odb::write_macro_lef): size, origin, each pin's direction, use and
shapes, and the obstructions, all exactly. DEF is the parent's, for its units.
"""

import re
import sys
from collections import Counter
from pathlib import Path

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


class Unreadable(Exception):
    pass


def unescape(name, busbits="[]"):
    name = re.sub(r"\\(.)", r"\1", name)
    if busbits != "[]":
        name = name.replace(busbits[0], "[").replace(busbits[1], "]")
    return name


def busbits_of(text, source):
    match = re.search(r'^\s*BUSBITCHARS\s+"(..)"\s*;', text, re.M)
    if match is None:
        return "[]"
    if len(set(match.group(1))) != 2:
        raise Unreadable(f"{source}: BUSBITCHARS {match.group(1)}")
    return match.group(1)


def micro(value, dbu):
    return f"{value / dbu:g}"


def show(shape, dbu):
    layer, (x1, y1, x2, y2) = shape
    return f"{layer} ({' '.join(micro(v, dbu) for v in (x1, y1, x2, y2))})"


# DEF orientation as a map of a pin-frame point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def place(rect, at, orientation):
    x1, y1, x2, y2 = rect
    turn = ORIENTATIONS[orientation]
    corners = [turn(x1, y1), turn(x2, y2)]
    xs = [x + at[0] for x, _ in corners]
    ys = [y + at[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# DEF: units, die, and every pin with its direction, use and placed shapes
def read_def(path):
    text = Path(path).read_text()
    design = re.findall(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.findall(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    dies = re.findall(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    sections = re.findall(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if len(design) != 1 or len(units) != 1 or len(dies) != 1 or len(sections) != 1:
        raise Unreadable(f"{path}: {len(design)} DESIGN, {len(units)} UNITS, {len(dies)} DIEAREA "
                         f"and {len(sections)} PINS statements, not one each")
    busbits = busbits_of(text, path)
    dbu = int(units[0])
    corners = re.fullmatch(r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*", dies[0])
    if corners is None:
        raise Unreadable(f"{path}: DIEAREA {dies[0].strip()} is not a rectangle of two points")
    die = tuple(int(v) for v in corners.groups())

    count, body = sections[0]
    pins = {}
    statements = [s.strip() for s in body.split(";")]
    if statements[-1]:
        raise Unreadable(f"{path}: PINS section ends without ';' after: {statements[-1][:80]}")
    for statement in statements[:-1]:
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise Unreadable(f"{path}: unreadable pin statement: {statement[:80]}")
        name = unescape(tokens[1], busbits)
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = [{"shapes": [], "at": None}]
        options = " ".join(tokens[2:]).split("+")
        if options[0].strip():
            raise Unreadable(f"{path}: pin {name}: unreadable '{options[0].strip()}'")
        for option in options[1:]:
            words = option.split()
            if not words:
                raise Unreadable(f"{path}: pin {name}: empty '+' item")
            key = words[0]
            if key in ("NET", "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or key.startswith("ANTENNA"):
                continue
            if key == "DIRECTION" and len(words) >= 2:
                pin["direction"] = words[1]
            elif key == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif key == "PORT" and len(words) == 1:
                if ports[-1]["shapes"] or ports[-1]["at"]:
                    ports.append({"shapes": [], "at": None})
            elif key == "LAYER":
                shape = re.fullmatch(r"LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                                     r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))
                if shape is None:
                    raise Unreadable(f"{path}: pin {name}: unreadable shape '{' '.join(words)}'")
                x1, y1, x2, y2 = (int(v) for v in shape.groups()[1:])
                ports[-1]["shapes"].append((shape.group(1), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif key in ("PLACED", "FIXED", "COVER"):
                spot = re.fullmatch(r"\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", " ".join(words))
                if spot is None or spot.group(3) not in ORIENTATIONS:
                    raise Unreadable(f"{path}: pin {name}: unreadable placement '{' '.join(words)}'")
                ports[-1]["at"] = ((int(spot.group(1)), int(spot.group(2))), spot.group(3))
            else:
                # POLYGON and VIA shapes among them: a pin that cannot be compared fails
                raise Unreadable(f"{path}: pin {name}: '+ {key}' is not read by this check")
        for port in ports:
            if port["shapes"] and port["at"] is None:
                raise Unreadable(f"{path}: pin {name} has shapes but no placement")
            for layer, rect in port["shapes"]:
                at, orientation = port["at"]
                x1, y1, x2, y2 = place(rect, at, orientation)
                pin["shapes"].append((layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])))
        if name in pins:
            raise Unreadable(f"{path}: pin {name} twice")
        pins[name] = pin
    if len(pins) != int(count):
        raise Unreadable(f"{path}: PINS {count} but {len(pins)} pins read")
    return {"design": unescape(design[0]), "dbu": dbu, "die": die, "pins": pins}


# LEF: the one macro with its size and each pin's direction, use and shapes
def lef_tokens(text):
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            yield number, token


def read_lef(path, dbu):
    text = Path(path).read_text()
    busbits = busbits_of(text, path)
    tokens = list(lef_tokens(text))
    position = 0

    def statement():
        nonlocal position
        words = []
        while position < len(tokens):
            token = tokens[position][1]
            position += 1
            if token == ";":
                return words
            words.append(token)
        raise Unreadable(f"{path}: file ends inside a statement")

    def where():
        return f"{path} line {tokens[position][0]}" if position < len(tokens) else f"{path} at its end"

    def peek(offset=0):
        if position + offset >= len(tokens):
            raise Unreadable(f"{path}: the file ends inside a statement or block")
        return tokens[position + offset][1]

    def to_dbu(value):
        exact = float(value) * dbu
        if abs(exact - round(exact)) > 1e-6:
            raise Unreadable(f"{where()}: {value} is off the {dbu} per um grid")
        return round(exact)

    # LAYER and RECT statements up to the block's END, which is consumed;
    # statements in 'ignored' are skipped and any other fails
    def shapes_until_end(what, ignored):
        nonlocal position
        shapes = []
        layer = None
        while peek() != "END":
            words = statement()
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if len(words) > 1 and words[1] == "MASK" else words[1:]
                if layer is None or len(values) != 4:
                    raise Unreadable(f"{where()}: {what}: unreadable RECT {' '.join(words[1:])}")
                x1, y1, x2, y2 = (to_dbu(v) for v in values)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[0] not in ignored:
                raise Unreadable(f"{where()}: {what}: '{' '.join(words[:2])}' is not read by this check")
        position += 1
        return shapes

    macros = {}
    while position < len(tokens):
        word = tokens[position][1]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            position += 1
            while peek() != "END":
                statement()
            if peek(1) != word:
                raise Unreadable(f"{where()}: {word} ends with END {peek(1)}")
            position += 2
        elif word == "END" and peek(1) == "LIBRARY":
            position += 2
        elif word == "MACRO":
            name = unescape(peek(1), busbits)
            position += 2
            macro = {"size": None, "origin": (0, 0), "pins": {}, "obs": []}
            while True:
                word = peek()
                if word == "END":
                    if unescape(peek(1), busbits) != name:
                        raise Unreadable(f"{where()}: END inside MACRO {name} closes something else")
                    position += 2
                    break
                if word == "PIN":
                    pin_name = unescape(peek(1), busbits)
                    position += 2
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while True:
                        word = peek()
                        if word == "END":
                            if unescape(peek(1), busbits) != pin_name:
                                raise Unreadable(f"{where()}: END inside PIN {pin_name} closes something else")
                            position += 2
                            break
                        if word == "PORT":
                            position += 1
                            pin["shapes"] += shapes_until_end(f"PIN {pin_name}: PORT", ("CLASS",))
                            continue
                        words = statement()
                        if words[0] == "DIRECTION":
                            pin["direction"] = words[1]
                        elif words[0] == "USE":
                            pin["use"] = words[1]
                        elif words[0] not in ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                                              "MUSTJOIN", "PROPERTY") and not words[0].startswith("ANTENNA"):
                            raise Unreadable(f"{where()}: PIN {pin_name}: '{words[0]}' is not read by this check")
                    if pin_name in macro["pins"]:
                        raise Unreadable(f"{path}: PIN {pin_name} twice in MACRO {name}")
                    macro["pins"][pin_name] = pin
                elif word == "OBS":
                    position += 1
                    macro["obs"] += shapes_until_end(f"OBS of {name}", ())
                else:
                    words = statement()
                    if words[0] == "SIZE":
                        if len(words) != 4 or words[2] != "BY":
                            raise Unreadable(f"{path}: MACRO {name}: unreadable SIZE {' '.join(words[1:])}")
                        macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
                    elif words[0] == "ORIGIN":
                        macro["origin"] = (to_dbu(words[1]), to_dbu(words[2]))
                    elif words[0] not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ",
                                          "FIXEDMASK", "DENSITY"):
                        raise Unreadable(f"{path}: MACRO {name}: '{words[0]}' is not read by this check")
            macros[name] = macro
        else:
            raise Unreadable(f"{where()}: '{word}' is not read by this check")
    for macro in macros.values():
        ox, oy = macro["origin"]
        for pin in macro["pins"].values():
            pin["shapes"] = [(layer, (x1 + ox, y1 + oy, x2 + ox, y2 + oy)) for layer, (x1, y1, x2, y2) in pin["shapes"]]
        macro["obs"] = [(layer, (x1 + ox, y1 + oy, x2 + ox, y2 + oy)) for layer, (x1, y1, x2, y2) in macro["obs"]]
    return macros


# Liberty: a tree of groups and attributes
def lib_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(text.splitlines(), 1):
        for token in re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', line):
            yield number, token
        yield number, "\n"


def read_lib(path):
    tokens = list(lib_tokens(Path(path).read_text(), path))
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def peek(offset=0):
        return tokens[position + offset][1] if position + offset < len(tokens) else None

    def group_body(opened):
        nonlocal position
        items = []
        while True:
            while peek() in ("\n", ";"):
                position += 1
            if peek() is None:
                if opened:
                    raise Unreadable(f"{path}: group from line {opened} is not closed")
                return items
            number, name = tokens[position]
            if name == "}" and opened:
                position += 1
                return items
            if peek(1) == ":":
                position += 2
                value = []
                while peek() not in (";", "\n", "}", None):
                    value.append(unquote(peek()))
                    position += 1
                if not value:
                    raise Unreadable(f"{path} line {number}: {name} has no value")
                items.append(("attribute", name, " ".join(value), []))
            elif peek(1) == "(":
                position += 2
                arguments = []
                while peek() != ")":
                    if peek() is None:
                        raise Unreadable(f"{path} line {number}: {name}( is not closed")
                    if peek() not in (",", "\n"):
                        arguments.append(unquote(peek()))
                    position += 1
                position += 1
                while peek() == "\n":
                    position += 1
                if peek() == "{":
                    position += 1
                    items.append(("group", name, arguments, group_body(number)))
                else:
                    items.append(("complex", name, arguments, []))
            else:
                raise Unreadable(f"{path} line {number}: unreadable '{name} {peek(1)}'")

    items = group_body(0)
    libraries = [item for item in items if item[0] == "group" and item[1] == "library"]
    if len(libraries) != 1 or len(items) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups and {len(items) - len(libraries)} other items at the outside")
    return libraries[0]


def attribute(group, name):
    values = [item[2] for item in group[3] if item[0] == "attribute" and item[1] == name]
    if len(values) > 1:
        raise Unreadable(f"{group[1]} {' '.join(group[2])}: {name} given {len(values)} times")
    return values[0] if values else None


def lib_pins(path, cell_name):
    library = read_lib(path)
    cells = [item for item in library[3] if item[0] == "group" and item[1] == "cell" and item[2] == [cell_name]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {cell_name}, not one")
    cell = cells[0]
    types = {}
    for scope in (library, cell):
        for item in scope[3]:
            if item[0] == "group" and item[1] == "type":
                types[item[2][0]] = item
    pins = {}
    supplies = set()
    buses = 0

    def add(name, direction, where):
        if name in pins:
            raise Unreadable(f"{path}: pin {name} twice in cell {cell_name} ({where})")
        pins[name] = direction

    for item in cell[3]:
        if item[0] != "group":
            continue
        kind, arguments = item[1], item[2]
        if kind == "pin":
            for name in arguments:
                add(name, attribute(item, "direction"), "pin")
        elif kind == "pg_pin":
            supplies.update(arguments)
        elif kind == "bus":
            buses += 1
            name = arguments[0]
            type_name = attribute(item, "bus_type")
            if type_name not in types:
                raise Unreadable(f"{path}: bus {name} has bus_type {type_name}, which is not defined")
            bus_type = types[type_name]
            try:
                first, last, width = (int(attribute(bus_type, key)) for key in ("bit_from", "bit_to", "bit_width"))
            except (TypeError, ValueError):
                raise Unreadable(f"{path}: type {type_name} lacks bit_from, bit_to or bit_width")
            if width != abs(first - last) + 1:
                fail(f"{Path(path).name}: bus {name}: type {type_name} is {width} bits wide but runs {first} to {last}")
            step = 1 if last >= first else -1
            bits = {f"{name}[{index}]" for index in range(first, last + step, step)}
            direction = attribute(item, "direction")
            inner = {}
            for member in item[3]:
                if member[0] == "group" and member[1] == "pin":
                    for bit in member[2]:
                        if bit not in bits:
                            fail(f"{Path(path).name}: bus {name}: pin {bit} lies outside {name}[{first}:{last}]")
                            continue
                        inner[bit] = attribute(member, "direction") or direction
                        if direction is not None and inner[bit] != direction:
                            fail(f"{Path(path).name}: bus {name} is {direction} but its bit {bit} is {inner[bit]}")
                elif member[0] == "group" and member[1] in ("bus", "bundle"):
                    raise Unreadable(f"{path}: {member[1]} inside bus {name} is not read by this check")
            for bit in sorted(bits):
                add(bit, inner.get(bit, direction), f"bit of bus {name}")
        elif kind == "bundle":
            raise Unreadable(f"{path}: bundle {' '.join(arguments)} is not read by this check")
    return pins, supplies, buses


# Comparisons
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# views.tcl moves a pin's own wire from the obstructions into its port: on the
# pin's layer, overlapping the pin, with the pin's width across its track
def own_wire(shape, pin_shapes):
    layer, wire = shape
    for pin_layer, pin in pin_shapes:
        if pin_layer != layer or not overlaps(pin, wire):
            continue
        if pin[2] - pin[0] >= pin[3] - pin[1]:
            if (wire[1], wire[3]) == (pin[1], pin[3]):
                return True
        elif (wire[0], wire[2]) == (pin[0], pin[2]):
            return True
    return False


def compare_lef(design, lef_path):
    label = Path(lef_path).name
    dbu = design["dbu"]
    macros = read_lef(lef_path, dbu)
    cell = design["design"]
    if list(macros) != [cell]:
        fail(f"{label}: macros {', '.join(macros) or 'none'}, not {cell} alone")
        if cell not in macros:
            return None
    macro = macros[cell]
    x1, y1, x2, y2 = design["die"]
    if macro["size"] != (x2 - x1, y2 - y1):
        size = "none" if macro["size"] is None else " x ".join(micro(v, dbu) for v in macro["size"])
        fail(f"{label}: SIZE {size} against the DIEAREA's {micro(x2 - x1, dbu)} x {micro(y2 - y1, dbu)}")
    wires = 0
    shapes = 0
    for pin_name in sorted(set(design["pins"]) - set(macro["pins"])):
        fail(f"{label}: pin {pin_name} of the DEF is missing")
    for pin_name in sorted(set(macro["pins"]) - set(design["pins"])):
        fail(f"{label}: pin {pin_name} is not in the DEF")
    for pin_name in sorted(set(design["pins"]) & set(macro["pins"])):
        placed, drawn = design["pins"][pin_name], macro["pins"][pin_name]
        for key in ("direction", "use"):
            if placed[key] != drawn[key]:
                fail(f"{label}: pin {pin_name}: {key.upper()} {drawn[key]} against the DEF's {placed[key]}")
        wanted, given = set(placed["shapes"]), set(drawn["shapes"])
        if not wanted:
            fail(f"{label}: pin {pin_name} has no shape in the DEF")
        for shape in sorted(wanted - given):
            fail(f"{label}: pin {pin_name}: the DEF's {show(shape, dbu)} is not in the LEF")
        for shape in sorted(given - wanted):
            if own_wire(shape, wanted):
                wires += 1
            else:
                fail(f"{label}: pin {pin_name}: {show(shape, dbu)} is not a shape of the DEF's pin")
        shapes += len(wanted & given)
    return f"{label}: {len(macro['pins'])} pins, {shapes} shapes as in the DEF and {wires} pin wires over them, SIZE as the DIEAREA"


def compare_lib(design, lib_path):
    label = Path(lib_path).name
    pins, supplies, buses = lib_pins(lib_path, design["design"])
    signals = {pin: data["direction"] for pin, data in design["pins"].items() if data["use"] not in ("POWER", "GROUND")}
    rails = set(design["pins"]) - set(signals)
    # The views drop the plain input pins that write_timing_model gives the
    # supply nets: a supply is a pg_pin or absent
    for pin in sorted(set(pins) & rails):
        fail(f"{label}: supply {pin} is a plain pin, not a pg_pin")
    set_aside = supplies & rails
    for pin in sorted(supplies - rails):
        fail(f"{label}: supply pin {pin} is not a supply pin of the DEF")
    listed = {pin: direction for pin, direction in pins.items() if pin not in rails}
    for pin in sorted(set(signals) - set(listed)):
        fail(f"{label}: signal pin {pin} of the DEF is missing")
    for pin in sorted(set(listed) - set(signals)):
        fail(f"{label}: pin {pin} is not a signal pin of the DEF")
    for pin in sorted(set(signals) & set(listed)):
        if (listed[pin] or "none").lower() != (signals[pin] or "none").lower():
            fail(f"{label}: pin {pin} is {listed[pin] or 'without direction'} against the DEF's {signals[pin]}")
    return f"{label}: {len(listed)} signal pins, {len(set_aside)} pg_pins, buses expanded: {buses}"


def compare_macro(dbu, placed_path, lef_path):
    label = Path(lef_path).name
    given = read_lef(lef_path, dbu)
    placed = read_lef(placed_path, dbu)
    if len(given) != 1:
        fail(f"{label}: {len(given)} macros, not one")
        return None
    name, macro = next(iter(given.items()))
    if name not in placed:
        fail(f"{label}: the parent has no master {name} (its placed masters: {', '.join(placed) or 'none'})")
        return None
    master = placed[name]

    def show_pair(pair):
        return "none" if pair is None else " x ".join(micro(v, dbu) for v in pair)

    for key in ("size", "origin"):
        if macro[key] != master[key]:
            fail(f"{label}: {key.upper()} {show_pair(macro[key])} against the placed master's {show_pair(master[key])}")
    for pin_name in sorted(set(master["pins"]) - set(macro["pins"])):
        fail(f"{label}: pin {pin_name} of the placed master is missing")
    for pin_name in sorted(set(macro["pins"]) - set(master["pins"])):
        fail(f"{label}: pin {pin_name} is not a pin of the placed master")
    shapes = 0
    pairs = [(f"pin {pin_name}", macro["pins"][pin_name], master["pins"][pin_name])
             for pin_name in sorted(set(macro["pins"]) & set(master["pins"]))]
    notes = []
    for what, mine, theirs in pairs:
        for key in ("direction", "use"):
            if mine[key] == theirs[key]:
                continue
            # OpenROAD's link_design marks a master pin CLOCK where the timing
            # model says 'clock : true'; the abstract keeps SIGNAL
            if key == "use" and (mine[key], theirs[key]) == ("SIGNAL", "CLOCK"):
                notes.append(f"{what} USE CLOCK in the placed master, SIGNAL in the LEF (set at link from the timing model)")
                continue
            fail(f"{label}: {what}: {key.upper()} {mine[key]} against the placed master's {theirs[key]}")
    for note in notes:
        print(f"note: {label}: {note}")
    pairs.append(("OBS", {"shapes": macro["obs"]}, {"shapes": master["obs"]}))
    for what, mine, theirs in pairs:
        have, want = Counter(mine["shapes"]), Counter(theirs["shapes"])
        for shape in sorted(set(have) | set(want)):
            if have[shape] != want[shape]:
                fail(f"{label}: {what}: {show(shape, dbu)} {have[shape]} times, "
                     f"in the placed master {want[shape]} times")
        shapes += sum(want.values())
    return (f"{label}: macro {name} as the placed master: SIZE, ORIGIN, {len(master['pins'])} pins and "
            f"{shapes} pin and obstruction shapes")


# Fails each missing or empty file, and says so if any
def all_present(paths):
    for path in paths:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f"{path}: missing or empty")
    if failures:
        print(f"handoff_pins: {len(failures)} failures, nothing compared")
        return False
    return True


def same_macro(def_path, placed_path, lef_path):
    if not all_present((def_path, placed_path, lef_path)):
        return 1
    try:
        dbu = read_def(def_path)["dbu"]
        result = compare_macro(dbu, placed_path, lef_path)
    except Unreadable as error:
        fail(str(error))
        result = None
    if failures:
        print(f"handoff_pins: {len(failures)} failures against the placed master in {placed_path}")
        return 1
    print(f"PASS {result}")
    return 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--same-macro":
        return same_macro(*sys.argv[2:])
    if len(sys.argv) < 4 or sys.argv[1].startswith("-"):
        sys.exit("usage: handoff_pins.py DEF LEF LIB... | --same-macro DEF PLACED_LEF LEF")
    def_path, lef_path, lib_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    if not all_present([def_path, lef_path, *lib_paths]):
        return 1
    try:
        design = read_def(def_path)
    except Unreadable as error:
        fail(str(error))
        print(f"handoff_pins: {len(failures)} failures, the DEF could not be read")
        return 1
    for path, compare in [(lef_path, compare_lef)] + [(path, compare_lib) for path in lib_paths]:
        before = len(failures)
        try:
            result = compare(design, path)
        except Unreadable as error:
            fail(str(error))
            continue
        if len(failures) == before and result:
            print(f"PASS {result}")
    signals = sum(1 for data in design["pins"].values() if data["use"] not in ("POWER", "GROUND"))
    if failures:
        print(f"handoff_pins: {design['design']}: {len(failures)} failures against {def_path}")
        return 1
    print(f"handoff_pins: {design['design']}: {len(design['pins'])} DEF pins, {signals} of them signal pins, "
          f"match the abstract and the timing models ({len(lib_paths)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
