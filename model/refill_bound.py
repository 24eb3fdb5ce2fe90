#!/usr/bin/env python3
"""Refill bound sweep"""

import argparse
import os
import random
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crs_model as model

MAX_STEP = 0x7FFF
SHORT_SLOT = 3
LONG_WORDS = (0, 1, 160, 317, 318, 319)
SHORT_WORDS = (0, 1, 64, 125, 126, 127)
TAG = 0x21
FILL_TIMEOUT = 400


def run_case(case):
    channels, short, starts, fractions, full_chips, seed = case
    length = model.code_length(short)
    slot = SHORT_SLOT if short else 0
    code = model.random_code(length, random.Random(seed))
    server = model.Server(channels=channels, full_chips=full_chips)
    driver = model.Driver(server)
    result = dict(case=case, error=None, mismatches=0, first_mismatch=None)

    # Preload the code into slice 0 bank 0
    bank = server.slices[0].banks[0]
    for w, value in enumerate(model.code_to_words(code)):
        bank[model.SLOT_WORDS * slot + w] = value

    # Queue one hypothesis per channel on that bank
    for c in range(channels):
        driver.load(model.hypothesis_writes(slice=0, channel=c, tag=TAG, bank=0, slot=slot, short=short,
                                            start_chip=starts[c], start_fraction=fractions[c], step=MAX_STEP))
    server.run = True
    driver.drain()

    # Wait for every pending window to fill
    lanes = server.slices[0].channels
    for _ in range(FILL_TIMEOUT):
        if all(lane.pending is not None and lane.pending_held >= full_chips for lane in lanes):
            break
        driver.step()
    else:
        result["error"] = "pending windows not full after %d cycles" % FILL_TIMEOUT
        return result

    # Commit every channel at one strobe
    result["strobe"] = server.cycle
    driver.step(strobe=True, tag=TAG)
    driver.wait(8)

    # Run past two code wraps and compare the ports
    chips = 2 * length - min(starts) + 8
    cycles = (chips << 16) // (4 * MAX_STEP) + 2
    phases = [(start << 16) + fraction for start, fraction in zip(starts, fractions)]
    for k in range(cycles):
        for c in range(channels):
            expected = model.reference_word(code, phases[c] + 4 * k * MAX_STEP, MAX_STEP)
            word_out, valid = server.channel_output(c)
            if not valid or word_out != expected:
                result["mismatches"] += 1
                if result["first_mismatch"] is None:
                    result["first_mismatch"] = (k, c, word_out, valid, expected)
        driver.step()

    stats = server.stats
    result.update(min_held=stats.min_held_at_request, min_window=stats.min_held, max_wait=stats.max_wait,
                  min_margin=stats.min_margin, refills=stats.refills,
                  starvations=list(stats.starvations[:3]), starved=len(stats.starvations))
    return result


def aligned_cases(arguments, channels, short):
    length = model.code_length(short)
    cases = {}
    for word in arguments.words or (SHORT_WORDS if short else LONG_WORDS):
        for offset in arguments.offsets:
            start = 32 * word + offset
            if start < length:
                case = (channels, short, (start,) * channels, (arguments.fraction,) * channels,
                        arguments.full_chips, arguments.seed + word)
                cases.setdefault("word %d" % word, []).append((offset, case))
    return cases


def staggered_cases(arguments, channels, short):
    length = model.code_length(short)
    generator = random.Random(arguments.seed * 1000 + channels * 2 + short)
    cases = []
    for trial in range(arguments.stagger):
        centre = length - generator.randrange(64)
        spread = generator.choice((1, 4, 16, 48))
        starts = tuple((centre + generator.randrange(-spread, spread + 1)) % length for _ in range(channels))
        fractions = tuple(generator.getrandbits(16) for _ in range(channels))
        cases.append((trial, (channels, short, starts, fractions, arguments.full_chips, arguments.seed + trial)))
    return {"staggered": cases} if cases else {}


