# Kit cell library for netlist simulation

import os
import re
from pathlib import Path

from simulation import KIT_CELL_FILES, CheckError, require_file, say

# Add the portless cells of placed netlists
KIT_FILES = KIT_CELL_FILES + ["empty.v"]

# Copy every model for three thresholds, because the kit models only the RVT cells
THRESHOLDS = ["R", "L", "SL"]

BLOCK = re.compile(r"^(primitive|module)\s+(\w+)(.*?)^end\1\b", re.S | re.M)


def build_cell_library(out_dir):
    """Write the kit's cell models once for each threshold into out_dir and give the file.

    The file is made at run time and stays outside the repository.
    """
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"

    # Collect primitives and cell modules
    primitives = []
    modules = []
    for name in KIT_FILES:
        text = require_file(folder / name, "kit cell model").read_text()
        for match in BLOCK.finditer(text):
            if match.group(1) == "module":
                modules.append((match.group(2), match.group(0)))
            elif match.group(2) not in dict(primitives):
                primitives.append((match.group(2), match.group(0)))
    if not modules:
        raise CheckError(f"no cell models found in {folder}")

    # Rename every cell for each threshold
    lines = ["`timescale 1ns/10ps"]
    lines += [body for _, body in primitives]
    count = 0
    for name, body in modules:
        if not name.endswith("_ASAP7_75t_R"):
            raise CheckError(f"unexpected cell model name {name}")
        base = name[: -len("R")]
        for threshold in THRESHOLDS:
            lines.append(re.sub(rf"\b{re.escape(name)}\b", base + threshold, body, count=1))
            count += 1

    # Write the library
    out = Path(out_dir) / "kit_cells.v"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    say(f"cell library: {len(modules)} kit cells in {len(THRESHOLDS)} thresholds, {len(primitives)} primitives, in {out}")
    return out
