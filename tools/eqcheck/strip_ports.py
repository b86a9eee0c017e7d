"""Copy a flat netlist without the named output ports of its top module.

The nets stay as wires, so that the cells which drove the ports are kept and
the checker compares the rest."""
import re
import sys


def strip(text, top, ports):
    start = re.search(r"^module\s+\\?%s\b" % re.escape(top), text, re.M)
    if not start:
        raise SystemExit(f"module {top} not found")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(";") + 1
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        pattern = re.compile(r"\s*,?\s*\\?%s\b(?!\[)" % re.escape(port))
        header, count = pattern.subn("", header, count=1)
        if not count:
            raise SystemExit(f"port {port} not found in the header of {top}")
        header = header.replace("(,", "(").replace(", )", ")")
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?\\?%s\s*;)" % re.escape(port), re.M)
        rest, count = declaration.subn(r"\1wire\2", rest, count=1)
        if not count:
            raise SystemExit(f"no output declaration of {port} in {top}")
    return text[:start.start()] + header + rest + text[end:]


def main():
    source, target, top, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, ports))


if __name__ == "__main__":
    main()
