#!/usr/bin/env python3
"""Proof that a scan flop samples no D pin while its scan enable is high, and no SI pin while it is low.

The shift mode's constraints drop the hold check on every scan flop's D pin, since scan_en is 1
there, and the functional mode's drop it on every scan flop's SI pin, since scan_en is 0 there.
This script reads the next-state function of each scan flop cell (SDFH*) from the kit's Liberty
files and evaluates it over every value of D, SE and SI: with SE at the given value, the next state
must not depend on the given pin. It prints one line a cell and fails if any cell's next state
depends on that pin, or if no cell was found.

    d_unsampled.py [--pin D --se 1 | --pin SI --se 0] LIBERTY...

With the other value of SE each check must fail, since the flop then loads that pin; those runs
show the check catching a dependence.
"""
import argparse
import gzip
import itertools
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def scan_flops(text):
    """(cell, next_state) for each SDFH cell of a Liberty text."""
    found = []
    for match in re.finditer(r"cell\s*\(\s*(SDFH\w*)\s*\)", text):
        start = match.end()
        following = re.search(r"\n\s*cell\s*\(", text[start:])
        body = text[start:start + following.start()] if following else text[start:]
        state = re.search(r'next_state\s*:\s*"([^"]*)"', body)
        if state is None:
            raise SystemExit(f"FAIL {match.group(1)}: no next_state in its ff group")
        found.append((match.group(1), state.group(1)))
    return found


def evaluate(expression, values):
    """Liberty Boolean syntax: ! not, * and, + or, parentheses; pin names as variables."""
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", python)) - {"not", "and", "or"}
    unknown = names - set(values)
    if unknown:
        raise SystemExit(f"FAIL unparsed names {sorted(unknown)} in {expression!r}")
    return bool(eval(python, {"__builtins__": {}}, dict(values)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", choices=("D", "SI"), default="D")
    parser.add_argument("--se", type=int, choices=(0, 1), default=1)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    cells = []
    for path in arguments.liberty:
        cells.extend(scan_flops(read(path)))
    if not cells:
        print("FAIL no scan flop cell found")
        return 1
    failed = 0
    for cell, expression in cells:
        dependent = []
        other = "SI" if arguments.pin == "D" else "D"
        for held in (0, 1):
            states = {evaluate(expression, {arguments.pin: value, other: held, "SE": arguments.se}) for value in (0, 1)}
            if len(states) > 1:
                dependent.append(f"{other}={held}")
        if dependent:
            failed += 1
            print(f"FAIL {cell}: next state {expression!r} depends on {arguments.pin} at SE={arguments.se}, {', '.join(dependent)}")
        else:
            print(f"PASS {cell}: next state {expression!r} is independent of {arguments.pin} at SE={arguments.se}")
    verdict = f"{arguments.pin}-UNSAMPLED {'FAIL' if failed else 'PASS'}"
    print(f"{verdict}: {len(cells) - failed} of {len(cells)} scan flop cells, {arguments.pin} at SE={arguments.se}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
