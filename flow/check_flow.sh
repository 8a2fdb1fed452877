#!/usr/bin/env bash
# Routed flow check
set -uo pipefail

reports=$1
logs=$2
pending=signoff/pending
passed=0
failed=0

# Judge one figure; a miss passes only while signoff/pending lists flow/NAME
judge() {
    local name=$1 ok=$2 detail=$3
    if [[ $ok == 1 ]]; then
        echo "flow: PASS $name $detail"
        passed=$((passed + 1))
    elif grep -q "^flow/$name " "$pending" 2>/dev/null; then
        echo "flow: FAIL $name $detail, listed in $pending"
        passed=$((passed + 1))
    else
        echo "flow: FAIL $name $detail"
        failed=$((failed + 1))
    fi
}

# Read a stage's router violations from its report and from its log, which must agree;
# a missing figure fails
router_violations() {
    local name=$1 stage=$2
    local drc=$reports/${stage}_drc.rpt log=$logs/$stage.log
    local logged markers
    logged=$(grep -o 'Number of violations = [0-9]*' "$log" 2>/dev/null | tail -1 | awk '{print $NF}')
    if [[ ! -f $drc || -z $logged ]]; then
        judge "$name" 0 "no router report $drc or no count in $log"
    else
        markers=$(grep -c '^violation type' "$drc" || true)
        judge "$name" $(( markers == 0 && logged == 0 )) "$markers markers in the report, $logged in the log"
    fi
}
router_violations router_drc 7_route

# The ECO routes again only when it repairs. Otherwise its log says that it kept the routed
# layout, which the routing figure above already judges.
if grep -q '^eco: nothing to repair' "$logs/7_eco.log" 2>/dev/null; then
    judge eco_router_drc 1 "not rerouted, the ECO kept the routed layout"
else
    router_violations eco_router_drc 7_eco
fi

for kind in setup hold; do
    line=$(grep "^finish: $kind worst slack" "$logs/8_final.log" 2>/dev/null | tail -1)
    if [[ -z $line ]]; then
        judge ${kind}_slack 0 "no $kind figure in $logs/8_final.log"
        continue
    fi
    slack=$(awk '{print $5}' <<< "$line")
    judge ${kind}_slack "$(awk -v s="$slack" 'BEGIN {print (s >= 0) ? 1 : 0}')" "worst $slack ns after extraction"
done

echo "$passed passed, $failed failed"
(( failed == 0 ))
