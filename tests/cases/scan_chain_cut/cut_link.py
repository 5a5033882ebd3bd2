import re
import sys
from pathlib import Path

netlist, chains, out = sys.argv[1:4]
chain, position = 7, 500

# FLOP AT THE CUT
flop = None
for line in Path(chains).read_text().splitlines():
    fields = line.split("\t")
    if int(fields[0]) == chain and int(fields[2]) == position:
        flop = fields[3].replace("\\", "")
if flop is None:
    sys.exit(f"no flop at position {position} of chain {chain}")

# SCAN INPUT LEFT OPEN
text = Path(netlist).read_text()
name = re.escape("\\" + flop + " ") if re.search(r"[^\w]", flop) else re.escape(flop) + r"\s"
instance = re.compile(rf"(^ \w+ {name}\s*\([^;]*?\.SI\()([^)]*)(\))", re.M | re.S)
text, count = instance.subn(r"\1\3", text, count=1)
if count != 1:
    sys.exit(f"{flop} has no SI connection in {netlist}")
Path(out).write_text(text)
print(f"SI of {flop}, chain {chain} position {position}, left open in {out}")
