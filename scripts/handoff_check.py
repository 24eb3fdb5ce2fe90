#!/usr/bin/env python3
"""Hand-off models against flat timing"""

import argparse
import re
import sys
from pathlib import Path


class Unreadable(ValueError):
    pass


# Chip wrapper

def block_ports(netlist, module):
    """[(direction, range or '', name)] of a module, in its declaration order."""
    ports = []
    inside = False
    with open(netlist) as stream:
        for line in stream:
            words = line.split()
            if not inside:
                inside = len(words) >= 2 and words[0] == "module" and words[1].split("(")[0] == module
                continue
            if words and words[0] in ("input", "output", "inout"):
                declaration = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", line)
                if not declaration:
                    raise Unreadable(f"{netlist}: cannot read port declaration '{line.strip()}'")
                ports.append((declaration.group(1), declaration.group(2) or "", declaration.group(3)))
            elif ports:
                break
    if not ports:
        raise Unreadable(f"{netlist}: no ports of module {module}")
    return ports


def write_wrapper(arguments):
    ports = block_ports(arguments.netlist, arguments.block)
    names = [name for _, _, name in ports]
    lines = [f"// Chip wrapper of {arguments.block}",
             f"module {arguments.wrapper} ({', '.join(names)});"]
    lines += [f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {arguments.block} {arguments.instance} (\n    {connections});", "endmodule", ""]
    Path(arguments.out).write_text("\n".join(lines))
    print(f"handoff_check: wrote {arguments.out}, {len(ports)} ports of {arguments.block}")
    return 0


# Chip constraints

# The models carry the block's derates in their checks but not in their delay arcs, so the derates stay.
# A multicycle path to the block's own pins, as the top's shift mode sets on its code-load and epoch port
# registers, is left out with the other commands inside the block: the models leave such exceptions out too,
# which makes them tighter, never optimistic.
KEPT = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_driving_cell",
        "set_load", "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path", "set_timing_derate",
        "set_multicycle_path"}
INSIDE = {"set_disable_timing", "current_design"}
REFERENCE = re.compile(r"\s-reference_pin \[get_pins \{[^}]*\}\]")
INNER_OBJECT = re.compile(r"\[get_(pins|cells|nets)\b")


def commands(text):
    """Commands of an SDC file, continuation lines joined."""
    joined = []
    pending = ""
    for line in text.splitlines():
        stripped = line.strip()
        if not pending and (not stripped or stripped.startswith("#")):
            continue
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        joined.append(pending + stripped)
        pending = ""
    if pending:
        raise Unreadable("the SDC ends inside a command")
    return joined


def write_chip_sdc(arguments):
    kept = []
    dropped = {}
    references = 0
    for command in commands(Path(arguments.sdc).read_text()):
        name = command.split()[0]
        if name in INSIDE:
            dropped[name] = dropped.get(name, 0) + 1
            continue
        if name not in KEPT:
            raise Unreadable(f"{arguments.sdc}: no rule for '{command[:120]}'")
        command, count = REFERENCE.subn("", command)
        references += count
        if INNER_OBJECT.search(command):
            dropped[f"{name} inside the block"] = dropped.get(f"{name} inside the block", 0) + 1
            continue
        kept.append(command)
    if not any(command.startswith(("set_input_delay", "set_output_delay")) for command in kept):
        raise Unreadable(f"{arguments.sdc}: no port budget")
    header = [f"# Chip constraints of the block, from {arguments.sdc}",
              "# Port budgets count from the clock's edge at the block's pin."]
    Path(arguments.out).write_text("\n".join(header + kept) + "\n")
    left = ", ".join(f"{count} {name}" for name, count in sorted(dropped.items()))
    print(f"handoff_check: wrote {arguments.out}, {len(kept)} commands, {references} reference pins taken off, "
          f"left out: {left or 'none'}")
    return 0


# Comparison

def read_points(path):
    """{label: {"setup": ns or None, "hold": ns or None}} from a points or port-group report."""
    figures = {}
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 5 or words[1] != "setup" or words[3] != "hold":
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        try:
            figures[words[0]] = {check: None if value == "none" else float(value)
                                 for check, value in (("setup", words[2]), ("hold", words[4]))}
        except ValueError:
            raise Unreadable(f"{path}:{number}: not a slack: '{line}'") from None
    if not figures:
        raise Unreadable(f"{path}: no figures")
    return figures


def judge(ours, theirs, bound):
    """Difference and status of one figure; a positive difference is the model's optimism."""
    if ours is None and theirs is None:
        return None, "no path"
    if ours is None:
        return None, "FAIL, no check in the model"
    if theirs is None:
        return None, "model only"
    difference = ours - theirs
    if difference > bound + 5e-4:
        return difference, "FAIL, model optimistic"
    if difference > 5e-4:
        return difference, "optimistic within bound"
    if difference < -5e-4:
        return difference, "pessimistic"
    return difference, "equal"


