#!/usr/bin/env python3
# Hand-off set manifest

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPEF_NOTE = (
    "The ASAP7 kit has one extraction rule set, so the one SPEF of each level "
    "serves the slow, typical and fast corners."
)
SDC_NOTE = (
    "The mode SDCs are copied as they are. They source /opt/signoff/sdc.tcl "
    "for at_mean_arrival, which is not part of this set."
)


def fail(message):
    print(f"handoff: FAIL: {message}")
    sys.exit(1)


def iso_time(seconds):
    moment = datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc)
    return moment.isoformat(timespec="seconds").replace("+00:00", "Z")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", "-C", REPOSITORY, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def step_times(path):
    if not os.path.isfile(path):
        return None
    times = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or fields[2] != "s" or not fields[1].isdigit():
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            times.append({"step": fields[0], "seconds": int(fields[1])})
    return times


def check(arguments):
    problems = []
    snapshot = {}
    for source in arguments.sources:
        path = os.path.abspath(source)
        if not os.path.isfile(path):
            problems.append(f"missing {path}")
        elif os.path.getsize(path) == 0:
            problems.append(f"empty {path}")
        else:
            status = os.stat(path)
            snapshot[path] = [status.st_size, status.st_mtime_ns]
    for problem in problems:
        print(f"handoff: {problem}")
    if problems:
        fail(f"{len(problems)} of {len(arguments.sources)} sources missing or empty, nothing written")
    with open(arguments.snapshot, "w") as stream:
        json.dump(snapshot, stream, indent=1)
    print(f"handoff: {len(snapshot)} sources present")


def check_merge(top_path, block):
    # klayout is imported here, so that the source check runs without it
    import klayout.db as db

    layout = db.Layout()
    layout.read(top_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{top_path} has {len(tops)} top cells, not one")
    if not layout.has_cell(block):
        fail(f"{top_path} has no cell {block}")
    cell = layout.cell(block)
    if cell.is_empty() or cell.bbox().empty():
        fail(f"{top_path}: cell {block} is empty, the block's GDS was not merged")
    placed = sum(1 for instance in tops[0].each_inst() if instance.cell.name == block)
    if placed == 0:
        fail(f"{top_path}: {tops[0].name} places no {block}")
    children = sum(1 for _ in cell.each_child_cell())
    print(f"handoff: {os.path.basename(top_path)}: {placed} x {block}, {children} child cells in {block}")


def write(arguments):
    set_dir = os.path.abspath(arguments.set)

    # Copy the flow's files
    copied = {}
    for source, name in arguments.copy:
        target = os.path.join(set_dir, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        copied[name] = os.path.abspath(source)
    print(f"handoff: {len(copied)} files copied")

    # Check that no source changed while the set was made
    with open(arguments.snapshot) as stream:
        snapshot = json.load(stream)
    changed = []
    for path, (size, mtime) in snapshot.items():
        if not os.path.isfile(path):
            changed.append(f"{path} (removed)")
            continue
        status = os.stat(path)
        if status.st_size != size or status.st_mtime_ns != mtime:
            changed.append(path)
    for path in changed:
        print(f"handoff: changed during the hand-off: {path}")
    if changed:
        fail(f"{len(changed)} sources changed while the set was made")

    # Check the set's content against the expected list
    expected = set(arguments.expect) | set(copied)
    present = set()
    for root, _, names in os.walk(set_dir):
        for name in names:
            present.add(os.path.relpath(os.path.join(root, name), set_dir))
    missing = sorted(expected - present)
    extra = sorted(present - expected)
    for name in missing:
        print(f"handoff: not written: {name}")
    for name in extra:
        print(f"handoff: not expected: {name}")
    if missing or extra:
        fail(f"{len(missing)} files missing and {len(extra)} unexpected in {set_dir}")
    empty = sorted(name for name in expected if os.path.getsize(os.path.join(set_dir, name)) == 0)
    if empty:
        fail(f"empty: {', '.join(empty)}")

    for top_gds, block in arguments.merged:
        check_merge(os.path.join(set_dir, top_gds), block)

    # Record the run of each level
    designs = {}
    for design, results, logs in arguments.design:
        database = os.path.join(os.path.abspath(results), "6_final.odb")
        times = step_times(os.path.join(logs, "step_times.txt"))
        designs[design] = {
            "results": os.path.abspath(results),
            "logs": os.path.abspath(logs),
            "database_date": iso_time(os.path.getmtime(database)),
            "step_times": times if times is not None else "no step_times.txt in the log folder",
        }

    files = []
    for name in sorted(expected):
        path = os.path.join(set_dir, name)
        entry = {"file": name, "bytes": os.path.getsize(path), "sha256": sha256(path)}
        if name in copied:
            entry["copied_from"] = copied[name]
        else:
            entry["written_by"] = "flow/scripts/handoff_views.tcl"
        files.append(entry)

    changes = [line for line in git("status", "--porcelain").splitlines() if line]
    manifest = {
        "revision": arguments.revision,
        "written": iso_time(datetime.datetime.now().timestamp()),
        "command": arguments.command,
        "commit": git("rev-parse", "HEAD").strip(),
        "tree_dirty": bool(changes),
        "tree_changes": changes,
        "parasitics": SPEF_NOTE,
        "constraints": SDC_NOTE,
        "designs": designs,
        "files": files,
    }
    with open(os.path.join(set_dir, "manifest.json"), "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")

    for entry in files:
        print(f"handoff: {entry['bytes']:>11} {entry['sha256'][:16]} {entry['file']}")
    print(f"handoff: manifest.json written, {len(files)} files, commit {manifest['commit'][:12]}"
          f"{' (dirty tree)' if changes else ''}")


def main():
    parser = argparse.ArgumentParser(description="Check the sources of a hand-off set and write its manifest")
    commands = parser.add_subparsers(dest="command_name", required=True)

    check_parser = commands.add_parser("check")
    check_parser.add_argument("--snapshot", required=True)
    check_parser.add_argument("sources", nargs="+")

    write_parser = commands.add_parser("write")
    write_parser.add_argument("--snapshot", required=True)
    write_parser.add_argument("--set", required=True)
    write_parser.add_argument("--revision", required=True)
    write_parser.add_argument("--command", required=True)
    write_parser.add_argument("--design", nargs=3, action="append", default=[],
                              metavar=("NAME", "RESULTS", "LOGS"))
    write_parser.add_argument("--copy", nargs=2, action="append", default=[], metavar=("SOURCE", "NAME"))
    write_parser.add_argument("--expect", nargs="+", default=[])
    write_parser.add_argument("--merged", nargs=2, action="append", default=[], metavar=("GDS", "BLOCK"))

    arguments = parser.parse_args()
    if arguments.command_name == "check":
        check(arguments)
    else:
        write(arguments)


if __name__ == "__main__":
    main()
