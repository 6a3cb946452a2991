#!/bin/bash
# Fault mode of the strict antenna check: three planted cases (flow/reports/antenna_cases.py). The
# strict deck must flag case A (no diode) and case C (a diode joined only above the Metal2 wire) and
# not case B (a diode joined on Metal1); the kit's deck, run on the same file, flags only A. The
# script fails unless both decks give exactly that. Usage: antenna_fault.sh OUT_DIR
set -u
out=$1
mkdir -p "$out"
python3 flow/reports/antenna_cases.py "$out/cases.gds" || { echo "antenna fault: cases not written"; exit 1; }
# the cases whose gates carry a marker, from a report's marker lines (case A at y 0, B at 100, C at 200)
flagged() {
    awk '$1 == "marker" {y = $8; gsub(/[(),]/, "", y); y += 0; print (y < 50 ? "A" : y < 150 ? "B" : "C")}' "$1" | sort -u | tr -d '\n'
}
status=0
for deck in strict kit; do
    flow/reports/antenna_strict.sh "$out/cases.gds" antenna_cases "$out/$deck" 2 $deck > "$out/$deck.out" 2>&1
    rc=$?
    want=$([ $deck = strict ] && echo AC || echo A)
    got=$(flagged "$out/$deck/antenna.rpt" 2>/dev/null)
    if [ $rc = 1 ] && [ "$got" = "$want" ]; then
        echo "antenna fault: $deck deck flags cases $got, as it must"
    else
        echo "antenna fault: $deck deck exit $rc, flags cases '${got}', expected $want"; cat "$out/$deck.out"; status=1
    fi
done
exit $status
