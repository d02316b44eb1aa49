#!/bin/bash
# Usage: tools/equiv.sh NETLIST STAGES_DIR WORK_DIR RTL_FILES..
set -euo pipefail

netlist=$1
stages=$2
work=$3
shift 3
kit=$PDK_ROOT/sky130A/libs.ref
slow_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
threads=${EQUIV_THREADS:-4}

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with the
# inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/stages"
mkdir -p "$work/ref" "$work/net"
cp -r "$stages" "$work/stages"

# REFERENCE
# scan_out is tied low in the RTL and carries the chains in the layout, so neither side keeps it.
gatesyn ref --top l1d --lib "$slow_lib" --lib "$sram_lib" --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/l1d.v" "$@"

# NETLIST
python3 - "$netlist" "$work/net/l1d.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: f"  wire {m.group(1) or ''}scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON

# JOB
sed -e "s|@SLOW_LIB@|$slow_lib|" -e "s|@SRAM_LIB@|$sram_lib|" -e "s|@THREADS@|$threads|" \
    "$(dirname "$0")/equiv.yaml" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
