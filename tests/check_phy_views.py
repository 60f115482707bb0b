#!/usr/bin/env python3
import pathlib
import re
import sys

MACRO = "d2d_phy"
WIDTH = 72.0
HEIGHT = 24.0
PIN_LAYER = "M5"
OBS_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
OPEN_LAYERS = ["M5", "M6"]
PIN_BAND = 2.0
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
EPSILON = 1e-4

SETUP_PS = 60.0
HOLD_PS = 30.0
LAUNCH_EARLY_PS = 180.0
LAUNCH_LATE_PS = 300.0

# nominal voltage and temperature of the kit's standard-cell Liberty at each corner
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}

TX_PINS = ["tx_data[%d]" % bit for bit in range(256)] + ["tx_valid", "tx_start", "retrain"]
RX_PINS = ["rx_data[%d]" % bit for bit in range(256)] + ["rx_valid", "rx_start", "link_up"]
SIGNALS = dict([("refclk", "input"), ("lclk", "output")]
               + [(name, "input") for name in TX_PINS]
               + [(name, "output") for name in RX_PINS])


class ViewError(Exception):
    pass


def parse_lef(text):
    statements = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        for part in line.split(";"):
            words = part.split()
            if words:
                statements.append((number, words))

    macro = {"pins": {}, "obs": []}
    found = None
    index = 0

    def rect(words, number):
        if len(words) != 5:
            raise ViewError("line %d: RECT needs four numbers" % number)
        return tuple(float(value) for value in words[1:])

    while index < len(statements):
        number, words = statements[index]
        index += 1
        if words[0] == "MACRO":
            found = words[1]
            macro["name"] = found
        elif found is None:
            continue
        elif words[0] == "CLASS":
            macro["class"] = words[1:]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif words[0] in ("FOREIGN", "SYMMETRY", "SITE"):
            continue
        elif words[0] == "PIN":
            pin = {"shapes": [], "direction": None, "use": "SIGNAL"}
            name = words[1]
            layer = None
            while True:
                number, words = statements[index]
                index += 1
                if words[0] == "END" and words[1:] == [name]:
                    break
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] in ("SHAPE", "PORT") or words == ["END"]:
                    continue
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    pin["shapes"].append((layer, rect(words, number)))
                else:
                    raise ViewError("line %d: unexpected '%s' in pin %s" % (number, " ".join(words), name))
            macro["pins"][name] = pin
        elif words[0] == "OBS":
            layer = None
            while True:
                number, words = statements[index]
                index += 1
                if words == ["END"]:
                    break
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    macro["obs"].append((layer, rect(words, number)))
                else:
                    raise ViewError("line %d: unexpected '%s' in OBS" % (number, " ".join(words)))
        elif words[0] == "END" and words[1:] == [found]:
            return macro
        else:
            raise ViewError("line %d: unexpected '%s' in macro" % (number, " ".join(words)))
    raise ViewError("macro %s not closed" % found)


TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ViewError("cannot read Liberty near '%s'" % text[position:position + 40])
            break
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            tokens.append(("string", quoted[1:-1]))
        elif mark is not None:
            tokens.append(("mark", mark))
        elif word is not None:
            tokens.append(("word", word))
    return tokens