def ranges(values):
    values = sorted(values)
    spans = []
    for value in values:
        if spans and value == spans[-1][1] + 1:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return ", ".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in spans)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Check that no channel starves with every channel of a slice on one bank "
                    "at the maximum step, over every start offset near the code wraps.")
    parser.add_argument("--channels", type=int, nargs="+", default=[9, 8], help="CHANNELS values (default 9 8)")
    parser.add_argument("--full-chips", type=int, default=model.FULL_CHIPS,
                        help="chips that make a pending window full (default 33)")
    parser.add_argument("--code", choices=("long", "short", "both"), default="both")
    parser.add_argument("--words", type=int, nargs="+", help="word positions (default: a set per code)")
    parser.add_argument("--offsets", type=int, nargs="+", default=list(range(32)), help="start offsets in a word")
    parser.add_argument("--fraction", type=lambda text: int(text, 0), default=0xFFFF,
                        help="start fraction (default 0xFFFF)")
    parser.add_argument("--stagger", type=int, default=32,
                        help="trials with a random start per channel near the wrap (default 32)")
    parser.add_argument("--jobs", type=int, default=2, help="worker processes (default 2)")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args(argv)

    # Build the cases
    groups = []
    shorts = {"long": (0,), "short": (1,), "both": (0, 1)}[arguments.code]
    for channels in arguments.channels:
        for short in shorts:
            for builder in (aligned_cases, staggered_cases):
                for label, cases in builder(arguments, channels, short).items():
                    groups.append(("%s %s" % ("short" if short else "long", label), channels, cases))
    count = sum(len(cases) for _, _, cases in groups)
    if not count:
        print("FAIL: no case to run")
        return 1
    print("refill bound: %d cases, full at %d chips, step 0x%04x, aligned start fraction 0x%04x"
          % (count, arguments.full_chips, MAX_STEP, arguments.fraction))
    print("min window is the fewest chips held in a sampling cycle, min margin the fewest beyond "
          "what that cycle's samples need", flush=True)

    # Run them, reporting each group as it completes
    totals = {}
    failed = False
    with Pool(max(1, min(arguments.jobs, 2))) as pool:
        for name, channels, cases in groups:
            keys = [key for key, _ in cases]
            results = pool.map(run_case, [case for _, case in cases])
            errors = [(key, r) for key, r in zip(keys, results) if r["error"]]
            good = [(key, r) for key, r in zip(keys, results) if not r["error"]]
            starved = [(key, r) for key, r in good if r["starved"]]
            wrong = [(key, r) for key, r in good if r["mismatches"]]
            kind = "trials" if name.endswith("staggered") else "offsets"
            line = "CHANNELS=%d %-16s %s %s" % (channels, name, kind, ranges(keys))
            if good:
                line += ": min held at request %d, worst wait %d, min window %d, min margin %d" % (
                    min(r["min_held"] for _, r in good), max(r["max_wait"] for _, r in good),
                    min(r["min_window"] for _, r in good), min(r["min_margin"] for _, r in good))
            print(line, flush=True)
            for key, r in errors:
                print("  ERROR %s %d: %s" % (kind[:-1], key, r["error"]))
            if starved:
                print("  STARVED at %s %s" % (kind, ranges(key for key, _ in starved)))
                key, first = starved[-1]
                cycle, lane, held, needed = first["starvations"][0]
                print("  starvation at %s %s %d: %s holds %d chips %d cycles after the strobe, its samples need %d"
                      % (name, kind[:-1], key, lane, held, cycle - first["strobe"], needed))
            if wrong:
                key, r = wrong[-1]
                k, c, got, valid, expected = r["first_mismatch"]
                print("  PORT MISMATCH at %s %s (%s %d: channel %d cycle %d got %04x valid %d, expected %04x)"
                      % (kind, ranges(key for key, _ in wrong), kind[:-1], key, c, k, got, valid, expected))
            if errors or starved or wrong:
                failed = True
            summary = totals.setdefault(channels, dict(held=None, wait=0, window=None, margin=None,
                                                       starved=0, refills=0))
            for _, r in good:
                summary["held"] = r["min_held"] if summary["held"] is None else min(summary["held"], r["min_held"])
                summary["wait"] = max(summary["wait"], r["max_wait"])
                summary["window"] = r["min_window"] if summary["window"] is None else min(summary["window"], r["min_window"])
                summary["margin"] = r["min_margin"] if summary["margin"] is None else min(summary["margin"], r["min_margin"])
                summary["starved"] += bool(r["starved"])
                summary["refills"] += r["refills"]

    # Summarize per CHANNELS
    print()
    print("CHANNELS  min held at request  worst wait  min window  min margin  refills  starved cases")
    for channels, summary in totals.items():
        print("%8d  %19s  %10s  %10s  %10s  %7d  %13d" % (
            channels, summary["held"], summary["wait"], summary["window"], summary["margin"],
            summary["refills"], summary["starved"]))
    print("FAIL: a channel starved or the ports differ" if failed else "PASS: no channel starved")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
