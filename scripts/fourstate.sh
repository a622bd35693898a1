#!/usr/bin/env bash
# Four-state reset simulation in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/fourstate
mkdir -p "$out"
sram=sky130_sram_2kbyte_1rw1r_32x512_8

# Copy the kit SRAM model with its memory declared before use, which Icarus needs
echo "fourstate: preparing the SRAM model"
kit_model="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v"
grep -q '^reg \[DATA_WIDTH-1:0\]    mem \[0:RAM_DEPTH-1\];' "$kit_model"
awk '
    /^reg \[DATA_WIDTH-1:0\]    mem \[0:RAM_DEPTH-1\];/ { next }
    { print }
    /^  input  clk0;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }
' "$kit_model" > "$out/$sram.v"
sed -i 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$out/$sram.v"

# Compile the RTL with the kit's cell models
echo "fourstate: compiling"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
rtl=$(sed -e 's/#.*//' flow/rtl.f | xargs -n1 sh -c 'ls $0' | sort)
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$out/fourstate.vvp" -s fourstate_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/$sram.v" $rtl tests/cases/fourstate_tb.sv \
    > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "fourstate: compile failed"; exit 1; }

# Run it and demand the pass line
echo "fourstate: simulating"
vvp -n "$out/fourstate.vvp" "$@" | tee "$out/run.log"
grep -q '^FOURSTATE PASS$' "$out/run.log"
