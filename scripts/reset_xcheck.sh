#!/bin/sh
# Four-state reset check in Icarus, on the RTL or on a netlist given as $1
set -e
cd "$(dirname "$0")/.."
out=build/xcheck
mkdir -p $out
kit=$PDK_ROOT/sky130A/libs.ref

# Icarus needs the macro's memory declared before its first use, so a run-time
# copy of each model moves the declaration up
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    model=$kit/sky130_sram_macros/verilog/$macro.v
    declaration=$(grep -m1 '^reg \[DATA_WIDTH-1:0\] *mem' $model)
    grep -v '^reg \[DATA_WIDTH-1:0\] *mem' $model | sed "s/^  reg  csb0_reg;/$declaration\n  reg  csb0_reg;/" > $out/$macro.v
done

if [ -n "$1" ]; then
    design="$1"
else
    design=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
fi
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o $out/xcheck.vvp -s reset_xcheck_tb \
    $kit/sky130_fd_sc_hd/verilog/primitives.v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $out/*.v $design tb/reset_xcheck_tb.sv
shift $(( $# > 0 ? 1 : 0 ))
vvp -n $out/xcheck.vvp "$@" | grep -v "Reading\|Writing" | tail -8 | tee $out/xcheck.log
grep -q "^XCHECK PASS" $out/xcheck.log
