#!/bin/sh
level=$1                  # tr_top or tr_lane
out=$2
simulate=$3               # the simulator's command line, reading the file list $out/shift.f
shift 3                   # the netlists follow, the level's own first
models=$(ls "$PLATFORM_DIR"/verilog/stdcell/asap7sc7p5t_*.v)
if [ -z "$models" ]; then
    echo "scan-shift: no cell models in $PLATFORM_DIR/verilog/stdcell"
    exit 1
fi
mkdir -p "$out"

# NETLISTS
# The platform has models of the regular-threshold cells only. The other flavors have the same function, so the
# copies simulated here name the regular ones.
netlists=
count=0
for netlist in "$@"; do
    if [ ! -f "$netlist" ]; then
        echo "scan-shift: $netlist is missing"
        exit 1
    fi
    count=$((count + 1))
    copy=$out/netlist$count.v
    sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$copy.flavors"

    # The layout database lets an instance share its name with a net, which Verilog does not, so such an
    # instance is renamed in the copy.
    awk 'NR == FNR { if ($1 == "wire" && $2 !~ /^\[/) wires[$2] = 1; next }
         $1 != "wire" && ($2 in wires) && $3 ~ /^\(/ { $2 = $2 "_cell"; renamed++ }
         { print }
         END { if (renamed) printf "scan-shift: %d instances renamed for sharing a net name\n", renamed > "/dev/stderr" }' \
        "$copy.flavors" "$copy.flavors" > "$copy"
    rm "$copy.flavors"
    netlists="$netlists $copy"
done

# CHAINS AND SRAMS
# The SRAMs are found by the masters that sim/ has models of.
masters=$(for model in sim/fakeram_*.v; do basename "$model" .v; done)
python3 sim/scan/chains.py --top "$level" --out "$out" --models $models sim/fakeram_*.v --memories $masters \
    $(for netlist in $netlists; do echo --netlist "$netlist"; done) > "$out/chains.log" 2>&1
status=$?
cat "$out/chains.log"
if [ $status -ne 0 ]; then
    echo "scan-shift: $level FAILED, the chains could not be traced"
    exit 1
fi

# SHIFT
bench=${level#tr_}_tb.v
{
    echo "+incdir+$out"
    echo "+incdir+sim/scan"
    echo "sim/scan/$bench"
    printf '%s\n' $netlists sim/fakeram_*.v $models
} > "$out/shift.f"
sh -c "$simulate" > "$out/shift.log" 2>&1
status=$?
grep "^SCAN" "$out/shift.log"
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$out/shift.log"; then
    grep -q "^SCAN" "$out/shift.log" || tail -20 "$out/shift.log"
    echo "scan-shift: $level FAILED (exit $status), log in $out/shift.log"
    exit 1
fi
