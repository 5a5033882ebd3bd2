"""The macros of the late change's layout stand where they stood in the closed one.

    check_macros_kept.py CLOSED.def ECO.def [--move NAME]

Reads the COMPONENTS of both DEF files and compares, for every instance of a macro master (the
SRAMs), its place, orientation and placement status. Sign-off's frozen check has no item for
macros alone; its placement item also covers standard cells, which the late change's repair moves.
--move shifts one macro of the second file by one unit in memory first, to see the check fail.
Exits 1 on any difference, on a macro missing from either file, or on no macro at all.
"""
import re
import sys

MACROS = ("fakeram_256x64", "fakeregfile_64x64")


def macros(path):
    text = open(path).read()
    start = text.find("COMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"FAIL {path}: no COMPONENTS section")
    found = {}
    for statement in text[start:end].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match or match.group(2) not in MACROS:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if not place:
            sys.exit(f"FAIL {path}: macro {match.group(1)} has no place")
        found[match.group(1)] = (match.group(2), place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
    if not found:
        sys.exit(f"FAIL {path}: no macro of {', '.join(MACROS)}")
    return found


def main():
    args = sys.argv[1:]
    move = None
    if "--move" in args:
        index = args.index("--move")
        move = args[index + 1]
        del args[index:index + 2]
    if len(args) != 2:
        sys.exit(__doc__)
    before, after = macros(args[0]), macros(args[1])
    if move is not None:
        if move not in after:
            sys.exit(f"FAIL no macro {move} to move")
        master, status, x, y, orient = after[move]
        after[move] = (master, status, x + 1, y, orient)
    differences = 0
    for name in sorted(set(before) | set(after)):
        if before.get(name) != after.get(name):
            differences += 1
            print(f"macro {name}: {before.get(name)} in the closed layout, {after.get(name)} in the late change's")
    print(f"macros compared: {len(before)} and {len(after)}, differences: {differences}")
    sys.exit(1 if differences else 0)


main()
