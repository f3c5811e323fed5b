#!/usr/bin/env bash
# The hand-off check must fail on each bad input and pass on the good control.

set -u
cd "$(dirname "$0")/../.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
design=handoff_tiny
folder=$scratch/handoff/$design
mkdir -p "$folder"

# Kit views as the flow names them
setting() {
    make -s -f flow/stages.mk LEVEL=poe_slice --eval='print-%: ; @echo $($*)' "print-$1"
}
export SS_LIB_FILES TT_LIB_FILES FF_LIB_FILES MACRO_LIB_FILES
SS_LIB_FILES=$(setting SS_LIB_FILES)
TT_LIB_FILES=$(setting TT_LIB_FILES)
FF_LIB_FILES=$(setting FF_LIB_FILES)
MACRO_LIB_FILES=$(setting MACRO_LIB_FILES)
for name in SS_LIB_FILES TT_LIB_FILES FF_LIB_FILES MACRO_LIB_FILES; do
    [ -n "${!name}" ] || { echo "flow/stages.mk gives no $name"; echo "0 passed, 1 failed"; exit 1; }
done
for lib in $SS_LIB_FILES $TT_LIB_FILES $FF_LIB_FILES $MACRO_LIB_FILES; do
    [ -s "$lib" ] || { echo "no kit library at $lib"; echo "0 passed, 1 failed"; exit 1; }
done

# Two registers on two clocks, each between an input and an output
cat > "$folder/$design.v" << 'EOF'
module handoff_tiny (clk_a, clk_b, in_a, in_b, out_a, out_b);
  input clk_a;
  input clk_b;
  input in_a;
  input in_b;
  output out_a;
  output out_b;
  wire d_a;
  wire d_b;
  BUFx2_ASAP7_75t_L buf_a (.A(in_a), .Y(d_a));
  BUFx2_ASAP7_75t_L buf_b (.A(in_b), .Y(d_b));
  DFFHQNx1_ASAP7_75t_L reg_a (.CLK(clk_a), .D(d_a), .QN(out_a));
  DFFHQNx1_ASAP7_75t_L reg_b (.CLK(clk_b), .D(d_b), .QN(out_b));
endmodule
EOF

# One lumped capacitance a net, the same file under each corner's name
net() {
    local name=$1
    shift
    printf '\n*D_NET %s 0.5\n*CONN\n' "$name"
    printf '%s\n' "$@"
    printf '*CAP\n1 %s:1 0.5\n*END\n' "$name"
}
{
    printf '%s\n' '*SPEF "IEEE 1481-1998"' "*DESIGN \"$design\"" '*DATE "0"' '*VENDOR "none"' \
        '*PROGRAM "handoff_check_bad.sh"' '*VERSION "1"' '*DESIGN_FLOW "PIN_CAP NONE"' '*DIVIDER /' \
        '*DELIMITER :' '*BUS_DELIMITER []' '*T_UNIT 1 PS' '*C_UNIT 1 FF' '*R_UNIT 1 KOHM' '*L_UNIT 1 HENRY'
    for side in a b; do
        net clk_$side "*P clk_$side I" "*I reg_$side:CLK I"
        net in_$side "*P in_$side I" "*I buf_$side:A I"
        net d_$side "*I buf_$side:Y O" "*I reg_$side:D I"
        net out_$side "*I reg_$side:QN O" "*P out_$side O"
    done
} > "$folder/${design}_SS.spef"
cp "$folder/${design}_SS.spef" "$folder/${design}_TT.spef"
cp "$folder/${design}_SS.spef" "$folder/${design}_FF.spef"

