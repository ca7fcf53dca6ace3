#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

stage=${1:-final}
database=${FLOW_BUILD:-build/orthez_mcd}/$stage.odb
out=${BUILD:-build}/scan_shift
mkdir -p "$out"
rm -f "$out"/netlist.v "$out"/chains.txt "$out"/chain_flops.txt "$out"/sim "$out"/*.log

not_run() {
  echo "scan shift: failed, not run: $1"
  exit 1
}

for tool in openroad iverilog vvp python3; do
  command -v "$tool" > /dev/null || not_run "no $tool"
done
[ -f "$database" ] || not_run "no database $database"
[ -n "${FLOW_HOME:-}" ] || not_run "FLOW_HOME is not set, so there are no cell models"

# netlist and chain table
SCAN_ODB=$database SCAN_OUT=$out openroad -exit -no_init -no_splash scripts/scan_shift.tcl > "$out/trace.log" 2>&1 || {
  grep "^trace:" "$out/trace.log" || tail -20 "$out/trace.log"
  not_run "the chain trace failed on $database"
}
grep "^trace:" "$out/trace.log"

# The kit ships regular-threshold cell models only, so run-time copies give the other flavours their names.
# Each flop and latch output gets 50 ps in the copies: with zero-delay gates, a flop whose clock passes many
# more gates than its neighbour's, as a clock tree can make it, would take the neighbour's new value on the
# same edge.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=("$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v)
python3 - "$out" "${cells[@]}" <<'PY'
import re, sys
out, sources = sys.argv[1], sys.argv[2:]
text = "".join(open(path).read() for path in sources)
text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\)", r"buf #0.05 (\1, \2)", text)
open(f"{out}/cells_R.v", "w").write(text)
shared = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
for flavour in ("L", "SL"):
    open(f"{out}/cells_{flavour}.v", "w").write(shared.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour))
PY

# SCAN_BREAK=CHAIN ties the SI pin of that chain's middle flop low in the netlist copy, to see the check fail.
if [ -n "${SCAN_BREAK:-}" ]; then
  python3 - "$out" "$SCAN_BREAK" <<'PY' || not_run "SCAN_BREAK=$SCAN_BREAK could not be applied"
import re, sys
out, chain = sys.argv[1], sys.argv[2]
flops = [line.split(" ", 2)[2].strip() for line in open(f"{out}/chain_flops.txt") if line.split(" ", 1)[0] == chain]
if not flops:
    sys.exit(f"break: no chain {chain}")
name = flops[len(flops) // 2]
plain = name.replace("\\", "")
verilog_name = plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else "\\" + plain + " "
netlist = open(f"{out}/netlist.v").read()
instance = re.compile(r"(\s" + re.escape(verilog_name) + r"\s*\([^;]*?\.SI\()([^()]*)(\))")
netlist, count = instance.subn(r"\g<1>1'b0\g<3>", netlist)
if count != 1:
    sys.exit(f"break: {count} matches for {name}")
open(f"{out}/netlist.v", "w").write(netlist)
print(f"break: chain {chain}, SI of {plain}, flop {len(flops) // 2} of {len(flops)}, tied low in the netlist copy")
PY
fi

iverilog -g2012 -o "$out/sim" -s scan_shift_tb scripts/scan_shift_tb.sv "$out/netlist.v" \
  "$out/cells_R.v" "$out/cells_L.v" "$out/cells_SL.v" models/fakeram*.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  not_run "the simulation did not build"
}
timeout 900 vvp -n "$out/sim" +chains="$out/chains.txt" | tee "$out/run.log" || not_run "the simulation stopped"
grep -q "^scan shift: [0-9]* passed, 0 failed$" "$out/run.log"
