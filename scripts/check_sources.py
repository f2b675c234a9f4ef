import argparse
import filecmp
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=Path)
    parser.add_argument("derived", type=Path)
    parser.add_argument("--replaced", action="append", default=[], metavar="NAME=SOURCE",
                        help="a file of the derived folder that comes from SOURCE instead")
    args = parser.parse_args()

    replaced = {}
    for item in args.replaced:
        name, _, source = item.partition("=")
        if not name or not source:
            print(f"FAIL sources: --replaced wants NAME=SOURCE, not {item!r}")
            return 1
        replaced[name] = Path(source)

    problems = []
    for folder in (args.reference, args.derived):
        if not folder.is_dir():
            problems.append(f"{folder} is no folder")
    if problems:
        print(f"FAIL sources: {'; '.join(problems)}")
        return 1

    reference = sorted(path.name for path in args.reference.iterdir() if path.is_file())
    derived = sorted(path.name for path in args.derived.iterdir() if path.is_file())
    if not reference:
        problems.append(f"{args.reference} holds no files")
    for name in sorted(set(reference) ^ set(derived)):
        side = args.reference if name in reference else args.derived
        problems.append(f"{name} only in {side}")

    same = 0
    for name in sorted(set(reference) & set(derived)):
        ours = args.derived / name
        if name in replaced:
            if not filecmp.cmp(ours, replaced[name], shallow=False):
                problems.append(f"{name} differs from {replaced[name]}")
            elif filecmp.cmp(ours, args.reference / name, shallow=False):
                problems.append(f"{name} is the reference's own, not a replacement")
        elif filecmp.cmp(ours, args.reference / name, shallow=False):
            same += 1
        else:
            problems.append(f"{name} differs from the reference")
    for name in sorted(set(replaced) - set(derived)):
        problems.append(f"replaced file {name} is missing")

    if problems:
        for problem in problems:
            print(f"miss: {problem}")
        print(f"FAIL sources: {len(problems)} problems in {args.derived} against {args.reference}")
        return 1
    print(f"PASS sources: {same} files byte-equal to {args.reference}, "
          f"{len(replaced)} replaced ({', '.join(sorted(replaced))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
