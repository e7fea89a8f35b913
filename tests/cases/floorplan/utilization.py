#!/usr/bin/env python3
"""Write a copy of the good floorplan case whose cells fill a given share of the free rows.

The added buffers are unplaced, so they count only toward utilization."""
import re
import sys
from pathlib import Path

FREE_UM2 = 2220.2
BUFFER = ("BUFx24_ASAP7_75t_R", 1.62 * 0.27)

percent, out = float(sys.argv[1]), Path(sys.argv[2])
text = (Path(__file__).parent / "good.def").read_text()
count = round(FREE_UM2 * percent / 100 / BUFFER[1])
found = re.search(r"COMPONENTS (\d+) ;", text)
lines = "".join(f"    - u_load{index} {BUFFER[0]} ;\n" for index in range(count))
text = text.replace(found[0], f"COMPONENTS {int(found[1]) + count} ;").replace("END COMPONENTS", lines + "END COMPONENTS")
out.write_text(text)
