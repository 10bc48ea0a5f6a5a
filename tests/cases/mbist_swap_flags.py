#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The top netlist with the miscompare flags of lanes 1 and 2 crossed on the way from u_channel0, so
# that a march with both lanes faulty, or with neither, still reads right.
if len(sys.argv) != 3:
    sys.exit("usage: mbist_swap_flags.py TOP_NETLIST OUT")
text = Path(sys.argv[1]).read_text()
instance = re.search(r"^\s*sfc_channel u_channel0 \(.*?\);", text, re.S | re.M)
if not instance:
    sys.exit("no u_channel0 in " + sys.argv[1])
block = instance.group(0)
flags = re.search(r"\.bist_fail\(\{\s*(\S+ ,)\s*(\S+ ,)\s*(\S+ ,)\s*(\S+ )\}\)", block)
if not flags:
    sys.exit("no four-bit bist_fail connection on u_channel0")
lane3, lane2, lane1, lane0 = flags.groups()
swapped = f".bist_fail({{{lane3}\n    {lane1}\n    {lane2}\n    {lane0}}})"
block = block[:flags.start()] + swapped + block[flags.end():]
Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
Path(sys.argv[2]).write_text(text[:instance.start()] + block + text[instance.end():])
print(f"u_channel0 bist_fail[2:1] crossed: {lane2.strip(' ,')} <-> {lane1.strip(' ,')}")
