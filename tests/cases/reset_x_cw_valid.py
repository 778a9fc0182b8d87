#!/usr/bin/env python3
"""RTL copy whose cw_valid register has no reset and loads only with a row."""

import pathlib
import shutil
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)

path = target / "deinterleave.v"
text = path.read_text()
edits = [
    ("            cw_valid <= 1'b0;\n", ""),
    ("            cw_valid <= row_valid & row_enable;\n",
     "            if (row_valid)\n                cw_valid <= row_enable;\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"reset_x_cw_valid: '{old.strip()}' is not in {path} exactly once")
    text = text.replace(old, new)
path.write_text(text)
print(f"reset_x_cw_valid: {path} has cw_valid without reset")
