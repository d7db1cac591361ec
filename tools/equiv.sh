#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

usage="usage: tools/equiv.sh --work DIR --netlist FILE --tech DIR [--hints DIR] [--scan] --top NAME [--threads N] [--wall SECONDS] RTL..."
work="" netlist="" tech="" hints="" scan=0 top="" threads=4 wall=3600
while [ $# -gt 0 ]; do
    case "$1" in
        --work) work=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --tech) tech=$2; shift 2 ;;
        --hints) hints=$2; shift 2 ;;
        --scan) scan=1; shift ;;
        --top) top=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --wall) wall=$2; shift 2 ;;
        --) shift; break ;;
        -*) echo "$usage" >&2; exit 2 ;;
        *) break ;;
    esac
done
if [ -z "$work" ] || [ -z "$netlist" ] || [ -z "$tech" ] || [ -z "$top" ] || [ $# -eq 0 ]; then
    echo "$usage" >&2
    exit 2
fi

# Gather the inputs one folder below the job, on a path without links, as the checker wants
mkdir -p "$work"
work=$(realpath "$work")
root=$(pwd)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
libs=$(sed -n 's/^LIB_SLOW := //p' "$tech/setup.mk")
macro_libs=$(sed -n 's/^MACRO_LIBS := //p' "$tech/setup.mk")
for lib in $libs $macro_libs; do
    cp "$lib" "$work/in/"
done
echo "equiv: $(basename "$netlist") against the RTL of $top in $work"

# Write the reference from the RTL; scan outputs come off both sides when the chains are stitched
removed=()
if [ "$scan" = 1 ]; then
    removed=(--remove-port scan_out)
fi
lib_words=()
for lib in $libs $macro_libs; do
    lib_words+=(--lib "$work/in/$(basename "$lib")")
done
gatesyn ref --top "$top" "${lib_words[@]}" "${removed[@]}" --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" "$@" 2> "$work/ref.log"
echo "equiv: reference written, findings: $(cut -d' ' -f1 "$work/in/ref.findings" | sort | uniq -c | tr '\n' ' ')"

if [ "$scan" = 1 ]; then
    tclsh "$root/tools/strip_ports.tcl" "$top" "$netlist" "$work/in/net.v" scan_out
else
    cp "$netlist" "$work/in/net.v"
fi

# Unknown values of the RTL may take any value where the findings name them
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# Write the job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo -n "liberty_files: ["
    first=1
    for lib in $libs $macro_libs; do
        [ $first = 1 ] || echo -n ", "
        echo -n "'in/$(basename "$lib")'"
        first=0
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'reg_clk']"
    echo "control_rule: off"
    if [ "$scan" = 1 ]; then
        echo "constants: {scan_en: 0}"
    fi
    if [ -n "$hints" ]; then
        cp -r "$hints" "$work/in/hints"
        echo "hints: ['in/hints']"
    fi
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Run the check; only exit 0 is a proof
echo "equiv: running the checker, at most $wall s"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
case $status in
    0) echo "equiv: PASS, equivalent" ;;
    1) echo "equiv: FAIL, not equivalent (see $work/report.json)" ;;
    *) echo "equiv: FAIL, no answer (exit $status, see $work/run.log)" ;;
esac
exit $status
