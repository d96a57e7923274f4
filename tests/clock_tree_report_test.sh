#!/usr/bin/env bash
# ============================================================================
# clock_tree_report_test.sh : clock tree report on a resized clock buffer
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
level=${LEVEL_DIR:-$root/build/signoff/pfm_interval}
views=${RELEASE_B_LIB:-$root/build/pfm/release_b/lib}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
openroad=${OPENROAD:-openroad}
work=${WORK_DIR:-$root/build/power/clock_tree_test}
buffer=${RESIZED_BUFFER:-clkbuf_1_1_0_clk_regs}

die() {
    echo "FAIL: $*" >&2
    exit 1
}

[ -f "$level/layout/final.odb" ] || die "no database $level/layout/final.odb"
[ -d "$views" ] || die "no release B views in $views"
command -v "$openroad" > /dev/null || die "no $openroad"
mkdir -p "$work"

# ---------------------------------------------------------------- views
macros="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
libs() {
    local cell=$1 macro=$2 list="$views/sg13g2_stdcell_$1.lib"
    for name in $macros; do
        list="$list $sram/${name}_$macro.lib"
    done
    echo "$list"
}
export THREADS=${THREADS:-2}
export LIBS_slow=$(libs slow_1p08V_125C slow_1p08V_125C)
export LIBS_typ=$(libs typ_1p20V_25C typ_1p20V_25C)
export LIBS_fast=$(libs fast_1p32V_m40C fast_1p32V_m55C)
export MODE=func MODE_SDC=$root/constraints/func.sdc
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    [ -f "$level/parasitics/$corner.spef" ] || die "no $level/parasitics/$corner.spef"
done
export SPEF_slow=$level/parasitics/slow_1p08V_125C.spef
export SPEF_typ=$level/parasitics/typ_1p20V_25C.spef
export SPEF_fast=$level/parasitics/fast_1p32V_m40C.spef
export REF_DB=$level/layout/final.odb
export REF_SPEF_slow=$SPEF_slow REF_SPEF_typ=$SPEF_typ REF_SPEF_fast=$SPEF_fast

# ---------------------------------------------------------------- resized copy
# One trunk buffer goes from buf_16 to buf_4. Its nets keep their names and
# routes, so the level's own extraction still applies to the copy.
cat > "$work/resize.tcl" <<EOF
read_db $level/layout/final.odb
set inst [[ord::get_db_block] findInst $buffer]
if {\$inst eq "NULL" || [[\$inst getMaster] getName] ne "sg13g2_buf_16"} {
  puts "Error: $buffer is no buf_16"
  exit 1
}
\$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
write_db $work/resized.odb
EOF
"$openroad" -no_init -exit "$work/resize.tcl" > "$work/resize.log" 2>&1 || die "resize failed, see $work/resize.log"

run_report() {
    local name=$1 database=$2 status=0
    IN_DB=$database FIGURES=$work/$name.tsv REPORT=$work/$name.rpt \
        "$openroad" -no_init -exit "$root/scripts/clock_tree_report.tcl" > "$work/$name.log" 2>&1 || status=$?
    echo "$status"
}

# ---------------------------------------------------------------- resized buffer
status=$(run_report resized "$work/resized.odb")
[ "$status" -eq 1 ] || die "resized buffer gave exit status $status, see $work/resized.log"
grep -q " FAIL$" "$work/resized.rpt" || die "resized buffer failed without a moved figure"
echo "resized $buffer: $(grep -c 'FAIL$' "$work/resized.rpt") figures moved, as expected"

# ---------------------------------------------------------------- identical database
status=$(run_report identical "$REF_DB")
[ "$status" -eq 0 ] || die "identical database gave exit status $status, see $work/identical.log"
grep -q "^0 figures more than" "$work/identical.rpt" || die "identical database compared no figures"
echo "identical database: passes"
echo "PASS"
