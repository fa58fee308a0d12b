#!/usr/bin/env python3
"""Gives the checkout's files back the dates of their last build wherever their content is unchanged."""
import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path


def tracked_files(root):
    listing = subprocess.run(["git", "-C", str(root), "ls-files", "-z"], capture_output=True, check=True)
    return [name for name in listing.stdout.decode().split("\0") if name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root")
    parser.add_argument("table")
    arguments = parser.parse_args()

    root = Path(arguments.root)
    table_path = Path(arguments.table)
    try:
        table = json.loads(table_path.read_text())
    except (FileNotFoundError, json.JSONDecodeError):
        table = {}

    # A checkout dates every file at the moment it was written, so make would take each stage as
    # stale. An unchanged file gets its recorded date back, and a changed or new one is recorded.
    restored = 0
    for name in tracked_files(root):
        path = root / name
        if not path.is_file() or path.is_symlink():
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        entry = table.get(name)
        if entry and entry["sha256"] == digest:
            if path.stat().st_mtime != entry["mtime"]:
                os.utime(path, (entry["mtime"], entry["mtime"]))
                restored += 1
        else:
            table[name] = {"sha256": digest, "mtime": path.stat().st_mtime}

    table_path.parent.mkdir(parents=True, exist_ok=True)
    table_path.write_text(json.dumps(table, indent=0, sort_keys=True))
    print(f"file dates: {restored} restored", file=sys.stderr)


if __name__ == "__main__":
    main()
