#!/usr/bin/env python3
"""Source times by content"""

import hashlib
import json
import os
import subprocess
import sys

MANIFEST = os.path.join("build", "source_times.json")


# List the project's own files
def sources():
    try:
        listed = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout
        return [name for name in listed.decode().split("\0") if name and os.path.isfile(name)]
    except (OSError, subprocess.CalledProcessError):
        found = []
        for folder, folders, files in os.walk("."):
            folders[:] = [name for name in folders if name not in ("build", ".git")]
            found += [os.path.relpath(os.path.join(folder, name)) for name in files]
        return found


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    # Read the times recorded with each file's content
    try:
        with open(MANIFEST) as stream:
            recorded = json.load(stream)
    except (OSError, ValueError):
        recorded = {}

    # Give an unchanged file back its recorded time, so make rebuilds only what changed in content
    kept = {}
    restored = 0
    for path in sources():
        content = digest(path)
        entry = recorded.get(path)
        if entry and entry["sha256"] == content:
            if os.stat(path).st_mtime_ns != entry["mtime_ns"]:
                os.utime(path, ns=(entry["mtime_ns"], entry["mtime_ns"]))
                restored += 1
            kept[path] = entry
        else:
            kept[path] = {"sha256": content, "mtime_ns": os.stat(path).st_mtime_ns}

    # Record the times for the next run
    os.makedirs(os.path.dirname(MANIFEST), exist_ok=True)
    with open(MANIFEST + ".new", "w") as stream:
        json.dump(kept, stream, indent=0, sort_keys=True)
    os.replace(MANIFEST + ".new", MANIFEST)
    print(f"keep_times: {len(kept)} files, {restored} given back their time", file=sys.stderr)


if __name__ == "__main__":
    main()
