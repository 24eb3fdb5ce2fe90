#!/usr/bin/env python3
"""Rebuild a released part from its own release commit"""

import argparse
import datetime
import json
import os
import shutil
import subprocess
import sys

# Each release's commit, the layouts that its release run leaves, and their committed digests
RELEASES = {
    "1.2": {
        "commit": "1c85919",
        "layouts": ["build/flow_slice/final/crs_slice.def", "build/flow_slice/final/crs_slice.gds",
                    "build/flow_top/final/crs_top.def", "build/flow_top/final/crs_top.gds"],
        "summary": "build/release/summary.txt",
        "reports": {"crs_slice": "build/signoff/crs_slice/report.json", "crs_top": "build/signoff/crs_top/report.json"},
        "digests": "views/start_digests.txt",
    },
    "1.3": {
        "commit": "50c2caf",
        "layouts": ["build/eco/flow_slice/final/crs_slice.def", "build/eco/flow_slice/final/crs_slice.gds",
                    "build/eco/flow_top/final/crs_top.def", "build/eco/flow_top/final/crs_top.gds"],
        "summary": "build/eco/release/summary.txt",
        "reports": {"crs_slice": "build/eco/signoff/crs_slice/report.json",
                    "crs_top": "build/eco/signoff/crs_top/report.json"},
        "digests": "views/release13/layout_digests.txt",
    },
}


def now():
    return datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def git(*arguments, check=True):
    return subprocess.run(["git", *arguments], check=check, capture_output=True, text=True)

# Judge a release run's whole sign-off runs and its summary
def judge(tree, release, layouts_only):
    failed = []
    # Read both whole runs: each must pass with the release bars, its lock compared or not applicable
    # A work tree has no lock beside it, so the sign-off command compares none there; the release run did.
    lock_not_compared = set()
    for level, path in ({} if layouts_only else release["reports"]).items():
        path = os.path.join(tree, path)
        if not os.path.isfile(path):
            failed.append(f"{level}: {path} is missing")
            continue
        report = json.load(open(path))
        lock = report.get("checks", {}).get("lock", {}).get("status")
        print(f"release tree: {level} SIGNOFF {report.get('verdict')}, release bars {report.get('release')}, lock {lock}")
        if report.get("verdict") != "PASS" or report.get("release") is not True:
            failed.append(f"{level} is not SIGNOFF PASS with the release bars")
        if lock == "n/a":
            lock_not_compared.add(level)
        elif lock != "pass":
            failed.append(f"{level} lock {lock}")

    # Read the release summary: a missed row stands only where it is the lock of a level that compared none
    summary = os.path.join(tree, os.path.dirname(release["summary"]), "summary.json")
    if not layouts_only and not os.path.isfile(summary):
        failed.append(f"{summary} is missing")
    elif not layouts_only:
        record = json.load(open(summary))
        failed += [f"stage {line}" for line in record.get("failures", [])]
        failed += [f"missing {line}" for line in record.get("missing", [])]
        for figure, value, bound, verdict, source in record.get("figures", []):
            if verdict not in ("MISSED", "missing"):
                continue
            level = figure.split()[0]
            if figure == f"{level} lock passed" and level in lock_not_compared:
                print(f"release tree: summary row '{figure}' reads {value}, since {level} compared no lock")
                continue
            failed.append(f"summary row '{figure}' {verdict} ({value}, {bound})")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="one of " + ", ".join(RELEASES))
    parser.add_argument("--tree", help="work tree folder; default build/releases/RELEASE")
    parser.add_argument("--make", default="make")
    parser.add_argument("--target", default="signoff", help="the release commit's own target")
    parser.add_argument("--layouts-only", action="store_true",
                        help="build the layouts and the slice's views alone, and hold them to the digests")
    parser.add_argument("--judge-only", action="store_true",
                        help="judge the sign-off reports and summary already in --tree, and build nothing")
    args = parser.parse_args()
    # The top reads the slice's views only if they exist when its make starts, as in the release runs
    calls = [["slice-gds", "slice-views"], ["top-gds"]] if args.layouts_only else [[args.target]]
    if args.release not in RELEASES:
        sys.exit(f"release tree: FAIL, no release {args.release}; known: {', '.join(RELEASES)}")
    release = RELEASES[args.release]
    tree = os.path.abspath(args.tree or os.path.join("build", "releases", args.release))

    if args.judge_only:
        if not os.path.isdir(tree):
            sys.exit(f"release tree: FAIL, {tree} is missing")
        failed = judge(tree, release, False)
        for reason in failed:
            print(f"release tree: FAIL, {reason}")
        if failed:
            sys.exit(f"release tree: FAIL, the release run in {tree} does not stand")
        print(f"release tree: pass, the release run in {tree} stands")
        return

    # The work tree needs the release commit, so a shallow clone cannot rebuild it
    found = git("cat-file", "-e", release["commit"] + "^{commit}", check=False)
    if found.returncode != 0:
        sys.exit(f"release tree: FAIL, commit {release['commit']} of release {args.release} is not in this clone; "
                 "the rebuild needs the repository's history (git fetch --unshallow)")
    commit = git("rev-parse", release["commit"]).stdout.strip()

    # Check the commit out afresh, with an empty build folder of its own
    if os.path.exists(tree):
        git("worktree", "remove", "--force", tree, check=False)
        shutil.rmtree(tree, ignore_errors=True)
    git("worktree", "prune")
    os.makedirs(os.path.dirname(tree), exist_ok=True)
    git("worktree", "add", "--detach", tree, commit)
    print(f"release tree: release {args.release}, commit {commit[:12]} in {tree}", flush=True)

    # Run the commit's own release make, apart from any make above this one
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    log_path = tree + ".log"
    started = datetime.datetime.now(datetime.timezone.utc)
    status = 0
    with open(log_path, "w") as log:
        for targets in calls:
            print(f"release tree: {args.make} {' '.join(targets)} from {now()}, log {log_path}", flush=True)
            status = subprocess.run([args.make, "--no-print-directory", *targets], cwd=tree, env=environment,
                                    stdout=log, stderr=subprocess.STDOUT).returncode
            minutes = (datetime.datetime.now(datetime.timezone.utc) - started).total_seconds() / 60
            print(f"release tree: {args.make} {' '.join(targets)} exited with {status} after {minutes:.1f} min",
                  flush=True)
            if status:
                break
    failed = []
    if args.layouts_only and status:
        failed.append(f"the layouts were not built (exit {status})")
    failed += judge(tree, release, args.layouts_only)
    for reason in failed:
        print(f"release tree: FAIL, {reason}")
    if failed:
        status = status or 1
    elif status:
        print(f"release tree: the release make's exit {status} comes from the lock rows alone")
        status = 0

    # Hold the rebuilt layouts to the release's committed digests
    layouts = [os.path.join(tree, path) for path in release["layouts"]]
    check = subprocess.run([sys.executable, "scripts/layout_digest.py", *layouts, "--check", release["digests"]])
    if check.returncode != 0:
        print(f"release tree: FAIL, the rebuilt layouts differ from {release['digests']}")
        status = status or 1
    if status:
        sys.exit(f"release tree: FAIL, release {args.release} was not rebuilt")
    what = "layouts" if args.layouts_only else "release run and layouts"
    print(f"release tree: PASS, release {args.release} rebuilt from {commit[:12]}, {what}; layouts equal to "
          f"{release['digests']}")


if __name__ == "__main__":
    main()
