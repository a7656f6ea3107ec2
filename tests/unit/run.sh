#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../rtl" && pwd)
out=${1:-$here/../../build/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# a bad copy of the register file can stand in for the real one
regs_rtl=$rtl/dst_regs.v
only=
case $out in
    -*) echo "FAIL the output folder comes first, before $out"; exit 2 ;;
esac
[ $# -gt 0 ] && shift
while [ $# -gt 0 ]; do
    if [ $# -lt 2 ]; then
        echo "FAIL no value for $1"
        exit 2
    fi
    case $1 in
        --regs-rtl) regs_rtl=$2 ;;
        --only) only=$2 ;;
        *) echo "FAIL unknown option $1"; exit 2 ;;
    esac
    shift 2
done
if [ ! -f "$regs_rtl" ]; then
    echo "FAIL no register file RTL at '$regs_rtl'"
    exit 2
fi
mkdir -p "$out"

ran=0

# whether --only leaves a bench in, counting those that run
selected() {
    if [ -n "$only" ] && [ "$only" != "$1" ]; then
        return 1
    fi
    ran=$((ran + 1))
}

# a bench passes on its banner's PASS line in its log
judged() {
    if ! grep -q "^$2 PASS" "$out/$1.log"; then
        echo "FAIL $1"
        return 1
    fi
}

run() {
    local name=$1
    local banner=$2
    shift 2
    selected "$name" || return 0
    iverilog -g2005 -Wno-timescale -DFUNCTIONAL -I "$here" -o "$out/$name.vvp" "$@"
    vvp -n "$out/$name.vvp" | tee "$out/$name.log"
    judged "$name" "$banner"
}

# benches driven by a python check against the model
check() {
    local name=$1
    local banner=$2
    shift 2
    selected "$name" || return 0
    UNIT_WORK=$out python3 "$@" | tee "$out/$name.log"
    judged "$name" "$banner"
}

status=0

# the revision bits are kit tie cells
ties=("$rtl/dst_rev_bit.v" -l "$cells/sg13g2_stdcell.v" -l "$cells/sg13g2_udp.v")

run tap TAP "$here/tap_tb.v" "$rtl/dst_tap.v" "$rtl/dst_sync.v" "${ties[@]}" || status=1

# 2^25 core cycles, mostly with the counters' inputs held high
run regs REGS "$here/regs_tb.v" "$regs_rtl" "${ties[@]}" || status=1

run ring_if RING "$here/ring_if_tb.v" "$rtl/dst_ring_if.v" "$rtl/dst_sync.v" "$rtl/dst_reset_sync.v" || status=1

# the kit models need FUNCTIONAL, which only this simulation defines
run mbist MBIST "$here/mbist_tb.v" "$rtl/dst_mbist.v" "$rtl/dst_clock_gate.v" "$rtl/dst_tap.v" "$rtl/dst_sync.v" "${ties[@]}" \
    "$rtl/dst_ring_ram.v" "$rtl/dst_sp_ram.v" "$rtl/dst_tp_ram.v" \
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" || status=1

# the widest filter banks, each with a channel at the full order, through the bank loads,
# pass 1 and the tables; a whole frame at one order takes 40 minutes in this simulator
check predict_128 dst_predict: "$here/dst_predict_check.py" --pass1 128 || status=1
check predict_127 dst_predict: "$here/dst_predict_check.py" --pass1 127 || status=1

if [ "$ran" -eq 0 ]; then
    echo "FAIL no bench named '$only'"
    status=1
fi

exit $status
