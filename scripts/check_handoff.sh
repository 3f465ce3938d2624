#!/usr/bin/env bash
set -uo pipefail

handoff=${1:?usage: check_handoff.sh HANDOFF_FOLDER}
tech_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
levels="cras_tile cras_top"
corners="slow typ fast"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

# FILES
for level in $levels; do
  names="$level.gds $level.lef $level.v ${level}_physical.v ${level}_func.sdc ${level}_shift.sdc"
  for corner in $corners; do
    names="$names ${level}_$corner.lib ${level}_$corner.spef"
  done
  for name in $names; do
    [ -s "$handoff/$level/$name" ] || fail "files: $level/$name missing or empty"
  done
done

# MANIFEST
manifest=$handoff/MANIFEST
if [ ! -s "$manifest" ]; then
  fail "manifest: $manifest missing"
else
  rows=0
  while read -r digest size name; do
    rows=$((rows + 1))
    path=$handoff/$name
    if [ ! -f "$path" ]; then
      fail "manifest: $name listed but missing"
      continue
    fi
    [ "$(stat -c %s "$path")" = "$size" ] || fail "manifest: $name is $(stat -c %s "$path") bytes, listed as $size"
    [ "$(sha256sum "$path" | cut -d' ' -f1)" = "$digest" ] || fail "manifest: $name checksum differs"
  done < <(grep -v '^#' "$manifest")
  for level in $levels; do
    for path in "$handoff/$level"/*; do
      grep -q "  $level/${path##*/}\$" "$manifest" || fail "manifest: $level/${path##*/} not listed"
    done
  done
  echo "manifest: $rows files compared"
fi

# LIBERTY
# Every view is read in a session of its own, so that one bad file cannot hide
# behind a cell of the same name read before it.
for level in $levels; do
  for corner in $corners; do
    lib=$handoff/$level/${level}_$corner.lib
    [ -s "$lib" ] || continue
    cat > "$work/lib.tcl" << EOF
read_liberty $lib
set cell [get_lib_cells ${level}_$corner/$level]
puts "liberty: $level $corner, [llength [get_lib_pins -of_objects \$cell]] pins"
EOF
    if sta -no_splash -exit "$work/lib.tcl" > "$work/lib.log" 2>&1 && ! grep -q '^Error' "$work/lib.log"; then
      grep '^liberty:' "$work/lib.log"
    else
      fail "liberty: $level $corner not read"
      grep -m 5 -i 'error' "$work/lib.log" | sed 's/^/  /'
    fi
  done
done

# CLOCK INSERTION
# The largest max_clock_tree_path of each clock pin must fall from the slow
# view to the fast one, since each view is written at its own corner.
for level in $levels; do
  for corner in $corners; do
    lib=$handoff/$level/${level}_$corner.lib
    [ -s "$lib" ] || continue
    awk -v corner="$corner" '
      /pin\(/ { match($0, /pin\("?[^")]*/); pin = substr($0, RSTART + 4, RLENGTH - 4); gsub(/"/, "", pin); tree = "" }
      /timing *\(/ { tree = "" }
      /timing_type *: *max_clock_tree_path/ { tree = pin; next }
      tree != "" && /values\(/ { match($0, /-?[0-9.]+/); value = substr($0, RSTART, RLENGTH) + 0
        if (!(tree in insertion) || value > insertion[tree]) insertion[tree] = value }
      /timing_type/ { tree = "" }
      END { for (pin in insertion) printf "%s %s %.1f\n", pin, corner, insertion[pin] }' "$lib"
  done > "$work/$level.insertion"
  pins=$(cut -d' ' -f1 "$work/$level.insertion" | sort -u)
  [ -n "$pins" ] || fail "insertion: $level views carry no clock tree path"
  for pin in $pins; do
    slow=$(awk -v pin="$pin" '$1 == pin && $2 == "slow" { print $3 }' "$work/$level.insertion")
    typ=$(awk -v pin="$pin" '$1 == pin && $2 == "typ" { print $3 }' "$work/$level.insertion")
    fast=$(awk -v pin="$pin" '$1 == pin && $2 == "fast" { print $3 }' "$work/$level.insertion")
    echo "insertion: $level $pin, ${slow:-none} / ${typ:-none} / ${fast:-none} ps at slow / typ / fast"
    awk -v slow="$slow" -v typ="$typ" -v fast="$fast" \
      'BEGIN { exit !(slow != "" && typ != "" && fast != "" && slow > typ && typ > fast) }' \
      || fail "insertion: $level $pin does not fall from slow to fast"
  done
done

# LEF
for level in $levels; do
  lef=$handoff/$level/$level.lef
  [ -s "$lef" ] || continue
  cat > "$work/lef.tcl" << EOF
read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $level]
if { \$master eq "NULL" } { error "no macro $level in $lef" }
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "lef: %s, %.3f x %.3f um, %d pins" $level [expr { [\$master getWidth] / double(\$microns) }] \
  [expr { [\$master getHeight] / double(\$microns) }] [llength [\$master getMTerms]]]
EOF
  if openroad -no_splash -exit "$work/lef.tcl" > "$work/lef.log" 2>&1 && ! grep -qE '^Error|\[ERROR' "$work/lef.log"; then
    grep '^lef:' "$work/lef.log"
  else
    fail "lef: $level not read"
    grep -m 5 -E 'Error|ERROR' "$work/lef.log" | sed 's/^/  /'
  fi
done

echo "handoff check: $failed failed"
[ "$failed" -eq 0 ]
