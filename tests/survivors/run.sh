#!/bin/bash
# usage: run.sh [--cases]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/tests/survivors
build=${SURVIVORS_BUILD:-$root/build/survivors}
limit=${SURVIVORS_TIMEOUT:-600}

# one sby task on the coder, its log in $dir/sby.log
run_sby() {
    local task=$1 sed_script=$2 dir=$3
    local rtl=$root/rtl/dst_coder.v
    rm -rf "$dir"
    mkdir -p "$dir"
    for file in coder_ob_last1.sby coder_ob_last1_props.vh; do
        [ -f "$source_dir/$file" ] || { echo "missing $file"; return 2; }
        cp "$source_dir/$file" "$dir/"
    done
    cp "$root/tests/idle_hold/clock_gate_formal.v" "$dir/" || return 2
    command -v sby > /dev/null || { echo "missing sby"; return 2; }
    if [ -n "$sed_script" ]; then
        sed -f "$sed_script" "$rtl" > "$dir/changed.v"
        if cmp -s "$rtl" "$dir/changed.v"; then
            echo "the case does not change dst_coder.v"
            return 2
        fi
    else
        cp "$rtl" "$dir/changed.v"
    fi
    sed '/^endmodule/i `include "coder_ob_last1_props.vh"' "$dir/changed.v" > "$dir/dst_coder.v"
    grep -q '^`include "coder_ob_last1_props.vh"' "$dir/dst_coder.v" || { echo "properties not bound"; return 2; }
    (cd "$dir" && timeout "$limit" sby -f coder_ob_last1.sby "$task" > sby.log 2>&1)
}

status=0
if [ "${1:-}" = "--cases" ]; then
    # a copy whose pop takes ob_last1 after a load, so that a stale ob_last1 reaches out_last
    run_sby bmc "$root/tests/cases/survivor_ob_last1_pop_first.sed" "$build/cases/ob_last1_pop_first"
    log=$build/cases/ob_last1_pop_first/sby.log
    if grep -q "DONE (FAIL, rc=2)" "$log" 2>/dev/null && grep -q "failed assertion" "$log"; then
        echo "ok   ob_last1_pop_first: $(grep -m1 -o 'failed assertion .* step [0-9]*' "$log" | sed 's/.* at //')"
    else
        echo "FAIL ob_last1_pop_first: the bad copy was not refuted, log in $log"
        status=1
    fi
else
    run_sby prove "" "$build/ob_last1"
    log=$build/ob_last1/sby.log
    if grep -q "DONE (PASS, rc=0)" "$log" 2>/dev/null && grep -q "successful proof by k-induction" "$log"; then
        echo "PASS ob_last1: out_last and out_nbits agree whenever out_valid is high (k-induction)"
    else
        echo "FAIL ob_last1: no proof, log in $log"
        status=1
    fi
fi
exit $status
