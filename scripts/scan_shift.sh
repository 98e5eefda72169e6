#!/bin/bash
# Scan shift with Icarus through every chain of a stitched netlist or database (argument)
set -o pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/phv_file/base
input=${1:-$results/6_final.v}
[ $# -eq 0 ] && [ ! -f "$input" ] && input=$results/3_place.odb
build=build/scancheck/run
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
fail() { echo "SCAN SHIFT FAIL $*"; exit 1; }

[ -f "$input" ] || fail "no netlist $input"
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not found"
[ -d "$cells" ] || fail "no cell models in $cells"
rm -rf $build
mkdir -p $build
echo "netlist $input"

# Netlist from a database
if [[ $input == *.odb ]]; then
    echo "read_db $input; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/netlist.v" > $build/write.tcl
    openroad -no_init -exit $build/write.tcl > $build/write.log 2>&1 || fail "openroad could not write the netlist"
    input=$build/netlist.v
fi

# Chains traced from scan_out back to scan_in
python3 scripts/scan_chains.py trace "$input" $build/chains.txt | tee $build/trace.log
traced=$?
[ -s $build/chains.txt ] || fail "no chains traced"
longest=$(awk '$2 > m { m = $2 } END { print (m > 0 ? m : 1000) }' $build/chains.txt)

# The kit models only the RVT flavour, and the three threshold flavours share every function.
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$input" > $build/netlist_rvt.v
start=$(date +%s)
iverilog -g2012 -o $build/shift.vvp -s scan_shift_tb tb/scan/scan_shift_tb.v tb/scan/scan_cells.v \
    $build/netlist_rvt.v tb/macros/*.v $cells/empty.v \
    $cells/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v > $build/compile.log 2>&1 \
    || { tail -20 $build/compile.log; fail "netlist does not compile"; }
# The macro models report read and write collisions that random shift data causes, and
# those messages are left in sim.log.
(cd $build && timeout 300 vvp -n shift.vvp +cycles=$((longest + 200)) > sim.log 2>&1) \
    || { tail -20 $build/sim.log; fail "simulation did not finish"; }
echo "compile and simulation $(( $(date +%s) - start )) s"

python3 scripts/scan_chains.py check $build/chains.txt $build/shift.log | tee $build/check.log \
    && [ $traced -eq 0 ] || fail "$(grep -c FAIL $build/check.log) of 16 chains failed, logs in $build"
echo "SCAN SHIFT PASS 16 chains"
