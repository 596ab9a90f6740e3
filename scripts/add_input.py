#!/usr/bin/env python3
# Unread input on a reference

import argparse
import re
import sys


# Give a one-module reference one more input that nothing reads. Release 1.3's
# units lack the test enable of release 1.4's, and the equivalence checker
# compares two designs only where their ports agree.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("reference")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.reference).read()
    modules = re.findall(r"^module\s", text, re.M)
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);\n", text, re.M | re.S)
    if len(modules) != 1 or not header:
        sys.exit(f"add_input: FAIL {args.reference} does not hold exactly one module")
    ports = [port.strip() for port in header.group(2).split(",")]
    if args.name in ports or re.search(rf"[\s\\]{re.escape(args.name)}\b", text):
        sys.exit(f"add_input: FAIL {args.name} is already a name in {header.group(1)}")

    added = (f"module {header.group(1)}({header.group(2)}, {args.name});\n"
             f"  input {args.name};\n"
             f"  wire {args.name};\n")
    open(args.output, "w").write(text[:header.start()] + added + text[header.end():])
    print(f"add_input: {header.group(1)} takes {args.name}, which nothing reads")


if __name__ == "__main__":
    main()
