#!/usr/bin/env bash
# ============================================================================
# release_b_test.sh : release B script on the kit and broken kits
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2
script=$root/scripts/release_b.py
layer_rc=${LAYER_RC:-flow/layer_rc.tcl}
[[ $layer_rc == /* ]] || layer_rc=$root/$layer_rc

cells="sg13g2_buf_1 sg13g2_inv_1 sg13g2_dlygate4sd1_1"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
lib_folder=libs.ref/sg13g2_stdcell/lib
lef_folder=libs.ref/sg13g2_stdcell/lef
rules_folder=libs.tech/librelane/openrcx
rules=IHP_rcx_patterns.rules

work=$(mktemp -d "${TMPDIR:-/tmp}/release_b_test.XXXXXX")
trap 'rm -rf "$work"' EXIT

die() {
    echo "FAIL: $*" >&2
    exit 1
}

# three deletions against the kit, nothing else
only_three_deletions() {
    local source=$1 written=$2
    local hunks
    hunks=$(diff "$source" <(tail -n +2 "$written") | grep -E '^[0-9]' || true)
    [ "$(grep -c . <<< "$hunks")" -eq 3 ] && ! grep -qv 'd' <<< "$hunks"
}

# ---------------------------------------------------------------- installed kit
good=$work/good
python3 "$script" --kit "$kit" --layer-rc "$layer_rc" --out "$good" > "$work/good.log" 2>&1 \
    || die "script failed on the installed kit: $(cat "$work/good.log")"
sed 's/^/  /' "$work/good.log"

for corner in $corners; do
    source=$kit/$lib_folder/sg13g2_stdcell_$corner.lib
    written=$good/lib/sg13g2_stdcell_$corner.lib
    for cell in $cells; do
        grep -Eq "^\s*cell\s*\(\s*\"?$cell\"?\s*\)" "$source" || die "kit Liberty $corner lacks $cell"
        ! grep -Eq "^\s*cell\s*\(\s*\"?$cell\"?\s*\)" "$written" || die "$cell left in Liberty $corner"
    done
    before=$(grep -Ec '^\s*cell\s*\(' "$source")
    after=$(grep -Ec '^\s*cell\s*\(' "$written")
    [ "$after" -eq $((before - 3)) ] || die "Liberty $corner has $after cells, kit $before"
    head -1 "$written" | grep -q 'Written by scripts/release_b.py' || die "Liberty $corner has no note"
    only_three_deletions "$source" "$written" || die "Liberty $corner differs beyond three cells"
    echo "ok: Liberty $corner: three cells absent, $after of $before cells kept, rest unchanged"
done

source=$kit/$lef_folder/sg13g2_stdcell.lef
written=$good/lef/sg13g2_stdcell.lef
for cell in $cells; do
    grep -Eq "^MACRO $cell\s*$" "$source" || die "kit LEF lacks $cell"
    ! grep -Eq "^(MACRO|END) $cell\s*$" "$written" || die "$cell left in the cell LEF"
done
before=$(grep -c '^MACRO ' "$source")
after=$(grep -c '^MACRO ' "$written")
[ "$after" -eq $((before - 3)) ] || die "cell LEF has $after macros, kit $before"
only_three_deletions "$source" "$written" || die "cell LEF differs beyond three macros"
cmp -s "$kit/$lef_folder/sg13g2_tech.lef" "$good/lef/sg13g2_tech.lef" || die "technology LEF changed"
echo "ok: cell LEF: three macros absent, $after of $before kept; technology LEF unchanged"

# ---------------------------------------------------------------- extraction rules
[ -f "$good/$rules" ] || die "no $rules in the output folder"
[ "$(wc -l < "$kit/$rules_folder/$rules")" -eq "$(wc -l < "$good/$rules")" ] \
    || die "$rules line count differs from the kit"
paste -d '|' "$kit/$rules_folder/$rules" "$good/$rules" | awk -F '|' '
    function difference(a, b) { return a > b ? a - b : b - a }
    {
        count = split($1, kit, " ")
        split($2, written, " ")
    }
    /^Metal [0-9]+ / {
        metal = kit[2]
        family = kit[3]
    }
    count != 4 || $1 !~ /^[-0-9.eE+ ]+$/ {
        if ($1 != $2) { print "line " NR " differs: " $2; bad++ }
        next
    }
    {
        scale = (metal <= 5 && family != "RESOVER") ? 1.10 : 1.0
        for (column = 1; column <= 4; column++) {
            factor = (column == 2 || column == 3) ? scale : 1.0
            if (kit[column] == 0) {
                if (written[column] != 0) { print "line " NR " column " column " not 0"; bad++ }
                continue
            }
            ratio = written[column] / kit[column]
            if (difference(ratio, factor) > 1e-6 * factor) {
                print "line " NR " column " column " ratio " ratio ", expected " factor
                bad++
            }
            if (factor != 1.0) scaled++
            else kept++
        }
    }
    END {
        if (bad || !scaled) exit 1
        printf "ok: %s keeps the kit name, %d capacitances of Metal 1 to 5 at 1.10, %d values kept\n", \
            "'"$rules"'", scaled, kept
    }' || die "$rules does not scale as expected"

# ---------------------------------------------------------------- layer values
tail -n +2 "$good/layer_rc.tcl" | paste -d '|' "$layer_rc" - | awk -F '|' '
    function value(text, option,    words, i) {
        split(text, words, " ")
        for (i = 1; i < length(words); i++) if (words[i] == option) return words[i + 1]
        return ""
    }
    function difference(a, b) { return a > b ? a - b : b - a }
    $1 !~ /^(set_layer_rc|set_wire_rc) / {
        if ($1 != $2) { print "line " NR " differs"; bad++ }
        next
    }
    {
        layer = value($1, "-layer")
        scaled_line = $1 ~ /^set_wire_rc / || layer ~ /^Metal[1-5]$/
        if (value($1, "-resistance") != value($2, "-resistance")) { print "line " NR " resistance"; bad++ }
        before = value($1, "-capacitance")
        after = value($2, "-capacitance")
        if (before == "") next
        factor = scaled_line ? 1.10 : 1.0
        if (difference(after, before * factor) > 1e-6 * before * factor) {
            print "line " NR " capacitance " after " against " before
            bad++
        }
        if (layer ~ /^Metal[1-5]$/) metals[layer] = 1
        if (scaled_line) scaled++
    }
    END {
        if (bad || length(metals) != 5) exit 1
        printf "ok: layer_rc.tcl: %d capacitances at 1.10 (Metal1 to Metal5, wire), resistances kept\n", scaled
    }' || die "layer_rc.tcl does not scale as expected"

# ---------------------------------------------------------------- broken kits
make_kit() {
    local fake=$work/$1
    mkdir -p "$fake/$lib_folder" "$fake/$lef_folder" "$fake/$rules_folder"
    for corner in $corners; do
        ln -s "$kit/$lib_folder/sg13g2_stdcell_$corner.lib" "$fake/$lib_folder/"
    done
    ln -s "$kit/$lef_folder/sg13g2_stdcell.lef" "$kit/$lef_folder/sg13g2_tech.lef" "$fake/$lef_folder/"
    ln -s "$kit/$rules_folder/$rules" "$fake/$rules_folder/"
    echo "$fake"
}

# linked kit file through a filter
rewrite() {
    local file=$1
    shift
    local source
    source=$(readlink "$file")
    rm "$file"
    "$@" < "$source" > "$file"
}

expect_failure() {
    local name=$1 fake=$2 values=$3 pattern=$4
    local status=0
    python3 "$script" --kit "$fake" --layer-rc "$values" --out "$work/out_$name" \
        > "$work/$name.log" 2>&1 || status=$?
    [ "$status" -ne 0 ] || die "$name: script passed"
    grep -Eq "^release_b: error: $pattern$" "$work/$name.log" \
        || die "$name: expected '$pattern', read: $(cat "$work/$name.log")"
    [ -z "$(find "$work/out_$name" -type f)" ] || die "$name: outputs left behind"
    echo "ok: $name fails with: $(tail -1 "$work/$name.log")"
}

fake=$(make_kit liberty_without_inv)
rewrite "$fake/$lib_folder/sg13g2_stdcell_typ_1p20V_25C.lib" \
    sed 's/cell (sg13g2_inv_1) {/cell (sg13g2_inv_1_withdrawn) {/'
expect_failure liberty_without_inv "$fake" "$layer_rc" \
    ".*/sg13g2_stdcell_typ_1p20V_25C.lib: no cell sg13g2_inv_1 to remove"

fake=$(make_kit liberty_corner_missing)
rm "$fake/$lib_folder/sg13g2_stdcell_fast_1p32V_m40C.lib"
expect_failure liberty_corner_missing "$fake" "$layer_rc" \
    ".*/sg13g2_stdcell_fast_1p32V_m40C.lib: file not found"

fake=$(make_kit lef_without_dlygate)
rewrite "$fake/$lef_folder/sg13g2_stdcell.lef" \
    awk '/^MACRO sg13g2_dlygate4sd1_1$/ { skip = 1 } !skip { print } /^END sg13g2_dlygate4sd1_1$/ { skip = 0 }'
expect_failure lef_without_dlygate "$fake" "$layer_rc" \
    ".*/sg13g2_stdcell.lef: no MACRO sg13g2_dlygate4sd1_1 to remove"

fake=$(make_kit rules_without_metal5)
rewrite "$fake/$rules_folder/$rules" \
    awk '/^Metal 5 RESOVER$/ { skip = 1 } /^Metal 6 RESOVER$/ { skip = 0 } !skip { print }'
expect_failure rules_without_metal5 "$fake" "$layer_rc" \
    ".*/$rules: no 'Metal 5 RESOVER' section with data"

fake=$(make_kit rules_short_row)
rewrite "$fake/$rules_folder/$rules" \
    awk 'row == 2 { print $1, $2, $3; row = 0; next } row == 1 { row = 2 }
         /^Metal 3 OVER 1$/ { row = 1 } { print }'
expect_failure rules_short_row "$fake" "$layer_rc" \
    ".*/$rules: line [0-9]+: expected a DIST row, read '[^']*'"

fake=$(make_kit rules_unknown_section)
rewrite "$fake/$rules_folder/$rules" sed 's/^Metal 4 OVERUNDER$/Metal 4 SIDEWALL/'
expect_failure rules_unknown_section "$fake" "$layer_rc" \
    ".*/$rules: line [0-9]+: unparsed line 'Metal 4 SIDEWALL'"

sed 's/\(-layer Metal3 .*\) -capacitance [^ ]*/\1/' "$layer_rc" > "$work/layer_rc_without_metal3.tcl"
expect_failure layer_rc_without_metal3 "$kit" "$work/layer_rc_without_metal3.tcl" \
    ".*/layer_rc_without_metal3.tcl: no capacitance for Metal3"

echo "release_b_test: PASS"
