#!/usr/bin/env bash
# Hand-off views of one level
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scripts/handoff.sh LEVEL}
results=${RESULTS:?set RESULTS to the flow results of the level}
signoff_dir=${SIGNOFF_DIR:-build/signoff/$level}
trunks=${TRUNKS:-build/signoff_checks/${level}_trunks.txt}
out=${OUT:-build/handoff/$level}
logs=${LOGS:-build/handoff/logs}
run=${RUN:?set RUN to the run name}
threads=${THREADS:-2}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
stdcell_lib_dir=$flow_home/platforms/ihp-sg13g2/lib
sram_lib_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
tag="handoff: $level"

# Name the Liberty views that time the level at each corner
case $level in
blm_channel)
    srams="RM_IHPSG13_1P_512x32_c2_bm_bist"
    block_results=""
    ;;
blm_top)
    srams="RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist"
    block_results=${CHANNEL_RESULTS:?set CHANNEL_RESULTS for the top}
    ;;
*)
    echo "$tag: unknown level" >&2
    exit 1
    ;;
esac
libs_for() {
    local corner=$1 stdcell=$2 sram=$3
    local libs="$stdcell_lib_dir/sg13g2_stdcell_$stdcell.lib"
    for macro in $srams; do
        libs+=" $sram_lib_dir/${macro}_$sram.lib"
    done
    if [ -n "$block_results" ]; then
        libs+=" $block_results/blm_channel_$corner.lib"
    fi
    echo "$libs"
}
slow_libs=$(libs_for slow slow_1p08V_125C slow_1p08V_125C)
fast_libs=$(libs_for fast fast_1p32V_m40C fast_1p32V_m55C)

# Check every input before writing anything
odb=$results/6_final.odb
slow_spef=$signoff_dir/parasitics/slow_1p08V_125C.spef
fast_spef=$signoff_dir/parasitics/fast_1p32V_m40C.spef
inputs=("$odb" "$results/6_final.gds" "$results/$level.lef" "$results/${level}_slow.lib" "$results/${level}_typ.lib"
    "$results/${level}_fast.lib" "$slow_spef" "$fast_spef" "$trunks" constraints/${level}_func.sdc
    constraints/${level}_shift.sdc $slow_libs $fast_libs)
if [ "$level" = blm_top ]; then
    inputs+=(doc/pins/blm_top_west.csv doc/pins/blm_top_east.csv doc/pins/blm_top_south.csv)
fi
missing=0
for input in "${inputs[@]}"; do
    if [ ! -s "$input" ]; then
        echo "$tag: missing $input" >&2
        missing=$((missing + 1))
    fi
done
for derived in "$results/$level.lef" "$results/${level}_"{slow,typ,fast}.lib "$slow_spef" "$fast_spef" "$trunks"; do
    if [ -s "$derived" ] && [ "$derived" -ot "$odb" ]; then
        echo "$tag: $derived is older than $odb, rerun the abstract or sign-off" >&2
        missing=$((missing + 1))
    fi
done
if [ "$missing" -gt 0 ]; then
    echo "$tag: FAIL, $missing inputs missing or stale" >&2
    exit 1
fi

mkdir -p "$logs"

