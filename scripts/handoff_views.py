# Presence and checksums of the hand-off views

# The check was seen to fail on a hand-off folder in which the lane's shift
# SDC had been emptied.

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def faults_of(views):
    faults = []
    for view in views:
        if not os.path.isfile(view):
            faults.append(f"missing {view}")
        elif os.path.getsize(view) == 0:
            faults.append(f"empty {view}")
    return faults


def check(arguments):
    faults = faults_of(arguments.views)
    for fault in faults:
        print(f"handoff_views: FAIL: {fault}")
    if not arguments.views:
        print("handoff_views: FAIL: no view was named")
        return 1
    if faults:
        print(f"handoff_views: {len(faults)} of {len(arguments.views)} views missing or empty")
        return 1
    print(f"handoff_views: PASS: all {len(arguments.views)} views present and not empty")
    return 0


def sums(arguments):
    faults = faults_of(arguments.views)
    if faults or not arguments.views:
        for fault in faults or ["no view was named"]:
            print(f"handoff_views: FAIL: {fault}")
        return 1
    rows = []
    for view in arguments.views:
        print(f"handoff_views: checksum of {view}")
        rows.append(f"{digest(view)} {os.path.getsize(view)} {os.path.relpath(view, arguments.root)}")
    lines = [
        f"# Written by scripts/handoff_views.py in make handoff at commit {arguments.commit}, "
        f"from the views in {arguments.root}",
        "# Hand-off views that are not committed, each with its SHA-256 and its size in bytes",
        "# sha256 bytes view",
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines + rows) + "\n")
    print(f"handoff_views: wrote {arguments.out} with {len(rows)} views")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("views", nargs="*")
    summing = commands.add_parser("sums")
    summing.add_argument("--root", required=True)
    summing.add_argument("--commit", required=True)
    summing.add_argument("--out", required=True)
    summing.add_argument("views", nargs="*")
    arguments = parser.parse_args()
    return check(arguments) if arguments.command == "check" else sums(arguments)


if __name__ == "__main__":
    sys.exit(main())
