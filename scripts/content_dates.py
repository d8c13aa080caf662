#!/usr/bin/env python3
"""Source dates that follow content"""

# Make decides by dates. This script gives every source file the date at
# which its content last changed, as recorded under build/, so that a file
# touched but unchanged reruns nothing and a file changed to older content
# (a checkout of an earlier commit, say) still reruns what reads it.

import hashlib
import json
import os
import sys
import time

SOURCE_DIRS = ["rtl", "constraints", "flow", "tools", "scripts", "tb", "tests", "signoff", "designs"]
SOURCE_FILES = ["design.json", "Makefile"]


def source_files(root):
    for name in SOURCE_FILES:
        path = os.path.join(root, name)
        if os.path.isfile(path):
            yield name
    for folder in SOURCE_DIRS:
        for directory, _, names in os.walk(os.path.join(root, folder)):
            for name in names:
                if name.endswith((".pyc",)):
                    continue
                yield os.path.relpath(os.path.join(directory, name), root)


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else "."
    record_path = os.path.join(root, "build", "content_dates.json")
    try:
        with open(record_path) as record_file:
            record = json.load(record_file)
    except (OSError, ValueError):
        record = {}

    now = time.time()
    changed = 0
    for path in sorted(source_files(root)):
        full = os.path.join(root, path)
        with open(full, "rb") as source:
            digest = hashlib.sha1(source.read()).hexdigest()
        known = record.get(path)
        if known and known["sha1"] == digest:
            os.utime(full, (known["date"], known["date"]))
        else:
            record[path] = {"sha1": digest, "date": now}
            os.utime(full, (now, now))
            changed += 1

    # Written under a name of this process's own and renamed, so that makes
    # running side by side never read a file half written
    os.makedirs(os.path.dirname(record_path), exist_ok=True)
    temporary = f"{record_path}.{os.getpid()}.new"
    with open(temporary, "w") as record_file:
        json.dump(record, record_file, indent=0, sort_keys=True)
    os.replace(temporary, record_path)
    print(f"content_dates: {changed} source files changed since the last build")


if __name__ == "__main__":
    main()
