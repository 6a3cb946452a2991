#!/usr/bin/env bash
# usage: tests/xcheck/run.sh [fault]
set -u
cd "$(dirname "$0")/../.."

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
	$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
	$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
	$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
	$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

out=build/xcheck
copy_options=
if [ "${1:-}" = fault ]; then
	out=build/xcheck/fault
	copy_options=--fault
fi
passed=0
failed=0

count() {
	echo "$1"
	case "$1" in
	*": pass"|*": caught"*) passed=$((passed + 1)) ;;
	*) failed=$((failed + 1)) ;;
	esac
}

# level, bench top, design file
build() {
	local files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $3)
	iverilog -g2012 -DFUNCTIONAL -o $out/$1.vvp -s $2 tests/xcheck/xcheck_tb.sv ${files//rtl\//$out/src/rtl/} $models \
		> $out/$1.build.log 2>&1 && return 0
	count "$1: build failed, see $out/$1.build.log"
	return 1
}

# level, mode, plusargs; a failed assertion in the RTL fails the case too
run() {
	local log=$out/$1.$2.log
	timeout 900 vvp -n $out/$1.vvp $3 > $log 2>&1
	local first=$(grep -m1 -E '^XCHECK (unknown|held|clock .* where)|^(ERROR|FATAL)' $log)
	if grep -q "^XCHECK PASS" $log && [ -z "$first" ]; then
		verdict=pass
	elif [ -n "$first" ]; then
		verdict="fail, ${first#XCHECK }"
	else
		verdict="fail, no verdict in $log"
	fi
}

# Icarus 12 and older leave the delayed nets of the kit's timing checks
# floating, so the clock gates never pass a clock
version=$(iverilog -V 2>&1 | head -1)
if ! [[ "$version" =~ version\ (1[3-9]|[2-9][0-9])\. ]]; then
	count "icarus 13 or later needed, found: ${version:-none}"
	echo "$passed passed, $failed failed"
	exit 1
fi

mkdir -p $out
if ! python3 tests/xcheck/icarus_copy.py . $out/src $copy_options > $out/copy.log 2>&1; then
	count "copy of the rtl failed: $(cat $out/copy.log)"
	echo "$passed passed, $failed failed"
	exit 1
fi

if [ -z "$copy_options" ]; then
	if build fss_top xcheck_tb design.json; then
		run fss_top func_hi ""
		count "fss_top func_hi: $verdict"
		run fss_top func_lo +rate_lo
		count "fss_top func_lo: $verdict"
	fi
	if build fss_head xcheck_head_tb designs/fss_head.json; then
		run fss_head func_hi ""
		count "fss_head func_hi: $verdict"
		run fss_head func_lo +rate_lo
		count "fss_head func_lo: $verdict"
	fi
else
	# the planted fault must be found, and found at tin_ready
	if build fss_top xcheck_tb design.json; then
		run fss_top func_hi ""
		if grep -q "^XCHECK unknown tin_ready" $out/fss_top.func_hi.log; then
			count "fss_top func_hi, tin_fifo read pointer without reset: caught ($verdict)"
		else
			count "fss_top func_hi, tin_fifo read pointer without reset: missed ($verdict)"
		fi
	fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
