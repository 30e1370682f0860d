#!/usr/bin/env python3
import argparse
import re
import sys


def remove_output(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"remove_output: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    if names.count(port) != 1:
        sys.exit(f"remove_output: {port} is not a port of {top}")
    names.remove(port)
    ports = ",\n    ".join(names)
    text = text[:header.start()] + f"module {top} (\n    {ports});" + text[header.end():]

    # the port becomes an internal net, so that the cells on it stay legal
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                             re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=2)
    if count != 1:
        sys.exit(f"remove_output: {count} output declarations of {port}")
    duplicate = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
    if len(duplicate.findall(text)) > 1:
        text = duplicate.sub("", text, count=1)
    return text


def main():
    parser = argparse.ArgumentParser(description="copy a flat netlist with some outputs of its top made internal")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    for port in args.port:
        text = remove_output(text, args.top, port)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