def parse_liberty(text):
    tokens = tokenize(text)
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(tokens):
            raise ViewError("Liberty ends early")
        token = tokens[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise ViewError("Liberty: expected %s near token %d (%s)" % (value or kind, position, token[1]))
        position += 1
        return token[1]

    def group_body():
        attributes = []
        groups = []
        while tokens[position] != ("mark", "}"):
            name = take("word")
            if tokens[position] == ("mark", ":"):
                take("mark", ":")
                value = []
                while tokens[position] != ("mark", ";"):
                    value.append(take())
                take("mark", ";")
                attributes.append((name, " ".join(value)))
            elif tokens[position] == ("mark", "("):
                take("mark", "(")
                arguments = []
                while tokens[position] != ("mark", ")"):
                    token = take()
                    if token != ",":
                        arguments.append(token)
                take("mark", ")")
                if tokens[position] == ("mark", "{"):
                    take("mark", "{")
                    body = group_body()
                    take("mark", "}")
                    groups.append({"type": name, "args": arguments, **body})
                else:
                    if tokens[position] == ("mark", ";"):
                        take("mark", ";")
                    attributes.append((name, arguments))
            else:
                raise ViewError("Liberty: unexpected token after %s" % name)
        return {"attributes": attributes, "groups": groups}

    name = take("word")
    if name != "library":
        raise ViewError("Liberty does not start with a library group")
    take("mark", "(")
    arguments = [take()]
    take("mark", ")")
    take("mark", "{")
    body = group_body()
    take("mark", "}")
    if position != len(tokens):
        raise ViewError("Liberty has text after the library group")
    return {"type": "library", "args": arguments, **body}


def attribute(group, name):
    for key, value in group["attributes"]:
        if key == name:
            return value
    return None


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def table_values(group):
    values = attribute(group, "values")
    if values is None:
        raise ViewError("table %s has no values" % group["type"])
    numbers = []
    for row in values:
        numbers += [float(item) for item in row.split(",")]
    return numbers


def liberty_pins(library, cell):
    widths = {}
    for kind in children(library, "type"):
        widths[kind["args"][0]] = (int(attribute(kind, "bit_from")), int(attribute(kind, "bit_to")))
    pins = {}
    for group in children(cell, "pin"):
        pins[group["args"][0]] = group
    for group in children(cell, "bus"):
        first, last = widths[attribute(group, "bus_type")]
        for bit in range(min(first, last), max(first, last) + 1):
            pins["%s[%d]" % (group["args"][0], bit)] = group
    return pins


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, problems):
        if problems:
            self.failed += 1
            print("FAIL %s" % name)
            for problem in problems[:8]:
                print("     %s" % problem)
            if len(problems) > 8:
                print("     and %d more" % (len(problems) - 8))
        else:
            self.passed += 1
            print("ok   %s" % name)


def overlaps(first, second):
    return first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON \
        and first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON


