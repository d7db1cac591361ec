#!/usr/bin/env python3
# LEF abstracts compared

import argparse
import sys


def read_words(path):
    with open(path) as handle:
        for line in handle:
            yield from line.split("#", 1)[0].replace(";", " ; ").split()


def number(word):
    try:
        return round(float(word), 4)
    except ValueError:
        return word


def read_lef(path):
    words = list(read_words(path))
    macros = {}
    macro = pin = None
    state = "top"
    layer = None
    index = 0

    # Take the words up to the end of the statement
    def statement():
        nonlocal index
        start = index
        while index < len(words) and words[index] != ";":
            index += 1
        index += 1
        return words[start:index - 1]

    while index < len(words):
        word = words[index]
        index += 1

        if state == "top":
            if word == "MACRO":
                macro = {"name": words[index], "size": None, "foreign": None, "origin": (0.0, 0.0),
                         "pins": {}, "obstructions": 0}
                macros[macro["name"]] = macro
                index += 1
                state = "macro"
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                while words[index:index + 2] != ["END", word]:
                    index += 1
                index += 2
            elif word != "END":
                statement()

        elif state == "macro":
            if word == "SIZE":
                parts = statement()
                macro["size"] = (number(parts[0]), number(parts[2]))
            elif word == "FOREIGN":
                parts = statement()
                macro["foreign"] = (parts[0], *(number(part) for part in parts[1:3]))
            elif word == "ORIGIN":
                parts = statement()
                macro["origin"] = (number(parts[0]), number(parts[1]))
            elif word == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[index]] = pin
                index += 1
                state = "pin"
            elif word == "OBS":
                state = "obs"
            elif word == "END":
                index += 1
                state = "top"
            else:
                statement()

        elif state == "pin":
            if word == "DIRECTION":
                pin["direction"] = " ".join(statement())
            elif word == "USE":
                pin["use"] = " ".join(statement())
            elif word == "PORT":
                layer = None
                state = "port"
            elif word == "END":
                index += 1
                state = "macro"
            else:
                statement()

        elif state == "port":
            if word == "LAYER":
                layer = statement()[0]
            elif word in ("RECT", "POLYGON", "VIA"):
                parts = statement()
                if parts[0] == "MASK":
                    parts = parts[2:]
                pin["shapes"].append((word, layer, *(number(part) for part in parts)))
            elif word == "END":
                state = "pin"
            else:
                statement()

        elif state == "obs":
            if word == "END":
                state = "macro"
            elif word in ("RECT", "POLYGON", "VIA"):
                statement()
                macro["obstructions"] += 1
            else:
                statement()

    for macro in macros.values():
        for pin in macro["pins"].values():
            pin["shapes"].sort(key=str)
    return macros


def shape_text(shape):
    kind, layer, *values = shape
    return f"{layer} {kind} " + " ".join(str(value) for value in values)


def compare(reference, candidate):
    differences = []

    for key, label in (("size", "SIZE"), ("foreign", "FOREIGN"), ("origin", "ORIGIN")):
        if reference[key] != candidate[key]:
            differences.append(f"{label} {reference[key]} against {candidate[key]}")

    reference_pins = set(reference["pins"])
    candidate_pins = set(candidate["pins"])
    for name in sorted(reference_pins - candidate_pins):
        differences.append(f"pin {name} missing")
    for name in sorted(candidate_pins - reference_pins):
        differences.append(f"pin {name} added")

    for name in sorted(reference_pins & candidate_pins):
        old = reference["pins"][name]
        new = candidate["pins"][name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                differences.append(f"pin {name} {key.upper()} {old[key]} against {new[key]}")
        if old["shapes"] != new["shapes"]:
            gone = [shape for shape in old["shapes"] if shape not in new["shapes"]]
            come = [shape for shape in new["shapes"] if shape not in old["shapes"]]
            text = f"pin {name} shapes differ"
            if gone:
                text += f", {shape_text(gone[0])} gone"
            if come:
                text += f", {shape_text(come[0])} new"
            differences.append(text)
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and outline of two LEF abstracts.")
    parser.add_argument("reference", help="LEF to compare against")
    parser.add_argument("candidate", help="LEF to check")
    parser.add_argument("--macro", help="macro to compare, the only one of the reference by default")
    parser.add_argument("--show", type=int, default=10, help="differences to print")
    arguments = parser.parse_args()

    # Read both abstracts
    abstracts = []
    for path in (arguments.reference, arguments.candidate):
        try:
            macros = read_lef(path)
        except (OSError, IndexError, ValueError) as error:
            print(f"FAIL compare-lef: cannot read {path}: {error}")
            return 1
        print(f"compare-lef: {path}: {len(macros)} macro(s) "
              + ", ".join(f"{name} with {len(macro['pins'])} pins" for name, macro in macros.items()))
        abstracts.append(macros)
    reference_macros, candidate_macros = abstracts

    # Pick the macro
    name = arguments.macro
    if name is None:
        if len(reference_macros) != 1:
            print(f"FAIL compare-lef: the reference holds {len(reference_macros)} macros, name one with --macro")
            return 1
        name = next(iter(reference_macros))
    for path, macros in zip((arguments.reference, arguments.candidate), abstracts):
        if name not in macros:
            print(f"FAIL compare-lef: no macro {name} in {path}")
            return 1
    reference = reference_macros[name]
    candidate = candidate_macros[name]

    # Compare outline and pins
    differences = compare(reference, candidate)
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    obstructions = f"obstruction shapes {reference['obstructions']} and {candidate['obstructions']}"
    print(f"compare-lef: {name} {obstructions} (not compared)")
    if differences:
        for line in differences[:arguments.show]:
            print(f"compare-lef: {line}")
        print(f"FAIL compare-lef: {name} differs in {len(differences)} item(s), first {differences[0]}")
        return 1
    width, height = reference["size"]
    print(f"PASS compare-lef: {name} outline {width} by {height} um, {len(reference['pins'])} pins "
          f"with {shapes} shapes equal, {obstructions}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
