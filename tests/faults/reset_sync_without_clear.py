#!/usr/bin/env python3
# deliberate test bug: the two flops of the core reset synchronizer mapped to plain flops in a copy of the
# synthesized netlist, so core_rst_n no longer clears them and the core domain never sees its reset
import os
import re
import sys

NETLIST = "build/flow/synth.v"

with open(NETLIST) as handle:
    text = handle.read()
flop = re.compile(r"DFFASRHQNx1_ASAP7_75t_(\w+)( \\u_core_reset_sync\.release_chain\[\d\]\S*\s+\()(.*?)\);", re.S)


def plain(match):
    pins = re.sub(r",\s*\.(RESETN|SETN)\([^()]*\)", "", match.group(3))
    return f"DFFHQNx1_ASAP7_75t_{match.group(1)}{match.group(2)}{pins});"


text, count = flop.subn(plain, text)
if count != 2:
    sys.exit(f"fault: {count} flops of the core reset synchronizer in {NETLIST}, not 2")
print(f"fault: core reset synchronizer without its clear in {NETLIST}")

# written beside the netlist and then renamed, so that no other link to the file sees the change
with open(NETLIST + ".fault", "w") as handle:
    handle.write(text)
os.replace(NETLIST + ".fault", NETLIST)
