"""Reads the outline and pins of a DEF or of a LEF macro, in units of 0.1 nm."""

import re

SCALE = 10000


class Unparsed(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def to_grid(microns):
    return round(float(microns) * SCALE)


def um(value):
    return value / SCALE


# (x, y) of a shape corner after the pin is turned, before it is moved to its point
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def placed_rect(rect, point, orient):
    (x0, y0), (x1, y1) = ORIENT[orient](rect[0], rect[1]), ORIENT[orient](rect[2], rect[3])
    return (min(x0, x1) + point[0], min(y0, y1) + point[1], max(x0, x1) + point[0], max(y0, y1) + point[1])


def read_def(path):
    """{'design', 'die' (x0, y0, x1, y1), 'pins' {name: {'direction', 'use', 'shapes' [(layer, rect)]}}}."""
    header, body, inside, count = [], [], False, None
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"\s*PINS (\d+) ;", line)
                if match:
                    inside, count = True, int(match.group(1))
                else:
                    header.append(line)
                continue
            if re.match(r"\s*END PINS", line):
                break
            body.append(line)
        else:
            raise Unparsed("%s: no PINS section" % path)
    text = "".join(header)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design = re.search(r"^\s*DESIGN (\S+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not (units and design and die):
        raise Unparsed("%s: no UNITS, DESIGN or DIEAREA before PINS" % path)
    points = [tuple(int(v) for v in p) for p in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) != 2:
        raise Unparsed("%s: DIEAREA is not a rectangle" % path)
    factor = SCALE / int(units.group(1))

    def grid(value):
        return round(int(value) * factor)

    die_box = (grid(min(p[0] for p in points)), grid(min(p[1] for p in points)),
               grid(max(p[0] for p in points)), grid(max(p[1] for p in points)))

    pins = {}
    statements = " ".join(body).split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unparsed("%s: pin statement '%s'" % (path, " ".join(words[:6])))
        name = plain(words[1])
        pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        ports = [[[], None]]
        at = 2
        while at < len(words):
            if words[at] != "+":
                raise Unparsed("%s: pin %s, '%s'" % (path, name, " ".join(words[at:at + 6])))
            keyword = words[at + 1] if at + 1 < len(words) else ""
            at += 2
            if keyword == "NET":
                at += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = words[at]
                at += 1
            elif keyword == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif keyword == "LAYER":
                layer = words[at]
                at += 1
                while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                if words[at] != "(" or words[at + 4] != "(":
                    raise Unparsed("%s: pin %s, layer %s" % (path, name, layer))
                rect = (grid(words[at + 1]), grid(words[at + 2]), grid(words[at + 5]), grid(words[at + 6]))
                ports[-1][0].append((layer, rect))
                at += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if words[at] != "(" or words[at + 3] != ")" or words[at + 4] not in ORIENT:
                    raise Unparsed("%s: pin %s, placement" % (path, name))
                ports[-1][1] = ((grid(words[at + 1]), grid(words[at + 2])), words[at + 4])
                at += 5
            else:
                raise Unparsed("%s: pin %s, '+ %s'" % (path, name, keyword))
        for shapes, placement in ports:
            if shapes and placement is None:
                raise Unparsed("%s: pin %s has shapes but no placement" % (path, name))
            for layer, rect in shapes:
                pin["shapes"].append((layer, placed_rect(rect, *placement)))
        pins[name] = pin
    if len(pins) != count:
        raise Unparsed("%s: PINS %d, but %d read" % (path, count, len(pins)))
    return {"design": plain(design.group(1)), "die": die_box, "pins": pins}


def read_lef(path):
    """The first macro: {'name', 'size' (w, h), 'origin' (x, y), 'pins' {name: {...}}}, shapes from the lower left."""
    text = re.sub(r"#.*", "", open(path).read())
    macro = re.search(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M)
    if not macro:
        raise Unparsed("%s: no MACRO" % path)
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise Unparsed("%s: macro %s has no SIZE" % (path, name))
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body, re.M)
    shift = (to_grid(origin.group(1)), to_grid(origin.group(2))) if origin else (0, 0)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        pin_name = plain(match.group(1))
        pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        layer = None
        in_port = False
        for statement in match.group(2).split(";"):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                in_port = words[0] == "PORT"
                words = words[1:]
            if not words:
                continue
            keyword = words[0]
            if keyword in ("DIRECTION", "USE") and not in_port:
                pin[keyword.lower()] = words[1]
            elif keyword in ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR") or keyword.startswith("ANTENNA"):
                pass
            elif keyword == "LAYER" and in_port:
                layer = words[1]
            elif keyword == "CLASS" and in_port:
                pass
            elif keyword == "RECT" and in_port and layer:
                values = words[3:] if words[1] == "MASK" else words[1:]
                if len(values) != 4:
                    raise Unparsed("%s: pin %s, '%s'" % (path, pin_name, " ".join(words)))
                x0, y0, x1, y1 = (to_grid(v) for v in values)
                rect = (min(x0, x1) + shift[0], min(y0, y1) + shift[1], max(x0, x1) + shift[0], max(y0, y1) + shift[1])
                pin["shapes"].append((layer, rect))
            else:
                raise Unparsed("%s: pin %s, '%s'" % (path, pin_name, " ".join(words[:6])))
        pins[pin_name] = pin
    declared = len(re.findall(r"^\s*PIN \S+\s*$", body, re.M))
    if declared != len(pins):
        raise Unparsed("%s: %d PIN statements, %d pins read" % (path, declared, len(pins)))
    return {"name": name, "size": (to_grid(size.group(1)), to_grid(size.group(2))), "origin": shift, "pins": pins}


def edge_of(point, box):
    x, y = point
    gaps = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(gaps, key=gaps.get)


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
