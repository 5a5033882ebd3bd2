import re
import sys
from pathlib import Path

netlist, out = sys.argv[1:3]
flop = "u_reset_sync_axi.stage1$_DFF_P_"

# RESET PIN LEFT OPEN AT ITS SYNCHRONIZER
text = Path(netlist).read_text()
name = re.escape("\\" + flop)
instance = re.compile(rf"(^ \w+ {name} \s*\([^;]*?\.D\()([^)]*)(\))", re.M)
text, count = instance.subn(r"\1\3", text, count=1)
if count != 1:
    sys.exit(f"{flop} has no D connection in {netlist}")
Path(out).write_text(text)
print(f"D of {flop} left open in {out}")
