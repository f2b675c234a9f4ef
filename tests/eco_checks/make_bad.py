import re
import sys

FILL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
SIZED = re.compile(r"^BUFx2_ASAP7_75t_[A-Z]+$")


def listed_names(cells):
    names = set()
    for line in cells:
        words = line.split()
        if len(words) == 3 and not line.startswith("#"):
            names.add(words[1].replace("\\", ""))
    return names


# Index of the first component line of an unlisted cell whose master matches.
def unlisted_component(lines, names, pattern):
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            words = line.split()
            if len(words) > 2 and words[0] == "-" and words[1].replace("\\", "") not in names \
                    and not FILL.match(words[2]) and pattern.match(words[2]) and "PLACED" in line:
                return index
    sys.exit("no unlisted cell fits the case")


def set_count(lines, change):
    for index, line in enumerate(lines):
        match = re.match(r"^COMPONENTS (\d+) ;", line)
        if match:
            lines[index] = f"COMPONENTS {int(match.group(1)) + change} ;\n"
            return
    sys.exit("the DEF has no COMPONENTS line")


def main():
    case, good_def, good_cells, good_lef, bad_def, bad_cells, bad_lef = sys.argv[1:]
    with open(good_def) as source:
        lines = source.readlines()
    with open(good_cells) as source:
        cells = source.readlines()
    with open(good_lef) as source:
        lef = source.readlines()
    names = listed_names(cells)

    # CELLS
    if case == "moved_unlisted":
        index = unlisted_component(lines, names, re.compile("."))
        lines[index] = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + 2160} ", lines[index], count=1)
    elif case == "resized_unlisted":
        index = unlisted_component(lines, names, SIZED)
        lines[index] = lines[index].replace("BUFx2_", "BUFx3_", 1)
    elif case == "removed_unlisted":
        index = unlisted_component(lines, names, re.compile("."))
        del lines[index]
        set_count(lines, -1)
    elif case == "wrong_master":
        index = unlisted_component(lines, names, SIZED)
        master = lines[index].split()[2]
        lines.insert(index, lines[index].replace(lines[index].split()[1], "eco_test_buffer", 1))
        set_count(lines, 1)
        cells.append(f"added eco_test_buffer {master.replace('BUFx2_', 'BUFx4_')}\n")
    elif case == "unchanged_listed":
        index = unlisted_component(lines, names, re.compile("."))
        words = lines[index].split()
        cells.append(f"moved {words[1]} {words[2]}\n")
    elif case == "unparsed_line":
        cells.append("shifted eco_test_buffer BUFx2_ASAP7_75t_R\n")
    elif case == "truncated_def":
        index = unlisted_component(lines, names, re.compile("."))
        lines = lines[:index]

    # ABSTRACT
    elif case == "pin_moved":
        index = next(index for index, line in enumerate(lef) if line.strip().startswith("RECT"))
        words = lef[index].split()
        words[1] = f"{float(words[1]) + 0.216:g}"
        words[3] = f"{float(words[3]) + 0.216:g}"
        lef[index] = "        " + " ".join(words) + "\n"
    elif case == "obstruction_dropped":
        start = next(index for index, line in enumerate(lef) if line.strip() == "OBS")
        index = next(index for index in range(start, len(lef)) if lef[index].strip().startswith("RECT"))
        del lef[index]
    elif case == "size_changed":
        index = next(index for index, line in enumerate(lef) if line.strip().startswith("SIZE"))
        words = lef[index].split()
        lef[index] = f"  SIZE {float(words[1]) + 0.054:g} BY {words[3]} ;\n"
    else:
        sys.exit(f"unknown case {case}")

    if case in ("pin_moved", "obstruction_dropped", "size_changed"):
        with open(bad_lef, "w") as target:
            target.writelines(lef)
    else:
        with open(bad_def, "w") as target:
            target.writelines(lines)
        with open(bad_cells, "w") as target:
            target.writelines(cells)


if __name__ == "__main__":
    main()
