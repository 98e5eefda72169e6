#!/bin/bash
# Four-state simulation with Icarus of the RTL (or a copy of rtl/ given as argument) through resets and idle
set -o pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
build=build/fourstate/run
seq_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
fail() { echo "FOUR STATE FAIL $*"; exit 1; }

command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not found"
[ -f "$seq_cells" ] || fail "no cell model $seq_cells"
rm -rf $build
mkdir -p $build

# Data outputs may stay unknown while their valid (or reg_ack) is low, and every other
# output of the interface must be among the checked control outputs.
data="hdr_out_data hdr_out_meta pkt_ctx key_ctx key_table key_data pt_out_data reg_rdata"
python3 - "$rtl_dir/phv_file.v" "$data" <<'PY' || fail "output lists disagree"
import re, sys
documented = set(re.findall(r"\* - ``(\w+)``\n\s+- out\n", open("doc/interface.rst").read()))
declared = set(re.findall(r"output\s+wire\s*(?:\[[^]]*\])?\s*(\w+)", open(sys.argv[1]).read()))
checked = set(re.findall(r'check\("(\w+)"', open("tb/four_state/four_state_tb.v").read()))
data = set(sys.argv[2].split())
problems = [f"{name} is in the interface but not in the RTL" for name in sorted(documented - declared)]
problems += [f"{name} is in the RTL but not in the interface" for name in sorted(declared - documented)]
problems += [f"{name} is neither checked nor listed as data" for name in sorted(documented - checked - data)]
problems += [f"{name} is checked or listed as data but is no output" for name in sorted((checked | data) - documented)]
print("\n".join(problems) or f"{len(documented)} outputs: {len(checked)} control, {len(data)} data")
sys.exit(1 if problems or not documented else 0)
PY

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rtl=${rtl//rtl\//$rtl_dir/}
# The kit's sequential models leave some edge-sensitive delay paths out, and Icarus says so.
iverilog -g2012 -o $build/four_state.vvp -s four_state_tb tb/four_state/four_state_tb.v \
    $rtl tb/macros/*.v $seq_cells > $build/compile.log 2>&1 \
    || { grep -v '^.*: sorry:' $build/compile.log | tail -20; fail "RTL does not compile"; }
(cd $build && timeout 120 vvp -n four_state.vvp > sim.log 2>&1) \
    || { tail -20 $build/sim.log; fail "simulation did not finish"; }
grep -v 'finish called' $build/sim.log
grep -qx "SIMULATION PASS" $build/sim.log || fail "unknown control outputs, log in $build/sim.log"
echo "FOUR STATE PASS 10 control outputs"
