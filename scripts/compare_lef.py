import os
import re
import sys

SHAPES = ("RECT", "POLYGON", "PATH", "VIA")
SHOWN = 5


class CheckError(Exception):
    pass


def number_text(word):
    try:
        return f"{float(word):g}"
    except ValueError:
        return word


def statement(line):
    return " ".join(number_text(word) for word in line.replace(";", " ; ").split())


# READING
# Returns the lines, and the abstract as header and macro statements, pins (statements and shapes) and
# obstruction shapes. A shape is kept with its layer as one statement.
def read_lef(path):
    if not os.path.isfile(path):
        raise CheckError(f"no LEF at {path}")
    with open(path) as source:
        lines = [line.rstrip("\n") for line in source]
    lef = {"header": [], "macro": [], "pins": {}, "pin_order": [], "obstruction": set(), "macros": 0}
    context, pin, layer = "top", None, None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        where = f"{path}:{number}"
        if context == "top":
            if words[0] == "MACRO":
                lef["macros"] += 1
                lef["macro"].append(statement(line))
                context = "macro"
            elif words[0] == "END" and words[1:] == ["LIBRARY"]:
                context = "ended"
            else:
                lef["header"].append(statement(line))
        elif context == "macro":
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in lef["pins"]:
                    raise CheckError(f"{where}: pin {pin} appears twice")
                lef["pins"][pin] = {"statements": [], "shapes": set()}
                lef["pin_order"].append(pin)
                context = "pin"
            elif words == ["OBS"]:
                context, layer = "obstruction", None
            elif words[0] == "END":
                context = "top"
            else:
                lef["macro"].append(statement(line))
        elif context == "pin":
            if words == ["PORT"]:
                context, layer = "port", None
            elif words == ["END", pin]:
                context = "macro"
            else:
                lef["pins"][pin]["statements"].append(statement(line))
        elif context in ("port", "obstruction"):
            if words == ["END"]:
                context = "pin" if context == "port" else "macro"
            elif words[0] == "LAYER":
                layer = statement(line)
            elif words[0] in SHAPES and layer:
                shape = f"{layer} {statement(line)}"
                if context == "port":
                    lef["pins"][pin]["shapes"].add(shape)
                else:
                    lef["obstruction"].add(shape)
            else:
                raise CheckError(f"{where}: unparsed line '{line}'")
        else:
            raise CheckError(f"{where}: text after END LIBRARY")
    if lef["macros"] != 1:
        raise CheckError(f"{path} holds {lef['macros']} macros, not one")
    if context not in ("top", "ended"):
        raise CheckError(f"{path} ends inside a {context}")
    return lines, lef


# COMPARISON
# Outline, pins and pin shapes must be equal. Obstructions and antenna areas follow the layout inside the
# outline, so their differences are counted as notes.
def shape_differences(label, reference, layout):
    found = []
    for side, shapes in (("only in the reference", reference - layout), ("only in the layout", layout - reference)):
        if shapes:
            listed = "; ".join(sorted(shapes)[:SHOWN])
            more = f" and {len(shapes) - SHOWN} more" if len(shapes) > SHOWN else ""
            found.append(f"{label}: {len(shapes)} shape{'s' if len(shapes) != 1 else ''} {side}: {listed}{more}")
    return found


def pin_statements(pin, antenna):
    return [line for line in pin["statements"] if line.startswith("ANTENNA") == antenna]


def differences(reference, layout):
    found, notes = [], []
    for part in ("header", "macro"):
        if reference[part] != layout[part]:
            only_reference = [line for line in reference[part] if line not in layout[part]]
            only_layout = [line for line in layout[part] if line not in reference[part]]
            found.append(f"{part}: '{' | '.join(only_reference)}' in the reference, '{' | '.join(only_layout)}' in the layout"
                         if only_reference or only_layout else f"{part}: the same statements in another order")
    reference_pins, layout_pins = reference["pins"], layout["pins"]
    for pin in sorted(set(reference_pins) - set(layout_pins)):
        found.append(f"pin {pin}: only in the reference")
    for pin in sorted(set(layout_pins) - set(reference_pins)):
        found.append(f"pin {pin}: only in the layout")
    for pin in sorted(set(reference_pins) & set(layout_pins)):
        for antenna, listing in ((False, found), (True, notes)):
            left = pin_statements(reference_pins[pin], antenna)
            right = pin_statements(layout_pins[pin], antenna)
            if left != right:
                listing.append(f"pin {pin}: '{' | '.join(left)}' in the reference, '{' | '.join(right)}' in the layout")
        found += shape_differences(f"pin {pin}", reference_pins[pin]["shapes"], layout_pins[pin]["shapes"])
    if not found and reference["pin_order"] != layout["pin_order"]:
        found.append("pins: the same pins in another order")
    notes += shape_differences("obstruction", reference["obstruction"], layout["obstruction"])
    return found, notes


def main():
    if len(sys.argv) != 3:
        print("usage: compare_lef.py REFERENCE_LEF LAYOUT_LEF", file=sys.stderr)
        return 2
    reference_path, layout_path = sys.argv[1:]
    try:
        _, reference = read_lef(reference_path)
        _, layout = read_lef(layout_path)
    except CheckError as error:
        print(f"LEF FAIL: {error}")
        return 1

    found, notes = differences(reference, layout)
    print(f"reference {reference_path}: {len(reference['pins'])} pins, {len(reference['obstruction'])} obstruction shapes")
    print(f"layout {layout_path}: {len(layout['pins'])} pins, {len(layout['obstruction'])} obstruction shapes")
    for line in notes:
        print(f"note: {line}")
    for line in found:
        print(f"differs: {line}")
    if found:
        print(f"LEF FAIL: the abstract's outline or pins differ from the reference in {len(found)} places")
        return 1
    print(f"LEF PASS: outline, {len(layout['pins'])} pins, their order and shapes equal the reference's, "
          f"{len(notes)} notes on obstructions and antenna areas")
    return 0


if __name__ == "__main__":
    sys.exit(main())
