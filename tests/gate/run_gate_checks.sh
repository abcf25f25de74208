#!/bin/bash
# tests/gate/run_gate_checks.sh [--rtl DIR] [--out DIR] [RUN...]
# The bench with tests/gate/wce_gate_check.sv bound into every partition, over
# the runs given (plusargs such as "+test=workload") or every run of
# design.json. --rtl takes the RTL from a copy of rtl/. Exit 0 when every run
# passes, 1 when a run fails, 2 when a run gives no verdict.
set -u
cd "$(dirname "$0")/../.." || exit 2

rtl_dir=rtl
out=build/gate
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl_dir=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) break ;;
    esac
done
mkdir -p "$out"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
mapfile -t macros < <(python3 -c 'import json; print("\n".join(m for m in json.load(open("design.json"))["macros"] if m.startswith("RM_")))')
if [ ${#rtl[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
    echo "gate checks: FAIL (no sources or runs in design.json)"
    exit 2
fi
rtl=("${rtl[@]/#rtl\//$rtl_dir/}")

# the kit's models of the cells and RAMs
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
for macro in "${macros[@]}"; do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
    case $macro in
        *_2P_*) models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v") ;;
        *) models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v") ;;
    esac
done
mapfile -t models < <(printf '%s\n' "${models[@]}" | sort -u)
for file in "${models[@]}" "${rtl[@]}" "${bench[@]}" tests/gate/wce_gate_check.sv; do
    if [ ! -f "$file" ]; then
        echo "gate checks: FAIL (no file $file)"
        exit 2
    fi
done

# the partitions that every run must report
partitions=(wce_tb.dut.u_pg0 wce_tb.dut.u_pg1 wce_tb.dut.u_pg2 wce_tb.dut.u_pg3 wce_tb.part)

worst=0
note() {
    [ "$1" -gt "$worst" ] && worst=$1
}

run_one() {
    local plusargs=$1
    local name log status
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
    log=$out/$name.log
    # shellcheck disable=SC2086
    tools/sim.sh "$log" wce_tb "${models[@]}" "${rtl[@]}" "${bench[@]}" tests/gate/wce_gate_check.sv $plusargs > /dev/null
    status=$?
    if ! grep -q '^gate checks: \(PASS\|FAIL\)' "$log"; then
        echo "gate checks $plusargs: FAIL (no verdict, simulator exit $status, see $log)"
        note 2
        return
    fi

    # one count line a partition, with every figure
    local partition line missing=""
    local stopped_total=0
    for partition in "${partitions[@]}"; do
        line=$(grep -E "^gate count $partition: [0-9]+ cycles, [0-9]+ stopped, [0-9]+ closings, [0-9]+ openings, [0-9]+ pe_clk edges stopped, [0-9]+ failed$" "$log")
        if [ "$(printf '%s' "$line" | grep -c .)" -ne 1 ]; then
            missing="$missing $partition"
            continue
        fi
        echo "  $line" | sed 's/^  gate count /  /'
        if [[ $partition == wce_tb.dut.* ]]; then
            stopped_total=$((stopped_total + $(echo "$line" | sed -E 's/.* ([0-9]+) stopped,.*/\1/')))
            if [[ $plusargs == *+test=workload* ]] && [ "$(echo "$line" | sed -E 's/.* ([0-9]+) closings,.*/\1/')" -eq 0 ]; then
                missing="$missing $partition(no closing)"
            fi
        fi
    done
    if [ -n "$missing" ]; then
        echo "gate checks $plusargs: FAIL (no count or no closing for:$missing, see $log)"
        note 1
        return
    fi

    if [[ $plusargs == *+test=workload* ]] && [ "$stopped_total" -eq 0 ]; then
        echo "gate checks $plusargs: FAIL (the core never stops in the workload, see $log)"
        note 1
        return
    fi
    if [ $status -ne 0 ] || ! grep -q '^gate checks: PASS' "$log"; then
        grep -m 5 '^ERROR.*gate check\|^gate check [a-z_ ]*:' "$log"
        echo "gate checks $plusargs: FAIL (see $log)"
        note 1
        return
    fi
    if ! grep -q '^BENCH PASS' "$log"; then
        echo "gate checks $plusargs: FAIL (the bench failed, see $log)"
        note 1
        return
    fi
    echo "gate checks $plusargs: PASS"
}

if [ $# -eq 0 ]; then
    set -- "${runs[@]}"
fi
for plusargs in "$@"; do
    run_one "$plusargs"
done

if [ $worst -eq 0 ]; then
    echo "gate checks: PASS ($# runs)"
    exit 0
fi
echo "gate checks: FAIL"
exit "$worst"
