#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

# Icarus 13 takes a variable only as the last index of a packed array, so a
# variable index followed by any further select is refused. These rewrites give
# the same value in four states and are applied to the run-time copy only,
# where the text is still found. An operand becomes a shift and a size cast. A
# target is split on its bank index, which is a loop variable and never unknown.
ROTATED_SLICE = ("{(BUFFER_DEPTH-1)'(read_select[b] >> (s * BUFFER_DEPTH)), "
                 "1'(read_select[b] >> (s * BUFFER_DEPTH + BUFFER_DEPTH - 1))}")
ICARUS_REWRITES = [
    ("zae_host_ingress.sv", "stop_q[queue_entry[i][4:2]]", "stop_q[queue_entry[i] >> 2]"),
    ("zae_cpl_merge.sv", "{write_pointer[k][DEPTH-2:0], write_pointer[k][DEPTH-1]}",
     "(write_pointer[k] << 1) | (write_pointer[k] >> (DEPTH - 1))"),
    ("zae_cpl_merge.sv", "{read_pointer[k][DEPTH-2:0], read_pointer[k][DEPTH-1]}",
     "(read_pointer[k] << 1) | (read_pointer[k] >> (DEPTH - 1))"),
    ("zae_mbist.sv", "!(&rd_data[m / 2][(m % 2) * HALF_W +: HALF_W])",
     "!(&HALF_W'(rd_data[m / 2] >> ((m % 2) * HALF_W)))"),
    ("zae_mbist.sv", "|rd_data[m / 2][(m % 2) * HALF_W +: HALF_W]",
     "|HALF_W'(rd_data[m / 2] >> ((m % 2) * HALF_W))"),
    ("zae_flush_reader.sv", "read_select[b][s] <= BUFFER_DEPTH'(1);",
     "begin if (b == 0) read_select[0][s] <= BUFFER_DEPTH'(1); else read_select[1][s] <= BUFFER_DEPTH'(1); end"),
    ("zae_flush_reader.sv",
     "read_select[b][s] <= {read_select[b][s][BUFFER_DEPTH-2:0], read_select[b][s][BUFFER_DEPTH-1]};",
     f"begin if (b == 0) read_select[0][s] <= {ROTATED_SLICE}; else read_select[1][s] <= {ROTATED_SLICE}; end"),
    ("zae_flush_reader.sv", "read_select[b][0][i]", "1'(read_select[b] >> i)"),
    ("zae_flush_reader.sv", "entries[i][s*SLICE_W +: SLICE_W]", "SLICE_W'(entries[i] >> (s * SLICE_W))"),
    ("zae_flush_reader.sv",
     "fill_select[b][s] ? head[b][s*SLICE_W +: SLICE_W] : rd_data[b][s*SLICE_W +: SLICE_W]",
     "1'(fill_select[b] >> s) ? SLICE_W'(head[b] >> (s * SLICE_W)) : SLICE_W'(rd_data[b] >> (s * SLICE_W))"),
]


def stop(message):
    print(f"xprop: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"xprop: {message}", flush=True)


def edit(path, old, new, label):
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        return False
    path.write_text(text.replace(old, new))
    progress(f"{label} in {path.name}: {old} -> {new}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Reset a design in four states and check its control outputs")
    parser.add_argument("--top", choices=("zae_top", "zae_channel"), required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", help="plant the faults of this case in the run-time copy of the RTL")
    args = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parent.parent
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    work = pathlib.Path(args.work).resolve()
    started = time.time()

    # check the tools and inputs
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            stop(f"{tool} is not on PATH")
    level = "top" if args.top == "zae_top" else "channel"
    bench = root / f"tests/xprop_{level}_tb.sv"
    cells = flow_home / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    listed = subprocess.run([sys.executable, str(root / "scripts/channel_rtl_files.py"), args.top, str(root / "rtl")],
                            capture_output=True, text=True)
    if listed.returncode != 0:
        stop(f"cannot list the RTL of {args.top}: {listed.stderr.strip()}")
    rtl = [pathlib.Path(path) for path in listed.stdout.split()]
    inputs = [*rtl, root / "tests/xprop_tb_pkg.sv", root / "tb/models/fakeram_256x128.sv", bench, cells]
    for path in inputs:
        if not path.is_file():
            stop(f"missing input {path}")

    # copy the RTL, make it readable to Icarus and plant the case's faults
    copy = work / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for path in rtl:
        shutil.copyfile(path, copy / path.name)
    rewrites = sum(edit(copy / name, old, new, "rewrote for Icarus")
                   for name, old, new in ICARUS_REWRITES if (copy / name).exists())
    progress(f"{len(rtl)} RTL files copied, {rewrites} constructs rewritten for Icarus")
    if args.case:
        for fault in json.loads(pathlib.Path(args.case).read_text())[level]["edits"]:
            if not edit(copy / fault["file"], fault["old"], fault["new"], "planted"):
                stop(f"case: the text to replace is not found once in {fault['file']}: {fault['old']}")

    # Compile. The platform's sequential cell models give the clock gate, with its latch in four states.
    simulation = work / "sim.vvp"
    simulation.unlink(missing_ok=True)
    sources = [root / "tests/xprop_tb_pkg.sv", *(copy / path.name for path in rtl), root / "tb/models/fakeram_256x128.sv",
               cells, bench]
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(simulation), "-s", f"xprop_{level}_tb",
               *map(str, sources)]
    progress(f"compiling xprop_{level}_tb with Icarus")
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.search(r": error:|error\(s\)|syntax error|I give up", line)]
    if result.returncode != 0 or errors or not simulation.exists():
        print("\n".join(errors[:20]), flush=True)
        stop(f"Icarus failed to compile, see {work / 'compile.log'}")
    compile_time = time.time() - started

    # run
    progress("simulating")
    start = time.time()
    lines = []
    with subprocess.Popen(["vvp", "-n", str(simulation)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True, cwd=work) as process:
        for line in process.stdout:
            print(line, end="", flush=True)
            lines.append(line.strip())
    run_time = time.time() - start
    (work / "sim.log").write_text("\n".join(lines) + "\n")
    passed = any(line.startswith("xprop: PASS") for line in lines)
    failed = [line for line in lines if "FAIL" in line or re.match(r"(ERROR|FATAL|Error|Fatal)", line)]
    print(f"xprop: {args.top}, compile {compile_time:.0f} s, simulation {run_time:.0f} s", flush=True)
    if process.returncode != 0 or not passed or failed:
        stop(f"{args.top}: status {process.returncode}, {len(failed)} failure lines, see {work / 'sim.log'}")
    print(f"xprop: PASS {args.top}", flush=True)


if __name__ == "__main__":
    main()
