#!/usr/bin/env python3
# Pin comparison of two LEF abstracts

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                     "CLEARANCEMEASURE", "USEMINSPACING"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}


class LefError(Exception):
    pass


class Reader:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
        self.tokens = TOKEN.findall(text)
        self.index = 0

    def more(self):
        return self.index < len(self.tokens)

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            raise LefError("the file ends inside a statement or block")
        return self.tokens[self.index + offset]

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def skip_to_end(self, name):
        while not (self.peek() == "END" and self.peek(1) == name):
            self.index += 1
        self.index += 2


def number(text):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise LefError(f"'{text}' is not a number")


def coordinates(words, where):
    values = [number(word) for word in words]
    if len(values) < 4 or len(values) % 2:
        raise LefError(f"{where}: a shape needs pairs of coordinates, found {' '.join(words)}")
    return tuple(values)


# Ports of one pin, each a sorted tuple of (kind, layer, coordinates)
def read_port(reader, where):
    shapes = []
    layer = None
    while True:
        if reader.peek() == "END":
            reader.take()
            return tuple(sorted(shapes))
        words = reader.statement()
        if not words:
            raise LefError(f"{where}: empty statement in a PORT")
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{where}: {keyword} before any LAYER")
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            shape = coordinates(values, where)
            if keyword == "RECT":
                if len(shape) != 4:
                    raise LefError(f"{where}: RECT with {len(shape)} values")
                x0, y0, x1, y1 = shape
                shape = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            shapes.append((keyword, layer, shape))
        elif keyword in ("VIA", "CLASS"):
            shapes.append((keyword, layer or "", tuple(words[1:])))
        else:
            raise LefError(f"{where}: unknown PORT statement {keyword}")


def read_pin(reader, name, macro):
    pin = {"direction": None, "use": "SIGNAL", "ports": []}
    where = f"{macro} pin {name}"
    while True:
        if reader.peek() == "END" and reader.peek(1) == name:
            reader.index += 2
            pin["ports"].sort()
            return pin
        if reader.peek() == "PORT":
            reader.take()
            pin["ports"].append(read_port(reader, where))
            continue
        words = reader.statement()
        if not words:
            raise LefError(f"{where}: empty statement")
        if words[0] == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif words[0] == "USE":
            pin["use"] = words[1]


def read_macro(reader, name):
    macro = {"size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    while True:
        token = reader.peek()
        if token == "END" and reader.peek(1) == name:
            reader.index += 2
            return macro
        if token == "PIN":
            reader.take()
            pin_name = reader.take()
            if pin_name in macro["pins"]:
                raise LefError(f"{name}: pin {pin_name} given twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name, name)
        elif token in ("OBS", "DENSITY"):
            reader.take()
            while reader.peek() != "END":
                reader.statement()
            reader.take()
        else:
            words = reader.statement()
            if words[:1] == ["SIZE"]:
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{name}: SIZE is '{' '.join(words)}'")
                macro["size"] = (number(words[1]), number(words[3]))
            elif words[:1] == ["ORIGIN"]:
                macro["origin"] = (number(words[1]), number(words[2]))


def read_lef(path):
    reader = Reader(path)
    macros = {}
    while reader.more():
        token = reader.peek()
        if token == "END" and reader.peek(1) == "LIBRARY":
            return macros
        if token == "MACRO":
            reader.take()
            name = reader.take()
            macros[name] = read_macro(reader, name)
        elif token in KEYWORD_BLOCKS:
            reader.take()
            reader.skip_to_end(token)
        elif token == "SITE":
            reader.take()
            reader.skip_to_end(reader.take())
        elif token in HEADER_STATEMENTS:
            reader.statement()
        else:
            raise LefError(f"unknown statement {token}")
    raise LefError("no END LIBRARY")


def shape_text(shape):
    kind, layer, values = shape
    return f"{layer} {kind} {' '.join(str(value) for value in values)}"


def port_differences(name, found, expected):
    lines = []
    if len(found) != len(expected):
        lines.append(f"{name}: {len(found)} PORTs, reference {len(expected)}")
    found_shapes = sorted(shape for port in found for shape in port)
    expected_shapes = sorted(shape for port in expected for shape in port)
    remaining = list(expected_shapes)
    extra = []
    for shape in found_shapes:
        if shape in remaining:
            remaining.remove(shape)
        else:
            extra.append(shape)
    for shape in extra:
        lines.append(f"{name}: shape {shape_text(shape)} not in the reference")
    for shape in remaining:
        lines.append(f"{name}: reference shape {shape_text(shape)} missing")
    if not lines and found != expected:
        lines.append(f"{name}: the same shapes, grouped into PORTs differently")
    return lines


def compare(found, expected):
    lines = []
    if found["size"] != expected["size"]:
        lines.append(f"SIZE {' BY '.join(map(str, found['size'] or ()))}, "
                     f"reference {' BY '.join(map(str, expected['size'] or ()))}")
    if found["origin"] != expected["origin"]:
        lines.append(f"ORIGIN {found['origin']}, reference {expected['origin']}")
    for name in sorted(set(expected["pins"]) - set(found["pins"])):
        lines.append(f"{name}: missing")
    for name in sorted(set(found["pins"]) - set(expected["pins"])):
        lines.append(f"{name}: not in the reference")
    for name in sorted(set(found["pins"]) & set(expected["pins"])):
        pin = found["pins"][name]
        reference = expected["pins"][name]
        for key in ("direction", "use"):
            if pin[key] != reference[key]:
                lines.append(f"{name}: {key} {pin[key]}, reference {reference[key]}")
        lines.extend(port_differences(name, pin["ports"], reference["ports"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two LEF abstracts.")
    parser.add_argument("lef", help="abstract under test")
    parser.add_argument("reference", help="reference abstract")
    parser.add_argument("--macro", default="lacewing_mctx")
    args = parser.parse_args()

    macros = {}
    for role, path in (("test", args.lef), ("reference", args.reference)):
        try:
            library = read_lef(path)
        except OSError as error:
            print(f"compare_pins: FAIL, cannot read {path}: {error.strerror}")
            return 1
        except (LefError, IndexError) as error:
            print(f"compare_pins: FAIL, cannot parse {path}: {error}")
            return 1
        if args.macro not in library:
            print(f"compare_pins: FAIL, no MACRO {args.macro} in {path}")
            return 1
        macro = library[args.macro]
        if macro["size"] is None or not macro["pins"]:
            print(f"compare_pins: FAIL, MACRO {args.macro} in {path} has no SIZE or no pins")
            return 1
        macros[role] = macro
        shapes = sum(len(port) for pin in macro["pins"].values() for port in pin["ports"])
        print(f"compare_pins: {path}, {len(macro['pins'])} pins with {shapes} shapes, "
              f"SIZE {macro['size'][0]} BY {macro['size'][1]}")

    # Report every difference
    differences = compare(macros["test"], macros["reference"])
    for line in differences:
        print(f"compare_pins: {line}")
    if differences:
        print(f"compare_pins: FAIL, {len(differences)} differences between {args.lef} and {args.reference}")
        return 1
    print(f"compare_pins: PASS, {len(macros['test']['pins'])} pins and the SIZE of {args.macro} "
          f"equal in {args.lef} and {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