def covers(rects, target):
    # cut the target at every rectangle edge and test the middle of each piece
    xs = sorted({target[0], target[2]} | {value for rect in rects for value in (rect[0], rect[2]) if target[0] < value < target[2]})
    ys = sorted({target[1], target[3]} | {value for rect in rects for value in (rect[1], rect[3]) if target[1] < value < target[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if not any(rect[0] <= middle[0] <= rect[2] and rect[1] <= middle[1] <= rect[3] for rect in rects):
                return False
    return True


def check_lef(checker, macro):
    checker.check("lef macro is %s" % MACRO, [] if macro.get("name") == MACRO else ["macro is %s" % macro.get("name")])
    checker.check("lef class block", [] if macro.get("class", [None])[0] == "BLOCK" else ["class is %s" % macro.get("class")])
    size = macro.get("size")
    checker.check("lef size %g x %g um" % (WIDTH, HEIGHT),
                  [] if size and abs(size[0] - WIDTH) < EPSILON and abs(size[1] - HEIGHT) < EPSILON else ["size is %s" % (size,)])
    origin = macro.get("origin", (0.0, 0.0))
    checker.check("lef origin at 0 0", [] if origin == (0.0, 0.0) else ["origin is %s" % (origin,)])

    pins = macro["pins"]
    problems = []
    for name, direction in SIGNALS.items():
        if name not in pins:
            problems.append("%s missing" % name)
        elif (pins[name]["direction"] or "").lower() != direction:
            problems.append("%s is %s, not %s" % (name, pins[name]["direction"], direction))
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins:
            problems.append("%s missing" % name)
        elif pins[name]["use"] != use or pins[name]["direction"] != "INOUT":
            problems.append("%s is %s %s" % (name, pins[name]["direction"], pins[name]["use"]))
    for name in pins:
        if name not in SIGNALS and name not in ("VDD", "VSS"):
            problems.append("%s is not a pin of the phy" % name)
    checker.check("lef pin set and directions", problems)

    problems = []
    for name, pin in pins.items():
        if not pin["shapes"]:
            problems.append("%s has no shape" % name)
        for layer, shape in pin["shapes"]:
            if layer != PIN_LAYER:
                problems.append("%s on %s" % (name, layer))
            if abs(shape[3] - HEIGHT) > EPSILON:
                problems.append("%s ends at y %.3f, not on the north edge" % (name, shape[3]))
            if shape[0] < -EPSILON or shape[2] > WIDTH + EPSILON or shape[1] < -EPSILON:
                problems.append("%s lies outside the macro" % name)
    checker.check("lef every pin on %s at the north edge" % PIN_LAYER, problems)

    problems = []
    for name, pin in pins.items():
        for layer, shape in pin["shapes"]:
            tracks = ((shape[0] + shape[2]) / 2 - TRACK_OFFSET) / TRACK_PITCH
            if abs(tracks - round(tracks)) > 1e-3:
                problems.append("%s centre x %.4f is off the m5 tracks" % (name, (shape[0] + shape[2]) / 2))
    checker.check("lef pin centres on the m5 track grid", problems)

    def centre(name):
        shape = pins[name]["shapes"][0][1]
        return (shape[0] + shape[2]) / 2

    problems = []
    present = all(name in pins and pins[name]["shapes"] for name in SIGNALS)
    if present:
        for side in ("tx", "rx"):
            for bit in range(256):
                x = centre("%s_data[%d]" % (side, bit))
                if (bit < 128) != (x < WIDTH / 2):
                    problems.append("%s_data[%d] at x %.3f is on the wrong half" % (side, bit, x))
        order = sorted((centre(name), name[:2], int(name[8:-1]) // 8) for name in pins if "_data[" in name)
        runs = []
        for _, side, byte in order:
            if not runs or runs[-1] != (side, byte):
                runs.append((side, byte))
        expected = [(side, byte) for byte in range(32) for side in ("tx", "rx")]
        if runs != expected:
            problems.append("data bytes are not interleaved tx, rx by byte from west to east")
        west = max(centre("%s_data[%d]" % (side, bit)) for side in ("tx", "rx") for bit in range(128))
        east = min(centre("%s_data[%d]" % (side, bit)) for side in ("tx", "rx") for bit in range(128, 256))
        for name in ("refclk", "lclk"):
            if not west < centre(name) < east or abs(centre(name) - WIDTH / 2) > 1.0:
                problems.append("%s at x %.3f is not in the centre" % (name, centre(name)))
    else:
        problems.append("pins missing, order not checked")
    checker.check("lef bit halves, byte interleave and central clocks", problems)

    problems = []
    for name in ("VDD", "VSS"):
        shapes = pins.get(name, {}).get("shapes", [])
        west = sum(1 for _, shape in shapes if shape[2] < WIDTH / 2)
        east = sum(1 for _, shape in shapes if shape[0] > WIDTH / 2)
        if west < 2 or east < 2:
            problems.append("%s has %d shapes west and %d east" % (name, west, east))
    checker.check("lef supply pins spread along the face", problems)

    problems = []
    layers = sorted({layer for layer, _ in macro["obs"]})
    for layer in layers:
        if layer not in OBS_LAYERS:
            problems.append("obstruction on %s" % layer)
    pin_shapes = [shape for pin in pins.values() for _, shape in pin["shapes"]]
    for layer in OBS_LAYERS:
        rects = [shape for obs_layer, shape in macro["obs"] if obs_layer == layer]
        top = HEIGHT - PIN_BAND if layer in OPEN_LAYERS else HEIGHT
        if not covers(rects, (0.0, 0.0, WIDTH, top)):
            problems.append("%s obstruction does not cover the body below %.3f um" % (layer, top))
        if layer in OPEN_LAYERS:
            for rect in rects:
                for shape in pin_shapes:
                    if overlaps(rect, (shape[0], shape[1], shape[2], HEIGHT)):
                        problems.append("%s obstruction covers a pin at x %.3f" % (layer, shape[0]))
    checker.check("lef obstruction on M1 to M6 only, pins open to the north", problems)


def check_liberty(checker, corner, library):
    label = "lib %s" % corner
    voltage, temperature = CORNERS[corner]
    problems = []
    if attribute(library, "time_unit") != "1ps":
        problems.append("time_unit is %s" % attribute(library, "time_unit"))
    if attribute(library, "capacitive_load_unit") != ["1", "ff"]:
        problems.append("capacitive_load_unit is %s" % attribute(library, "capacitive_load_unit"))
    if attribute(library, "voltage_unit") != "1V":
        problems.append("voltage_unit is %s" % attribute(library, "voltage_unit"))
    try:
        if abs(float(attribute(library, "nom_voltage")) - voltage) > EPSILON:
            problems.append("nom_voltage is %s" % attribute(library, "nom_voltage"))
        if abs(float(attribute(library, "nom_temperature")) - temperature) > EPSILON:
            problems.append("nom_temperature is %s" % attribute(library, "nom_temperature"))
    except (TypeError, ValueError):
        problems.append("nominal conditions missing")
    checker.check("%s units and conditions %gV %gC" % (label, voltage, temperature), problems)

    cells = [cell for cell in children(library, "cell") if cell["args"] == [MACRO]]
    if len(cells) != 1:
        checker.check("%s cell %s" % (label, MACRO), ["found %d cells named %s" % (len(cells), MACRO)])
        return
    cell = cells[0]
    pins = liberty_pins(library, cell)

    problems = []
    for name, direction in SIGNALS.items():
        if name not in pins:
            problems.append("%s missing" % name)
        elif attribute(pins[name], "direction") != direction:
            problems.append("%s is %s" % (name, attribute(pins[name], "direction")))
    for name in pins:
        if name not in SIGNALS:
            problems.append("%s is not a pin of the phy" % name)
    checker.check("%s pin set and directions" % label, problems)
    if problems:
        return

    problems = []
    arcs = [arc for arc in children(pins["lclk"], "timing") if attribute(arc, "related_pin") == "refclk"]
    if len(arcs) != 1 or attribute(arcs[0], "timing_type") != "combinational":
        problems.append("lclk needs one combinational arc from refclk")
    else:
        for table in ("cell_rise", "cell_fall"):
            groups = children(arcs[0], table)
            if not groups or any(value != 0.0 for value in table_values(groups[0])):
                problems.append("%s of refclk to lclk is not 0" % table)
    if attribute(pins["refclk"], "clock") != "true":
        problems.append("refclk is not a clock pin")
    checker.check("%s zero-delay arc from refclk to lclk" % label, problems)

    problems = []
    for name in TX_PINS:
        found = {}
        for arc in children(pins[name], "timing"):
            kind = attribute(arc, "timing_type")
            if attribute(arc, "related_pin") != "lclk":
                problems.append("%s has an arc related to %s" % (name, attribute(arc, "related_pin")))
                continue
            values = table_values(children(arc, "rise_constraint")[0]) + table_values(children(arc, "fall_constraint")[0])
            found[kind] = set(values)
        if found.get("setup_rising") != {SETUP_PS}:
            problems.append("%s setup is %s" % (name, sorted(found.get("setup_rising", []))))
        if found.get("hold_rising") != {HOLD_PS}:
            problems.append("%s hold is %s" % (name, sorted(found.get("hold_rising", []))))
    checker.check("%s transmit setup %g ps and hold %g ps to lclk" % (label, SETUP_PS, HOLD_PS), problems)

    problems = []
    for name in RX_PINS:
        delays = []
        related = []
        for arc in children(pins[name], "timing"):
            if attribute(arc, "timing_type") != "rising_edge":
                problems.append("%s has a %s arc" % (name, attribute(arc, "timing_type")))
                continue
            related.append(attribute(arc, "related_pin"))
            for table in ("cell_rise", "cell_fall"):
                groups = children(arc, table)
                if not groups:
                    problems.append("%s arc lacks %s" % (name, table))
                    continue
                delays += table_values(groups[0])
        if not delays:
            problems.append("%s has no launch arc" % name)
            continue
        if min(delays) != LAUNCH_EARLY_PS or max(delays) != LAUNCH_LATE_PS:
            problems.append("%s launches from %g to %g ps" % (name, min(delays), max(delays)))
        if not set(related) <= {"refclk", "lclk"}:
            problems.append("%s launches from %s" % (name, related))
        # OpenSTA keeps only one arc of a kind between two pins
        if len(related) != len(set(related)):
            problems.append("%s has two launch arcs from one pin, and OpenSTA would drop one" % name)
    checker.check("%s receive launch %g to %g ps after the edge" % (label, LAUNCH_EARLY_PS, LAUNCH_LATE_PS), problems)

    problems = []
    if attribute(cell, "cell_leakage_power") not in ("0", None) or any(children(cell, "leakage_power")):
        problems.append("leakage is not 0")
    if any(children(pin, "internal_power") for pin in pins.values()):
        problems.append("a pin has internal power")
    for name, pin in pins.items():
        if SIGNALS[name] == "input":
            try:
                capacitance = float(attribute(pin, "capacitance"))
            except (TypeError, ValueError):
                problems.append("%s has no capacitance" % name)
                continue
            if not 0.0 < capacitance <= 5.0:
                problems.append("%s capacitance %g fF" % (name, capacitance))
    checker.check("%s no power, small input capacitance" % label, problems)


def main():
    folder = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else pathlib.Path(__file__).resolve().parents[1] / "views"
    checker = Checker()

    try:
        macro = parse_lef((folder / ("%s.lef" % MACRO)).read_text())
        check_lef(checker, macro)
    except (OSError, ViewError, ValueError, IndexError) as error:
        checker.check("lef readable", ["%s" % error])

    for corner in CORNERS:
        try:
            library = parse_liberty((folder / ("%s_%s.lib" % (MACRO, corner))).read_text())
            check_liberty(checker, corner, library)
        except (OSError, ViewError, ValueError, IndexError) as error:
            checker.check("lib %s readable" % corner, ["%s" % error])

    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
