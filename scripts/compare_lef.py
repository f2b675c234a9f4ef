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
def shape_differences(label, reference, eco):
    found = []
    for side, shapes in (("only in release 1.2", reference - eco), ("only in the ECO", eco - reference)):
        if shapes:
            listed = "; ".join(sorted(shapes)[:SHOWN])
            more = f" and {len(shapes) - SHOWN} more" if len(shapes) > SHOWN else ""
            found.append(f"{label}: {len(shapes)} shape{'s' if len(shapes) != 1 else ''} {side}: {listed}{more}")
    return found


def differences(reference, eco):
    found = []
    for part in ("header", "macro"):
        if reference[part] != eco[part]:
            only_reference = [line for line in reference[part] if line not in eco[part]]
            only_eco = [line for line in eco[part] if line not in reference[part]]
            found.append(f"{part}: '{' | '.join(only_reference)}' in release 1.2, '{' | '.join(only_eco)}' in the ECO"
                         if only_reference or only_eco else f"{part}: the same statements in another order")
    reference_pins, eco_pins = reference["pins"], eco["pins"]
    for pin in sorted(set(reference_pins) - set(eco_pins)):
        found.append(f"pin {pin}: only in release 1.2")
    for pin in sorted(set(eco_pins) - set(reference_pins)):
        found.append(f"pin {pin}: only in the ECO")
    for pin in sorted(set(reference_pins) & set(eco_pins)):
        if reference_pins[pin]["statements"] != eco_pins[pin]["statements"]:
            found.append(f"pin {pin}: '{' | '.join(reference_pins[pin]['statements'])}' in release 1.2, "
                         f"'{' | '.join(eco_pins[pin]['statements'])}' in the ECO")
        found += shape_differences(f"pin {pin}", reference_pins[pin]["shapes"], eco_pins[pin]["shapes"])
    if not found and reference["pin_order"] != eco["pin_order"]:
        found.append("pins: the same pins in another order")
    found += shape_differences("obstruction", reference["obstruction"], eco["obstruction"])
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: compare_lef.py RELEASE_LEF ECO_LEF", file=sys.stderr)
        return 2
    reference_path, eco_path = sys.argv[1:]
    try:
        reference_lines, reference = read_lef(reference_path)
        eco_lines, eco = read_lef(eco_path)
    except CheckError as error:
        print(f"ECO LEF FAIL: {error}")
        return 1

    found = differences(reference, eco)
    if not found and reference_lines != eco_lines:
        for number, (left, right) in enumerate(zip(reference_lines, eco_lines), 1):
            if left != right:
                found.append(f"line {number}: '{left.strip()}' in release 1.2, '{right.strip()}' in the ECO")
                break
        else:
            found.append(f"release 1.2's LEF has {len(reference_lines)} lines and the ECO's {len(eco_lines)}")

    print(f"release 1.2 {reference_path}: {len(reference['pins'])} pins, {len(reference['obstruction'])} obstruction shapes")
    print(f"ECO {eco_path}: {len(eco['pins'])} pins, {len(eco['obstruction'])} obstruction shapes")
    for line in found:
        print(f"differs: {line}")
    if found:
        print(f"ECO LEF FAIL: the ECO's abstract differs from release 1.2's in {len(found)} places")
        return 1
    print("ECO LEF PASS: the ECO's abstract equals release 1.2's line for line")
    return 0


if __name__ == "__main__":
    sys.exit(main())
