#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import json
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path


def define_words(defines):
    if isinstance(defines, dict):
        pairs = [f"{name}={value}" if value is not None else name for name, value in defines.items()]
    else:
        pairs = list(defines or [])
    return [word for pair in pairs for word in ("-D", str(pair))]


# The annotation summary of poppy: every SDF cell must be found with its own cell type, every INTERCONNECT resolved
# and the file read without a parse error.
ANNOTATION = re.compile(r"^\[sdf\] .*cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\);"
                        r".* (\d+) unresolved\).* parse errors (\d+);")
CHECK_SUMMARY = re.compile(r"^\[tchk\] timing checks \(.*\): (\d+) violation\(s\)")
REPORT_HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"


def read_waivers(path):
    waivers = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 2)
        if len(words) < 3:
            sys.exit(f"FAIL  {path}:{number}: an instance, its checks and a reason are needed")
        waivers.append({"instance": words[0], "checks": words[1].split(","), "reason": words[2], "count": 0})
    return waivers


def annotation_faults(output):
    found = [ANNOTATION.match(line) for line in output.splitlines() if line.startswith("[sdf] ")]
    if not found:
        return ["no SDF annotation summary"]
    faults = []
    for match in found:
        if not match:
            faults.append("unparsed SDF annotation summary")
            continue
        matched, total, missing, mismatched, unresolved, errors = (int(value) for value in match.groups())
        if matched != total or missing or mismatched or unresolved or errors:
            faults.append(match.group(0))
    return faults


def check_violations(output, report, waivers, scope):
    """Unwaived violations and faults of the timing-check report; waived rows are counted into the waivers."""
    summaries = [CHECK_SUMMARY.match(line) for line in output.splitlines() if line.startswith("[tchk] ")]
    if len(summaries) != 1 or not summaries[0]:
        return [], ["no timing-check summary"]
    if not report.is_file():
        return [], [f"no timing-check report {report}"]
    lines = report.read_text().splitlines()
    if not lines or lines[0] != REPORT_HEADER:
        return [], [f"timing-check report {report} has no header"]
    rows, faults = [], []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8:
            faults.append(f"unparsed timing-check row: {line}")
            continue
        instance = fields[1][len(scope) + 1:] if fields[1].startswith(scope + ".") else fields[1]
        waiver = next((w for w in waivers if fnmatch.fnmatchcase(instance, w["instance"])
                       and fields[3].lstrip("$") in w["checks"]), None)
        if waiver:
            waiver["count"] += 1
        else:
            rows.append(f"{fields[0]} ps {fields[3]} {instance} short by {fields[7]} ps")
    if int(summaries[0].group(1)) != len(lines) - 1:
        faults.append(f"{summaries[0].group(1)} violations summed, {len(lines) - 1} reported")
    return rows, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command and its options")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", help="sign-off configuration whose [[extra_bench]] runs of the same top are added")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", default="build/sim")
    parser.add_argument("--only", help="run only the runs whose plusargs hold this text")
    parser.add_argument("--netlist", help="netlist that takes the place of the design's RTL files")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run (repeatable)")
    parser.add_argument("--timing-checks", metavar="SCOPE",
                        help="the runs annotate SDF at SCOPE and write a timing-check report to {report}")
    parser.add_argument("--waivers", help="timing-check violations that do not fail a run, each with its reason")
    args = parser.parse_args()

    waivers = read_waivers(args.waivers) if args.waivers else []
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
    runs = list(bench["plusargs"])
    if args.config:
        for extra in tomllib.loads(Path(args.config).read_text()).get("extra_bench", []):
            if extra["top"] == bench["top"]:
                runs += [plusargs for plusargs in extra["plusargs"] if plusargs not in runs]
    passed, failed = 0, 0
    for plusargs in runs:
        if args.only and args.only not in plusargs:
            continue
        name = plusargs.replace("+", "").replace(" ", ",") or "default"
        log = out / f"{name}.log"
        report = out / f"{name}.tchk"
        report.unlink(missing_ok=True)
        command = [word.replace("{report}", str(report)) for word in words]
        command += shlex.split(plusargs) + args.plusarg + [f"+period_ns={period}"]
        (out / f"{name}.cmd").write_text(shlex.join(command) + "\n")
        start = time.monotonic()
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        seconds = time.monotonic() - start
        log.write_text(result.stdout)
        # The simulator closes with its own summaries of timing checks and repeated warnings, after the bench's
        # last line.
        lines = [line.strip() for line in result.stdout.splitlines()
                 if line.strip() and not line.startswith(("poppy: warning", "[tchk] "))]
        good = result.returncode == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
        notes = ""
        if args.timing_checks:
            waived = sum(w["count"] for w in waivers)
            violations, faults = check_violations(result.stdout, report, waivers, args.timing_checks)
            faults = annotation_faults(result.stdout) + faults
            good = good and not violations and not faults
            notes = f"  {len(violations)} violations, {sum(w['count'] for w in waivers) - waived} waived"
            for line in faults + violations[:20]:
                print(f"      {line}")
            if len(violations) > 20:
                print(f"      and {len(violations) - 20} more in {report}")
        passed, failed = passed + good, failed + (not good)
        print(f"{'PASS' if good else 'FAIL'}  {name}  {seconds:.1f} s{notes}  {log}")
    for waiver in waivers:
        print(f"waived  {waiver['count']:6d}  {waiver['instance']} {','.join(waiver['checks'])}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
