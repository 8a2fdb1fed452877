#!/usr/bin/env python3
# LEF abstract comparison

import sys
from decimal import Decimal, InvalidOperation

# Pin statements that the comparison reads past
UNREAD_PIN = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
UNREAD_MACRO = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "FIXEDMASK", "PROPERTY"}
UNREAD_LIBRARY = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                  "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"}


class LefError(Exception):
    pass


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as file:
            for number, line in enumerate(file, 1):
                for token in line.split("#", 1)[0].replace(";", " ; ").split():
                    self.tokens.append((number, token))
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][0] if self.tokens else 0
        raise LefError(f"{self.path} line {line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("the file ends early")
        token = self.tokens[self.position][1]
        self.position += 1
        return token

    def done(self):
        return self.position >= len(self.tokens)

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    # Read past a block up to its END, which names the block unless name is None
    def skip_block(self, name):
        while self.next() != "END":
            pass
        if name is not None:
            closing = self.next()
            if closing != name:
                self.fail(f"END {name} expected, found END {closing}")


def number(reader, text):
    try:
        return Decimal(text)
    except InvalidOperation:
        reader.fail(f"{text} is not a number")


def read_port(reader):
    shapes = []
    layer = None
    while True:
        keyword = reader.next()
        if keyword == "END":
            return shapes
        words = reader.statement()
        if keyword == "LAYER":
            if not words:
                reader.fail("LAYER without a name")
            layer = words[0]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                reader.fail(f"{keyword} before any LAYER")
            if words and words[0] == "MASK":
                words = words[2:]
            if keyword == "RECT" and len(words) != 4:
                reader.fail(f"RECT with {len(words)} coordinates")
            shapes.append((layer, keyword, tuple(number(reader, word) for word in words), " ".join(words)))
        elif keyword == "VIA":
            shapes.append((words[-1] if words else "", keyword, tuple(words), " ".join(words)))
        elif keyword in ("CLASS", "WIDTH"):
            continue
        else:
            reader.fail(f"{keyword} is not read inside a PORT")


def read_pin(reader, name):
    pin = {"name": name, "direction": None, "use": None, "ports": []}
    while True:
        keyword = reader.next()
        if keyword == "END":
            closing = reader.next()
            if closing != name:
                reader.fail(f"END {name} expected, found END {closing}")
            return pin
        if keyword == "PORT":
            pin["ports"].append(read_port(reader))
            continue
        words = reader.statement()
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif keyword == "USE":
            pin["use"] = " ".join(words)
        elif keyword.startswith("ANTENNA") or keyword in UNREAD_PIN:
            continue
        else:
            reader.fail(f"{keyword} is not read inside PIN {name}")


def read_lef(path):
    reader = Reader(path)
    macros = []
    while not reader.done():
        keyword = reader.next()
        if keyword == "MACRO":
            name = reader.next()
            macro = {"name": name, "size": None, "pins": []}
            while True:
                keyword = reader.next()
                if keyword == "END":
                    closing = reader.next()
                    if closing != name:
                        reader.fail(f"END {name} expected, found END {closing}")
                    break
                if keyword == "PIN":
                    macro["pins"].append(read_pin(reader, reader.next()))
                elif keyword == "OBS":
                    reader.skip_block(None)
                elif keyword == "SIZE":
                    words = reader.statement()
                    if len(words) != 3 or words[1] != "BY":
                        reader.fail("SIZE is not WIDTH BY HEIGHT")
                    macro["size"] = (number(reader, words[0]), number(reader, words[2]), f"{words[0]} BY {words[2]}")
                elif keyword in UNREAD_MACRO:
                    reader.statement()
                else:
                    reader.fail(f"{keyword} is not read inside MACRO {name}")
            macros.append(macro)
        elif keyword == "END":
            if reader.next() != "LIBRARY":
                reader.fail("END LIBRARY expected")
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(keyword)
        elif keyword in UNREAD_LIBRARY:
            reader.statement()
        else:
            reader.fail(f"{keyword} is not read outside a MACRO")
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, not one")
    if macros[0]["size"] is None:
        raise LefError(f"{path}: MACRO {macros[0]['name']} has no SIZE")
    return macros[0]


def shape_text(shape):
    layer, kind, _, text = shape
    return f"{layer} {kind} {text}"


def compare_pins(index, count, reference, candidate):
    where = f"pin {reference['name']} ({index} of {count})"
    if reference["name"] != candidate["name"]:
        return [f"pin {index} of {count}: {reference['name']} in the reference, {candidate['name']} in the candidate"]
    differences = []
    for field in ("direction", "use"):
        if reference[field] != candidate[field]:
            differences.append(f"{where} {field} {reference[field]} in the reference, {candidate[field]} in the candidate")
    if len(reference["ports"]) != len(candidate["ports"]):
        differences.append(f"{where} {len(reference['ports'])} ports in the reference, "
                           f"{len(candidate['ports'])} in the candidate")
    for port, (ours, theirs) in enumerate(zip(reference["ports"], candidate["ports"]), 1):
        if len(ours) != len(theirs):
            differences.append(f"{where} port {port}: {len(ours)} shapes in the reference, {len(theirs)} in the candidate")
        for number, (mine, other) in enumerate(zip(ours, theirs), 1):
            if mine[:3] != other[:3]:
                differences.append(f"{where} port {port} shape {number}: {shape_text(mine)} in the reference, "
                                   f"{shape_text(other)} in the candidate")
    return differences


def main():
    if len(sys.argv) != 3:
        print("usage: compare_lef.py REFERENCE CANDIDATE", file=sys.stderr)
        return 2
    reference_path, candidate_path = sys.argv[1:]

    # Read both abstracts
    try:
        reference = read_lef(reference_path)
        candidate = read_lef(candidate_path)
    except (LefError, OSError) as error:
        print(f"lef: FAIL cannot compare: {error}")
        return 2
    for role, path, macro in (("reference", reference_path, reference), ("candidate", candidate_path, candidate)):
        print(f"lef: {role} {path}: MACRO {macro['name']}, SIZE {macro['size'][2]}, {len(macro['pins'])} pins")

    # Compare the outline, then the pins in the order written
    differences = []
    if reference["name"] != candidate["name"]:
        differences.append(f"macro {reference['name']} in the reference, {candidate['name']} in the candidate")
    if reference["size"][:2] != candidate["size"][:2]:
        differences.append(f"size {reference['size'][2]} in the reference, {candidate['size'][2]} in the candidate")
    count = len(reference["pins"])
    if count != len(candidate["pins"]):
        differences.append(f"{count} pins in the reference, {len(candidate['pins'])} in the candidate")
    for index, (ours, theirs) in enumerate(zip(reference["pins"], candidate["pins"]), 1):
        differences.extend(compare_pins(index, count, ours, theirs))

    for line in differences:
        print(f"lef: DIFF {line}")
    if differences:
        print(f"lef: FAIL {len(differences)} differences in the size and pins")
        return 1
    shapes = sum(len(port) for pin in reference["pins"] for port in pin["ports"])
    print(f"lef: PASS size and {count} pins equal in name, direction, use, layers and rectangles ({shapes} shapes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
