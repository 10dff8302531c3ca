#!/usr/bin/env bash
# Four-state reset check of blm_top in Icarus
set -uo pipefail

cd "$(dirname "$0")/.."

out=${OUT:-build/xcheck}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$out"

fail() {
    echo "XCHECK FAIL: $*"
    exit 1
}

# Collect the design: the RTL of design.json, another file list, or a netlist
if [[ -n ${NETLIST:-} ]]; then
    partition=${PARTITION_NETLIST:-build/blm_channel/results/ihp-sg13g2/blm_channel/base/1_2_yosys.v}
    [[ -f $NETLIST ]] || fail "netlist $NETLIST not found"
    design=("$NETLIST")
    if ! grep -q '^module blm_channel\b' "$NETLIST"; then
        [[ -f $partition ]] || fail "partition netlist $partition not found"
        design+=("$partition")
    fi
    echo "[xcheck] netlist ${design[*]}"
elif [[ -n ${RTL_FILES:-} ]]; then
    read -r -a design <<< "$RTL_FILES"
    echo "[xcheck] RTL from RTL_FILES, ${#design[@]} files"
else
    mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    echo "[xcheck] RTL from design.json, ${#design[@]} files"
fi
for file in "${design[@]}"; do
    [[ -f $file ]] || fail "$file not found"
done

# Add the kit's models of the clock gate, the cells and the SRAM macros
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
options=(-g2012 -DFUNCTIONAL)

# Give flip-flops a clock-to-Q delay in a netlist. With zero-delay cells a
# flop behind a clock gate or tree buffer sees its edge after the flops that
# feed it have already changed, and captures the new value.
clock_to_q=${CLOCK_TO_Q:-0.1}
if [[ -n ${NETLIST:-} && $clock_to_q != 0 ]]; then
    sed -E "s/(\(posedge CLK => \(Q(_N)? ?: ?D\)\)) = \(0\.0, ?0\.0\)/\1 = ($clock_to_q,$clock_to_q)/" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_delayed.v"
    models[0]=$out/sg13g2_stdcell_delayed.v
    options+=(-gspecify)
    echo "[xcheck] flip-flops get a clock-to-Q delay of $clock_to_q ns"
fi

# Compile
echo "[xcheck] compiling with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog "${options[@]}" -s blm_xcheck_tb -o "$out/xcheck.vvp" \
        "${design[@]}" "${models[@]}" tb/blm_xcheck_tb.sv > "$out/compile.log" 2>&1; then
    grep -E 'error|Error' "$out/compile.log" | head -n 20
    fail "compile failed, see $out/compile.log"
fi
echo "[xcheck] compiled, $(grep -c 'warning\|sorry' "$out/compile.log") warnings in $out/compile.log"

# Simulate
echo "[xcheck] simulating"
vvp -n "$out/xcheck.vvp" > "$out/simulation.log" 2>&1
status=$?
grep -E '^\[xcheck\]|^UNKNOWN|^ERROR' "$out/simulation.log"
verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$out/simulation.log" | tail -n 1)
[[ $status -eq 0 ]] || fail "vvp ended with status $status, see $out/simulation.log"
[[ -n $verdict ]] || fail "no verdict in $out/simulation.log"
echo "$verdict"
[[ $verdict == "XCHECK PASS"* ]]
