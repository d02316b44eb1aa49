#!/usr/bin/env python3

import argparse
import glob
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path


def define_words(defines):
    if isinstance(defines, dict):
        pairs = [f"{name}={value}" if value is not None else name for name, value in defines.items()]
    else:
        pairs = list(defines or [])
    return [word for pair in pairs for word in ("-D", str(pair))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command and its options")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", default="build/sim")
    parser.add_argument("--only", help="run only the runs whose plusargs hold this text")
    parser.add_argument("--netlist", help="netlist that takes the place of the design's RTL files")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run (repeatable)")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # COMMAND
    words = shlex.split(args.sim) + ["--top", bench["top"]]
    if bench.get("timescale"):
        words += ["--timescale", bench["timescale"]]
    for folder in design.get("inc", []) + bench.get("inc", []):
        words += ["-I", folder]
    words += define_words(design.get("defines")) + define_words(bench.get("defines"))
    if args.netlist and not Path(args.netlist).is_file():
        print(f"FAIL  no netlist {args.netlist}")
        sys.exit(1)
    sources = [args.netlist] if args.netlist else design["files"]
    files = []
    for pattern in sources + args.models + bench["files"]:
        for name in sorted(glob.glob(pattern)) or [pattern]:
            if name not in files:
                files.append(name)
    words += files

    # RUNS
    passed, failed = 0, 0
    for plusargs in bench["plusargs"]:
        if args.only and args.only not in plusargs:
            continue
        name = plusargs.replace("+", "").replace(" ", ",") or "default"
        log = out / f"{name}.log"
        command = words + shlex.split(plusargs) + args.plusarg + [f"+period_ns={period}"]
        (out / f"{name}.cmd").write_text(shlex.join(command) + "\n")
        start = time.monotonic()
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        seconds = time.monotonic() - start
        log.write_text(result.stdout)
        # The simulator closes with its own summary of repeated warnings, after the bench's last line.
        lines = [line.strip() for line in result.stdout.splitlines()
                 if line.strip() and not line.startswith("poppy: warning")]
        good = result.returncode == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
        passed, failed = passed + good, failed + (not good)
        print(f"{'PASS' if good else 'FAIL'}  {name}  {seconds:.1f} s  {log}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
