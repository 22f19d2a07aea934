#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# manifest.py : size, SHA-256 and commit of every hand-off file
# ----------------------------------------------------------------------------

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
NAME = "MANIFEST.txt"


def commit():
    """HEAD of the repository, with -dirty when a tracked file differs from it."""
    head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"],
                          capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + ("-dirty" if changes else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest, or print the commit.")
    parser.add_argument("folder", nargs="?", type=Path, help="hand-off folder")
    parser.add_argument("--commit", action="store_true", help="print the commit and stop")
    arguments = parser.parse_args()

    try:
        revision = commit()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"ERROR manifest: no git commit for {ROOT}: {error}", file=sys.stderr)
        return 2
    if arguments.commit:
        print(revision)
        return 0
    if arguments.folder is None or not arguments.folder.is_dir():
        print(f"ERROR manifest: {arguments.folder} is not a folder", file=sys.stderr)
        return 2

    files = sorted(path for path in arguments.folder.rglob("*")
                   if path.is_file() and path.relative_to(arguments.folder).as_posix() != NAME)
    if not files:
        print(f"ERROR manifest: {arguments.folder} holds no file", file=sys.stderr)
        return 2

    rows = [(path.stat().st_size, sha256(path), path.relative_to(arguments.folder).as_posix()) for path in files]
    width = max(len(str(size)) for size, _, _ in rows)
    lines = [
        f"# {NAME} : Openbill-TUE hand-off views",
        "# Written by scripts/handoff/manifest.py. One file a line: size in bytes,",
        "# SHA-256 and path below this folder. Each LEVEL_MODE_CORNER.sdc holds for",
        "# its own mode and corner only, with LEVEL_CORNER.lib.",
        f"commit {revision}",
    ]
    lines += [f"{size:>{width}}  {digest}  {name}" for size, digest, name in rows]
    (arguments.folder / NAME).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files, commit {revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
