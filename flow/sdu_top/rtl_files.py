#!/usr/bin/env python3
"""RTL files of sdu_top for synthesis"""

import json
import re
import sys
from pathlib import Path

HARDENED = {"sdu_bank"}

# Read the design description
# The file names count from the description's folder, or from the folder
# given as a second argument
design = Path(sys.argv[1])
root = Path(sys.argv[2]) if len(sys.argv) > 2 else design.parent
description = json.loads(design.read_text())
files = [name for name in description["files"] if not name.startswith("rtl/macros/")]

# Find the modules that each file defines and instantiates
defined = {}
uses = {}
for name in files:
    text = re.sub(r"/\*.*?\*/", "", (root / name).read_text(), flags=re.S)
    text = re.sub(r"//.*", "", text)
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
        defined[match.group(1)] = name
        uses[match.group(1)] = set(re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", match.group(2), re.M))

# Walk down from the top, stopping at the hardened partition, whose views stand in for it
needed = set()
pending = [description["top"]]
while pending:
    module = pending.pop()
    if module in needed or module in HARDENED or module not in defined:
        continue
    needed.add(module)
    pending.extend(uses[module])

# Keep packages and the files of the modules reached, in the description's order
keep = [name for name in files if name not in defined.values() or any(defined[m] == name for m in needed)]
print(" ".join(str(root / name) for name in keep))
