# Pins of a DEF: outline, and each pin's direction, use and shapes in um

import re


class DefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


def read_section(path):
    units = None
    die = None
    lines = []
    inside = False
    try:
        with open(path) as source:
            for line in source:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("PINS "):
                    inside = True
                elif line.startswith("END PINS"):
                    return units, die, "".join(lines)
                elif inside:
                    lines.append(line)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    raise DefError(f"{path} has no complete PINS section")


def place(box, origin, orientation):
    # Pin shapes are given around the pin's placement point
    x0, y0, x1, y1 = box
    ox, oy = origin
    if orientation == "N":
        return (ox + x0, oy + y0, ox + x1, oy + y1)
    if orientation == "S":
        return (ox - x1, oy - y1, ox - x0, oy - y0)
    if orientation == "FN":
        return (ox - x1, oy + y0, ox - x0, oy + y1)
    if orientation == "FS":
        return (ox + x0, oy - y1, ox + x1, oy - y0)
    raise DefError(f"pin orientation {orientation} is not handled")


def parse_pin(record):
    tokens = record.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"cannot read the pin record: {record.strip()[:80]}")
    pin = Pin(tokens[1])
    port = []
    position = 2

    def number():
        nonlocal position
        value = tokens[position]
        position += 1
        try:
            return int(value)
        except ValueError:
            raise DefError(f"pin {pin.name}: expected a number, found {value}")

    def point():
        nonlocal position
        if tokens[position] != "(":
            raise DefError(f"pin {pin.name}: expected a point, found {tokens[position]}")
        position += 1
        x = number()
        y = number()
        if tokens[position] != ")":
            raise DefError(f"pin {pin.name}: expected ), found {tokens[position]}")
        position += 1
        return x, y

    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token != "+":
            raise DefError(f"pin {pin.name}: unexpected {token}")
        keyword = tokens[position]
        position += 1
        if keyword in ("NET", "DIRECTION", "USE"):
            value = tokens[position]
            position += 1
            if keyword == "DIRECTION":
                pin.direction = value
            elif keyword == "USE":
                pin.use = value
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            port = []
        elif keyword == "LAYER":
            layer = tokens[position]
            position += 1
            x0, y0 = point()
            x1, y1 = point()
            port.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            origin = point()
            orientation = tokens[position]
            position += 1
            for layer, box in port:
                pin.shapes.append((layer, place(box, origin, orientation)))
            port = []
        else:
            raise DefError(f"pin {pin.name}: {keyword} is not handled")

    if port:
        raise DefError(f"pin {pin.name} has shapes without a placement")
    if not pin.shapes:
        raise DefError(f"pin {pin.name} has no shapes")
    return pin


def read_pins(path):
    units, die, section = read_section(path)
    if units is None or die is None or len(die) != 4:
        raise DefError(f"{path} has no UNITS or DIEAREA line before its pins")
    records = section.split(";")
    if records[-1].strip():
        raise DefError(f"{path}: the last pin record has no closing semicolon")
    pins = [parse_pin(record) for record in records[:-1]]

    scale = 1.0 / units
    outline = tuple(value * scale for value in die)
    for pin in pins:
        pin.shapes = [(layer, tuple(value * scale for value in box)) for layer, box in pin.shapes]
    return outline, pins
