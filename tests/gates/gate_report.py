#!/usr/bin/env python3
"""Clock gate activity over several bench runs."""

import argparse
import re
import sys
from pathlib import Path

GATE_MODULE = "clock_gate"
KIT_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
GATE_LINE = re.compile(
    r"^GATE (?P<path>\S+) open (?P<open>\d+) test (?P<test>\d+) closed (?P<closed>\d+)"
    r" reset (?P<reset>\d+) unknown (?P<unknown>\d+) gated (?P<gated>\d+) stray (?P<stray>\d+)$"
)
TOKEN = re.compile(
    r"\s+|(?P<id>[A-Za-z_][A-Za-z0-9_$]*)|(?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+|\d+)"
    r"|(?P<punct><=|>=|==|!=|\+\+|\+=|<<|>>|.)",
    re.S,
)


class ListError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r'"(?:\\.|[^"\\])*"', '""', text)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group("id") is not None:
            tokens.append(match.group("id"))
        elif match.group("number") is not None:
            tokens.append(match.group("number"))
        elif match.group("punct") is not None:
            tokens.append(match.group("punct"))
    return tokens


def closing(tokens, start):
    """Index of the parenthesis that closes tokens[start]."""
    depth = 0
    for index in range(start, len(tokens)):
        if tokens[index] in "([{":
            depth += 1
        elif tokens[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index
    raise ListError("unbalanced parentheses")


def evaluate(tokens, env, where):
    """Value of a constant integer expression."""
    words = []
    for token in tokens:
        if re.fullmatch(r"\d+", token):
            words.append(token)
        elif re.fullmatch(r"\d+'[sS]?[dD]\d+", token):
            words.append(token.split("'")[1].lstrip("sSdD"))
        elif env.get(token) is not None:
            words.append(str(env[token]))
        elif token in ("+", "-", "*", "/", "%", "(", ")", "<<", ">>"):
            words.append("//" if token == "/" else token)
        else:
            raise ListError(f"{where}: can't evaluate '{' '.join(tokens)}'")
    try:
        return int(eval(" ".join(words), {"__builtins__": {}}))
    except Exception as error:
        raise ListError(f"{where}: can't evaluate '{' '.join(tokens)}': {error}") from None


class Module:
    def __init__(self, name, tokens):
        self.name = name
        self.tokens = tokens
        self.params = []
        self.instances = []


def read_modules(files):
    modules = {}
    for file in files:
        tokens = tokenize(strip_comments(Path(file).read_text()))
        index = 0
        while index < len(tokens):
            if tokens[index] == "module":
                end = tokens.index("endmodule", index)
                name = tokens[index + 1]
                modules[name] = Module(name, tokens[index + 2:end])
                index = end
            index += 1
    return modules


def parse_module(module, known):
    tokens = module.tokens

    # parameters and their defaults, in order
    for index, token in enumerate(tokens):
        if token in ("parameter", "localparam"):
            cursor = index + 1
            while tokens[cursor + 1] != "=":
                cursor += 1
            stop = cursor + 2
            depth = 0
            while depth > 0 or tokens[stop] not in (",", ";", ")"):
                depth += tokens[stop] in "([{"
                depth -= tokens[stop] in ")]}"
                stop += 1
            module.params.append((tokens[cursor], tokens[cursor + 2:stop]))

    # generate loops and instances
    scopes = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "for" and tokens[index + 1] == "(" and tokens[index + 2] == "genvar":
            header_end = closing(tokens, index + 1)
            header = tokens[index + 3:header_end]
            first, condition, _ = " ".join(header).split(";")
            variable, start = [part.split() for part in first.split("=")]
            bound = condition.split()
            if bound[0] != variable[0] or bound[1] not in ("<", "<="):
                raise ListError(f"{module.name}: loop '{' '.join(header)}' not understood")
            if tokens[header_end + 1] != "begin" or tokens[header_end + 2] != ":":
                raise ListError(f"{module.name}: generate loop without a label")
            scopes.append(("loop", tokens[header_end + 3], variable[0], start, bound[1], bound[2:]))
            index = header_end + 4
            continue
        if token == "begin":
            label = tokens[index + 2] if index + 2 < len(tokens) and tokens[index + 1] == ":" else None
            scopes.append(("block", label))
        elif token == "end":
            if not scopes:
                raise ListError(f"{module.name}: 'end' without 'begin'")
            scopes.pop()
        elif token in known or KIT_GATE.match(token):
            cursor = index + 1
            overrides = {}
            if tokens[cursor] == "#":
                stop = closing(tokens, cursor + 1)
                inner = tokens[cursor + 2:stop]
                position = 0
                while position < len(inner):
                    if inner[position] == ".":
                        value_end = closing(inner, position + 2)
                        overrides[inner[position + 1]] = inner[position + 3:value_end]
                        position = value_end
                    position += 1
                cursor = stop + 1
            if re.fullmatch(r"[A-Za-z_]\w*", tokens[cursor]) and tokens[cursor + 1] in ("(", "["):
                if tokens[cursor + 1] == "[":
                    raise ListError(f"{module.name}: instance array {tokens[cursor]} not supported")
                for scope in scopes:
                    if scope[0] == "block" and scope[1] is not None:
                        raise ListError(f"{module.name}: instance {tokens[cursor]} inside block {scope[1]}")
                loops = [scope for scope in scopes if scope[0] == "loop"]
                module.instances.append((token, tokens[cursor], overrides, loops))
                index = closing(tokens, cursor + 1)
        index += 1
    if scopes:
        raise ListError(f"{module.name}: 'begin' without 'end'")


def loop_paths(loops, env, where):
    """Every generate prefix and the genvar values that go with it."""
    results = [("", dict(env))]
    for _, label, variable, start, relation, bound in loops:
        expanded = []
        for prefix, values in results:
            first = evaluate(start, values, where)
            last = evaluate(bound, values, where) + (1 if relation == "<=" else 0)
            for value in range(first, last):
                expanded.append((f"{prefix}{label}[{value}].", {**values, variable: value}))
        results = expanded
    return results


def list_gates(files, top, root):
    modules = read_modules(files)
    if top not in modules:
        raise ListError(f"top module {top} not found")
    if GATE_MODULE not in modules:
        raise ListError(f"module {GATE_MODULE} not found")
    for module in modules.values():
        parse_module(module, set(modules))

    gates = []

    def expand(name, overrides, parent_env, path):
        module = modules[name]
        env = {}
        # parameters that no loop bound needs may stay unknown
        for parameter, default in module.params:
            try:
                if parameter in overrides:
                    env[parameter] = evaluate(overrides[parameter], parent_env, f"{path} {parameter}")
                else:
                    env[parameter] = evaluate(default, env, f"{name} {parameter}")
            except ListError:
                env[parameter] = None
        for child, instance, child_overrides, loops in module.instances:
            for prefix, values in loop_paths(loops, env, name):
                child_path = f"{path}.{prefix}{instance}"
                if KIT_GATE.match(child):
                    if name != GATE_MODULE:
                        raise ListError(f"{child_path}: kit clock gate outside {GATE_MODULE}, not watched")
                elif child == GATE_MODULE:
                    gates.append(child_path)
                else:
                    expand(child, child_overrides, values, child_path)

    expand(top, {}, {}, root)
    return gates


def read_log(path, accept_listed=False):
    """Gate lines of one run, and what is wrong with the run."""
    faults = []
    counts = {}
    file = Path(path)
    if not file.is_file() or file.stat().st_size == 0:
        return counts, [f"{path}: missing or empty"]
    text = file.read_text(errors="replace").splitlines()

    # A run whose failure is its one listed miss still counts its gates
    listed = Path(f"{path}.listed")
    if accept_listed and listed.is_file():
        print(f"gates: {path} failed as listed, {listed.read_text().strip()}", flush=True)
    else:
        if not any(line.strip() == "BENCH PASS" for line in text):
            faults.append(f"{path}: no BENCH PASS")
        if any("BENCH FAIL" in line for line in text):
            faults.append(f"{path}: BENCH FAIL")
    for line in text:
        if line.startswith("simulator exit") and not (accept_listed and listed.is_file() and line.split()[-1] == "1"):
            faults.append(f"{path}: {line.strip()}")
        if not line.startswith("GATE"):
            continue
        match = GATE_LINE.match(line.rstrip())
        if match is None:
            faults.append(f"{path}: unparsed line '{line.rstrip()}'")
            continue
        gate = match.group("path").replace("\\", "")
        if gate in counts:
            faults.append(f"{path}: {gate} reported twice")
        counts[gate] = {key: int(value) for key, value in match.groupdict().items() if key != "path"}
    return counts, faults


# Gate cells with a test enable in a flat netlist
# Escaped names lose their backslash and closing blank, as the monitors
# print them.
def list_cells(path, root):
    cells = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*sg13g2_slgcp_\d+\s+(\\\S+|\S+)\s*\(", line)
        if match:
            cells.append(f"{root}.{match.group(1).lstrip(chr(92))}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", nargs="+", help="RTL files")
    source.add_argument("--netlist", help="a flat netlist, whose gate cells are the gates")
    parser.add_argument("--top", default="nbis")
    parser.add_argument("--root", default="nbis_tb.dut", help="path of the top in the bench")
    parser.add_argument("--expect-fail", metavar="GATE",
                        help="pass only if the check fails, and on this gate alone")
    parser.add_argument("--logs", nargs="+", required=True, help="one log for each run")
    parser.add_argument("--accept-listed", action="store_true",
                        help="count the gates of a run whose LOG.listed file names its listed miss")
    args = parser.parse_args()

    # list the gates of the RTL or the netlist
    faults = []
    if args.netlist:
        print(f"gates: listing the gate cells of {args.netlist}", flush=True)
        try:
            expected = list_cells(args.netlist, args.root)
        except OSError as error:
            expected = []
            faults.append(f"gate list: {error}")
    else:
        print(f"gates: listing {GATE_MODULE} instances under {args.top}", flush=True)
        try:
            expected = list_gates(args.rtl, args.top, args.root)
        except (ListError, OSError, ValueError, IndexError) as error:
            expected = []
            faults.append(f"gate list: {error}")
    if not expected:
        faults.append("gate list: no gate found in the RTL")
    print(f"gates: {len(expected)} in the RTL, {len(args.logs)} run logs", flush=True)

    # read every run
    totals = {gate: {"open": 0, "closed": 0, "runs_open": 0, "runs_closed": 0} for gate in expected}
    gate_faults = {gate: [] for gate in expected}
    for log in args.logs:
        counts, log_faults = read_log(log, args.accept_listed)
        faults.extend(log_faults)
        name = Path(log).stem
        for gate in expected:
            if gate not in counts:
                gate_faults[gate].append(f"not seen in {name}")
                continue
            count = counts[gate]
            if count["gated"] != count["open"] + count["test"]:
                gate_faults[gate].append(
                    f"{name}: {count['gated']} gated edges against {count['open'] + count['test']} open")
            if count["stray"]:
                gate_faults[gate].append(f"{name}: {count['stray']} gated edges while closed")
            totals[gate]["open"] += count["open"]
            totals[gate]["closed"] += count["closed"]
            totals[gate]["runs_open"] += count["open"] > 0
            totals[gate]["runs_closed"] += count["closed"] > 0
        for gate in sorted(set(counts) - set(expected)):
            faults.append(f"{log}: {gate} is not in the RTL's list")
        print(f"gates: read {log}, {len(counts)} gates{', ' + '; '.join(log_faults) if log_faults else ''}",
              flush=True)

    # judge each gate over all runs
    for gate in expected:
        if totals[gate]["open"] == 0:
            gate_faults[gate].append("never open")
        if totals[gate]["closed"] == 0:
            gate_faults[gate].append("never closed out of reset")

    # print the table
    width = max([len(gate) for gate in expected] + [4])
    print()
    print(f"{'gate':<{width}}  {'open':>10}  {'closed':>10}  {'share':>8}  {'runs':>5}  verdict")
    for gate in expected:
        total = totals[gate]
        edges = total["open"] + total["closed"]
        share = f"{100.0 * total['open'] / edges:7.3f}%" if edges else "       -"
        verdict = "pass" if not gate_faults[gate] else "FAIL " + "; ".join(gate_faults[gate])
        print(f"{gate:<{width}}  {total['open']:>10}  {total['closed']:>10}  {share:>8}  "
              f"{total['runs_open']:>2}/{len(args.logs):<2}  {verdict}")
    print()
    for fault in faults:
        print(f"FAIL {fault}")

    failed = [gate for gate in expected if gate_faults[gate]]
    passed = len(expected) - len(failed)
    failed_count = len(failed) + len(faults)
    if failed_count:
        print(f"GATES FAIL: {len(failed)} of {len(expected)} gates failed, {len(faults)} other faults")
    else:
        print(f"GATES PASS: {len(expected)} gates, each open and closed, over {len(args.logs)} runs")

    # a fault case passes only if the named gate alone failed
    if args.expect_fail:
        caught = failed == [args.expect_fail] and not faults
        print(f"gates: the check {'failed on ' + args.expect_fail + ' alone, as it must' if caught else 'did not fail on ' + args.expect_fail + ' alone'}")
        print(f"fault case: {int(caught)} passed, {int(not caught)} failed")
        return 0 if caught else 1

    print(f"gates: {passed} passed, {failed_count} failed")
    return 0 if failed_count == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
