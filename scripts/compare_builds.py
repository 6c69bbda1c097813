#!/usr/bin/env python3
"""Layouts of two build folders of the same commit range, compared."""

import argparse
import hashlib
import os
import struct
import sys

PARTS = ["final", "eco1/final", "grade1125/final"]

# Stamps that hash a SPEF from sign-off's extraction, directly or through
# the stamp of the round before. Each such SPEF carries the time of its run
# in its DATE line, so these stamps differ between two builds of one layout.
SPEF_STAMPS = {
    "eco1/stamps/repaired1.sha", "eco1/stamps/repaired2.sha", "eco1/stamps/repaired3.sha",
    "eco1/stamps/finish.sha", "grade1125/stamps/swapped1.sha", "grade1125/stamps/swapped2.sha",
    "grade1125/stamps/trial.sha",
}

# Folders of views, checks and sign-off runs, which no layout stage writes
SKIPPED = ("handoff", "handoff_bad", "handoff_power", "signoff", "signoff-bench", "signoff-early", "equiv", "power",
           "checks")

# GDS records whose last 24 bytes are the modification and access times
TIMED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def say(message):
    print(f"compare_builds: {message}", flush=True)


def digest(path, skip_date=False):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for number, line in enumerate(source):
            if skip_date and number < 20 and line.startswith(b"*DATE "):
                continue
            sha.update(line)
    return sha.hexdigest()


def gds_records(path):
    with open(path, "rb") as source:
        data = source.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path} ends inside a record header")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path} has a record of {length} bytes at {position}")
        yield kind >> 8, data[position:position + length]
        position += length
        if kind >> 8 == 0x04:
            return
    raise ValueError(f"{path} has no ENDLIB record")


# Compare two GDS files with the time fields of their library and cells set aside
def gds_equal_but_times(first, second):
    timed = 0
    for (kind_a, record_a), (kind_b, record_b) in zip(gds_records(first), gds_records(second)):
        if kind_a != kind_b:
            return False, timed
        if record_a != record_b:
            if kind_a in TIMED_RECORDS and len(record_a) == 28 and record_a[:4] == record_b[:4]:
                timed += 1
                continue
            return False, timed
    if sum(1 for _ in gds_records(first)) != sum(1 for _ in gds_records(second)):
        return False, timed
    return True, timed


def layout_files(root, left_out=()):
    found = set()
    for folder, folders, files in os.walk(root):
        relative = os.path.relpath(folder, root)
        folders[:] = [name for name in folders
                      if name not in SKIPPED and not name.startswith("timing-") and name != "logs"
                      and not (relative == "." and name in left_out)]
        for name in files:
            if name.endswith((".odb", ".def", ".v", ".sha", ".sha256")):
                found.add(os.path.normpath(os.path.join(relative, name)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="build folder of the earlier release")
    parser.add_argument("build", help="build folder to compare with it")
    parser.add_argument("--leave-out", action="append", default=[], metavar="FOLDER",
                        help="top-level build folder of a part that the earlier release does not hold")
    args = parser.parse_args()
    faults = []
    for folder in args.leave_out:
        say(f"{folder}/ left out, a part that the earlier release does not hold")

    # Match the layout files of both folders
    reference = layout_files(args.reference, args.leave_out)
    build = layout_files(args.build, args.leave_out)
    if not reference:
        say(f"FAIL no layout files in {args.reference}")
        return 1
    for name in sorted(reference ^ build):
        faults.append(f"{name} is in one build only")
    stamps = sorted(name for name in reference & build if name.endswith((".sha", ".sha256")))
    outputs = sorted(name for name in reference & build if not name.endswith((".sha", ".sha256")))

    # Compare the stages' own outputs byte for byte
    differing = [name for name in outputs
                 if digest(os.path.join(args.reference, name)) != digest(os.path.join(args.build, name))]
    for name in differing:
        faults.append(f"{name} differs")
    say(f"{len(outputs) - len(differing)} of {len(outputs)} databases, DEF files and netlists are equal")

    # Compare the stamps, and the SPEF files behind those that may differ
    unequal = [name for name in stamps
               if digest(os.path.join(args.reference, name)) != digest(os.path.join(args.build, name))]
    say(f"{len(stamps) - len(unequal)} of {len(stamps)} input stamps are equal")
    for name in unequal:
        if name in SPEF_STAMPS:
            say(f"{name} differs, and it hashes a round's SPEF from sign-off, itself or through an earlier stamp")
        else:
            faults.append(f"input stamp {name} differs")
    spef_files = []
    for part in ("eco1", "grade1125"):
        folder = os.path.join(args.reference, part)
        if os.path.isdir(folder):
            for name in sorted(os.listdir(folder)):
                spef = os.path.join(part, name, "parasitics", "SS.spef")
                if name.startswith("timing-") and os.path.isfile(os.path.join(args.reference, spef)):
                    spef_files.append(spef)
    if unequal and not spef_files:
        faults.append("stamps differ, but no sign-off SPEF of a round was found")
    for spef in spef_files:
        other = os.path.join(args.build, spef)
        if not os.path.isfile(other):
            faults.append(f"{spef} is in one build only")
        elif digest(os.path.join(args.reference, spef), True) != digest(other, True):
            faults.append(f"{spef} differs beyond its DATE line")
        else:
            say(f"{spef} is equal but for its DATE line")

    # Compare the final views of each part
    for part in PARTS:
        for view in ("vertexer.def", "vertexer.v", "vertexer.gds"):
            first = os.path.join(args.reference, part, view)
            second = os.path.join(args.build, part, view)
            if not os.path.isfile(first) or not os.path.isfile(second):
                faults.append(f"{part}/{view} is missing")
                continue
            sha_a, sha_b = digest(first), digest(second)
            if sha_a == sha_b:
                say(f"{part}/{view}: equal, sha256 {sha_a[:16]}")
            elif view == "vertexer.gds":
                try:
                    same, timed = gds_equal_but_times(first, second)
                except ValueError as error:
                    faults.append(str(error))
                    continue
                if same:
                    say(f"{part}/{view}: sha256 {sha_a[:16]} and {sha_b[:16]}, equal in every record "
                        f"but the times of {timed} BGNLIB and BGNSTR records")
                else:
                    faults.append(f"{part}/{view} differs beyond its time fields")
            else:
                faults.append(f"{part}/{view} differs: sha256 {sha_a[:16]} and {sha_b[:16]}")

    for fault in faults:
        say(f"FAIL {fault}")
    say("PASS the layouts are equal" if not faults else f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