def compare(arguments):
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            model = read_points(Path(arguments.model) / f"{arguments.model_prefix}_{mode}_{corner}.{arguments.suffix}")
            flat = read_points(Path(arguments.flat) / f"flat_{mode}_{corner}.{arguments.suffix}")
            if set(model) != set(flat):
                raise Unreadable(f"{mode} {corner}: the reports name different groups: {sorted(set(model) ^ set(flat))}")
            for label in model:
                figures = {}
                for check in ("setup", "hold"):
                    ours, theirs = model[label][check], flat[label][check]
                    figures[check] = (ours, theirs) + judge(ours, theirs, arguments.bound)
                rows.append((mode, corner, label, figures))
    return rows


def slack(value):
    return "none" if value is None else f"{value:.3f}"


def difference_text(value):
    return "" if value is None else f"{value:+.3f}"


def report(rows, arguments):
    layout = "%-8s %-6s %-22s %8s %8s %7s %8s %8s %7s  %s"
    table = [layout % ("mode", "corner", "group", "setup", "flat", "diff", "hold", "flat", "diff", "status")]
    failures = []
    for mode, corner, label, figures in rows:
        statuses = []
        for check in ("setup", "hold"):
            status = figures[check][3]
            if status.startswith("FAIL"):
                failures.append(f"  {mode} {corner} {label} {check}: {status}")
            if status not in ("equal", "no path"):
                statuses.append(f"{check} {status}")
        setup, hold = figures["setup"], figures["hold"]
        if setup[3] == hold[3] == "no path":
            continue
        table.append(layout % (mode, corner, label, slack(setup[0]), slack(setup[1]), difference_text(setup[2]),
                               slack(hold[0]), slack(hold[1]), difference_text(hold[2]),
                               ", ".join(statuses) or "equal"))

    # Most optimism and pessimism of each group
    summary = [f"{arguments.name}: model minus flat slack in ns, positive where the model is optimistic, "
               f"bound +{arguments.bound:.3f}"]
    groups = list(dict.fromkeys(label for _, _, label, _ in rows))
    for group in groups:
        differences = [(figures[check][2], f"{check} {mode} {corner}") for mode, corner, label, figures in rows
                       if label == group for check in ("setup", "hold") if figures[check][2] is not None]
        if not differences:
            summary.append(f"  {group:22s} no figure on both sides")
            continue
        high = max(differences)
        low = min(differences)
        summary.append(f"  {group:22s} most optimistic {high[0]:+.3f} ({high[1]}), "
                       f"most pessimistic {low[0]:+.3f} ({low[1]})")
    compared = sum(1 for _, _, _, figures in rows for check in ("setup", "hold") if figures[check][2] is not None)
    if failures:
        summary.append(f"{arguments.name}: FAIL, {len(failures)} figures out of bounds")
        summary += failures
    else:
        summary.append(f"{arguments.name}: pass, {compared} figures compared, none optimistic by more than "
                       f"{arguments.bound:.3f} ns")
    for line in table + summary:
        print(line)
    Path(arguments.out).write_text("\n".join(table + summary) + "\n")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off models to flat timing of the block.")
    commands_parser = parser.add_subparsers(dest="command", required=True)

    wrapper = commands_parser.add_parser("wrapper", help="write a chip wrapper with the block as one cell")
    wrapper.add_argument("--netlist", required=True, help="the block's netlist")
    wrapper.add_argument("--block", default="crs_top")
    wrapper.add_argument("--wrapper", default="crs_chip")
    wrapper.add_argument("--instance", default="u_block")
    wrapper.add_argument("--out", required=True)

    chip_sdc = commands_parser.add_parser("chip-sdc", help="keep the port constraints of a hand-off SDC")
    chip_sdc.add_argument("--sdc", required=True, help="the block's SDC of one mode")
    chip_sdc.add_argument("--out", required=True)

    check = commands_parser.add_parser("compare", help="compare model and flat slack")
    check.add_argument("--name", required=True, help="name of the check in its report")
    check.add_argument("--model", required=True, help="folder of the reports timed from the models")
    check.add_argument("--model-prefix", required=True, help="first word of their names (chip, views)")
    check.add_argument("--flat", required=True, help="folder of flat_MODE_CORNER reports")
    check.add_argument("--suffix", required=True, help="ports or points")
    check.add_argument("--modes", nargs="+", required=True)
    check.add_argument("--corners", nargs="+", required=True)
    check.add_argument("--bound", type=float, default=0.010, help="most optimism allowed, ns")
    check.add_argument("--out", required=True, help="table to write")

    arguments = parser.parse_args()
    try:
        if arguments.command == "wrapper":
            return write_wrapper(arguments)
        if arguments.command == "chip-sdc":
            return write_chip_sdc(arguments)
        return report(compare(arguments), arguments)
    except (OSError, ValueError) as error:
        print(f"handoff_check: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
