#!/usr/bin/env bash
# Standard-cell idle power ratio
set -euo pipefail
cd "$(dirname "$0")/.."

# Take the netlist and parasitics from the arguments or the environment
# A SPEF that is named must exist. With none named, the run goes on without parasitics.
netlist=${1:-${IDLE_NETLIST:-build/final/lecce_pru.v}}
spef=${2-${IDLE_SPEF-}}
out=${IDLE_OUT:-build/idle_power}
limit=${IDLE_LIMIT:-15}
threads=${THREADS:-4}
[ "$threads" -le 4 ] || threads=4
sram=sky130_sram_2kbyte_1rw1r_32x512_8
bench=(model/lecce_pru_model.sv tb/lecce_pru_pulses.sv tb/lecce_pru_tb.sv)
tests=(idle workload)
started=$SECONDS

fail() {
    echo "idle_power: $*"
    echo "idle_power: FAILED"
    exit 1
}

# Check the inputs and tools
for tool in verilator sta awk timeout sha256sum; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
kit_sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v"
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$kit_sram" \
    "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" \
    "build/tech/$sram.lib" constraints/func.sdc scripts/idle_power.tcl scripts/idle_power_dump.sv "${bench[@]}"; do
    [ -s "$file" ] || fail "no file at $file"
done
if [ -n "$spef" ]; then
    [ -s "$spef" ] || fail "no SPEF at $spef"
fi
awk -v limit="$limit" 'BEGIN { exit !(limit + 0 > 0) }' || fail "limit $limit is not a positive percentage"
mkdir -p "$out/sim"
echo "idle_power: netlist $netlist"
if [ -n "$spef" ]; then
    echo "idle_power: parasitics $spef"
else
    echo "idle_power: no SPEF given, so net loads come from the Liberty wire models only and the figures are without parasitics"
fi

