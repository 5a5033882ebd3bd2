import re
import sys
from pathlib import Path

source, out, *names = sys.argv[1:]
if not names:
    sys.exit("usage: move_cells.py DEF OUT NAME...")

# COMPONENTS
# Names are given as sign-off prints them, and the DEF escapes their brackets.
text = Path(source).read_text()
start = text.find("\nCOMPONENTS ")
end = text.find("\nEND COMPONENTS", start)
if start < 0 or end < 0:
    sys.exit(f"{source} has no COMPONENTS section")
place = re.compile(r"^(\s*- (\S+) \S+ \+ (?:PLACED|FIXED|FIRM) \( )(-?\d+)( -?\d+ \).*)$")
lines = text[start:end].split("\n")
found = {}
for index, line in enumerate(lines):
    match = place.match(line)
    if match and match.group(2).replace("\\", "") in names:
        found.setdefault(match.group(2).replace("\\", ""), []).append((index, match))

# ONE UNIT TO THE EAST
for name in names:
    if len(found.get(name, [])) != 1:
        sys.exit(f"{name}: {len(found.get(name, []))} placed components of that name in {source}")
    index, match = found[name][0]
    x = int(match.group(3))
    lines[index] = f"{match.group(1)}{x + 1}{match.group(4)}"
    print(f"{name} moved from x {x} to {x + 1} (DEF units) in {out}")

Path(out).parent.mkdir(parents=True, exist_ok=True)
Path(out).write_text(text[:start] + "\n".join(lines) + text[end:])
