#!/usr/bin/env bash
# usage: tests/scan/register_delay.sh OUTDIR
set -eu
out=$1
source=$(dirname "$0")/register_delay.c

# include and library paths of the installed icarus, without its tuning flags
includes=$(iverilog-vpi --cflags | tr ' ' '\n' | grep '^-I' | tr '\n' ' ')
libraries=$(iverilog-vpi --ldflags | tr ' ' '\n' | grep '^-L' | tr '\n' ' ')
libs=$(iverilog-vpi --ldlibs)

mkdir -p "$out"
gcc -shared -fPIC -O2 $includes -o "$out/register_delay.vpi" "$source" $libraries $libs
