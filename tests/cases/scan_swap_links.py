#!/usr/bin/env python3
import re
import sys

# Two scan flops far apart in the netlist, so on different chains, trade their scan inputs.
FIRST, SECOND = 100, 7000

path = sys.argv[1]
text = open(path).read()
links = list(re.finditer(r"\.SI\((\\\S+ |[^()\s]+)\)", text))
first, second = links[FIRST], links[SECOND]
print(f"swapped scan inputs {first.group(1).strip()} and {second.group(1).strip()}")
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
        + first.group(1) + text[second.end(1):])
open(path, "w").write(text)
