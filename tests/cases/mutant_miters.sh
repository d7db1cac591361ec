#!/bin/bash
# Mutant miters against the RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
work=${1:-${TMPDIR:-/tmp}/mutant_miters}
threads=${THREADS:-2}

# Build an original and a mutated copy of the RTL for one patch. Every module of the
# mutated copy takes the suffix _mutant, so that both copies can sit in one miter.
prepare() {
    local name=$1
    local dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir/original" "$dir/patched/rtl"
    cp "$root"/rtl/*.sv "$dir/original/"
    cp "$root"/rtl/*.sv "$dir/patched/rtl/"
    patch -s -p1 -d "$dir/patched" < "$cases/$name.patch"
    mv "$dir/patched/rtl" "$dir/mutant"
    rmdir "$dir/patched"
    rm "$dir/mutant/voq_pkg.sv"
    local modules
    modules=$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' "$root"/rtl/*.sv)
    for module in $modules; do
        sed -i "s/\b$module\b/${module}_mutant/g" "$dir"/mutant/*.sv
    done
    cp "$cases/$name.sby" "$cases"/*.sv "$dir/"
    echo "mutant_miters: $name prepared in $dir"
}

status=0
for name in ${CASES:-mutant_request_sync}; do
    if [ ! -f "$cases/$name.sby" ]; then
        echo "mutant_miters: $name FAIL (no $name.sby)"
        status=1
        continue
    fi
    prepare "$name"
    if (cd "$work/$name" && sby -f -j "$threads" "$name.sby" > sby.log 2>&1); then
        echo "mutant_miters: $name PASS"
    else
        echo "mutant_miters: $name FAIL (see $work/$name/sby.log)"
        status=1
    fi
    grep -E 'DONE|summary: engine' "$work/$name/sby.log" | sed 's/^/  /'
done
exit $status
