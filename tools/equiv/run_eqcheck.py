#!/usr/bin/env python3
"""Equivalence run"""

import argparse
import os
import re
import signal
import subprocess
import sys
import threading
import time

UNITS = {"": 1, "s": 1, "m": 60, "h": 3600, "d": 86400}
WANTED = {"equivalent": 0, "different": 1}
VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "candidate refused",
    4: "job, library or golden refused",
    5: "tool could not run",
}


def tell(log, line):
    print(line, flush=True)
    log.write(line.encode() + b"\n")
    log.flush()


def copy_output(source, log):
    while True:
        data = os.read(source.fileno(), 65536)
        if not data:
            break
        sys.stdout.buffer.write(data)
        sys.stdout.buffer.flush()
        log.write(data)
        log.flush()


def run(command, limit, log):
    # Start eqcheck in its own group, so that a stop reaches its workers too
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(128 + number))
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               start_new_session=True)
    reader = threading.Thread(target=copy_output, args=(process.stdout, log))
    reader.start()

    # Leave eqcheck its own budget, then stop it, and kill it 30 s later
    try:
        process.wait(timeout=limit)
        timed_out = False
    except subprocess.TimeoutExpired:
        timed_out = True
        os.killpg(process.pid, signal.SIGTERM)
        try:
            process.wait(timeout=30)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
    finally:
        if process.poll() is None:
            os.killpg(process.pid, signal.SIGKILL)
    reader.join()

    # Name a signal 128 plus its number, and a time-out 124 or 137, as timeout does
    code = process.returncode if process.returncode >= 0 else 128 - process.returncode
    if timed_out:
        code = 137 if code == 128 + signal.SIGKILL else 124
    return code


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work_dir", help="folder that eqcheck runs in")
    parser.add_argument("job", help="job file, from the folder")
    parser.add_argument("expect", help="equivalent or different")
    parser.add_argument("log", help="copy of the output")
    args = parser.parse_args()

    if args.expect not in WANTED:
        print(f"equiv: EXPECT is equivalent or different, not {args.expect}")
        return 2
    setting = os.environ.get("EQUIV_TIME_LIMIT", "900")
    match = re.fullmatch(r"(\d+\.?\d*|\.\d+)([smhd]?)", setting)
    if not match or float(match.group(1)) == 0:
        print(f"equiv: EQUIV_TIME_LIMIT is a time such as 900 or 15m, not {setting}")
        return 2
    limit = float(match.group(1)) * UNITS[match.group(2)]
    log_path = os.path.realpath(args.log)

    # Run in the real folder, as eqcheck refuses links
    work_dir = os.path.realpath(args.work_dir)
    try:
        os.chdir(work_dir)
        log = open(log_path, "wb")
    except OSError as error:
        print(f"equiv: {error}")
        return 2
    print(f"equiv: eqcheck --config {args.job} in {work_dir}, expecting {args.expect}", flush=True)
    start = time.monotonic()
    with log:
        try:
            code = run(["eqcheck", "--config", args.job], limit, log)
        except OSError as error:
            tell(log, f"equiv: cannot run eqcheck: {error}")
            code = 127
        seconds = round(time.monotonic() - start)

        # Name the verdict
        if code in (124, 137):
            verdict = f"timed out after {limit:g} s"
        else:
            verdict = VERDICTS.get(code, f"unknown exit {code}")
        tell(log, f"equiv: {verdict} (exit {code}) in {seconds} s")

        # Pass only on the wanted verdict
        if code != WANTED[args.expect]:
            tell(log, f"equiv: FAIL, expected {args.expect}")
            return 1
        tell(log, f"equiv: PASS, {verdict} as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
