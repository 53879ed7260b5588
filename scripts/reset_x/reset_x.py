#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import pathlib
import re
import subprocess
import sys
import threading
import time
import traceback

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = pathlib.Path(__file__).resolve().parent / "reset_x_tb.sv"
MODELS = ("ICGx1_ASAP7_75t_L", "fakeram_256x128", "fakeram_256x64")
TOP = "kirksville_reg"


def say(message):
    print(f"reset_x: {message}", flush=True)


def stop(detail):
    say(f"FAIL {detail}")
    say("FAIL")
    sys.exit(1)


def run(command, log, timeout):
    """Run a tool with its output in a log, and stop on a failure or time-out."""
    say(f"running {command[0]}, log in {log}")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT,
                                    env={**os.environ, "TMPDIR": "/tmp"})
    except FileNotFoundError:
        stop(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} ran past {timeout} s")
    if result.returncode != 0:
        for line in pathlib.Path(log).read_text(errors="replace").splitlines()[-15:]:
            print(f"    {line}")
        stop(f"{command[0]} exited with {result.returncode}")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after both resets")
    parser.add_argument("--break", dest="fault", choices=("core", "apb"),
                        help="leave this reset unasserted, which must fail")
    parser.add_argument("--rtl", help="folder of the RTL sources (rtl)")
    parser.add_argument("--work", help="folder for the converted RTL and logs (build/reset_x)")
    try:
        args = parser.parse_args()
    except SystemExit as error:
        if error.code:
            stop("bad arguments")
        raise

    default = "build/reset_x" + (f"_{args.fault}" if args.fault else "")
    work = pathlib.Path(args.work).resolve() if args.work else ROOT / default
    work.mkdir(parents=True, exist_ok=True)
    rtl = pathlib.Path(args.rtl).resolve() if args.rtl else ROOT / "rtl"
    sources = sorted(rtl.glob("*.sv"))
    if not sources:
        stop(f"no RTL in {rtl}")
    models = [ROOT / "tests/unit/models" / f"{name}.sv" for name in MODELS]
    for path in models + [BENCH]:
        if not path.exists():
            stop(f"missing {path}")

    # Convert the RTL to plain Verilog, because Icarus cannot read its parameter
    # arrays. The clock gate and SRAMs stay as instances of their models.
    converted = work / "rtl.v"
    if converted.exists():
        converted.unlink()
    script = work / "convert.ys"
    script.write_text(
        f"read_verilog -sv -lib {' '.join(str(path) for path in models)}\n"
        f"read_slang --top {TOP} {' '.join(str(path) for path in sources)}\n"
        f"write_verilog -noattr {converted}\n"
    )
    say(f"converting {len(sources)} RTL files")
    run(["yosys", "-q", "-s", str(script)], work / "convert.log", 600)
    if not converted.exists():
        stop("yosys wrote no converted RTL")
    text = converted.read_text()

    # Hold every register to X at the start. The converter writes initial
    # blocks only for the constant tables it makes from case statements.
    for block in re.findall(r"^\s*initial begin\n(.*?)^\s*end\n", text, flags=re.M | re.S):
        for target in re.findall(r"^\s*(\S+)", block, flags=re.M):
            if not target.startswith("\\$auto$proc_rom"):
                stop(f"the converted RTL gives {target} an initial value")
    if re.search(r"\breg\b[^;=]*=", text):
        stop("the converted RTL declares a register with an initial value")

    # Build and run the bench
    binary = work / "reset_x_tb.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", "reset_x_tb", str(BENCH), str(converted)]
        + [str(path) for path in models], work / "compile.log", 600)
    command = ["vvp", "-n", str(binary)]
    if args.fault:
        command.append(f"+skip_{args.fault}_reset")
    say("simulating")
    started = time.time()
    lines = []
    with open(work / "simulate.log", "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        except FileNotFoundError:
            stop("vvp is not installed")
        watchdog = threading.Timer(600, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            if line.startswith("reset_x_tb:"):
                print(f"    {line.rstrip()}", flush=True)
        watchdog.cancel()
    if process.wait() != 0:
        stop(f"vvp exited with {process.returncode}")
    say(f"simulation took {time.time() - started:.0f} s")

    # Read the bench's summary
    summary = "\n".join(lines)
    figures = {}
    for key, pattern in (
        ("unknown", r"reset_x_tb: unknown samples (\d+)"),
        ("core", r"reset_x_tb: sampled (\d+) core"),
        ("apb", r"reset_x_tb: sampled \d+ core and (\d+) APB"),
    ):
        match = re.search(pattern, summary)
        if match is None:
            stop(f"the bench printed no '{key}' figure")
        figures[key] = int(match.group(1))
    match = re.search(r"reset_x_tb: s_axis_tready rose (\d+) core cycles", summary)
    ready = int(match.group(1)) if match else None
    if ready is None and "s_axis_tready did not rise" not in summary:
        stop("the bench printed no 's_axis_tready' result")

    failed = False
    if figures["core"] == 0 or figures["apb"] == 0:
        say("FAIL a domain was never sampled")
        failed = True
    if figures["unknown"]:
        say(f"FAIL {figures['unknown']} samples of a control output were X or Z")
        failed = True
    if ready is None:
        say("FAIL s_axis_tready never rose after the resets")
        failed = True
    if failed:
        say("FAIL")
        sys.exit(1)
    say(f"PASS (no control output unknown in {figures['core']} core and {figures['apb']} APB cycles, "
        f"s_axis_tready up {ready} core cycles after release)")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        # Report a crash of the script itself as a failure, never as a pass
        traceback.print_exc()
        stop(f"the script crashed: {error}")
