#!/usr/bin/env python3
# =============================================================================
# macro_power_view.py : SRAM Liberty copy without power tables
# =============================================================================
"""Write a copy of a fakeram Liberty view whose internal and leakage power are
zero. Sign-off adds the specification's power for each macro to the view's own,
so the view's figures would be counted twice. Timing groups are copied as they
are."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: macro_power_view.py SOURCE.lib OUTPUT.lib")
source, output = sys.argv[1:]
text = open(source).read()

# Power tables
table = re.compile(r'((?:rise|fall)_power\s*\([^)]*\)\s*\{[^{}]*?values\s*\()([^)]*)(\))', re.S)


def zero(match):
    numbers = re.findall(r'[-+0-9.eE]+', match.group(2))
    return match.group(1) + '"' + ", ".join("0" for _ in numbers) + '"' + match.group(3)


text, tables = table.subn(zero, text)

# Leakage
text, leakages = re.subn(r'(?<!_)(cell_leakage_power\s*:\s*)[-+0-9.eE]+', r'\g<1>0', text)

# A view without power tables or leakage is not the one this was written for
if tables == 0 or leakages != 1:
    sys.exit(f"{source}: {tables} power tables and {leakages} leakage figures, expected some and one")
if re.search(r'(?:rise|fall)_power[^{]*\{[^{}]*values\s*\(\s*"[^"]*[1-9]', text):
    sys.exit(f"{source}: a power table kept a non-zero value")

open(output, "w").write(text)
print(f"{output}: {tables} power tables and the leakage set to zero")
