#!/usr/bin/env python3
"""Writes a copy of a DEF with its first signal pin moved by one track
(0.144 um), the bad input that the pin list check must fail on."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
section = re.search(r"^PINS \d+ ;\n", text, re.M)
if not section:
    sys.exit("move_pin: %s has no PINS section" % source)
pattern = re.compile(r"(- (\S+) \+ NET \S+(?:(?! ;\n).)*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.S)
for match in pattern.finditer(text, section.end()):
    if "+ USE POWER" in match.group(0) or "+ USE GROUND" in match.group(0):
        continue
    moved = match.group(1) + str(int(match.group(3)) + 144) + " " + match.group(4) + match.group(5)
    text = text[:match.start()] + moved + text[match.end():]
    print("move_pin: %s moved by 144 database units in x" % match.group(2))
    break
else:
    sys.exit("move_pin: no signal pin in %s" % source)
open(target, "w").write(text)
