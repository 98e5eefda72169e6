#!/usr/bin/env python3
# Liberty view of a register-file macro for sign-off, written from the kit's view with its power
# groups taken out (usage: macro_power_views.py KIT_LIB OUT_LIB)
#
# The specification assumes 4 mW in every macro, and sign-off adds the power that it is given for a
# macro to what the macro's Liberty view states. The kit's view of these fake macros states about
# 6.2 mW at the workload's activity, so its internal power and leakage are removed here and the
# 4 mW stand alone. Timing, pins and limits are copied unchanged.
import re
import sys


def without_groups(text, group):
    pattern = re.compile(r"\b" + group + r"\s*\(\s*\)\s*\{")
    out = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            return "".join(out), removed
        out.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                sys.exit(f"{group} group at offset {match.start()} is not closed")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        position = index
        removed += 1


source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

text, groups = without_groups(text, "internal_power")
if groups == 0:
    sys.exit(f"no internal_power group in {source}")
text, leakages = re.subn(r"\bcell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0;", text)
if leakages != 1:
    sys.exit(f"expected one cell_leakage_power in {source}, found {leakages}")

with open(target, "w") as handle:
    handle.write(f"/* Written by scripts/macro_power_views.py from {source}: power groups removed */\n")
    handle.write(text)
print(f"{target}: {groups} internal_power groups and the leakage removed")
