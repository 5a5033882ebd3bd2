"""Folds the late change's copies of the APT threshold registers into the core copy, for the proof.

    fold_copies.py NETLIST OUT.v [--swap]

The late change's layout puts a copy of u_control.apt_copy[2:0] into each channel. No reset sets
the copies, so from some power-up states a copy differs from the core copy until the first clock
edge, and a proof that compares the netlists from every power-up state finds no relation between
the registers. This script checks, for every copy, that

  - its D net is the core copy's D net of the same bit, through buffers only;
  - its clock net is a leaf of the ungated tree of the core copy's clock port, through buffers only,
    as the core copy's own is;
  - its scan enable comes from the port scan_en through buffers and an even number of
    inverters, so that it is low where the proof holds scan_en at 0 (its scan input only serves
    the chain),

so that at every edge it loads what the core copy loads and holds the same value from the first
edge on. It then writes a netlist in which each copy is taken out and its output net is driven by
the core copy's output of the same pin, which the proof of the closed design's job then compares
with the RTL. --swap takes each copy for the one of the next bit, to see the check fail.
Exits 1 if a copy breaks a condition, or if there is no copy.
"""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import rule_nets  # noqa: E402

LIBERTY_DIR = sys.argv[3] if len(sys.argv) > 3 and not sys.argv[3].startswith("--") else None


def through_buffers(netlist, net, limit=40):
    """The nets from net up its driver chain while the drivers are buffers, and the last driver."""
    nets = [net]
    for _ in range(limit):
        driver = netlist.driver.get(net)
        if driver is None:
            return nets, None
        cell, pin = driver
        master, pins = netlist.cells[cell]
        if not re.match(r"^(BUF|HB)", master):
            return nets, (cell, pin, master)
        net = pins["A"]
        nets.append(net)
    return nets, None


def scan_enable_port(netlist, net, limit=60):
    """The port at the head of a net's driver chain of buffers and inverters, if their inversions
    cancel; None otherwise."""
    inversions = 0
    for _ in range(limit):
        driver = netlist.driver.get(net)
        if driver is None:
            return net if inversions % 2 == 0 else None
        cell, pin = driver
        master, pins = netlist.cells[cell]
        if re.match(r"^(INV|CKINV)", master):
            inversions += 1
        elif not re.match(r"^(BUF|HB)", master):
            return None
        net = pins["A"]
    return None


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    swap = "--swap" in sys.argv
    if len(args) != 3:
        sys.exit(__doc__ + "\n(arguments: NETLIST OUT.v LIBERTY_DIR [--swap])")
    source, out, lib_dir = args
    netlist = rule_nets.Netlist(source, rule_nets.liberty_functions(lib_dir))
    core = {}
    for bit in range(3):
        name = netlist.registers.get(f"u_control.apt_copy[{bit}]")
        if name is None:
            sys.exit(f"FAIL no register u_control.apt_copy[{bit}]")
        pins = netlist.cells[name][1]
        clock_nets, clock_end = through_buffers(netlist, pins["CLK"])
        core[bit] = {"d": pins["D"], "qn": pins.get("QN"), "port": clock_nets[-1] if clock_end is None else None}
        if core[bit]["qn"] is None or core[bit]["port"] is None:
            sys.exit(f"FAIL u_control.apt_copy[{bit}]: no QN, or its clock is not a buffered port")
    copies = []
    for name, bit in netlist.threshold_copies:
        cell = netlist.registers[name]
        master, pins = netlist.cells[cell]
        taken = (bit + 1) % 3 if swap else bit
        faults = []
        d_nets, _ = through_buffers(netlist, pins["D"])
        if core[taken]["d"] not in d_nets:
            faults.append(f"D does not come from the D net of apt_copy[{taken}] through buffers")
        clock_nets, clock_end = through_buffers(netlist, pins["CLK"])
        if clock_end is not None or clock_nets[-1] != core[taken]["port"]:
            faults.append(f"its clock is not a buffered leaf of port {core[taken]['port']}")
        if scan_enable_port(netlist, pins.get("SE", "")) != "scan_en":
            faults.append("SE does not come from scan_en through buffers and inverter pairs")
        if "QN" not in pins or "Q" in pins:
            faults.append("it drives other than QN")
        status = "FAIL" if faults else "pass"
        print(f"{status} {name} (bit {bit}): " + ("; ".join(faults) if faults else "a copy of apt_copy[%d]" % taken))
        copies.append((cell, pins.get("QN"), core[taken]["qn"], faults))
    if not copies:
        sys.exit("FAIL no copy of the threshold registers")
    if any(faults for *_, faults in copies):
        sys.exit(1)
    text = open(source).read()
    for cell, qn, core_qn, _ in copies:
        pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(cell) + r"\s*\(.*?\);\n", re.M | re.S)
        text, count = pattern.subn(f"  assign {qn} = {core_qn};\n", text, count=1)
        if count != 1:
            sys.exit(f"FAIL {cell} not found in the netlist text")
    open(out, "w").write(text)
    print(f"copies folded: {len(copies)}, netlist written to {out}")


main()
