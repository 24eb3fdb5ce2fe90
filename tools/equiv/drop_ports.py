"""Port removal from a netlist

python3 tools/equiv/drop_ports.py IN.v OUT.v PORT...
Takes each named port off the top module's port list and keeps its net as a
plain wire, so that the netlist matches a reference written without the port.
"""

import re
import sys


def main():
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()

    # Find the first module header
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop ports: no module header in {source}")
    names = [name.strip() for name in header.group(2).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop ports: {port} is not a port of {header.group(1)}")

    # Rewrite the port list without the ports
    kept = [name for name in names if name not in ports]
    new_header = f"module {header.group(1)} (" + ",\n    ".join(kept) + ");"
    text = text[:header.start()] + new_header + text[header.end():]

    # Turn each declaration into a wire
    for port in ports:
        pattern = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                             re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"drop ports: no declaration of {port}")
        print(f"drop ports: {port} is now a wire")

    with open(target, "w") as handle:
        handle.write(text)
    print(f"drop ports: wrote {target} with {len(kept)} of {len(names)} ports")


if __name__ == "__main__":
    main()
