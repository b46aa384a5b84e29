#!/usr/bin/env bash
# ============================================================================
# test_xor_base_layers.sh
# Planted base-layer faults for the XOR check
# ============================================================================
# usage: test_xor_base_layers.sh PYTHON CONFIG WORK
# A small GDS of four kit cells is compared with its copies. An unchanged
# copy and one with a box on Metal2 must pass, and copies with a box on
# Activ or GatPoly, without the GatPoly layer, or cut short must fail.

set -uo pipefail

python=$1
config=$2
work=$3
library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
xor="$python scripts/eco/xor_base_layers.py --config $config --threads 2 --tile 20"
plant="$python tests/eco/plant_gds.py"
rm -rf "$work" && mkdir -p "$work"
status=0

$plant small "$library" "$work/base.gds" || { echo "test_xor_base_layers: FAIL, no small GDS"; exit 1; }
cp "$work/base.gds" "$work/same.gds"
$plant box "$work/base.gds" "$work/metal2.gds" 10 0
$plant box "$work/base.gds" "$work/activ.gds" 1 0
$plant box "$work/base.gds" "$work/gatpoly.gds" 5 0
$plant drop "$work/base.gds" "$work/no_gatpoly.gds" 5 0
head -c 2000 "$work/base.gds" > "$work/cut.gds"

# $1 case, $2 expected verdict, $3 line that the report must hold
expect() {
    $xor --base "$work/base.gds" --edited "$work/$1.gds" > "$work/$1.txt" 2>&1
    verdict=$?
    if [ "$2" = pass ] && [ $verdict -ne 0 ]; then
        echo "test_xor_base_layers: FAIL, $1 failed"; tail -n 3 "$work/$1.txt"; status=1
    elif [ "$2" = fail ] && [ $verdict -eq 0 ]; then
        echo "test_xor_base_layers: FAIL, $1 passed"; status=1
    elif ! grep -Eq "$3" "$work/$1.txt"; then
        echo "test_xor_base_layers: FAIL, $1 report lacks '$3'"; tail -n 3 "$work/$1.txt"; status=1
    else
        echo "$1: $(tail -n 1 "$work/$1.txt")"
    fi
}

expect same    pass 'PASS, [0-9]+ base layers'
expect metal2  pass '^Metal2.drawing .* allowed'
expect activ   fail '^Activ.drawing .* FAIL, [1-9][0-9]* XOR shapes'
expect gatpoly fail '^GatPoly.drawing .* FAIL, [1-9][0-9]* XOR shapes'
expect no_gatpoly fail '^GatPoly.drawing .* FAIL, only in the base GDS'
expect cut     fail 'FAIL, cannot read the edited GDS'

[ $status -eq 0 ] && echo "test_xor_base_layers: PASS, Activ, GatPoly, a missing layer and a cut file fail, Metal2 passes"
exit $status