# Good control, in the form that write_sdc gives
cat > "$folder/${design}_good.sdc" << 'EOF'
current_design handoff_tiny
create_clock -name clk_a -period 1111.000 [get_ports {clk_a}]
create_clock -name clk_b -period 1111.000 [get_ports {clk_b}]
set_propagated_clock [get_clocks {clk_a}]
set_propagated_clock [get_clocks {clk_b}]
set_input_delay 0.000 -clock [get_clocks {clk_a}] -min -add_delay -reference_pin [get_pins {reg_a/CLK}] [get_ports {in_a}]
set_input_delay 667.000 -clock [get_clocks {clk_a}] -max -add_delay -reference_pin [get_pins {reg_a/CLK}] [get_ports {in_a}]
set_input_delay 0.000 -clock [get_clocks {clk_b}] -min -add_delay -reference_pin [get_pins {reg_b/CLK}] [get_ports {in_b}]
set_input_delay 667.000 -clock [get_clocks {clk_b}] -max -add_delay -reference_pin [get_pins {reg_b/CLK}] [get_ports {in_b}]
set_output_delay 0.000 -clock [get_clocks {clk_a}] -min -add_delay -reference_pin [get_pins {reg_a/CLK}] [get_ports {out_a}]
set_output_delay 667.000 -clock [get_clocks {clk_a}] -max -add_delay -reference_pin [get_pins {reg_a/CLK}] [get_ports {out_a}]
set_output_delay 0.000 -clock [get_clocks {clk_b}] -min -add_delay -reference_pin [get_pins {reg_b/CLK}] [get_ports {out_b}]
set_output_delay 667.000 -clock [get_clocks {clk_b}] -max -add_delay -reference_pin [get_pins {reg_b/CLK}] [get_ports {out_b}]
set_load -pin_load 4.000 [get_ports {out_a}]
set_load -pin_load 4.000 [get_ports {out_b}]
EOF

# Bad inputs: the helper sourced, reg_b's clock gone, out_a's output delay gone
{ echo "source /opt/signoff/sdc.tcl"; cat "$folder/${design}_good.sdc"; } > "$folder/${design}_helper.sdc"
grep -v 'clk_b' "$folder/${design}_good.sdc" > "$folder/${design}_unclocked.sdc"
grep -v '^set_output_delay .*{out_a}' "$folder/${design}_good.sdc" > "$folder/${design}_unconstrained.sdc"
for mode in unclocked unconstrained; do
    if cmp -s "$folder/${design}_good.sdc" "$folder/${design}_$mode.sdc"; then
        echo "the $mode SDC is the good one"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

passed=0
failed=0

# mode, pass or fail for the exit status, then the lines expected as VERDICT:item
expect() {
    local mode=$1 outcome=$2
    shift 2
    local log=$scratch/$mode.log
    HANDOFF_DIR=$scratch/handoff HANDOFF_LEVEL=$design HANDOFF_MODE=$mode \
        sta -no_init -no_splash -threads 2 -exit scripts/handoff_check.tcl > "$log" 2>&1
    local status=$?
    local wrong=() line
    if [ "$outcome" = pass ] && { [ "$status" -ne 0 ] || grep -q '^FAIL' "$log"; }; then
        wrong+=("exit $status, $(grep -c '^FAIL' "$log") FAIL lines")
    elif [ "$outcome" = fail ] && [ "$status" -eq 0 ]; then
        wrong+=("exit 0")
    fi
    for line in "$@"; do
        grep -q "^${line%%:*} ${line#*:}:" "$log" || wrong+=("no ${line%%:*} ${line#*:}")
    done
    if [ ${#wrong[@]} -eq 0 ]; then
        echo "$mode: ${outcome}ed as expected ($(grep -m1 "^${1%%:*} ${1#*:}:" "$log" | cut -c1-140))"
        passed=$((passed + 1))
    else
        echo "$mode: not as expected (${wrong[*]})"
        grep -E '^(PASS|FAIL|Error)' "$log" | tail -10
        failed=$((failed + 1))
    fi
}

expect good pass PASS:check_setup PASS:inputs PASS:sdc_standalone PASS:link PASS:parasitics PASS:sdc_read \
    PASS:unconstrained_endpoints PASS:unclocked_registers
expect helper fail FAIL:sdc_standalone FAIL:sdc_read
expect unclocked fail FAIL:unclocked_registers PASS:sdc_standalone PASS:sdc_read
expect unconstrained fail FAIL:unconstrained_endpoints PASS:unclocked_registers PASS:sdc_read
expect absent fail FAIL:inputs FAIL:check_setup

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
