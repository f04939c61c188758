#!/usr/bin/env python3
"""Comparison of two abstracts of one block"""

import argparse
import sys

HEADS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS")
SHAPES = ("RECT", "POLYGON", "PATH", "VIA")


def number(token):
    try:
        return f"{float(token):.4f}".rstrip("0").rstrip(".")
    except ValueError:
        return token


def statements(path):
    """Statements of a LEF file as lists of words, without comments. A
    statement runs to its semicolon, a block's first and last line stand
    alone."""
    current = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if not current and words[0] in HEADS and ";" not in words:
                yield words
                continue
            current += words
            while ";" in current:
                cut = current.index(";")
                if current[:cut]:
                    yield current[:cut]
                current = current[cut + 1:]
    if current:
        raise ValueError(f"{path} ends inside a statement: {' '.join(current[:6])}")


def parse(path):
    """Header, and for each macro its settings, pins and obstructions."""
    header = {}
    macros = {}
    macro = None
    pin = None
    block = None
    layer = None
    for words in statements(path):
        keyword = words[0]
        text = " ".join(number(word) for word in words[1:])
        if keyword == "END":
            if len(words) == 1 or words[1] == "UNITS":
                block, layer = None, None
            elif pin and words[1] == pin["name"]:
                pin = None
            elif macro and words[1] == macro["name"]:
                macro = None
            continue
        if keyword == "MACRO":
            macro = {"name": words[1], "settings": {}, "pins": {}, "obstructions": set()}
            macros[words[1]] = macro
        elif macro is None:
            if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                block = keyword
            else:
                header[f"{block} {keyword}" if block else keyword] = text
        elif keyword == "PIN":
            pin = {"name": words[1], "settings": {}, "ports": set()}
            macro["pins"][words[1]] = pin
        elif keyword in ("PORT", "OBS"):
            block, layer = keyword, None
        elif block and keyword == "LAYER":
            layer = text
        elif block and keyword in SHAPES:
            shapes = pin["ports"] if block == "PORT" else macro["obstructions"]
            shapes.add((layer, f"{keyword} {text}"))
        else:
            (pin or macro)["settings"][keyword] = text
    return header, macros


def shape_text(shape):
    return f"{shape[1]} on {shape[0]}"


def compare_shapes(what, reference, candidate, differences):
    removed = sorted(reference - candidate)
    added = sorted(candidate - reference)
    if removed or added:
        text = f"{what}: {len(removed)} shapes gone and {len(added)} new"
        if removed:
            text += f", gone {shape_text(removed[0])}"
        if added:
            text += f", new {shape_text(added[0])}"
        differences.append(text)


def compare_settings(what, reference, candidate, differences):
    for key in sorted(set(reference) | set(candidate)):
        before, after = reference.get(key), candidate.get(key)
        if before != after:
            differences.append(f"{what} {key}: {before if before is not None else 'none'} in the reference, "
                               f"{after if after is not None else 'none'} now")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract to hold the candidate to")
    parser.add_argument("--candidate", required=True)
    args = parser.parse_args()

    try:
        reference_header, reference = parse(args.reference)
        candidate_header, candidate = parse(args.candidate)
    except (OSError, ValueError) as error:
        print(f"lef-compare: FAIL, cannot read an abstract: {error}")
        return 1
    for path, macros in ((args.reference, reference), (args.candidate, candidate)):
        summary = ", ".join(f"{name} {macro['settings'].get('SIZE', 'of no size')} with {len(macro['pins'])} pins "
                            f"and {len(macro['obstructions'])} obstruction shapes" for name, macro in macros.items())
        print(f"lef-compare: {path}: {summary or 'no macro'}")
    if not reference or not candidate:
        print("lef-compare: FAIL, an abstract holds no macro")
        return 1

    # Settings, pins and shapes, each taken as a set, so that the order in
    # which the writer lists them and the way it prints numbers do not count
    differences = []
    compare_settings("header", reference_header, candidate_header, differences)
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate or name not in reference:
            differences.append(f"macro {name} only in the {'reference' if name in reference else 'candidate'}")
            continue
        before, after = reference[name], candidate[name]
        compare_settings(f"macro {name}", before["settings"], after["settings"], differences)
        for pin in sorted(set(before["pins"]) | set(after["pins"])):
            if pin not in after["pins"] or pin not in before["pins"]:
                differences.append(f"pin {pin} only in the {'reference' if pin in before['pins'] else 'candidate'}")
                continue
            compare_settings(f"pin {pin}", before["pins"][pin]["settings"], after["pins"][pin]["settings"],
                             differences)
            compare_shapes(f"pin {pin}", before["pins"][pin]["ports"], after["pins"][pin]["ports"], differences)
        compare_shapes(f"macro {name} obstructions", before["obstructions"], after["obstructions"], differences)

    for text in differences:
        print(f"lef-compare: DIFF {text}")
    if differences:
        print(f"lef-compare: FAIL, {len(differences)} differences")
        return 1
    pins = sum(len(macro["pins"]) for macro in candidate.values())
    print(f"lef-compare: PASS, outline, {pins} pins and obstructions equal, apart from the order of "
          f"pins and shapes and the format of numbers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
