#!/usr/bin/env bash
# usage: tests/xcheck/netlist.sh TOP NETLIST... | tests/xcheck/netlist.sh fault HEAD_NETLIST
set -u
cd "$(dirname "$0")/../.."

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
	$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
	$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
	$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
	$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

passed=0
failed=0

count() {
	echo "$1"
	case "$1" in
	*": pass"|*": caught"*) passed=$((passed + 1)) ;;
	*) failed=$((failed + 1)) ;;
	esac
}

finish() {
	echo "$passed passed, $failed failed"
	[ $failed -eq 0 ]
	exit
}

# level, netlist files; the SRAM models are built without FUNCTIONAL so that
# their own 1 ns clock-to-output path applies
build() {
	local level=$1
	shift
	local bench=xcheck_tb
	[ $level = fss_head ] && bench=xcheck_head_tb
	iverilog -g2012 -gspecify -DNETLIST -o $out/$level.vvp -s $bench tests/xcheck/xcheck_tb.sv "$@" $models \
		> $out/$level.build.log 2>&1 && return 0
	count "$level: build failed, see $out/$level.build.log"
	return 1
}

# level, mode, plusargs; the register delay must have reached the flip-flops
run() {
	local log=$out/$1.$2.log
	timeout 3600 vvp -n -M $out -m register_delay $out/$1.vvp $3 > $log 2>&1
	local first=$(grep -m1 -E '^XCHECK (unknown|held|clock .* where)|^(ERROR|FATAL)' $log)
	if ! grep -q -E '^REGISTER DELAY .* of [1-9][0-9]* registers' $log; then
		verdict="fail, no register delay in $log"
	elif grep -q "^XCHECK PASS" $log && [ -z "$first" ]; then
		verdict=pass
	elif [ -n "$first" ]; then
		verdict="fail, ${first#XCHECK }"
	else
		verdict="fail, no verdict in $log"
	fi
}

version=$(iverilog -V 2>&1 | head -1)
if ! [[ "$version" =~ version\ (1[3-9]|[2-9][0-9])\. ]]; then
	count "icarus 13 or later needed, found: ${version:-none}"
	finish
fi
if [ $# -lt 2 ]; then
	count "usage: $0 TOP NETLIST... or $0 fault HEAD_NETLIST"
	finish
fi
for file in "${@:2}" $models; do
	[ -f "$file" ] || { count "missing input: $file"; finish; }
done

mode=$1
shift
if [ $mode = fault ]; then
	out=build/netsim/xcheck/fault
else
	out=build/netsim/xcheck/$mode
fi
mkdir -p $out
if ! bash tests/scan/register_delay.sh $out > $out/vpi.log 2>&1; then
	count "register delay module failed, see $out/vpi.log"
	finish
fi

if [ $mode = fault ]; then
	# the lnk_valid register without its reset holds its X while lnk_ready is low
	if ! python3 tests/scan/plant_fault.py reset --port lnk_valid "$1" $out/final.v > $out/plant.log 2>&1; then
		count "planting the fault failed: $(cat $out/plant.log)"
		finish
	fi
	if build fss_head $out/final.v; then
		run fss_head func_hi ""
		if grep -q "^XCHECK unknown lnk_valid" $out/fss_head.func_hi.log; then
			count "fss_head func_hi, lnk_valid register without reset: caught ($verdict)"
		else
			count "fss_head func_hi, lnk_valid register without reset: missed ($verdict)"
		fi
	fi
	finish
fi

if build $mode "$@"; then
	run $mode func_hi ""
	count "$mode netlist func_hi: $verdict"
	run $mode func_lo +rate_lo
	count "$mode netlist func_lo: $verdict"
fi
finish
