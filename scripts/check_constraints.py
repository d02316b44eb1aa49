#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# ACCEPTED LISTINGS
# Asynchronous inputs have no input delay, because a set_max_delay bounds them into the first
# stage of their synchronizer, which the timer then still lists as unconstrained. Those are taken
# by name here, and the early sign-off in CI holds the bound itself. Port 1 of every SRAM is tied
# off, so its clock pin is unclocked.
ACCEPTED = [
    (re.compile(r"input ports? missing set_input_delay"),
     re.compile(r"^(rst_core_n|rst_ring_n|tdi_peer_up|fec_peer_up|dmp_peer_up)$")),
    (re.compile(r"unconstrained endpoints?"),
     re.compile(r"^u_(tdi|fec|dmp)_peer_sync\.stage1_reg\S*/D$")),
    (re.compile(r"unclocked register/latch pins?"),
     re.compile(r"^u_\w+\.u_sram_\w+\.u_macro/clk1$")),
]
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .* not found")


def main():
    logs = Path(sys.argv[1])
    final = logs / "7_detail.log"
    problems = []
    if not final.exists():
        problems.append(f"{final} is missing")

    for log in sorted(logs.glob("*.log")):
        for line in log.read_text(errors="replace").splitlines():
            if UNMATCHED.search(line):
                problems.append(f"{log.name}: {line.strip()}")

    if final.exists():
        lines = final.read_text(errors="replace").splitlines()
        if "check_setup begin" not in lines or "check_setup end" not in lines:
            problems.append("the check_setup listing in 7_detail.log is missing or cut short")
            lines = []
        else:
            lines = lines[lines.index("check_setup begin") + 1:lines.index("check_setup end")]
        kind = None
        for line in lines:
            heading = re.match(r"Warning: There (?:are|is) (\d+) (.+)\.$", line)
            if heading:
                kind = next((names for listing, names in ACCEPTED if listing.fullmatch(heading.group(2))), None)
                if kind is None:
                    problems.append(f"check_setup: {heading.group(1)} {heading.group(2)}")
                continue
            if kind and line.startswith("  "):
                name = line.strip()
                if not kind.match(name):
                    problems.append(f"check_setup: {name} is not bounded by a max delay or tied off")
                continue
            kind = None
            if line.strip():
                problems.append(f"check_setup, unparsed line: {line.strip()}")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print("PASS constraints: no unbounded endpoint, no constraint that matches nothing")


if __name__ == "__main__":
    main()
