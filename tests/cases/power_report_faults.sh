#!/usr/bin/env bash
# Bad power reports for the decap figures
#
# Generated input, not a design file. Run it as
#   tests/cases/power_report_faults.sh SIGNOFF_POWER_FOLDER OUT_FOLDER FAULT
# to write a copy of the sign-off command's power report with one fault, on
# which scripts/decap_figures.tcl must fail:
#   missing  the instance table is left out
#   header   the table's header names other columns
#   row      one row holds a word in place of its switching power
#   corner   the power script names no standard cell view
set -euo pipefail

source_folder=$1
out=$2
fault=$3
for file in power.tcl instances.tsv; do
    if [ ! -r "$source_folder/$file" ]; then
        echo "power_report_faults: no $source_folder/$file" >&2
        exit 1
    fi
done

# Copy the report
mkdir -p "$out"
cp "$source_folder/power.tcl" "$source_folder/instances.tsv" "$out/"
echo "power_report_faults: copied $source_folder to $out, fault $fault"

# Break it
case $fault in
    missing)
        rm "$out/instances.tsv"
        ;;
    header)
        sed -i '1s/switching_w/net_w/' "$out/instances.tsv"
        ;;
    row)
        sed -i '2s/^\([^\t]*\t[^\t]*\t[^\t]*\t\)[^\t]*/\1unknown/' "$out/instances.tsv"
        ;;
    corner)
        sed -i 's/sg13g2_stdcell_[a-z]*_[0-9p]*V_m\?[0-9]*C\.lib/stdcell.lib/g' "$out/power.tcl"
        ;;
    *)
        echo "power_report_faults: unknown fault $fault" >&2
        exit 1
        ;;
esac
echo "power_report_faults: wrote $out"
