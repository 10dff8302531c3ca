#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks, with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_checks
signoff_out=build/signoff
mkdir -p "$out"
passed=0
failed=0
failures=()
threads=4

# Run one named step and record its verdict
step() {
    local name=$1
    shift
    echo "signoff: --- $name"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines:"
        tail -n 15 "$out/$name.log"
    fi
}

# The sign-off command, partition first, since the top's levels check reads its run
# Record the figures in runs/signoff.csv. The sign-off command holds the
# release bars only in a run of its own (make signoff-release).
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
fi
step signoff-blm_channel signoff run signoff/blm_channel.toml "${record[@]}"
step signoff-blm_top signoff run signoff/blm_top.toml "${record[@]}"

# Clock-path slew at every tree pin, each level, mode and corner
declare -A spef=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
channel_views=build/blm_channel/results/ihp-sg13g2/blm_channel/eco
for level in blm_channel blm_top; do
    for mode in func shift; do
        for corner in slow fast; do
            macro_libs=""
            if [ "$level" = blm_top ]; then
                macro_libs="$channel_views/blm_channel_$corner.lib"
            fi
            step "clock-slew-$level-$mode-$corner" env LEVEL=$level MODE=$mode CORNER=$corner \
                ODB=$signoff_out/$level/layout/final.odb SPEF=$signoff_out/$level/parasitics/${spef[$corner]}.spef \
                MACRO_LIBS="$macro_libs" openroad -exit -no_init -threads $threads scripts/clock_slew.tcl
        done
    done
done

# Clock leaf spans against the flow's limit, each level
for level in blm_channel blm_top; do
    step "clock-leaves-$level" env LEVEL=$level ODB=$signoff_out/$level/layout/final.odb LIMIT=400 \
        openroad -exit -no_init -threads $threads scripts/clock_leaves.tcl
done

# Layers and widths of every clock trunk net
for level in blm_channel blm_top; do
    step "trunks-$level" env LEVEL=$level ODB=$signoff_out/$level/layout/final.odb \
        REPORT=$out/${level}_trunks.txt openroad -exit -no_init -threads $threads scripts/trunk_report.tcl
done

# Spare cell islands, and decap cells against the switched capacitance of the
# sign-off command's power run. The decap ratio targets are what the free
# sites of each level hold (specification, Decoupling), and the decap check
# also fails on any run of free or filler sites that takes a decap.
for level in blm_channel blm_top; do
    decap_target=4.5
    if [ "$level" = blm_top ]; then
        decap_target=3.5
    fi
    step "spare-cells-$level" env LEVEL=$level ODB=$signoff_out/$level/layout/final.odb \
        OUT=$out/spare_cells/$level.txt openroad -exit -no_init -threads $threads scripts/spare_cells.tcl
    step "decap-$level" env LEVEL=$level ODB=$signoff_out/$level/layout/final.odb POWER=$signoff_out/$level/power \
        TARGET=$decap_target OUT=$out/decap/$level.txt openroad -exit -no_init -threads $threads scripts/decap_figures.tcl
done

# TopMetal2 wide-line spacing at the top
step tm2-spacing env SPACING_ODB=$signoff_out/blm_top/layout/final.odb \
    openroad -exit -no_init -threads $threads flow/blm_top/tm2_spacing.tcl

# Antennas without credit for drivers, which the partition's edge hides from the kit's deck
for level in blm_channel blm_top; do
    step "antenna-strict-$level" scripts/antenna_strict.sh \
        build/$level/results/ihp-sg13g2/$level/eco/6_final.gds $level $out/antenna/$level
done

# Flat timing across the hierarchy, each mode and corner
for mode in func shift; do
    for corner in slow fast; do
        step "flat-timing-$mode-$corner" env MODE=$mode CORNER=$corner \
            TOP_NETLIST=$signoff_out/blm_top/layout/final.v CHANNEL_NETLIST=$signoff_out/blm_channel/layout/final.v \
            TOP_SPEF=$signoff_out/blm_top/parasitics/${spef[$corner]}.spef \
            CHANNEL_SPEF=$signoff_out/blm_channel/parasitics/${spef[$corner]}.spef \
            sta -no_init -threads $threads -exit scripts/flat_timing.tcl
    done
done

# Floorplan and outline targets that the command doesn't measure
step targets env CHANNEL_FLOORPLAN=build/blm_channel/results/ihp-sg13g2/blm_channel/base/2_floorplan.odb \
    CHANNEL_ODB=$signoff_out/blm_channel/layout/final.odb TOP_ODB=$signoff_out/blm_top/layout/final.odb \
    openroad -exit -no_init -threads $threads scripts/targets.tcl

# Pin orders of the top's edges against the committed tables
step pin-order env PIN_MODE=check ODB=$signoff_out/blm_top/layout/final.odb WORK=$out/pins \
    openroad -exit -no_init -threads $threads scripts/pin_order.tcl

# Scan shift through every chain, and no unknown control output after reset
step scan-flush-blm_channel scripts/scan_flush.py --level blm_channel \
    --netlist $signoff_out/blm_channel/layout/final.v --out $out/scan_flush/blm_channel
step scan-flush-blm_top scripts/scan_flush.py --level blm_top --netlist $signoff_out/blm_top/layout/final.v \
    --channel-netlist $signoff_out/blm_channel/layout/final.v --out $out/scan_flush/blm_top
step xcheck scripts/xcheck.sh

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
