#!/usr/bin/env bash
# Digest of each level's signed routed database (the ECO variant), in a form
# that a later rebuild can be compared with: the sha256 of the final DEF,
# which carries no date, and of the final database and netlist.
#
#   scripts/route_digest.sh                 write build/digest.txt
#   scripts/route_digest.sh --check FILE    compare the build with FILE, a
#                                           digest written before; exit 1 on
#                                           any difference, 2 on a missing file
set -uo pipefail

build=${BUILD:-build}
out=${DIGEST_OUT:-$build/digest.txt}
levels=(blm_channel blm_top)
files=(6_final.def 6_final.odb 6_final.v)

digest() {
    local level file path
    for level in "${levels[@]}"; do
        for file in "${files[@]}"; do
            path=$build/$level/results/ihp-sg13g2/$level/eco/$file
            if [ ! -s "$path" ]; then
                echo "route_digest: missing $path" >&2
                return 2
            fi
            printf '%s  %s/%s\n' "$(sha256sum "$path" | cut -d' ' -f1)" "$level" "$file"
        done
    done
}

case "${1:-}" in
    "")
        mkdir -p "$(dirname "$out")"
        text=$(digest) || exit 2
        echo "$text" >"$out"
        echo "$text"
        echo "route_digest: wrote $out"
        ;;
    --check)
        reference=${2:?route_digest: --check needs the file of a digest written before}
        if [ ! -s "$reference" ]; then
            echo "route_digest: FAIL, no digest at $reference" >&2
            exit 2
        fi
        text=$(digest) || { echo "route_digest: FAIL, the build lacks a routed database" >&2; exit 2; }
        expected=$(grep -E '^[0-9a-f]{64}  ' "$reference")
        if [ "$(echo "$expected" | wc -l)" -ne "$(echo "$text" | wc -l)" ]; then
            echo "route_digest: FAIL, $reference holds $(echo "$expected" | wc -l) digests, the build $(echo "$text" | wc -l)" >&2
            exit 1
        fi
        if ! diff <(echo "$expected") <(echo "$text") >&2; then
            echo "route_digest: FAIL, the build differs from $reference" >&2
            exit 1
        fi
        echo "route_digest: PASS, the build matches $reference"
        ;;
    *)
        echo "usage: scripts/route_digest.sh [--check FILE]" >&2
        exit 2
        ;;
esac
