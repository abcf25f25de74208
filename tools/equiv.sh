#!/bin/bash
# equivalence of a layout netlist with the RTL: tools/equiv.sh FOLDER NETLIST
# the design comes as EQUIV_TOP, EQUIV_SOURCES, EQUIV_LIBS, EQUIV_CLOCKS, EQUIV_PARAMETERS,
# EQUIV_SCAN_OUTPUTS, EQUIV_CONSTANTS (name=value) and EQUIV_BLACKBOXES, modules compared at
# their pins; the exit code is eqcheck's
# (0 equivalent, 1 not, 2 no answer, 3 to 5 refused or not run)
set -u
folder=$1
netlist=$2
threads=${VERIF_THREADS:-4}
pinned="taskset -c ${VERIF_CPUS:-0-3}"

# eqcheck refuses a path through a link and inputs in its working folder
mkdir -p "$folder"
folder=$(readlink -f "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"

if [ ! -s "$netlist" ]; then
    echo "no netlist $netlist"
    exit 5
fi

# reference from the RTL, without the scan outputs that the RTL ties low
ref_options=()
for parameter in ${EQUIV_PARAMETERS:-}; do
    ref_options+=(-G "$parameter")
done
for port in ${EQUIV_SCAN_OUTPUTS:-}; do
    ref_options+=(--remove-port "$port")
done
for box in ${EQUIV_BLACKBOXES:-}; do
    ref_options+=(--blackbox "$box")
done
libs=()
for lib in $EQUIV_LIBS; do
    libs+=(--lib "$lib")
done
if ! $pinned gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${ref_options[@]}" --threads "$threads" \
        --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" $EQUIV_SOURCES > "$folder/ref.log" 2>&1; then
    tail -20 "$folder/ref.log"
    echo "no reference for $EQUIV_TOP, see $folder/ref.log"
    exit 4
fi
if grep -q '^stop ' "$folder/in/ref.findings"; then
    grep '^stop ' "$folder/in/ref.findings"
    exit 4
fi

# netlist copy without the scan outputs
drop=()
for port in ${EQUIV_SCAN_OUTPUTS:-}; do
    drop+=(--port "$port")
done
if [ ${#drop[@]} -gt 0 ]; then
    python3 scripts/netlist_edit.py "$netlist" "$folder/in/net.v" drop-output "${drop[@]}" || exit 3
else
    cp "$netlist" "$folder/in/net.v"
fi

# run-time copies of the libraries
lib_list=""
for lib in $EQUIV_LIBS; do
    cp "$lib" "$folder/in/"
    lib_list="$lib_list${lib_list:+, }'in/$(basename "$lib")'"
done

clocks=($EQUIV_CLOCKS)
clock_list=$(printf "'%s', " "${clocks[@]}")
constants=""
for constant in ${EQUIV_CONSTANTS:-}; do
    constants="$constants${constants:+, }${constant%%=*}: ${constant#*=}"
done

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: [$lib_list]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [${clock_list%, }]"
    # glitches and crossings go unchecked between several clocks
    if [ ${#clocks[@]} -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "$constants" ]; then
        echo "constants: {$constants}"
    fi
    echo "budget_wall_s: ${EQUIV_WALL:-1800}"
    echo "threads: $threads"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

cd "$folder"
$pinned eqcheck --config job.yaml > run.log 2>&1
status=$?
verdict=$(grep -o 'Verdict: .*' run.log | tail -1)
echo "${verdict:-no verdict from eqcheck (exit $status), see $folder/run.log}"
case $status in
    0) echo "equivalence: proved" ;;
    1) echo "equivalence: the netlist differs from the RTL"
       grep -o 'suspect: [^ ]* ([^)]*)' run.log | head -3 | sed 's/^/equivalence: /' ;;
    2) echo "equivalence: no answer" ;;
    *) echo "equivalence: not run" ;;
esac
exit $status
