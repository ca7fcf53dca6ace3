#!/usr/bin/env bash
# Four-state reset simulation in Icarus on a gate-level netlist: no control output is unknown once
# reset has acted. Usage: scripts/reset_xcheck.sh NETLIST.v
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$1
out=${BUILD:-build}/reset_xcheck
mkdir -p "$out"

# The kit ships regular-threshold cell models only. The other flavours behave alike, so run-time copies
# get their names, without the shared primitives, which the regular models already define.
cells=("$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
for flavour in L SL; do
  python3 - "$out/cells_$flavour.v" "$flavour" "${cells[@]}" <<'PY'
import re, sys
target, flavour, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
text = "".join(open(path).read() for path in sources)
text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
open(target, "w").write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour))
PY
done

iverilog -g2012 -o "$out/sim" -s reset_xcheck_tb scripts/reset_xcheck_tb.sv "$netlist" \
  "${cells[@]}" "$out/cells_L.v" "$out/cells_SL.v" models/fakeram*.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "reset check: 0 passed, 1 failed (the simulation did not build)"
  exit 1
}
vvp -n "$out/sim" | tee "$out/run.log"
grep -q "^reset check: 1 passed, 0 failed" "$out/run.log"
