"""Copy of the sources with an ECO's patches applied, and its design file."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["rtl", "tb", "designs", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the level's design file, such as designs/slp_part.json")
    parser.add_argument("--out", required=True, help="the ECO's build folder")
    parser.add_argument("--patch", action="append", default=[], help="a patch for patch -p1, in order")
    args = parser.parse_args()

    out = Path(args.out)
    source = out / "src"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for name in SOURCES:
        if Path(name).is_dir():
            shutil.copytree(name, source / name)
        else:
            shutil.copy2(name, source / name)

    # PATCHES
    if not args.patch:
        sys.exit("no patch given")
    for patch in args.patch:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(source)],
                                    stdin=stream, capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or list(source.rglob("*.rej")):
            sys.exit(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")

    # DESIGN FILE
    # Sources and bench files point into the copy; data folders stay where they are.
    design = json.loads((source / args.design).read_text())
    prefix = lambda paths: [str(source / path) for path in paths]
    design["files"] = prefix(design["files"])
    design["inc"] = prefix(design.get("inc", []))
    design["bench"]["files"] = prefix(design["bench"]["files"])
    for path in design["files"] + design["bench"]["files"]:
        if not Path(path).is_file():
            sys.exit(f"{path} is missing from the copy")
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    (out / "files.txt").write_text(" ".join(design["files"]) + "\n")
    print(f"{out / 'design.json'}: {len(design['files'])} sources, {len(design['bench']['files'])} bench files, "
          f"{len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
