#!/usr/bin/env bash
# Integration hand-off of both levels into build/handoff

set -eu -o pipefail
cd "$(dirname "$0")/.."

out=build/handoff
logs=build/handoff_logs
slice=build/poe_slice
top=build/poe_top
threads=${NUM_CORES:-2}
python=${PYTHON_EXE:-python3}

fail() {
    echo "handoff: $*" >&2
    exit 1
}

# Flow settings of a level, exported for the OpenROAD and sta sessions
use_level() {
    local name value
    for name in TECH_LEF SC_LEF MACRO_LEFS SS_LIB_FILES TT_LIB_FILES FF_LIB_FILES MACRO_LIB_FILES BLOCK_LIB_FILES; do
        value=$(make -s -f flow/stages.mk LEVEL="$1" --eval='print-%: ; @echo $($*)' "print-$name") \
            || fail "cannot read $name of $1 from flow/stages.mk"
        export "$name=$value"
    done
}

# The hardened blocks that a level places
blocks_of() {
    if [ "$1" = poe_top ]; then
        echo poe_slice
    fi
}

# Inputs and tools
[ -n "${HANDOFF_RUN:-}" ] || fail "HANDOFF_RUN is not set (the run name for the manifest)"
for tool in openroad sta git; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
"$python" -c 'import klayout.db' 2> /dev/null || fail "$python has no klayout module (set PYTHON_EXE)"
inputs=(
    $slice/views/poe_slice.lef $slice/views/poe_slice_{SS,TT,FF}.lib $slice/views/inputs.hash
    $slice/final/6_final.odb $slice/final/6_final.v $slice/final/6_final.spef $slice/final/6_final.def
    $top/views/poe_top.lef $top/views/poe_top_{SS,TT,FF}.lib $top/views/inputs.hash
    $top/final/6_final.odb $top/final/6_final.v $top/final/6_final.spef $top/final/6_final.def $top/final/6_final.gds
    constraints/poe_{slice,top}_{func,shift}.sdc
)
for file in "${inputs[@]}"; do
    [ -s "$file" ] || fail "missing or empty: $file"
done

# The stamp of each level's views, recomputed as flow/stages.mk writes it,
# shows whether they were made from this final database, and for the top also
# whether they carry the slice views handed off here. Views of the clock tree
# or placement stage, or of an earlier final, fail here; so does a change to
# the views' inputs in stages.mk until this test follows it.
check_stamp() {
    local level=$1 stamp file
    shift
    stamp=$({ echo VIEW_STAGE=final; sha256sum build/$level/final/6_final.odb build/$level/final/6_final.spef \
        constraints/${level}_func.sdc flow/common/open.tcl flow/common/views.tcl "$@" | cut -c1-64; } | sha256sum)
    [ "$stamp" = "$(cat build/$level/views/inputs.hash)" ] \
        || fail "build/$level/views are not from the final database of $level and its block views (make views-$level)"
    for file in build/$level/views/$level.lef build/$level/views/${level}_{SS,TT,FF}.lib; do
        [ "$file" -nt build/$level/views/inputs.hash ] || fail "$file predates its stamp (make views-$level)"
    done
}
check_stamp poe_slice
check_stamp poe_top $slice/views/poe_slice.lef $slice/views/poe_slice_{SS,TT,FF}.lib

rm -rf "$out" "$logs"
mkdir -p "$out/poe_slice" "$out/poe_top" "$logs"

# Abstracts and timing models
for level in poe_slice poe_top; do
    cp build/$level/views/$level.lef "$out/$level/"
    for corner in SS TT FF; do
        cp build/$level/views/${level}_$corner.lib "$out/$level/"
    done
done

# Netlists, and the one SPEF of each level under every corner's name
for level in poe_slice poe_top; do
    cp build/$level/final/6_final.v "$out/$level/$level.v"
    for corner in SS TT FF; do
        cp build/$level/final/6_final.spef "$out/$level/${level}_$corner.spef"
    done
done

# Stand-alone SDCs
for level in poe_slice poe_top; do
    use_level $level
    for mode in func shift; do
        HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_NETLIST=build/$level/final/6_final.v \
            HANDOFF_SPEF=build/$level/final/6_final.spef HANDOFF_SDC=$out/$level/${level}_$mode.sdc \
            openroad -exit -no_init -no_splash -threads "$threads" scripts/handoff_sdc.tcl \
            > $logs/sdc_${level}_$mode.log 2>&1 \
            || fail "no $mode SDC for $level: $(grep -m1 'HANDOFF SDC FAIL' $logs/sdc_${level}_$mode.log || tail -1 $logs/sdc_${level}_$mode.log)"
    done
