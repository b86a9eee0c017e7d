#!/usr/bin/env python3
"""Copies a sign-off run's console log into runs/excerpts/ with every path written relative to the project root."""
import argparse
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the console output of signoff run")
    parser.add_argument("out", help="the excerpt to write")
    parser.add_argument("--root", default=str(ROOT), help="the checkout that made the run, if not this one")
    args = parser.parse_args()
    root = pathlib.Path(args.root).resolve()
    text = pathlib.Path(args.log).read_text(errors="replace")
    if "SIGNOFF " not in text:
        print(f"{args.log} holds no verdict line", file=sys.stderr)
        return 2
    # The build folder is a link to a cache folder, so both spellings are replaced.
    for absolute in sorted({os.path.realpath(root / "build"), str(root / "build")}, key=len, reverse=True):
        text = text.replace(absolute, "build")
    text = text.replace(str(root) + "/", "")
    # The make lines around the run are left out, and so is the lock check's line
    # when a clean clone had no lock to compare, since it names a folder outside
    # the project.
    lines = [line for line in text.splitlines() if not line.startswith(("make", "done", "signoff run "))
             and not re.match(r"N/A\s+lock\s", line)]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    left = [line for line in lines if "/var/" in line or "/work/" in line or "/tmp/" in line]
    if left:
        print(f"absolute paths left in {args.out}: {left[0]}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
