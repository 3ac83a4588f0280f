#!/usr/bin/env python3
"""Comparison of two LEF abstracts"""

import collections
import re
import sys

LIMIT = 20


def stop(text):
    print(f"abstracts: {text}")
    sys.exit(1)


# Split a LEF file into tokens, leaving out comments
def tokens(path):
    found = []
    with open(path) as source:
        for line in source:
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                if word.startswith("#"):
                    break
                found.append(word)
    return found


# Write numbers at one resolution, so that 0.50 and 0.5 compare equal
def normal(token):
    try:
        value = float(token)
    except ValueError:
        return token
    return f"{round(value, 6):g}" if abs(value) < 1e6 else token


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.position = 0

    def peek(self):
        if self.position >= len(self.words):
            stop(f"{self.path} ends inside a block")
        return self.words[self.position]

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(normal(self.take()))
        self.take()
        return tuple(words)

    def end(self, name=None):
        if self.take() != "END":
            stop(f"{self.path}: expected END near token {self.position}")
        if name is not None and self.take() != name:
            stop(f"{self.path}: block {name} not closed by END {name}")

    # Shapes of a PORT or OBS block by layer, with the corners of each rectangle in order
    def shapes(self):
        layers = collections.defaultdict(list)
        layer = None
        while self.peek() != "END":
            words = self.statement()
            if words[0] == "LAYER":
                layer = " ".join(words[1:])
                layers.setdefault(layer, [])
                continue
            if words[0] == "RECT" and len(words) >= 5:
                x0, y0, x1, y1 = (float(value) for value in words[-4:])
                corners = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                words = words[:-4] + tuple(f"{round(value, 6):g}" for value in corners)
            layers[layer].append(" ".join(words))
        self.end()
        return {name: sorted(shapes) for name, shapes in layers.items()}

    def pin(self, name):
        attributes = []
        ports = []
        while self.peek() != "END":
            if self.peek() == "PORT":
                self.take()
                ports.append(self.shapes())
            else:
                attributes.append(self.statement())
        self.end(name)
        return {"attributes": sorted(attributes), "ports": sorted(ports, key=repr)}

    def macro(self, name):
        macro = {"statements": [], "pins": {}, "obstructions": {}}
        while self.peek() != "END":
            if self.peek() == "PIN":
                self.take()
                pin_name = self.take()
                if pin_name in macro["pins"]:
                    stop(f"{self.path}: pin {pin_name} twice in {name}")
                macro["pins"][pin_name] = self.pin(pin_name)
            elif self.peek() == "OBS":
                self.take()
                for layer, shapes in self.shapes().items():
                    macro["obstructions"].setdefault(layer, []).extend(shapes)
            else:
                macro["statements"].append(self.statement())
        self.end(name)
        macro["statements"].sort()
        for shapes in macro["obstructions"].values():
            shapes.sort()
        return macro

    # Read the library level: header statements, units, property definitions and the macros
    def library(self):
        library = {"header": [], "macros": {}}
        while self.position < len(self.words):
            word = self.peek()
            if word == "MACRO":
                self.take()
                name = self.take()
                library["macros"][name] = self.macro(name)
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                self.take()
                while self.peek() != "END":
                    library["header"].append((word,) + self.statement())
                self.end(word)
            elif word == "END":
                self.take()
                if self.take() != "LIBRARY":
                    stop(f"{self.path}: END without a block near token {self.position}")
            elif word in ("SITE", "LAYER", "VIA", "VIARULE", "SPACING", "NONDEFAULTRULE", "BEGINEXT"):
                stop(f"{self.path}: {word} block at the library level, which this comparison does not read")
            else:
                library["header"].append(self.statement())
        library["header"].sort()
        return library


def differences(kind, first, second):
    missing = list((collections.Counter(first) - collections.Counter(second)).elements())
    extra = list((collections.Counter(second) - collections.Counter(first)).elements())
    return [f"{kind}: only in the first: {item}" for item in missing] + \
           [f"{kind}: only in the second: {item}" for item in extra]


if len(sys.argv) != 3:
    stop("usage: compare_abstracts.py FIRST.lef SECOND.lef")
libraries = []
for path in sys.argv[1:]:
    try:
        library = Reader(path).library()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    if not library["macros"]:
        stop(f"no macro in {path}")
    for name, macro in library["macros"].items():
        size = [words for words in macro["statements"] if words[0] == "SIZE"]
        layers = ", ".join(sorted(macro["obstructions"]))
        print(f"abstracts: {path}: {name} {' '.join(size[0]) if size else 'without SIZE'}, "
              f"{len(macro['pins'])} pins, obstructions on {layers or 'no layer'}")
    libraries.append(library)
first, second = libraries

# Compare the library level, then each macro: size and other statements, pins, obstructions
found = differences("header", first["header"], second["header"])
found += differences("macros", sorted(first["macros"]), sorted(second["macros"]))
for name in sorted(set(first["macros"]) & set(second["macros"])):
    one = first["macros"][name]
    other = second["macros"][name]
    found += differences(f"{name} statement", [" ".join(words) for words in one["statements"]],
                         [" ".join(words) for words in other["statements"]])
    found += differences(f"{name} pins", sorted(one["pins"]), sorted(other["pins"]))
    for pin in sorted(set(one["pins"]) & set(other["pins"])):
        found += differences(f"{name} pin {pin}", [" ".join(words) for words in one["pins"][pin]["attributes"]],
                             [" ".join(words) for words in other["pins"][pin]["attributes"]])
        if one["pins"][pin]["ports"] != other["pins"][pin]["ports"]:
            shapes = [[f"{layer}: {shape}" for port in pin_data["ports"] for layer, items in port.items()
                       for shape in items] for pin_data in (one["pins"][pin], other["pins"][pin])]
            found += differences(f"{name} pin {pin} shape", *shapes) or [f"{name} pin {pin}: ports grouped differently"]
    for layer in sorted(set(one["obstructions"]) | set(other["obstructions"])):
        found += differences(f"{name} obstruction on {layer}", one["obstructions"].get(layer, []),
                             other["obstructions"].get(layer, []))

for line in found[:LIMIT]:
    print(f"abstracts: {line}")
if len(found) > LIMIT:
    print(f"abstracts: {len(found) - LIMIT} more differences")
if found:
    stop(f"FAIL {len(found)} differences between {sys.argv[1]} and {sys.argv[2]}")
print(f"abstracts: PASS, {sys.argv[1]} and {sys.argv[2]} describe the same abstract")
