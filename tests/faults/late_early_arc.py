#!/usr/bin/env python3
# deliberate test bug: the early delays of the core_clk to dac_valid arc raised by 10% in a copy of the FF early
# timing model, as a model that gives the late path's arrival at the early side would
import os
import re
import sys

MODEL = os.path.join(os.environ.get("FAULT_VIEWS", "build/flow/views"), "holtite_dpd_FF_early.lib")

with open(MODEL) as handle:
    text = handle.read()
start = text.find('pin("dac_valid") {')
end = text.find("\n    pin(", start + 1)
if start < 0 or end < 0:
    sys.exit(f"fault: no pin dac_valid in {MODEL}")


def slower(match):
    values = ",".join(f"{1.1 * float(value):.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'


pin, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', slower,
                     text[start:end])
if count != 2:
    sys.exit(f"fault: {count} delay tables on dac_valid, not 2")
print(f"fault: core_clk to dac_valid early delays raised by 10% in {MODEL}")

# written beside the model and then renamed, so that no other link to the file sees the change
with open(MODEL + ".fault", "w") as handle:
    handle.write(text[:start] + pin + text[end:])
os.replace(MODEL + ".fault", MODEL)
