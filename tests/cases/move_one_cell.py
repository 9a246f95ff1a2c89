#!/usr/bin/env python3
"""Test input for make top-unchanged-case: copies a DEF with the first placed component moved by 480 units
(one site of the kit's rows) in x."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", text[text.index("COMPONENTS"):])
if not match:
    sys.exit("move_one_cell: no placed component")
start = text.index("COMPONENTS") + match.start()
end = text.index("COMPONENTS") + match.end()
moved = f"{match.group(1)}{int(match.group(2)) + 480} {match.group(3)}{match.group(4)}"
open(target, "w").write(text[:start] + moved + text[end:])
print(f"move_one_cell: moved one component by 480 units in {target}")
