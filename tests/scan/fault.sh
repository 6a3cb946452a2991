#!/usr/bin/env bash
# usage: tests/scan/fault.sh HEAD_NETLIST
set -u
cd "$(dirname "$0")/../.."

netlist=${1:-build/fss_head/final/final.v}
out=build/netsim/scan/fault
passed=0
failed=0

count() {
	echo "$1"
	case "$1" in
	*": caught"*) passed=$((passed + 1)) ;;
	*) failed=$((failed + 1)) ;;
	esac
}

# fault, chain, description, line that the run must print
case_run() {
	local log=$out/$1.log
	mkdir -p $out
	if ! python3 tests/scan/plant_fault.py $1 --chain $2 "$netlist" $out/$1.v > $out/$1.plant.log 2>&1; then
		count "$3: planting failed, $(tail -1 $out/$1.plant.log)"
		return
	fi
	python3 tests/scan/scan_sim.py --top fss_head --chains 2 --bits 64 --out $out/$1 $out/$1.v > $log 2>&1
	local status=$?
	local line=$(grep -m1 -E "$4" $log)
	if [ $status -ne 0 ] && [ -n "$line" ] && tail -1 $log | grep -q " [1-9][0-9]* failed$"; then
		count "$3: caught ($line)"
	else
		count "$3: missed, exit status $status, see $log"
	fi
}

# a cut chain is found by the trace, a dead scan enable only by the shift
case_run chain-cut 1 "chain 1 cut at a scan input" "^chain 1: .*fail, broken after"
case_run scan-enable 0 "scan enable tied low on chain 0" "^chain 0: .*fail, first mismatch"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
