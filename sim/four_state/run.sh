#!/bin/sh
level=$1                  # tr_top or tr_lane
out=$2
simulate=$3               # the simulator's command line, reading the file list $out/$level.f
rtl=${RTL_ROOT:-rtl}      # a changed copy of the RTL in its place
list=$out/$level.f
log=$out/$level.log
mkdir -p "$out"

# SOURCES
# The kit's version of a wrapper replaces the plain one, and its cells come from the platform's models.
case $level in
    tr_top) units="$rtl/top $rtl/lane" ;;
    tr_lane) units="$rtl/lane" ;;
    *) echo "four-state: no testbench for $level"; exit 1 ;;
esac
{
    for unit in $units; do
        ls "$unit"/*.v
    done
    for file in "$rtl"/common/*.v; do
        [ -f "$rtl/common/asap7/$(basename "$file")" ] || echo "$file"
    done
    ls "$rtl"/common/asap7/*.v
    ls sim/fakeram_*.v
} > "$list"

models=
for cell in $(grep -ho "[A-Za-z0-9]*_ASAP7_75t_[A-Z]*" "$rtl"/common/asap7/*.v | sort -u); do
    model=$(grep -l "^module $cell " "$PLATFORM_DIR"/verilog/stdcell/*.v | head -1)
    if [ -z "$model" ]; then
        echo "four-state: no model of $cell in $PLATFORM_DIR/verilog/stdcell"
        exit 1
    fi
    models="$models $model"
done
printf '%s\n' $models | sort -u >> "$list"
echo "+incdir+sim/four_state" >> "$list"
echo "sim/four_state/${level#tr_}_tb.v" >> "$list"

# RUN
sh -c "$simulate" > "$log" 2>&1
status=$?
grep "^FOUR-STATE\|^cycle" "$log"
if [ $status -ne 0 ] || ! grep -q "^FOUR-STATE PASS" "$log"; then
    grep -q "^FOUR-STATE" "$log" || tail -20 "$log"
    echo "four-state: $level FAILED (exit $status), log in $log"
    exit 1
fi
