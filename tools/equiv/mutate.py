"""Netlist mutation for the self-test

python3 tools/equiv/mutate.py IN.v OUT.v FROM_CELLS TO_CELLS [NET]
Changes the first instance of a FROM cell into its TO cell, pins kept, so that
a sound check of OUT.v against the reference must find a difference. FROM and
TO are comma-separated lists of equal length, taken pair by pair, so that the
self-test still finds a gate when synthesis maps the net's logic otherwise.
With NET, the first instance with a pin on a net whose name holds NET.
"""

import re
import sys


def main():
    source, target, old_cells, new_cells = sys.argv[1:5]
    net = sys.argv[5] if len(sys.argv) > 5 else ""
    pairs = list(zip(old_cells.split(","), new_cells.split(",")))
    if len(old_cells.split(",")) != len(new_cells.split(",")):
        sys.exit(f"mutate: {old_cells} and {new_cells} are not lists of equal length")
    with open(source) as handle:
        text = handle.read()

    # Find the first instance of a listed cell, on the net if one is named
    for old_cell, new_cell in pairs:
        instances = re.finditer(r"^(\s*)" + re.escape(old_cell) + r"\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
        match = next((instance for instance in instances if net in instance.group(3)), None)
        if match:
            break
    if not match:
        sys.exit(f"mutate: no instance of {old_cells} on a net named like '{net}' in {source}")

    # Swap its cell
    start = match.start() + len(match.group(1))
    text = text[:start] + new_cell + text[start + len(old_cell):]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"mutate: {match.group(2)} changed from {old_cell} to {new_cell} in {target}")


if __name__ == "__main__":
    main()
