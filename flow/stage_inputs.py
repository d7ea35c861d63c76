#!/usr/bin/env python3
"""Record the content of a flow stage's inputs, and tell whether it changed since."""

import argparse
import hashlib
import os
import sys

BUILD_MARK = "{build}"


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Paths inside the build folder are kept relative to it, so that a copied or moved build
# folder still matches its records.
def to_record(path, build):
    if build:
        relative = os.path.relpath(os.path.abspath(path), os.path.abspath(build))
        if not relative.startswith(os.pardir):
            return os.path.join(BUILD_MARK, relative)
    return path


def from_record(path, build):
    if build and path.startswith(BUILD_MARK + os.sep):
        return os.path.join(build, path[len(BUILD_MARK) + 1:])
    return path


def read_record(path):
    inputs, outputs = [], []
    with open(path) as stream:
        for line in stream:
            kind, name = line.rstrip("\n").split(None, 1)
            if kind == "output":
                outputs.append(name)
            else:
                inputs.append((name, kind))
    return inputs, outputs


def stage_name(record, build):
    name = record[:-len(".inputs")] if record.endswith(".inputs") else record
    if build:
        relative = os.path.relpath(os.path.abspath(name), os.path.abspath(build))
        if not relative.startswith(os.pardir):
            return relative
    return name


def unchanged(args):
    stage = stage_name(args.record, args.build)
    if not os.path.isfile(args.record):
        print(f"{stage}: no record of its inputs, run")
        return 1
    try:
        recorded, outputs = read_record(args.record)
    except (OSError, ValueError) as error:
        print(f"{stage}: record unreadable ({error}), run")
        return 1

    names = [to_record(path, args.build) for path in args.files]
    recorded_names = [name for name, _ in recorded]
    if sorted(names) != sorted(recorded_names):
        added = sorted(path for path, name in zip(args.files, names) if name not in recorded_names)
        dropped = sorted(from_record(name, args.build) for name in set(recorded_names) - set(names))
        what = ", ".join([f"{name} added" for name in added] + [f"{name} dropped" for name in dropped])
        print(f"{stage}: inputs {what or 'listed twice'}, run")
        return 1

    hashes = dict(recorded)
    for path, name in zip(args.files, names):
        if not os.path.isfile(path):
            print(f"{stage}: input {path} is missing, run")
            return 1
        if file_hash(path) != hashes[name]:
            print(f"{stage}: {path} changed, run")
            return 1

    for name in outputs:
        path = from_record(name, args.build)
        if not os.path.exists(path):
            print(f"{stage}: output {path} is missing, run")
            return 1

    print(f"{stage}: inputs unchanged, skipped")
    return 0


def record(args):
    lines = []
    for path in args.files:
        if not os.path.isfile(path):
            print(f"stage_inputs.py: input {path} is missing, no record written", file=sys.stderr)
            return 1
        lines.append(f"{file_hash(path)} {to_record(path, args.build)}\n")
    for path in args.output:
        if not os.path.exists(path):
            print(f"stage_inputs.py: output {path} is missing, no record written", file=sys.stderr)
            return 1
        lines.append(f"output {to_record(path, args.build)}\n")

    # Written beside and renamed, so that a stopped run leaves no half record.
    partial = args.record + ".partial"
    with open(partial, "w") as stream:
        stream.writelines(lines)
    os.replace(partial, args.record)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["unchanged", "record"])
    parser.add_argument("--build", help="build folder, whose paths are recorded relative to it")
    parser.add_argument("--output", action="append", default=[], help="an output of the stage (record)")
    parser.add_argument("record", help="record file, beside the stage's main output")
    parser.add_argument("files", nargs="+", help="input files of the stage")
    args = parser.parse_intermixed_args()
    return unchanged(args) if args.action == "unchanged" else record(args)


if __name__ == "__main__":
    sys.exit(main())
