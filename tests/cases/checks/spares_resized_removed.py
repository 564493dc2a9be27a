#!/usr/bin/env python3
"""Bad input for the spare table: a final DEF with one spare resized and one removed."""

import re
import sys
from pathlib import Path

# Read the good DEF and pick the first tile
source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
tile = re.search(r"^\s*- (spare_\d+_\d+_)and0 ", text, re.M)
if tile is None:
    sys.exit(f"no spare tile in {source}")
prefix = tile.group(1)

# Resize the tile's first AND gate and drop its second flip-flop
text, resized = re.subn(rf"(- {prefix}and0 )AND2x2_", r"\1AND2x4_", text)
text, removed = re.subn(rf"^\s*- {prefix}dff1 [^;]*;\n", "", text, flags=re.M)
if resized != 1 or removed != 1:
    sys.exit(f"expected one resize and one removal, made {resized} and {removed}")
target.write_text(text)
print(f"wrote {target}: {prefix}and0 as AND2x4, {prefix}dff1 removed")
