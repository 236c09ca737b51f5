#!/usr/bin/env python3
# Bad input for the frozen outline check: re_tvalid moved one track north in the final DEF.
import re
import sys

path = sys.argv[1]
text = open(path).read()
pin = re.compile(r"(- re_tvalid \+ NET re_tvalid.*?PLACED \( )(\d+) (\d+)( \))", re.S)
match = pin.search(text)
if not match:
    sys.exit("move_pin: re_tvalid has no placed pin")
moved = match.group(1) + match.group(2) + " " + str(int(match.group(3)) + 144) + match.group(4)
open(path, "w").write(text[:match.start()] + moved + text[match.end():])
