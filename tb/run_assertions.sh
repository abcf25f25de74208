#!/bin/bash
# tb/run_assertions.sh [RUN | CASE]...
# The bench with tb/wce_assert.sv bound into the RTL. With no argument it
# takes every run of design.json, then every tests/cases/assert_* and
# mutant_* case. A run is named by its plusargs (+test=config), a case by its
# folder. A case is a patch to a copy of rtl/ and a run, and passes when that
# run fails, by an assertion or by the bench, with every line of its
# expected.txt in the log.
set -u
cd "$(dirname "$0")/.." || exit 2
out=build/assertions
mkdir -p "$out"

# sources, as design.json lists them, and the kit's models of the cells and RAMs
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
mapfile -t macros < <(python3 -c 'import json; print("\n".join(m for m in json.load(open("design.json"))["macros"] if m.startswith("RM_")))')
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

failed=0

run_clean() {
    local plusargs=$1
    local name
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
    # shellcheck disable=SC2086
    tools/sim.sh "$out/$name.log" wce_tb "${models[@]}" "${rtl[@]}" "${bench[@]}" tb/wce_assert.sv $plusargs > /dev/null
    local status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$out/$name.log"; then
        echo "assertions $plusargs: PASS ($(grep -o '[0-9]* phase.*checks' "$out/$name.log"))"
    else
        echo "assertions $plusargs: FAIL (see $out/$name.log)"
        failed=1
    fi
}

run_case() {
    local folder=${1%/}
    local name
    name=$(basename "$folder")
    rm -rf "${out:?}/$name"
    mkdir -p "$out/$name"
    cp -r rtl "$out/$name/"
    if ! (cd "$out/$name" && patch -p0 --quiet --no-backup-if-mismatch < "$OLDPWD/$folder/rtl.patch"); then
        echo "assertions $name: FAIL (the patch does not apply)"
        failed=1
        return
    fi
    # shellcheck disable=SC2046
    tools/sim.sh "$out/$name/sim.log" wce_tb "${models[@]}" "${rtl[@]/#/$out/$name/}" "${bench[@]}" tb/wce_assert.sv \
        $(cat "$folder/plusargs") > /dev/null
    local status=$?
    # the run fails when an assertion fails (exit 1) or the bench does
    if [ $status -eq 0 ] && grep -q '^BENCH FAIL' "$out/$name/sim.log"; then
        status=1
    fi
    if [ $status -ne 1 ]; then
        echo "assertions $name: FAIL (exit $status where the case should fail)"
        failed=1
        return
    fi
    while read -r line; do
        if ! grep -qF -- "$line" "$out/$name/sim.log"; then
            echo "assertions $name: FAIL (not in $out/$name/sim.log: $line)"
            failed=1
            return
        fi
    done < "$folder/expected.txt"
    echo "assertions $name: PASS (rejected as expected)"
}

if [ $# -eq 0 ]; then
    set -- "${runs[@]}" tests/cases/assert_*/ tests/cases/mutant_*/
fi
for item in "$@"; do
    if [ -d "$item" ]; then
        run_case "$item"
    else
        run_clean "$item"
    fi
done

if [ $failed -eq 0 ]; then
    echo "assertions: PASS"
    exit 0
fi
echo "assertions: FAIL"
exit 1
