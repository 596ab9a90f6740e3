#!/usr/bin/env python3
"""Judge a bench run against the list of runs that miss."""

import argparse
import re
import sys
from pathlib import Path


def read_list(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise ValueError(f"{path}:{number}: expected four tab-separated fields")
        period, run, miss, reason = (field.strip() for field in fields)
        entries.append({"period": float(period), "run": run, "miss": miss, "reason": reason})
    return entries


def run_name(arguments):
    return re.sub(r" *\+case_root=\S*", "", arguments).strip()


def judge(entries, period, arguments, text):
    """Verdict of one log: pass, fail, listed (the listed miss alone) or stale (listed, yet passed)."""
    lines = text.splitlines()
    passed = any(line.strip() == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines)
    # The simulator exits 1 after a bench's own error; any other exit is a crash.
    exits = [line.split()[-1] for line in lines if line.startswith("simulator exit")]
    crashed = any(code != "1" for code in exits) or not any(line.startswith("BENCH ") for line in lines)
    listed = [entry for entry in entries
              if abs(entry["period"] - period) < 1e-6 and entry["run"] == run_name(arguments)]
    if not listed:
        return ("pass" if passed and not crashed else "fail"), ""
    # A run with several rows must miss exactly those, in their order.
    reason = "; ".join(dict.fromkeys(entry["reason"] for entry in listed))
    if passed and not crashed:
        return "stale", reason
    misses = [re.sub(r"^MISS [0-9.]+ ns: ", "", line.strip()) for line in lines if line.startswith("MISS")]
    if not crashed and misses == [entry["miss"] for entry in listed] and any("BENCH FAIL" in line for line in lines):
        return "listed", reason
    return "fail", reason


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--args", required=True, help="the run's plus arguments")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        entries = read_list(args.list)
        text = Path(args.log).read_text(errors="replace")
    except (OSError, ValueError) as error:
        print(f"listed miss: {error}")
        return 1
    verdict, reason = judge(entries, args.period, args.args, text)
    if verdict == "listed":
        print(f"listed miss: {reason}")
        return 0
    if verdict == "stale":
        print(f"listed miss passed, so its row must go: {reason}")
        return 1
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
