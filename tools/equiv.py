#!/usr/bin/env python3
"""Prove a gate netlist of demura equal to the RTL.

usage: equiv.py WORK_DIR NETLIST STAGES_DIR RTL_FILE...
"""

import os
import re
import shlex
import shutil
import subprocess
import sys

TOP = "demura"
CLOCKS = ["clk_pix", "clk_map"]
SCAN_OUTPUTS = ["scan_out"]
BUDGET_S = 3600
THREADS = 4


def liberty_files():
    pdk = os.environ["PDK_ROOT"] + "/sky130A/libs.ref"
    return [
        pdk + "/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
        pdk + "/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
        pdk + "/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib",
    ]


def strip_outputs(text, ports):
    # the port becomes an internal wire, so its drivers stay and nothing else moves
    header_end = text.index(";", text.index("module " + TOP))
    header = text[:header_end]
    for port in ports:
        header = re.sub(r"\s*\\?\b%s\b\s*,|,\s*\\?\b%s\b(?=\s*\))" % (port, port), "", header, count=1)
        text = re.sub(r"\boutput(\s+wire)?(\s*\[[^\]]*\])?\s+%s\s*;" % port,
                      lambda match: "wire%s %s;" % (match.group(2) or "", port), text)
    return header + text[header_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.strip())
    work = os.path.realpath(sys.argv[1])
    netlist, stages = sys.argv[2], sys.argv[3]
    sources = [os.path.realpath(path) for path in sys.argv[4:]]
    synth = shlex.split(os.environ.get("SYNTH", "gatesyn"))
    equiv = shlex.split(os.environ.get("EQUIV", "eqcheck"))
    libraries = liberty_files()

    # the checker refuses linked paths and inputs in its own folder
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    # reference
    command = synth + ["ref", "--top", TOP, "-o", os.path.join(inputs, "ref.v")]
    for library in libraries:
        command += ["--lib", library]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    command += ["--findings", os.path.join(work, "findings.txt")] + sources
    subprocess.run(command, check=True)

    # netlist without scan outputs
    with open(netlist) as handle:
        text = handle.read()
    with open(os.path.join(inputs, TOP + ".v"), "w") as handle:
        handle.write(strip_outputs(text, SCAN_OUTPUTS))

    hints = []
    if os.path.isdir(stages):
        shutil.copytree(os.path.realpath(stages), os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # job
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as handle:
        handle.write("input_paths:\n")
        handle.write("  - ['in/ref.v', 'in/ref.v.boxes']\n")
        handle.write("  - ['in/%s.v', 'in/ref.v.boxes']\n" % TOP)
        handle.write("verilog_design1_top: '%s'\n" % TOP)
        handle.write("verilog_design2_top: '%s'\n" % TOP)
        handle.write("liberty_files: [%s]\n" % ", ".join("'%s'" % path for path in libraries))
        handle.write("mode: replace\n")
        handle.write("golden_x: free\n")
        handle.write("coarse_cells: true\n")
        handle.write("clock: [%s]\n" % ", ".join(CLOCKS))
        handle.write("control_rule: off\n")
        handle.write("constants: {scan_en: 0}\n")
        if hints:
            handle.write("hints: [%s]\n" % ", ".join("'%s'" % path for path in hints))
        handle.write("report_json: 'report.json'\n")
        handle.write("log_file: 'equiv.log'\n")
        handle.write("budget_wall_s: %d\n" % BUDGET_S)
        handle.write("threads: %d\n" % THREADS)

    # only exit 0 is a proof, and 2 can hide a real difference
    result = subprocess.run(equiv + ["--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    print("equivalence %s: %s (exit %d)" % (os.path.basename(work), verdict, result.returncode))
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
