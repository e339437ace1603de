#!/bin/bash
# arguments: netlist, stitch log, output folder; GATE_SIM, CELL_MODELS and SCAN_DOMAINS come from the Makefile
set -o pipefail
netlist=$1
stitch_log=$2
folder=$3
rm -rf "$folder"
mkdir -p "$folder"
status=0

# chains in the netlist
python3 tests/scan/chains.py --netlist "$netlist" --stitch-log "$stitch_log" --domains "$SCAN_DOMAINS" \
    --chains "$folder/chains.txt" --members "$folder/members.txt" --sim-netlist "$folder/netlist.v" 2>&1 | tee "$folder/chains.log" || status=1

# shift in simulation
libraries=()
for model in $CELL_MODELS; do
    libraries+=(-v "$model")
done
start=$SECONDS
if ! $GATE_SIM --Mdir "$folder/obj" -o shift_bench tests/scan/shift_bench.sv "$folder/netlist.v" \
        tests/cells/asap7_seq.v "${libraries[@]}" > "$folder/compile.log" 2>&1; then
    tail -20 "$folder/compile.log"
    echo "FAIL scan shift: the testbench did not compile"
    exit 1
fi
echo "compiled in $((SECONDS - start)) s"
"$folder/obj/shift_bench" +chains="$folder/chains.txt" +verilator+rand+reset+2 +verilator+seed+1 2>&1 \
    | tee "$folder/shift.log" || status=1
grep -q '^PASS scan shift' "$folder/shift.log" || status=1
exit $status
