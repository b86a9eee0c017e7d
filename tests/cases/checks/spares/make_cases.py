#!/usr/bin/env python3
"""Writes the spare check's bad case from the partition's final DEF: one cluster without its spare flop."""
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[4]))

from checks import common  # noqa: E402

LEFT_OUT = "spare_c12_sdfhx1_0"


def main():
    source = common.input_file("def", "slp_part")
    out = pathlib.Path(sys.argv[1])
    text = source.read_text()
    line = re.search(r"^\s*-\s+" + LEFT_OUT + r"\s.*?;\n", text, re.M | re.S)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not line or not count:
        sys.exit(f"{LEFT_OUT} or the COMPONENTS line not found in {source}")
    text = text[:line.start()] + text[line.end():]
    text = text.replace(count[0], f"COMPONENTS {int(count[1]) - 1} ;", 1)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main()
