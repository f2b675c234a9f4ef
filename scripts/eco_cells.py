import argparse
import glob
import os
import re
import sys

KINDS = ("added", "removed", "resized", "moved")


class CheckError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


# LEF CLASSES
# Fill is placed again after every edit of a routed layout, so spacer cells are counted but not judged.
def spacer_masters(lef_dir):
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise CheckError(f"no LEF in {lef_dir}")
    spacers = set()
    for path in files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words[:3] == ["CLASS", "CORE", "SPACER"]:
                    spacers.add(master)
    if not spacers:
        raise CheckError(f"the LEF in {lef_dir} names no spacer cell")
    return spacers


# DEF COMPONENTS
# Returns name -> (master, status, x, y, orientation) for every placed component.
def read_components(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF at {path}")
    with open(path) as source:
        text = source.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no complete COMPONENTS section")
    declared = int(section.group(1))
    components = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unparsed component '{statement[:80]}'")
        name, master = plain_name(words[1]), words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if place:
            status, x, y, orientation = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        elif re.search(r"\+\s*UNPLACED", statement):
            status, x, y, orientation = "UNPLACED", None, None, None
        else:
            raise CheckError(f"{path}: component {name} has no placement")
        if name in components:
            raise CheckError(f"{path}: component {name} appears twice")
        components[name] = (master, status, x, y, orientation)
    if len(components) != declared:
        raise CheckError(f"{path} declares {declared} components and holds {len(components)}")
    return components


# LIST OF THE ECO
def read_list(path):
    if not os.path.isfile(path):
        raise CheckError(f"no list of the ECO's cells at {path}")
    listed = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 3 or words[0] not in KINDS:
                raise CheckError(f"{path}:{number}: unparsed line '{text}'")
            kind, name, master = words[0], plain_name(words[1]), words[2]
            if name in listed:
                raise CheckError(f"{path}:{number}: {name} is listed twice")
            listed[name] = (kind, master)
    return listed


def place_text(record):
    master, status, x, y, orientation = record
    if status == "UNPLACED":
        return "unplaced"
    return f"({x} {y}) {orientation}"


# COMPARISON
def changes(start, final, spacers):
    found = {}
    fill = dict.fromkeys(KINDS, 0)
    for name in sorted(set(start) | set(final)):
        before, after = start.get(name), final.get(name)
        if before and after:
            if before[0] != after[0]:
                kind, master = "resized", after[0]
                detail = f"from {before[0]}"
            elif before[2:] != after[2:] or (before[1] == "UNPLACED") != (after[1] == "UNPLACED"):
                kind, master = "moved", after[0]
                detail = f"from {place_text(before)} to {place_text(after)}"
            else:
                continue
        elif after:
            kind, master, detail = "added", after[0], f"at {place_text(after)}"
        else:
            kind, master, detail = "removed", before[0], f"from {place_text(before)}"
        masters = {record[0] for record in (before, after) if record}
        if masters <= spacers:
            fill[kind] += 1
            continue
        found[name] = (kind, master, detail)
    return found, fill


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--lef-dir", required=True)
    arguments = parser.parse_args()

    try:
        spacers = spacer_masters(arguments.lef_dir)
        start = read_components(arguments.start)
        final = read_components(arguments.final)
        listed = read_list(arguments.cells)
    except CheckError as error:
        print(f"ECO CELLS FAIL: {error}")
        return 1

    found, fill = changes(start, final, spacers)
    problems = []
    for name, (kind, master, detail) in found.items():
        if name not in listed:
            problems.append(f"unlisted: {kind} {name} {master} ({detail})")
        elif listed[name] != (kind, master):
            listed_kind, listed_master = listed[name]
            problems.append(f"listed as {listed_kind} {name} {listed_master}, but {kind} {master} ({detail})")
    for name, (kind, master) in sorted(listed.items()):
        if name not in found:
            problems.append(f"listed but unchanged: {kind} {name} {master}")

    counts = {kind: sum(1 for entry in found.values() if entry[0] == kind) for kind in KINDS}
    summary = ", ".join(f"{counts[kind]} {kind}" for kind in KINDS)
    kept = sum(1 for name in start if name in final and name not in found and start[name][0] not in spacers)
    print(f"start {arguments.start}: {len(start)} components")
    print(f"final {arguments.final}: {len(final)} components")
    print(f"list {arguments.cells}: {len(listed)} cells")
    for name, (kind, master, detail) in found.items():
        if listed.get(name) == (kind, master):
            print(f"listed: {kind} {name} {master} ({detail})")
    print("fill cells, not judged: " + ", ".join(f"{fill[kind]} {kind}" for kind in KINDS))
    for problem in problems:
        print(problem)
    if problems:
        print(f"ECO CELLS FAIL: {len(problems)} differences between the layouts and the list ({summary} found)")
        return 1
    print(f"ECO CELLS PASS: {len(found)} changed cells ({summary}) match the list, {kept} other cells unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
