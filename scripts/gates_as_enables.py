#!/usr/bin/env python3
# Clock gates as enables

# This script generates a copy of the RTL without clock gates. Each clock_gate
# instance becomes an assign of enable | test_enable to the net of its gated
# clock, and each register block on that net moves to the gate's own clock and
# loads only while that net is high, with its asynchronous reset branch left
# outside. A gate or gated block in any other form stops it with an error.

import argparse
import re
import sys
from pathlib import Path

GATE_PORTS = ("clock", "enable", "test_enable", "gated_clock")
IDENTIFIER = r"[A-Za-z_]\w*"


class TransformError(Exception):
    pass


def mask_comments(text):
    """Blank out comments and strings, keeping every offset."""
    masked = list(text)
    index = 0
    while index < len(text):
        if text.startswith("//", index):
            end = text.find("\n", index)
            end = len(text) if end < 0 else end
        elif text.startswith("/*", index):
            end = text.find("*/", index)
            if end < 0:
                raise TransformError("unterminated block comment")
            end += 2
        elif text[index] == '"':
            end = index + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            end += 1
        else:
            index += 1
            continue
        for position in range(index, end):
            if masked[position] != "\n":
                masked[position] = " "
        index = end
    return "".join(masked)


def closing_paren(masked, start):
    """Offset just past the parenthesis that closes the one at start."""
    depth = 0
    for position in range(start, len(masked)):
        if masked[position] == "(":
            depth += 1
        elif masked[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    raise TransformError(f"no closing parenthesis for offset {start}")


def matching_end(masked, start):
    """Offset just past the end that closes the begin at start."""
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b", masked[start:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return start + token.end()
    raise TransformError(f"no end for the begin at offset {start}")


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def indent_at(text, offset):
    line_start = text.rfind("\n", 0, offset) + 1
    return re.match(r"[ \t]*", text[line_start:]).group(0)


def parse_gates(text, masked, name):
    """Find every clock_gate instance and read its four connections."""
    gates = []
    for found in re.finditer(r"\bclock_gate\b", masked):
        if re.search(r"\bmodule\s+$", masked[:found.start()]):
            raise TransformError(f"{name}:{line_of(text, found.start())}: the clock_gate module itself is not transformed")
        header = re.compile(rf"\s+({IDENTIFIER})\s*\(").match(masked, found.end())
        if not header:
            raise TransformError(f"{name}:{line_of(text, found.start())}: clock_gate instance in an unknown form")
        open_paren = header.end() - 1
        close_paren = closing_paren(masked, open_paren)
        semicolon = re.compile(r"\s*;").match(masked, close_paren)
        if not semicolon:
            raise TransformError(f"{name}:{line_of(text, found.start())}: no semicolon after clock_gate {header.group(1)}")

        # read the named connections
        connections = {}
        position = open_paren + 1
        while True:
            port = re.compile(rf"\s*\.({IDENTIFIER})\s*\(").match(masked, position)
            if not port:
                break
            expression_end = closing_paren(masked, port.end() - 1)
            connections[port.group(1)] = " ".join(text[port.end():expression_end - 1].split())
            separator = re.compile(r"\s*,").match(masked, expression_end)
            position = separator.end() if separator else expression_end
        if masked[position:close_paren - 1].strip():
            raise TransformError(f"{name}:{line_of(text, found.start())}: clock_gate {header.group(1)} has connections that are not by name")
        if tuple(sorted(connections)) != tuple(sorted(GATE_PORTS)):
            raise TransformError(f"{name}:{line_of(text, found.start())}: clock_gate {header.group(1)} connects {sorted(connections)}")

        gated = re.fullmatch(rf"({IDENTIFIER})(\[\d+\])?", connections["gated_clock"])
        if not gated:
            raise TransformError(f"{name}:{line_of(text, found.start())}: gated clock {connections['gated_clock']} is not a net or one bit of it")
        if not re.fullmatch(IDENTIFIER, connections["clock"]):
            raise TransformError(f"{name}:{line_of(text, found.start())}: clock {connections['clock']} is not a net")
        gates.append({
            "instance": header.group(1),
            "start": found.start(),
            "end": semicolon.end(),
            "net": gated.group(1),
            **connections,
        })
    return gates


def transform(text, name):
    masked = mask_comments(text)
    gates = parse_gates(text, masked, name)
    if not gates:
        return text, 0, 0

    # one clock for every gated net
    clocks = {}
    for gate in gates:
        if clocks.setdefault(gate["net"], gate["clock"]) != gate["clock"]:
            raise TransformError(f"{name}: gated net {gate['net']} has gates on {clocks[gate['net']]} and {gate['clock']}")

    edits = []

    # replace each gate by its enable
    for gate in gates:
        edits.append((gate["start"], gate["end"],
                      f"assign {gate['gated_clock']} = ({gate['enable']}) | ({gate['test_enable']});"))

    # move every block on a gated net to the gate's clock, behind the enable
    nets = "|".join(re.escape(net) for net in clocks)
    block_pattern = re.compile(
        rf"always_ff\s*@\s*\(\s*posedge\s+(?P<net>{nets})(?P<bit>\s*\[[^\]]+\])?\s*"
        rf"(?:or\s+negedge\s+(?P<reset>{IDENTIFIER})\s*)?\)\s*(?P<begin>begin)\b")
    blocks = 0
    used = set()
    for block in block_pattern.finditer(masked):
        net = block.group("net")
        enable = net + ("".join(block.group("bit").split()) if block.group("bit") else "")
        used.add(net)
        blocks += 1
        clock_start = masked.index("posedge", block.start()) + len("posedge")
        clock_end = block.end("bit") if block.group("bit") else block.end("net")
        edits.append((clock_start, clock_end, f" {clocks[net]}"))

        body_start = block.end("begin")
        block_end = matching_end(masked, block.start("begin"))
        body_close = block_end - len("end")
        reset = block.group("reset")
        if reset:
            # the reset branch first, then the loads behind the enable
            branch = re.compile(rf"\s*if\s*\(\s*!\s*{re.escape(reset)}\s*\)\s*(begin)\b").match(masked, body_start)
            if not branch:
                raise TransformError(f"{name}:{line_of(text, block.start())}: block on {enable} does not open with its reset branch")
            branch_end = matching_end(masked, branch.start(1))
            otherwise = re.compile(r"\s*else\b").match(masked, branch_end)
            if not otherwise:
                raise TransformError(f"{name}:{line_of(text, block.start())}: block on {enable} has no else after its reset branch")
            loads_start = otherwise.end()
        else:
            loads_start = body_start

        # a single begin-end after the else takes the enable in place
        loads = re.compile(r"\s*(begin)\b").match(masked, loads_start)
        if reset and loads and matching_end(masked, loads.start(1)) == len(masked[:body_close].rstrip()):
            edits.append((loads_start, loads.start(1), f" if ({enable}) "))
            continue
        # else wrap the loads in the enable, one level deeper
        outer = indent_at(text, block.start())
        inner = outer + "    "
        loads_text = text[loads_start:body_close].strip().replace("\n", "\n    ")
        prefix = " " if reset else f"\n{inner}"
        edits.append((loads_start, body_close,
                      f"{prefix}if ({enable}) begin\n{inner}    {loads_text}\n{inner}end\n{outer}"))

    unused = set(clocks) - used
    if unused:
        raise TransformError(f"{name}: no register block on gated net {', '.join(sorted(unused))}")

    # a gated net may appear only in its declaration, its gates and its blocks
    for net in clocks:
        for found in re.finditer(rf"\b{re.escape(net)}\b", masked):
            inside = any(start <= found.start() < end for start, end, _ in edits)
            declared = re.fullmatch(r"\s*(logic|wire)\b[^=]*", masked[:found.start()].rsplit(";", 1)[-1])
            if not inside and not declared:
                raise TransformError(f"{name}:{line_of(text, found.start())}: gated net {net} is used outside its gates and blocks")

    edits.sort()
    for before, after in zip(edits, edits[1:]):
        if after[0] < before[1]:
            raise TransformError(f"{name}: edits overlap near line {line_of(text, after[0])}")
    for start, end, replacement in reversed(edits):
        text = text[:start] + replacement + text[end:]
    if re.search(r"\bclock_gate\s+\w+\s*\(", mask_comments(text)):
        raise TransformError(f"{name}: a clock_gate instance is left")
    return text, len(gates), blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path, help="folder of the transformed files")
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    total_gates = 0
    total_blocks = 0
    try:
        for path in args.files:
            text = path.read_text()
            if path.name == "clock_gate.sv":
                continue
            result, gates, blocks = transform(text, path.name)
            (args.out / path.name).write_text(result)
            if gates:
                print(f"gates_as_enables: {path.name}: {gates} gates, {blocks} register blocks")
            total_gates += gates
            total_blocks += blocks
    except TransformError as error:
        print(f"gates_as_enables: FAIL {error}", file=sys.stderr)
        return 1
    print(f"gates_as_enables: {total_gates} gate instances and {total_blocks} register blocks rewritten in {len(args.files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
