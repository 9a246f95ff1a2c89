#!/usr/bin/env python3
"""Writes the [frozen] exceptions of a functional ECO into a sign-off configuration.

Usage: frozen_except.py REPORT CONFIG [--check]

REPORT is scripts/eco_diff.py's report of the change. The start cells that the change removes and the
registers that it adds (new sinks of the clock tree) replace the list after 'except =' in the [frozen] table
of CONFIG. With --check the file is left alone and the script fails if its list differs.
"""
import re
import sys


def main():
    report, config = sys.argv[1], sys.argv[2]
    check = "--check" in sys.argv[3:]
    removed = []
    registers = []
    for line in open(report):
        match = re.match(r"removed ([^\s:]+) \S+$", line.strip())
        if match:
            removed.append(match.group(1))
        match = re.match(r"register (\S+) \S+ on \S+$", line.strip())
        if match:
            registers.append(match.group(1).replace("[", "\\\\[").replace("]", "\\\\]"))
    names = sorted(removed) + sorted(registers)
    lines = ["except = ["] + [f'  "{name}",' for name in names] + ["]"]
    text = open(config).read()
    pattern = re.compile(r"^except = \[.*?^\]$", re.S | re.M)
    if not pattern.search(text):
        print(f"FAIL frozen_except: no except list in {config}")
        return 1
    new_text = pattern.sub(lambda match: "\n".join(lines), text, count=1)
    print(f"frozen_except: {len(removed)} removed cells and {len(registers)} added registers")
    if check:
        if new_text != text:
            print(f"FAIL frozen_except: the list in {config} is not that of {report}")
            return 1
        return 0
    open(config, "w").write(new_text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
