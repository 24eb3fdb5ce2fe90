#!/usr/bin/env python3
"""Stricter antenna check"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# Count a diode only on the net's own layer, which the kit's deck does not ask
REWRITES = [
    (re.compile(r"area\(d\) > 0.16 \? 1 : 0"), "0"),
    (re.compile(r"\{ var =>"), '{ "d" => diode, var =>'),
    (re.compile(r"area\(#\{var\}\)"), lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]
EXPECTED = ["area(d) > 0.16 ? 0 : area", '"d" => diode']


def rewrite(line, decks):
    for pattern, replacement in REWRITES:
        line = pattern.sub(replacement, line, count=1)
    return re.sub(r"^ *script_dir = .*", lambda match: f"script_dir = '{decks}'", line, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="layout to check")
    parser.add_argument("top", help="top cell")
    parser.add_argument("out", help="folder for the deck, the log and the report")
    parser.add_argument("--decks", help="rule deck folder, by default the one in $PDK_ROOT")
    args = parser.parse_args()

    # Find the kit's deck and the layout
    if args.decks:
        decks = os.path.abspath(args.decks)
    elif os.environ.get("PDK_ROOT"):
        decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    else:
        print("antenna_strict: PDK_ROOT is not set")
        return 1
    gds = os.path.abspath(args.gds)
    if not os.path.isfile(gds):
        print(f"antenna_strict: no layout at {gds}")
        return 1

    # Write the stricter copy of the deck
    out = Path(os.path.abspath(args.out))
    out.mkdir(parents=True, exist_ok=True)
    try:
        text = Path(decks, "antenna.drc").read_bytes().decode()
    except OSError as error:
        print(f"antenna_strict: cannot read the deck: {error}")
        return 1
    deck = out / "strict.drc"
    deck.write_bytes("\n".join(rewrite(line, decks) for line in text.split("\n")).encode())
    written = deck.read_text()
    for pattern in EXPECTED:
        if pattern not in written:
            print(f"antenna_strict: the deck was not rewritten ({pattern} missing)")
            return 1

    # Run it
    print(f"antenna_strict: checking {gds} ({args.top})", flush=True)
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    log = out / "klayout.log"
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}"]
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        print(f"antenna_strict: cannot run klayout: {error}")
        return 1
    if code != 0:
        print(f"antenna_strict: klayout failed (exit {code}), see {log}")
        return 1
    if not report.is_file() or report.stat().st_size == 0:
        print("antenna_strict: no report written")
        return 1
    print(f"antenna_strict: report in {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
