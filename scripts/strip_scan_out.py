#!/usr/bin/env python3
# Scan outputs off a netlist

import argparse
import re
import sys


def fail(message):
    print(f"strip_scan_out: error: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser(
    description="Copy a flat Verilog netlist with one output port turned into an internal wire.")
parser.add_argument("netlist", help="netlist to read")
parser.add_argument("output", help="copy to write")
parser.add_argument("--top", default="nbis", help="module that owns the port (default nbis)")
parser.add_argument("--port", default="scan_out", help="output port to take off (default scan_out)")
args = parser.parse_args()

print(f"strip_scan_out: reading {args.netlist}")
try:
    with open(args.netlist) as source:
        text = source.read()
except OSError as error:
    fail(f"can't read {args.netlist}: {error.strerror}")

# Find the top module's port list
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((?P<ports>[^;]*?)\)\s*;", text)
if not header:
    fail(f"no module {args.top} with a port list in {args.netlist}")
ports = [name.strip() for name in header.group("ports").split(",")]
if any(re.search(r"\b(input|output|inout)\b", name) for name in ports):
    fail(f"module {args.top} declares its ports in the header, which this script does not handle")
if args.port not in ports:
    fail(f"{args.port} is not in the port list of module {args.top}")

# Drop the port from the list
kept = [name for name in ports if name != args.port]
end = text.find("endmodule", header.end())
if end < 0:
    fail(f"module {args.top} has no endmodule")
before = text[:header.start("ports")] + ",\n    ".join(kept) + text[header.end("ports"):header.end()]
body = text[header.end():end]
print(f"strip_scan_out: took {args.port} off the port list of {args.top} ({len(ports)} ports, {len(kept)} left)")

# Declare the port as a wire
# The cells that drive the net stay, so only the port goes.
declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(args.port) + r"\s*;", re.MULTILINE)
body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2) or ''} {args.port};", body)
if count != 1:
    fail(f"{count} output declarations of {args.port} in module {args.top}, expected one")
print(f"strip_scan_out: declared {args.port} as a wire")

# Write the copy
with open(args.output, "w") as target:
    target.write(before + body + text[end:])
print(f"strip_scan_out: wrote {args.output}")
