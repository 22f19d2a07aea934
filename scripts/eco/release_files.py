#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_files.py : hashes of built views against a release's
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import struct
import sys

# GDS records whose data is a date: BGNLIB and BGNSTR
DATED_RECORDS = {0x01, 0x05}


def gds_digest(path):
    """SHA-256 of a GDS file with the writer's time stamps set to zero."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        chunk = data[position:position + length]
        if record in DATED_RECORDS:
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        position += length
        if record == 0x04:
            break
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--list", required=True, help="file of 'sha256  path below the build folder' lines")
    parser.add_argument("--write", action="store_true", help="write the list from the build instead")
    parser.add_argument("--label", default="release 1.0")
    parser.add_argument("--folder", action="append", default=[],
                        help="check only the entries of this build folder (repeatable)")
    args = parser.parse_args()

    with open(args.list) as handle:
        lines = handle.read().splitlines()
    header = [line for line in lines if line.startswith("#")]
    entries = [line.split() for line in lines if line.strip() and not line.startswith("#")]
    if not entries:
        sys.exit(f"ERROR release_files: {args.list} lists no file")

    # Levels laid out anew since the release are left out by naming the
    # folders that must still hold; each named folder must have entries.
    if args.folder:
        if args.write:
            sys.exit("ERROR release_files: --folder and --write exclude each other")
        for folder in args.folder:
            if not any(path.split("/", 1)[0] == folder for _, path in entries):
                sys.exit(f"ERROR release_files: {args.list} lists nothing under {folder}/")
        entries = [entry for entry in entries if entry[1].split("/", 1)[0] in args.folder]

    if args.write:
        with open(args.list, "w") as handle:
            handle.write("\n".join(header) + "\n")
            for _, path in entries:
                handle.write(f"{file_digest(os.path.join(args.build, path))}  {path}\n")
        return

    differ = 0
    for expected, path in entries:
        full = os.path.join(args.build, path)
        if not os.path.isfile(full):
            print(f"FAIL {path}: missing")
            differ += 1
            continue
        if file_digest(full) != expected:
            print(f"FAIL {path}: differs from {args.label}")
            differ += 1
        else:
            print(f"PASS {path}: equals {args.label}")
    if differ:
        sys.exit(f"ERROR release_files: {differ} of {len(entries)} files differ from {args.label}")
    print(f"release_files: all {len(entries)} files equal {args.label} (GDS time stamps aside)")


if __name__ == "__main__":
    main()