# Copy the kit models for Verilator
# Verilator ignores the unit delay on primitive instances, so a flop built from the kit's
# table primitive updates in the same step as its clock and races the SRAM model's
# sampling. Each such flop is replaced with a nonblocking process, which keeps the
# register-transfer ordering of the bench.
echo "idle_power: preparing the cell and SRAM models"
awk '
    /^ *sky130_fd_sc_hd__udp_dff\$(P|PR|PS) +`UNIT_DELAY +[a-z0-9]+ *\(.*\) *; *$/ {
        kind = $1
        sub(/^sky130_fd_sc_hd__udp_dff\$/, "", kind)
        list = $0
        sub(/^[^(]*\(/, "", list)
        sub(/\) *; *$/, "", list)
        gsub(/ /, "", list)
        split(list, pin, ",")
        state = pin[1] "_state"
        print "    reg " state ";"
        if (kind == "P")
            print "    always @(posedge " pin[3] ") " state " <= " pin[2] ";"
        else if (kind == "PR")
            print "    always @(posedge " pin[3] " or posedge " pin[4] ") " state " <= " pin[4] " ? 1'"'"'b0 : " pin[2] ";"
        else
            print "    always @(posedge " pin[3] " or posedge " pin[4] ") " state " <= " pin[4] " ? 1'"'"'b1 : " pin[2] ";"
        print "    assign " pin[1] " = " state ";"
        flops++
        next
    }
    { print }
    END { if (flops == 0) exit 1 }
' "$cells/sky130_fd_sc_hd.v" > "$out/sim/sky130_fd_sc_hd.v" || fail "no flop primitives found in $cells/sky130_fd_sc_hd.v"
grep -q 'parameter VERBOSE = 1 ;' "$kit_sram" || fail "the SRAM model layout has changed"
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$kit_sram" > "$out/sim/$sram.v"

# Trace the block only
read -r first last total < <(awk '
    /^[ \t]*lecce_pru[ \t]+dut[ \t]*\(/ { first = NR }
    first && !last && /\);/ { last = NR }
    END { print first + 0, last + 0, NR }
' tb/lecce_pru_tb.sv)
[ "$first" -gt 1 ] && [ "$last" -ge "$first" ] || fail "no instance dut of lecce_pru in tb/lecce_pru_tb.sv"
cat > "$out/sim/trace.vlt" << EOF
\`verilator_config
tracing_off -file "*/lecce_pru_tb.sv" -lines 1-$((first - 1))
tracing_off -file "*/lecce_pru_tb.sv" -lines $((last + 1))-$total
tracing_off -file "*/lecce_pru_model.sv"
tracing_off -file "*/lecce_pru_pulses.sv"
tracing_off -file "*/primitives.v"
tracing_off -file "*/$sram.v"
EOF

# Compile the gate-level bench unless its inputs are unchanged
# Verilator stops with an internal error on this bench once the block is traced, unless
# gate optimisation is off (-fno-gate).
sources=("$out/sim/trace.vlt" "$cells/primitives.v" "$out/sim/sky130_fd_sc_hd.v" "$out/sim/$sram.v" \
    "$netlist" "${bench[@]}" scripts/idle_power_dump.sv)
flags=(--binary --timing --trace-vcd --trace-underscore -fno-gate --timescale 1ns/1ps
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY=)
digest=$( (cat "${sources[@]}"; verilator --version; echo "${flags[*]}") | sha256sum | cut -d' ' -f1)
if [ -x "$out/sim/obj/sim" ] && [ "$(cat "$out/sim/inputs.sha256" 2>/dev/null)" = "$digest" ]; then
    echo "idle_power: gate-level bench is up to date"
else
    echo "idle_power: compiling the gate-level bench with Verilator on $threads threads"
    rm -rf "$out/sim/obj" "$out/sim/inputs.sha256"
    timeout "${IDLE_COMPILE_TIMEOUT:-3600}" verilator "${flags[@]}" -j "$threads" -Mdir "$out/sim/obj" -o sim "${sources[@]}" \
        > "$out/sim/compile.log" 2>&1 || { tail -n 20 "$out/sim/compile.log"; fail "compile failed"; }
    echo "$digest" > "$out/sim/inputs.sha256"
    echo "idle_power: compiled in $((SECONDS - started)) s"
fi

# Bench output without the simulator's closing report
bench_lines() {
    grep -v -e '^- ' -e '^idle_power_dump: ' "$1" || true
}

for test in "${tests[@]}"; do
    # Run the test once to check it and find its window
    echo "idle_power: running $test"
    status=0
    timeout "${IDLE_RUN_TIMEOUT:-1800}" "$out/sim/obj/sim" "+test=$test" > "$out/${test}_run.log" 2>&1 || status=$?
    [ "$status" -eq 0 ] || { tail -n 5 "$out/${test}_run.log"; fail "$test stopped with status $status"; }
    grep -q '^BENCH PASS$' "$out/${test}_run.log" || { grep -m 5 'BENCH FAIL' "$out/${test}_run.log" || true; fail "$test did not pass"; }
    start=$(awk -v name="${test}_start_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/${test}_run.log")
    end=$(awk -v name="${test}_end_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/${test}_run.log")
    awk -v start="$start" -v end="$end" 'BEGIN {
        number = "^[0-9]+(\\.[0-9]+)?$"
        exit !(start ~ number && end ~ number && end > start)
    }' || fail "no window for $test (FIGURE ${test}_start_ns '$start', ${test}_end_ns '$end')"
    echo "idle_power: $test passed, window $start ns to $end ns"

    # Run it again and record the window
    # The simulation is deterministic, so the second run must print what the first printed up to the window's end.
    vcd="$out/$test.vcd"
    rm -f "$vcd"
    status=0
    timeout "${IDLE_RUN_TIMEOUT:-1800}" "$out/sim/obj/sim" "+test=$test" "+dump_file=$vcd" \
        "+dump_start_ns=$start" "+dump_end_ns=$end" > "$out/${test}_dump.log" 2>&1 || status=$?
    [ "$status" -eq 0 ] || { tail -n 5 "$out/${test}_dump.log"; fail "recording $test stopped with status $status"; }
    grep -q '^idle_power_dump: recording ends at ' "$out/${test}_dump.log" || fail "recording $test did not reach $end ns"
    bench_lines "$out/${test}_dump.log" > "$out/${test}_dump.lines"
    bench_lines "$out/${test}_run.log" | head -n "$(wc -l < "$out/${test}_dump.lines")" > "$out/${test}_run.lines"
    cmp -s "$out/${test}_dump.lines" "$out/${test}_run.lines" || fail "recording $test printed other lines than its first run"
    [ -s "$vcd" ] || fail "no activity file at $vcd"

    # Close the file at the window's end, so the recorded span is exactly the window
    end_ps=$(awk -v end="$end" 'BEGIN { printf "%.0f", end * 1000 }')
    grep -q '^\$timescale 1ps \$end$' "$vcd" || fail "$vcd is not in picoseconds"
    last_ps=$({ tac "$vcd" || true; } | awk '/^#[0-9]+$/ { print substr($0, 2); exit }')
    [ -n "$last_ps" ] && [ "$last_ps" -le "$end_ps" ] || fail "$vcd has no time stamp up to $end ns"
    [ "$last_ps" -eq "$end_ps" ] || echo "#$end_ps" >> "$vcd"
    echo "idle_power: $test recorded in $vcd ($(du -h "$vcd" | cut -f1))"

    # Report its power
    echo "idle_power: reading $test activity into OpenSTA"
    rm -f "$out/${test}_result.txt"
    IDLE_TEST=$test IDLE_OUT=$out IDLE_NETLIST=$netlist IDLE_SPEF=$spef IDLE_VCD=$vcd \
        timeout "${IDLE_STA_TIMEOUT:-1800}" sta -no_init -no_splash -exit scripts/idle_power.tcl \
        > "$out/${test}_sta.log" 2>&1 || { tail -n 20 "$out/${test}_sta.log"; fail "power analysis of $test failed"; }
    grep '^idle_power: ' "$out/${test}_sta.log" || true
    [ -s "$out/${test}_result.txt" ] || fail "no result from the power analysis of $test"
done

# Compare idle with the workload
idle=$(awk '$1 == "cells" { print $2 }' "$out/idle_result.txt")
workload=$(awk '$1 == "cells" { print $2 }' "$out/workload_result.txt")
awk -v idle="$idle" -v workload="$workload" 'BEGIN {
    number = "^[-+]?[0-9.]+([eE][-+]?[0-9]+)?$"
    exit !(idle ~ number && workload ~ number && workload > 0 && idle >= 0)
}' || fail "unusable standard-cell power, idle '$idle' W, workload '$workload' W"
read -r idle_mw workload_mw ratio < <(awk -v idle="$idle" -v workload="$workload" \
    'BEGIN { printf "%.4f %.4f %.2f\n", idle * 1e3, workload * 1e3, 100 * idle / workload }')
{
    echo "netlist $netlist"
    echo "spef ${spef:-none}"
    echo "idle_mw $idle_mw"
    echo "workload_mw $workload_mw"
    echo "ratio_percent $ratio"
    echo "limit_percent $limit"
} > "$out/summary.txt"
echo "idle_power: standard-cell power idle $idle_mw mW, workload $workload_mw mW"
echo "idle_power: idle is $ratio% of the workload, limit $limit%$([ -n "$spef" ] || echo ", without parasitics")"
echo "idle_power: finished in $((SECONDS - started)) s"
awk -v ratio="$ratio" -v limit="$limit" 'BEGIN { exit !(ratio <= limit) }' || fail "idle power is above $limit% of the workload"
echo "idle_power: passed"
