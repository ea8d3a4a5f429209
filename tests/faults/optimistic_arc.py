#!/usr/bin/env python3
# deliberate test bug: the delays of the enc_clk to enc_tready arc cut by 10% in a copy of the SS timing model, as
# a model characterized without the port's own load would give them
import os
import re
import sys

MODEL = os.path.join(os.environ.get("FAULT_VIEWS", "build/flow/views"), "holtite_dpd_SS.lib")

with open(MODEL) as handle:
    text = handle.read()
start = text.find('pin("enc_tready") {')
end = text.find("\n    pin(", start + 1)
if start < 0 or end < 0:
    sys.exit(f"fault: no pin enc_tready in {MODEL}")


def faster(match):
    values = ",".join(f"{0.9 * float(value):.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'


pin, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', faster,
                     text[start:end])
if count != 2:
    sys.exit(f"fault: {count} delay tables on enc_tready, not 2")
print(f"fault: enc_clk to enc_tready delays cut by 10% in {MODEL}")

# written beside the model and then renamed, so that no other link to the file sees the change
with open(MODEL + ".fault", "w") as handle:
    handle.write(text[:start] + pin + text[end:])
os.replace(MODEL + ".fault", MODEL)