# Take the commit of the run from the run table, else the checkout's
commit=$(awk -v run="$run" '
    $1 == "*" && $2 == "-" { row = ($3 == run); field = 0; next }
    row && $1 == "-" { field++; if (field == 2) { print $2; exit } }
' runs/runs.rst)
# The commit is named plainly, so that a reader can check it out; a tracked
# file of the checkout that differs from it when the views are gathered
# (such as the run table that a recording sign-off rewrites) is listed by
# path in the manifest
checkout=$(git rev-parse --short HEAD)
mapfile -t modified < <(git status --porcelain --untracked-files=no | cut -c4-)
commit=${commit:-$checkout}
echo "$tag: run $run, commit $commit, checkout $checkout, ${#modified[@]} tracked files modified"

# Check the committed pin orders against the routed top
if [ "$level" = blm_top ]; then
    echo "$tag: checking the pin orders"
    PIN_MODE=check ODB=$odb WORK=$logs/pins FLOW_HOME=$flow_home \
        openroad -exit -no_init -threads "$threads" scripts/pin_order.tcl >"$logs/pins_check.log" 2>&1 || {
        grep 'pin_order:' "$logs/pins_check.log" | tail -n 20 >&2
        echo "$tag: FAIL, the committed pin orders differ from $odb or can't be checked" >&2
        exit 1
    }
    grep 'pin_order: PASS' "$logs/pins_check.log"
fi

# Copy the views of the routed level
rm -rf "$out"
mkdir -p "$out"
cp "$results/6_final.gds" "$out/$level.gds"
cp "$results/$level.lef" "$out/$level.lef"
for corner in slow typ fast; do
    cp "$results/${level}_$corner.lib" "$out/${level}_$corner.lib"
done
cp "$slow_spef" "$out/${level}_slow.spef"
cp "$fast_spef" "$out/${level}_fast.spef"
cp "$trunks" "$out/${level}_trunks.txt"
if [ "$level" = blm_top ]; then
    mkdir -p "$out/pins"
    cp doc/pins/blm_top_west.csv doc/pins/blm_top_east.csv doc/pins/blm_top_south.csv "$out/pins/"
fi

# Write the netlist and one standalone SDC a mode
for mode in func shift; do
    echo "$tag: resolving the $mode constraints"
    netlist=""
    if [ "$mode" = func ]; then
        netlist=$out/$level.v
    fi
    LEVEL=$level MODE=$mode ODB=$odb CORNERS="slow fast" LIBS_slow="$slow_libs" LIBS_fast="$fast_libs" \
        SPEF_slow=$slow_spef SPEF_fast=$fast_spef OUT=$out/${level}_$mode.sdc NETLIST=$netlist \
        openroad -exit -no_init -threads "$threads" scripts/handoff_sdc.tcl >"$logs/${level}_$mode.log" 2>&1 || {
        tail -n 20 "$logs/${level}_$mode.log" >&2
        echo "$tag: FAIL, the $mode constraints can't be resolved" >&2
        exit 1
    }
    grep 'handoff_sdc:' "$logs/${level}_$mode.log"
done

# Describe each file
view_of() {
    case $1 in
    *.gds) echo "GDS" ;;
    *.lef) echo "LEF abstract" ;;
    *_slow.lib) echo "Liberty abstract, slow_1p08V_125C" ;;
    *_typ.lib) echo "Liberty abstract, typ_1p20V_25C" ;;
    *_fast.lib) echo "Liberty abstract, fast_1p32V_m40C" ;;
    *.v) echo "Verilog netlist" ;;
    *_slow.spef) echo "SPEF, slow_1p08V_125C (capacitance x1.12)" ;;
    *_fast.spef) echo "SPEF, fast_1p32V_m40C (capacitance x0.88)" ;;
    *_func.sdc) echo "SDC, func mode" ;;
    *_shift.sdc) echo "SDC, shift mode" ;;
    *_trunks.txt) echo "clock trunk report" ;;
    pins/*.csv) echo "pin order" ;;
    *) echo "other" ;;
    esac
}

# Write the manifest
manifest=$out/MANIFEST.txt
{
    echo "# $level hand-off views from run $run (commit $commit), collected from checkout $checkout by scripts/handoff.sh"
    if [ "${#modified[@]}" -eq 0 ]; then
        echo "# the checkout matched commit $checkout when the views were gathered"
    else
        echo "# files of the checkout that differed from commit $checkout when the views were gathered:"
        for file in "${modified[@]}"; do
            echo "# modified: $file"
        done
    fi
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' file level view run commit sha256
    (cd "$out" && find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | sort) | while read -r file; do
        hash=$(sha256sum "$out/$file" | cut -d' ' -f1)
        printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$file" "$level" "$(view_of "$file")" "$run" "$commit" "$hash"
    done
} >"$manifest"
echo "$tag: wrote $out with $(($(wc -l <"$manifest") - 2)) files and $manifest"