done

# Layouts of the top: the flat GDS, and a copy with the slice cell emptied
cp $top/final/6_final.gds "$out/poe_top/poe_top_flat.gds"
if ! "$python" - "$out/poe_top/poe_top_flat.gds" "$out/poe_top/poe_top.gds" > $logs/gds.log 2>&1 << 'EOF'
import sys
import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.cell("poe_top")
block = layout.cell("poe_slice")
if top is None or block is None:
    sys.exit(f"{source} has no poe_top or no poe_slice cell")
placements = [inst for inst in top.each_inst() if inst.cell_index == block.cell_index()]
if len(placements) != 4:
    sys.exit(f"{source}: {len(placements)} poe_slice instances in poe_top, not 4")

# Cells used only inside the slice go first, or they would be left as extra top cells.
block.prune_subcells()
block.clear()
tops = [cell.name for cell in layout.top_cells()]
if tops != ["poe_top"]:
    sys.exit(f"top cells after emptying poe_slice: {tops}")
layout.write(target)
print(f"{target}: poe_slice emptied, its {len(placements)} instances kept at {', '.join(str(inst.trans) for inst in placements)}")
EOF
then
    fail "no top-only GDS: $(tail -1 $logs/gds.log)"
fi
cat $logs/gds.log

# Checks in fresh sta sessions on the hand-off files
status=0
for level in poe_slice poe_top; do
    use_level $level
    blocks=$(blocks_of $level)
    for mode in func shift; do
        report=$out/check_${level}_$mode.txt
        if HANDOFF_DIR=$out HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_BLOCKS=$blocks \
            sta -no_init -no_splash -threads "$threads" -exit scripts/handoff_check.tcl > "$report" 2>&1; then
            echo "$level $mode: hand-off check passed"
        else
            echo "$level $mode: hand-off check FAILED"
            grep '^FAIL' "$report" || tail -3 "$report"
            status=1
        fi
    done
done

# Pins of the handed-off abstracts and timing models against the final DEFs
for level in poe_slice poe_top; do
    report=$out/check_${level}_pins.txt
    if python3 scripts/handoff_pins.py build/$level/final/6_final.def "$out/$level/$level.lef" \
        "$out/$level/${level}_"{SS,TT,FF}.lib > "$report" 2>&1; then
        echo "$level pins: $(tail -1 "$report")"
    else
        echo "$level pins: hand-off pin check FAILED"
        grep -m 20 '^FAIL' "$report" || tail -3 "$report"
        echo "($(grep -c '^FAIL' "$report") FAIL lines in $report)"
        status=1
    fi
done
# Each final DEF against its final database (written again from it, byte for
# byte), and the slice abstract handed off against the master that the top's
# final database places
for level in poe_slice poe_top; do
    blocks=$(blocks_of $level)
    HANDOFF_DB=build/$level/final/6_final.odb HANDOFF_OUT=$logs/tie_$level HANDOFF_BLOCKS=$blocks \
        openroad -exit -no_init -no_splash -threads "$threads" scripts/handoff_tie.tcl > $logs/tie_$level.log 2>&1 \
        && grep -q '^HANDOFF TIE:' $logs/tie_$level.log \
        || fail "cannot write the final database of $level again: $(grep -m1 'HANDOFF TIE FAIL' $logs/tie_$level.log || tail -1 $logs/tie_$level.log)"
    if cmp -s $logs/tie_$level/6_final.def build/$level/final/6_final.def; then
        echo "$level DEF: as its final database writes it"
    else
        echo "$level DEF: build/$level/final/6_final.def is not what build/$level/final/6_final.odb writes"
        status=1
    fi
done
report=$out/check_poe_top_master.txt
if python3 scripts/handoff_pins.py --same-macro build/poe_top/final/6_final.def $logs/tie_poe_top/poe_slice.lef \
    "$out/poe_slice/poe_slice.lef" > "$report" 2>&1; then
    echo "poe_top master: $(grep '^PASS' "$report")"
else
    echo "poe_top master: the slice abstract is not the master that the top places"
    grep -m 20 '^FAIL' "$report" || tail -3 "$report"
    status=1
fi
[ $status -eq 0 ] || fail "hand-off checks failed (build/handoff/check_*.txt), no manifest written"

python3 scripts/handoff_manifest.py "$out" || fail "no manifest"
echo "handoff: $out complete"
