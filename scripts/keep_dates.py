"""Give a fresh checkout's unchanged files the dates that the build folder last saw.

make and the flow decide what to rebuild by file dates. A checkout laid anew gives every file the time of the
checkout, so a build folder kept from an earlier checkout would be rebuilt from synthesis on, although no input
changed. This script keeps a record in the build folder of each tracked file's SHA-256 and modification time
(nanoseconds). For a file whose content matches its record, the recorded time is put back; a file that is new or
changed keeps its own time and its record is renewed. A stage is then redone when its inputs' content changes,
not their dates.

Several makes may start at once on one build folder (the project's CI runs two side by side); a lock file in the
folder orders them, so that none reads a record that another is writing.

usage: python3 scripts/keep_dates.py BUILD_DIR [--root DIR]
"""

import argparse
import fcntl
import hashlib
import json
import os
import subprocess
import sys

RECORD = "checkout_dates.json"


def tracked_files(root):
    """Files that git tracks under root, relative to it; None when root is no git checkout."""
    try:
        out = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True, capture_output=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return None
    return [name for name in out.decode().split("\0") if name]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def keep_dates(root, build_dir):
    """Returns (restored, renewed) counts."""
    files = tracked_files(root)
    if files is None:
        raise RuntimeError(f"{root} is no git checkout, so its tracked files are unknown")
    os.makedirs(build_dir, exist_ok=True)
    with open(os.path.join(build_dir, RECORD + ".lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return update(root, build_dir, files)


def update(root, build_dir, files):
    """Restores and renews dates under the lock."""
    record_path = os.path.join(build_dir, RECORD)
    record = {}
    if os.path.isfile(record_path):
        with open(record_path) as handle:
            record = json.load(handle)
    restored = renewed = 0
    new_record = {}
    for name in files:
        path = os.path.join(root, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        sha = digest(path)
        old = record.get(name)
        if old is not None and old["sha256"] == sha:
            stat = os.stat(path)
            if stat.st_mtime_ns != old["mtime_ns"]:
                os.utime(path, ns=(stat.st_atime_ns, old["mtime_ns"]))
                restored += 1
            new_record[name] = old
        else:
            new_record[name] = {"sha256": sha, "mtime_ns": os.stat(path).st_mtime_ns}
            renewed += 1
    temporary = f"{record_path}.{os.getpid()}.tmp"
    with open(temporary, "w") as handle:
        json.dump(new_record, handle, indent=0, sort_keys=True)
    os.replace(temporary, record_path)
    return restored, renewed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build_dir")
    parser.add_argument("--root", default=os.getcwd())
    args = parser.parse_args()
    try:
        restored, renewed = keep_dates(args.root, args.build_dir)
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        print(f"keep_dates: cannot run: {error}", file=sys.stderr)
        return 2
    if restored or renewed:
        print(f"keep_dates: {restored} unchanged files given their recorded dates, {renewed} new or changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
