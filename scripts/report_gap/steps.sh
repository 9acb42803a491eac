#!/bin/bash
# Steps from ORFS's final reports of the lane to sign-off's timing, one session each
#
#   scripts/report_gap/steps.sh OUT [THREADS]
#
# BASE, ECO (ORFS results of the two variants), ROUTED, FULL (sign-off's
# parasitics folders of each) and SDC may point to copies of them.

set -u
out=${1:?usage: steps.sh OUT [THREADS]}
threads=${2:-2}
results=build/flow/trig_lane/results/ihp-sg13g2/trig_lane
BASE=${BASE:-$results/base}
ECO=${ECO:-$results/eco}
ROUTED=${ROUTED:-build/signoff/trig_lane.routed/parasitics}
FULL=${FULL:-build/signoff/trig_lane.full/parasitics}
script=$(dirname "$0")/time_path.tcl
mkdir -p "$out"

# Sign-off timed the lane of lane_eco with budget version 1 of the
# constraints, last changed in 6dd3f7b
if [ -z "${SDC:-}" ]; then
    SDC=$out/trig_lane_budget_v1.sdc
    git show 6dd3f7b:constraints/trig_lane.sdc > "$SDC" || exit 1
fi

# The databases and constraints of lane_eco, and no others
expected="10610b9cabe3875dfa81eef0bbb5d0ec256cda4080587f1457be3b964280c98b $BASE/6_final.odb
6afefec38ab8a3137924835690a86a560e0b82ddd1981a21fa7ddddb08c18946 $ECO/6_final.odb
647e3344ab56005e7fa28ac9e1c10bea3f30a9e617545486a4a382f2e64877a9 $BASE/6_1_fill.sdc
647e3344ab56005e7fa28ac9e1c10bea3f30a9e617545486a4a382f2e64877a9 $ECO/6_1_fill.sdc
513ed7d756d473bdd146b42503d8d8c7064cb996a8c0a7649e7e1df6ab2250c7 $SDC"
if ! echo "$expected" | sed 's/ /  /' | sha256sum --check --strict > "$out/inputs.check" 2>&1; then
    cat "$out/inputs.check"
    echo "steps: FAIL, the inputs are not those of lane_eco"
    exit 1
fi

failed=0
step() {
    local name=$1
    shift
    env "$@" GAP_OUT="$out/$name" \
        openroad -no_init -no_splash -exit -threads "$threads" "$script" > "$out/$name.log" 2>&1
    if [ $? -ne 0 ] || ! grep -q '^time_path: done' "$out/$name.log"; then
        echo "$name FAIL, see $out/$name.log"
        failed=1
        return
    fi
    echo "$name $(grep -h '^setup_wns_ns\|^hold_wns_ns\|^endpoint' "$out/$name.txt" | tr '\n' ' ')"
}

orfs_base="GAP_ODB=$BASE/6_final.odb GAP_SPEF_SLOW=$BASE/6_final.spef GAP_SPEF_FAST=$BASE/6_final.spef"
orfs_eco="GAP_ODB=$ECO/6_final.odb GAP_SPEF_SLOW=$ECO/6_final.spef GAP_SPEF_FAST=$ECO/6_final.spef"
signoff_base="GAP_ODB=$BASE/6_final.odb GAP_SPEF_SLOW=$ROUTED/slow_1p08V_125C.spef GAP_SPEF_FAST=$ROUTED/fast_1p32V_m40C.spef"
signoff_eco="GAP_ODB=$ECO/6_final.odb GAP_SPEF_SLOW=$FULL/slow_1p08V_125C.spef GAP_SPEF_FAST=$FULL/fast_1p32V_m40C.spef"
written_base="GAP_SDC_KIND=written GAP_SDC=$BASE/6_1_fill.sdc"
written_eco="GAP_SDC_KIND=written GAP_SDC=$ECO/6_1_fill.sdc"
sourced="GAP_SDC_KIND=sourced GAP_SDC=$SDC"

# Base variant, from ORFS's report towards sign-off's session
step a1_orfs_base $orfs_base GAP_CORNERS="slow fast" GAP_SPEF_SHARED=1 $written_base
step a2_slow_only $orfs_base GAP_CORNERS=slow $written_base
step a3_sdc_sourced $orfs_base GAP_CORNERS=slow $sourced
step a4_mode_func $orfs_base GAP_CORNERS=slow $sourced GAP_MODE=func
step a5_signoff_spef $signoff_base GAP_CORNERS=slow $sourced GAP_MODE=func
step a6_switches $signoff_base GAP_CORNERS=slow $sourced GAP_MODE=func GAP_SWITCHES=1
step a7_eco_database $signoff_eco GAP_CORNERS=slow $sourced GAP_MODE=func GAP_SWITCHES=1

# Eco variant, the same way
step b1_orfs_eco $orfs_eco GAP_CORNERS="slow fast" GAP_SPEF_SHARED=1 $written_eco
step b2_slow_only $orfs_eco GAP_CORNERS=slow $written_eco
step b3_sdc_sourced $orfs_eco GAP_CORNERS=slow $sourced
step b4_mode_func $orfs_eco GAP_CORNERS=slow $sourced GAP_MODE=func
step b5_signoff_spef $signoff_eco GAP_CORNERS=slow $sourced GAP_MODE=func
step b6_switches $signoff_eco GAP_CORNERS=slow $sourced GAP_MODE=func GAP_SWITCHES=1

# One factor alone on ORFS's base report
step c1_signoff_spef_alone $signoff_base GAP_CORNERS=slow $written_base
step c2_eco_database_alone GAP_ODB=$ECO/6_final.odb GAP_SPEF_SLOW=$ECO/6_final.spef GAP_CORNERS=slow $written_base
step c3_switches_alone $orfs_base GAP_CORNERS=slow $written_base GAP_SWITCHES=1

# Hold at the fast corner, base report to sign-off
step f1_per_corner $orfs_base GAP_CORNERS="slow fast" $written_base
step f2_fast_only $orfs_base GAP_CORNERS=fast $written_base
step f3_sdc_sourced $orfs_base GAP_CORNERS=fast $sourced GAP_MODE=func
step f4_signoff_spef $signoff_base GAP_CORNERS=fast $sourced GAP_MODE=func GAP_SWITCHES=1
step f5_eco_database $signoff_eco GAP_CORNERS=fast $sourced GAP_MODE=func GAP_SWITCHES=1

exit $failed
