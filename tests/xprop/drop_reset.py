#!/usr/bin/env python3
"""Module copy with one register's reset removed"""

import re
import sys


def main():
    source, register, out = sys.argv[1:4]
    lines = open(source).read().splitlines(keepends=True)

    # Delete the register's assignment in every reset branch
    kept = []
    in_reset = False
    removed = 0
    for line in lines:
        if re.search(r"if \(!\w*rst_n\)", line):
            in_reset = True
        elif in_reset and re.match(r"\s*end\b", line):
            in_reset = False
        if in_reset and re.match(rf"\s*{re.escape(register)}\s*<=", line):
            removed += 1
            continue
        kept.append(line)

    if removed == 0:
        print(f"drop reset: FAIL no reset of {register} in {source}")
        return 1
    open(out, "w").write("".join(kept))
    print(f"drop reset: {removed} reset assignment of {register} removed from a copy of {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
