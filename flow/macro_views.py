#!/usr/bin/env python3
import pathlib
import re
import sys

sram_dir = pathlib.Path(sys.argv[1])
out_dir = pathlib.Path(sys.argv[2])
macros = sys.argv[3:]
out_dir.mkdir(parents=True, exist_ok=True)

for macro in macros:
    # drop the 0.04 ns limit on address and mask pins, which no cell can drive at the slow corner
    lib = (sram_dir / "lib" / f"{macro}_TT_1p8V_25C.lib").read_text()
    lib = re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", lib, flags=re.M)
    (out_dir / f"{macro}.lib").write_text(lib)

    # give every input pin a gate area, so that antenna repair sees the nets into the macro
    lef_lines = []
    pin_is_input = False
    for line in (sram_dir / "lef" / f"{macro}.lef").read_text().splitlines():
        lef_lines.append(line)
        if re.match(r"\s*PIN\s", line):
            pin_is_input = False
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            pin_is_input = True
            indent = line[: len(line) - len(line.lstrip())]
            lef_lines.append(f"{indent}ANTENNAGATEAREA 0.06 ;")
    (out_dir / f"{macro}.lef").write_text("\n".join(lef_lines) + "\n")
