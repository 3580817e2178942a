import re

from netlist import CheckError, read_text

SECTIONS = ("COMPONENTS", "PINS")


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.direction = None
        self.status = None
        self.location = None
        self.orientation = "N"
        self.shapes = []

    # placed shapes in microns
    def boxes(self):
        if self.location is None:
            return []
        x, y = self.location
        placed = []
        for layer, (x1, y1, x2, y2) in self.shapes:
            corners = [orient(self.orientation, x1, y1), orient(self.orientation, x2, y2)]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            placed.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        return placed

    def box(self):
        boxes = [box for _, box in self.boxes()]
        if not boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def orient(orientation, x, y):
    table = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in table:
        raise CheckError(f"unknown orientation {orientation}")
    return table[orientation]


class Def:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = {}


def statements(text):
    return [part.strip() for part in text.split(";")]


def read_def(path):
    text = read_text(path)
    layout = Def()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    layout.units = int(units.group(1))
    scale = 1.0 / layout.units
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not die:
        raise CheckError(f"{path}: no DIEAREA")
    points = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    layout.die = (min(p[0] for p in points), min(p[1] for p in points),
                  max(p[0] for p in points), max(p[1] for p in points))
    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s", text, re.M):
        layout.rows.append((int(match.group(1)) * scale, int(match.group(2)) * scale))

    for section in SECTIONS:
        match = re.search(rf"^\s*{section}\s+(\d+)\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
        if not match:
            continue
        declared = int(match.group(1))
        body = match.group(2)
        if section == "COMPONENTS":
            read_components(layout, body, path)
            found = len(layout.components)
        else:
            read_pins(layout, body, path, scale)
            found = len(layout.pins)
        if found != declared:
            raise CheckError(f"{path}: {section} declares {declared} and holds {found}")
    return layout


def read_components(layout, body, path):
    for statement in statements(body):
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unparsed component statement {statement[:60]!r}")
        layout.components.append((words[1], words[2]))


def read_pins(layout, body, path, scale):
    for statement in statements(body):
        if not statement:
            continue
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] != "-" or len(words) < 2:
            raise CheckError(f"{path}: unparsed pin statement {statement[:60]!r}")
        pin = Pin(words[1])
        index = 2
        layer = None
        while index < len(words):
            word = words[index]
            if word != "+":
                raise CheckError(f"{path}: pin {pin.name}: unparsed {' '.join(words[index:index + 4])!r}")
            key = words[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                value = words[index + 2]
                if key == "DIRECTION":
                    pin.direction = value
                elif key == "USE":
                    pin.use = value
                index += 3
            elif key in ("SPECIAL", "PORT"):
                index += 2
            elif key == "LAYER":
                layer = words[index + 2]
                index += 3
                if words[index] == "MASK" or words[index] == "SPACING" or words[index] == "DESIGNRULEWIDTH":
                    index += 2
                values = words[index:index + 8]
                if values[0] != "(" or values[3] != ")" or values[4] != "(" or values[7] != ")":
                    raise CheckError(f"{path}: pin {pin.name}: unparsed shape")
                x1, y1, x2, y2 = (int(values[i]) * scale for i in (1, 2, 5, 6))
                pin.shapes.append((layer, (x1, y1, x2, y2)))
                index += 8
            elif key in ("FIXED", "PLACED", "COVER"):
                values = words[index + 2:index + 7]
                if values[0] != "(" or values[3] != ")":
                    raise CheckError(f"{path}: pin {pin.name}: unparsed location")
                pin.status = key
                pin.location = (int(values[1]) * scale, int(values[2]) * scale)
                pin.orientation = values[4]
                index += 7
            else:
                raise CheckError(f"{path}: pin {pin.name}: unparsed keyword {key}")
        if pin.name in layout.pins:
            raise CheckError(f"{path}: pin {pin.name} twice")
        layout.pins[pin.name] = pin
