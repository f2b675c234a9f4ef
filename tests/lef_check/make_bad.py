import sys


def main():
    case, good, bad = sys.argv[1:]
    with open(good) as source:
        lef = source.readlines()

    def first(prefix, start=0):
        return next(index for index in range(start, len(lef)) if lef[index].strip().startswith(prefix))

    if case == "pin_moved":
        index = first("RECT", first("PIN "))
        words = lef[index].split()
        words[1] = f"{float(words[1]) + 0.216:g}"
        words[3] = f"{float(words[3]) + 0.216:g}"
        lef[index] = "        " + " ".join(words) + "\n"
    elif case == "size_changed":
        index = first("SIZE")
        words = lef[index].split()
        lef[index] = f"  SIZE {float(words[1]) + 0.054:g} BY {words[3]} ;\n"
    elif case == "pin_renamed":
        index = first("PIN ")
        name = lef[index].split()[1]
        end = next(index for index in range(index, len(lef)) if lef[index].split() == ["END", name])
        lef[index] = lef[index].replace(name, name + "_renamed")
        lef[end] = lef[end].replace(name, name + "_renamed")
    elif case == "direction_changed":
        index = first("DIRECTION INPUT")
        lef[index] = lef[index].replace("INPUT", "OUTPUT")
    elif case == "unparsed_line":
        index = first("RECT", first("PIN "))
        lef.insert(index, "        SHAPE ABUTMENT ;\n")
    else:
        sys.exit(f"unknown case {case}")

    with open(bad, "w") as target:
        target.writelines(lef)


if __name__ == "__main__":
    main()
