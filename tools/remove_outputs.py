import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with output ports of its top turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{arguments.netlist}: no module {arguments.top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]

    for name in arguments.port:
        if name not in ports:
            sys.exit(f"{arguments.netlist}: {name} is no port of {arguments.top}")
        ports.remove(name)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + name + ";", body)
        if count != 1:
            sys.exit(f"{arguments.netlist}: {name} is not declared once as an output")

    port_list = ",\n    ".join(ports)
    text = text[:header.start(1)] + port_list + text[header.end(1):header.end()] + body + text[body_end:]
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"{arguments.output}: {', '.join(arguments.port)} removed from {arguments.top}")


if __name__ == "__main__":
    main()
