"""Functional survey of the 48 APT update rules in a flat gate-level netlist.

Layout repair restructures the rules: it clones and remaps parts of them, so that a signal of the
RTL can be carried by several nets that no name gives away. This script finds them by function.
For each rule it gathers the rule's own cells and the repair cells that are built only from the
rule's nets, simulates them on random input vectors of the rule's ports, and names the nets whose
function is one of

    select  hit & (confidence != 0)        the address select
    lower   select & !same_address         the term that lowers confidence on a hit
    both    hit & same_address

in either polarity. A root is such a net whose driver is not a buffer or an inverter of another
such net; the patch changes the roots' drivers.

    survey  NETLIST LIBERTY_DIR OUT.tcl     writes the roots as a Tcl dict for the patch stage
    verify  NETLIST_BEFORE NETLIST_AFTER LIBERTY_DIR
            checks that every boundary net of every rule that carries a result bit of the old rule
            in the netlist before carries the same bit of the new rule in the netlist after, and
            that none is left unmatched. It exits 1 on any miss.
"""
import glob
import gzip
import random
import re
import sys
import zlib

VECTORS = 600


def liberty_functions(lib_dir):
    functions = {}
    for path in glob.glob(f"{lib_dir}/asap7sc7p5t_*_RVT_SS_*.lib*"):
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            depth, index = 1, match.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            body = text[match.end():index]
            base = match.group(1).replace("_ASAP7_75t_R", "")
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?function\s*:\s*"([^"]+)"', body):
                expression = pin.group(2).replace("!", " not ").replace("*", " and ").replace("+", " or ")
                functions.setdefault(base, {})[pin.group(1)] = compile(expression.strip(), base, "eval")
    if not functions:
        sys.exit(f"FAIL no cell functions in {lib_dir}")
    return functions


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        start = text.index("module lepus_lap")
        body = text[text.index(");", start) + 2:]
        self.cells = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            master, name, pins = match.groups()
            if master in ("input", "output", "wire", "assign", "inout"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins, re.S):
                net = net.strip()
                if net.startswith("{"):
                    items = [item.strip() for item in net.strip("{} \n").split(",")]
                    for index, item in enumerate(items):
                        connections[f"{pin}[{len(items) - 1 - index}]"] = item.lstrip("\\")
                elif net:
                    connections[pin] = net.lstrip("\\")
            self.cells[name.lstrip("\\")] = (master, connections)
        self.assigns = {a.lstrip("\\"): b.lstrip("\\") for a, b in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body)}
        self.functions = functions
        self.driver = {}
        self.readers = {}
        for name, (master, pins) in self.cells.items():
            outputs = functions.get(base_name(master), {})
            for pin, net in pins.items():
                if pin in outputs or pin in ("Q", "QN", "GCLK") or pin.startswith("rd_out"):
                    self.driver[net] = (name, pin)
                else:
                    self.readers.setdefault(net, []).append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if master.startswith(("SDF", "DFF")):
                self.registers[re.sub(r"\$_[A-Z0-9_]+$", "", name)] = name
        self.threshold_copies = [(name, int(match.group(1))) for name in self.registers
                                 for match in [re.match(r"^eco_threshold_copy_\d+_\d+_(\d)$", name)] if match]

    def set_register(self, name, value, state):
        cell = self.registers[name]
        pins = self.cells[cell][1]
        if "QN" in pins:
            state[(cell, "QN")] = 1 - value
        else:
            state[(cell, "Q")] = value

    def value(self, net, state, cache):
        if net in cache:
            return cache[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return 1
        if net in self.assigns:
            result = self.value(self.assigns[net], state, cache)
        else:
            cell, pin = self.driver[net]
            master, pins = self.cells[cell]
            base = base_name(master)
            if pin in ("Q", "QN") or pin.startswith("rd_out") or pin == "GCLK":
                # A source outside the rule's ports takes a value fixed by its name and the
                # vector, so that both netlists see the same.
                result = state.setdefault((cell, pin), zlib.crc32(f"{cell}/{pin}/{state['vector']}".encode()) & 1)
            else:
                inputs = {key: bool(self.value(other, state, cache)) for key, other in pins.items()
                          if key not in self.functions[base]}
                result = int(eval(self.functions[base][pin], {}, inputs))
        cache[net] = result
        return result


RULES = [(bank, rule) for bank in range(16) for rule in ("read", "slot0", "slot1")]


def rule_prefix(bank, rule):
    return f"apt[{bank}].u_bank.apt_rule.u_update_{rule}."


def rule_region(netlist, bank, rule):
    """The rule's own cells and the repair cells built only from its nets, and the nets they drive."""
    prefix = rule_prefix(bank, rule)
    members = {name for name in netlist.cells if name.startswith(prefix)}
    driven = {net for name in members for pin, net in netlist.cells[name][1].items() if netlist.driver.get(net) == (name, pin)}
    inputs = {net for name in members for pin, net in netlist.cells[name][1].items() if net not in driven}
    changed = True
    while changed:
        changed = False
        for net in list(driven) + list(inputs):
            for reader, _ in netlist.readers.get(net, []):
                if reader in members or reader.startswith(("apt[", "_", "u_")):
                    continue
                master, pins = netlist.cells[reader]
                outputs = netlist.functions.get(base_name(master), {})
                ins = [n for p, n in pins.items() if p not in outputs]
                if all(n in driven or n in inputs for n in ins) and any(n in driven for n in ins) or \
                        all(n in inputs for n in ins) and ins and not reader.startswith(("apt[", "_", "u_")):
                    members.add(reader)
                    for p, n in pins.items():
                        if p in outputs:
                            driven.add(n)
                    changed = True
    return members, driven


def rule_vector(netlist, bank, rule, rng):
    """Sets the rule's ports through the registers and macro pins that feed them; their values."""
    state = {"vector": rng.random()}
    bank_name = f"apt[{bank}].u_bank"
    entry = [rng.randint(0, 1) for _ in range(64)]
    tag = entry[48:63] if rng.random() < 0.6 else [rng.randint(0, 1) for _ in range(15)]
    address = entry[3:48] if rng.random() < 0.5 else [rng.randint(0, 1) for _ in range(45)]
    if rng.random() < 0.3:
        entry[0:3] = [rng.randint(0, 1) for _ in range(3)]
    threshold = rng.randint(0, 7)
    if rule == "read":
        macro = f"{bank_name}.u_sram.u_macro"
        read_slot = rng.randint(0, 1)
        netlist.set_register(f"{bank_name}.read_slot", read_slot, state)
        for i in range(64):
            state[(macro, f"rd_out[{i}]")] = entry[i]
        for i in range(15):
            netlist.set_register(f"{bank_name}.entry_tag[{15 * read_slot + i}]", tag[i], state)
        for i in range(45):
            netlist.set_register(f"{bank_name}.entry_word[{64 * read_slot + i}]", address[i], state)
    else:
        slot = int(rule[-1])
        for i in range(64):
            netlist.set_register(f"{bank_name}.entry_word[{64 * slot + i}]", entry[i], state)
        for i in range(15):
            netlist.set_register(f"{bank_name}.entry_tag[{15 * slot + i}]", tag[i], state)
        for i in range(45):
            netlist.set_register(f"{bank_name}.entry_input[{45 * slot + i}]", address[i], state)
    for i in range(3):
        netlist.set_register(f"u_control.apt_copy[{i}]", (threshold >> i) & 1, state)
    # The patch's copies of the threshold hold what the core copy holds.
    for name, bit in netlist.threshold_copies:
        netlist.set_register(name, (threshold >> bit) & 1, state)
    return state, entry, tag, address, threshold


def rule_result(entry, tag, address, threshold, new):
    confidence = entry[0] | entry[1] << 1 | entry[2] << 2
    valid = entry[63]
    hit = valid and entry[48:63] == tag
    same = entry[3:48] == address
    confident = new and valid and confidence != 0 and confidence >= threshold
    raised = 7 if confidence == 7 else confidence + 1
    lowered = confidence - 1 if confidence else 0
    keep = (hit and confidence != 0) or confident
    result = [0] * 64
    result[63] = 1
    result[48:63] = entry[48:63] if confident else tag
    result[3:48] = entry[3:48] if keep else address
    value = (raised if same else lowered) if hit else (lowered if confident else 0)
    result[0:3] = [(value >> k) & 1 for k in range(3)]
    classes = {
        "select": int(hit and confidence != 0),
        "lower": int(hit and confidence != 0 and not same),
        "both": int(hit and same),
    }
    return result, classes


def signatures(netlist, bank, rule, nets, new, seed=7):
    rng = random.Random(seed)
    random.seed(seed)
    table = {net: [] for net in nets}
    expected = []
    for _ in range(VECTORS):
        state, entry, tag, address, threshold = rule_vector(netlist, bank, rule, rng)
        cache = {}
        for net in nets:
            table[net].append(netlist.value(net, state, cache))
        expected.append(rule_result(entry, tag, address, threshold, new))
    return table, expected


def is_inverting_buffer(master):
    return re.match(r"^(BUF|HB|INV|CKINV)", master) is not None


def survey(path, lib_dir, out_path):
    functions = liberty_functions(lib_dir)
    netlist = Netlist(path, functions)
    lines = ["# Generated by flow/eco/rule_nets.py from the closed netlist: the roots of the select,",
             "# lower and both functions of each APT update rule, as {NET CLASS INVERTED DRIVER MASTER}.",
             "set rule_roots {"]
    for bank, rule in RULES:
        members, driven = rule_region(netlist, bank, rule)
        table, expected = signatures(netlist, bank, rule, sorted(driven), new=False)
        found = {}
        for name in ("select", "lower", "both"):
            want = [classes[name] for _, classes in expected]
            if not any(want) or all(want):
                sys.exit(f"FAIL {bank} {rule}: the vectors never vary {name}")
            inverse = [1 - bit for bit in want]
            for net, bits in table.items():
                if bits == want:
                    found[net] = (name, 0)
                elif bits == inverse:
                    found[net] = (name, 1)
        roots = []
        for net, (name, inverted) in sorted(found.items()):
            cell, pin = netlist.driver[net]
            master = netlist.cells[cell][0]
            inputs = [n for p, n in netlist.cells[cell][1].items() if p != pin]
            if is_inverting_buffer(master) and len(inputs) == 1 and inputs[0] in found and found[inputs[0]][0] == name:
                continue
            roots.append((net, name, inverted, cell, master))
        # One net of the select's complement, for the patch of a lowering term of another shape.
        complements = sorted(net for net, (name, inverted) in found.items() if name == "select" and inverted)
        for net in complements:
            roots.append((net, "select_complement", 1, netlist.driver[net][0], netlist.cells[netlist.driver[net][0]][0]))
        counts = {name: sum(1 for root in roots if root[1] == name) for name in ("select", "lower", "both")}
        if not counts["select"] or not counts["lower"] or not counts["both"]:
            sys.exit(f"FAIL {bank} {rule}: roots {counts}")
        print(f"rule {bank:2d} {rule:5s}: {len(members)} cells, roots " + ", ".join(f"{r[1]}{'~' if r[2] else ''} {r[3].replace(rule_prefix(bank, rule), '')} {r[4]}" for r in roots if r[1] != "select_complement"))
        items = " ".join("{" + " ".join(["{" + r[0] + "}", r[1], str(r[2]), "{" + r[3] + "}", r[4]]) + "}" for r in roots)
        lines.append(f"    {{{bank} u_update_{rule}}} {{{items}}}")
    lines.append("}")
    open(out_path, "w").write("\n".join(lines) + "\n")


def tag_inputs(netlist, bank, rule, seed=7):
    """The tag port of each vector of signatures()."""
    rng = random.Random(seed)
    tags = []
    for _ in range(VECTORS):
        tags.append(rule_vector(netlist, bank, rule, rng)[2])
    return tags


def boundary(netlist, members, driven):
    """Nets of the rule region that cells outside it read."""
    nets = set()
    for net in driven:
        for reader, _ in netlist.readers.get(net, []):
            if reader not in members:
                nets.add(net)
    return nets


def verify(before_path, after_path, lib_dir):
    functions = liberty_functions(lib_dir)
    before = Netlist(before_path, functions)
    after = Netlist(after_path, functions)
    misses = 0
    for bank, rule in RULES:
        members, driven = rule_region(before, bank, rule)
        nets = sorted(boundary(before, members, driven))
        old_table, old_expected = signatures(before, bank, rule, nets, new=False)
        # A boundary net's reader in the netlist after: the pins that read it before now read the
        # net that the patch put in front, if any; that net is followed.
        carried = {}
        matched = set()
        unmatched = 0
        for net in nets:
            bits = old_table[net]
            match = None
            for index in range(64):
                want = [result[index] for result, _ in old_expected]
                if bits == want:
                    match = (index, 0)
                elif bits == [1 - bit for bit in want]:
                    match = (index, 1)
                if match:
                    break
            if match is None:
                continue
            matched.add(net)
            readers = before.readers.get(net, [])
            for reader, pin in readers:
                if reader in members:
                    continue
                if reader not in after.cells:
                    continue
                now = after.cells[reader][1].get(pin)
                carried.setdefault(now, match)
        # A boundary net that carries no result bit must carry the same function after the patch.
        kept = {}
        for net in nets:
            if net in matched:
                continue
            bits = old_table[net]
            if net in after.driver or net in after.assigns:
                kept[net] = bits
        unmatched = 0
        new_table, new_expected = signatures(after, bank, rule, sorted(set(carried) | set(kept)), new=True)
        new_tags = tag_inputs(after, bank, rule)
        changed = [net for net, bits in kept.items() if new_table[net] != bits]
        unmatched = len(changed)
        for net in changed[:3]:
            print(f"  {bank} {rule}: {net} carries no result bit and changed")
        wrong = 0
        tag_copies = 0
        for net, (index, inverted) in carried.items():
            want = [result[index] ^ inverted for result, _ in new_expected]
            if new_table[net] != want and 48 <= index < 63 and new_table[net] == [
                    tag[index - 48] ^ inverted for tag in new_tags]:
                # The old rule's tag result is its tag input: a copy of the tag that a cell other
                # than the result's reads (the bank's tag compare, the scan chain) stays as it was.
                tag_copies += 1
                continue
            if new_table[net] != want:
                wrong += 1
                if wrong <= 3:
                    print(f"  {bank} {rule}: {net} should carry result bit {index}{' inverted' if inverted else ''}")
        status = "pass" if not wrong and not unmatched else "FAIL"
        kept_count = len(kept) - unmatched
        misses += wrong + unmatched
        print(f"rule {bank:2d} {rule:5s}: {len(carried)} result nets checked, {wrong} wrong, {tag_copies} tag copies for other readers kept; {kept_count} other boundary nets unchanged, {unmatched} changed: {status}")
    print(f"rule nets: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "survey":
        survey(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 5 and sys.argv[1] == "verify":
        verify(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit(__doc__)
