"""Writes copies of the partition's Liberty model with a max_transition on every input but the clock.

Usage: limit_inputs.py LIMIT_PS SOURCE TARGET [SOURCE TARGET ...]

The partition's first cells behind its inputs allow the library's 320 ps of transition, and a model made from
write_timing_model carries no limit on its pins, so without one the top's repair and its sign-off never judge
the slew at a partition input. A source without any input pin, or with a pin that already has a limit, stops
the script.
"""
import re
import sys

limit, pairs = sys.argv[1], sys.argv[2:]
if not pairs or len(pairs) % 2:
    sys.exit("usage: limit_inputs.py LIMIT_PS SOURCE TARGET [SOURCE TARGET ...]")
float(limit)
for source, target in zip(pairs[0::2], pairs[1::2]):
    text = open(source).read()
    if "max_transition" in text:
        sys.exit(f"{source} already holds a max_transition")
    count = 0

    def add_limit(match):
        global count
        if match.group(1) == "clk":
            return match.group(0)
        count += 1
        return f"{match.group(0)}\n      max_transition : {limit};"

    text = re.sub(r'pin\("([^"]+)"\) \{\n\s*direction : input;', add_limit, text)
    if count == 0:
        sys.exit(f"no input pin found in {source}")
    open(target, "w").write(text)
    print(f"{target}: max_transition {limit} ps on {count} inputs")
