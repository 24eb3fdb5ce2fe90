"""Netlist mutation for the self-test

python3 tools/equiv/mutate.py IN.v OUT.v FROM_CELL TO_CELL [NET]
Changes the first instance of FROM_CELL into TO_CELL, pins kept, so that a
sound check of OUT.v against the reference must find a difference. With NET,
the first instance with a pin on a net whose name holds NET.
"""

import re
import sys


def main():
    source, target, old_cell, new_cell = sys.argv[1:5]
    net = sys.argv[5] if len(sys.argv) > 5 else ""
    with open(source) as handle:
        text = handle.read()

    # Find the first instance of the cell, on the net if one is named
    instances = re.finditer(r"^(\s*)" + re.escape(old_cell) + r"\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    match = next((instance for instance in instances if net in instance.group(3)), None)
    if not match:
        sys.exit(f"mutate: no instance of {old_cell} on a net named like '{net}' in {source}")

    # Swap its cell
    start = match.start() + len(match.group(1))
    text = text[:start] + new_cell + text[start + len(old_cell):]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"mutate: {match.group(2)} changed from {old_cell} to {new_cell} in {target}")


if __name__ == "__main__":
    main()
