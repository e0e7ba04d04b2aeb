#!/bin/bash
set -uo pipefail

folder=$1
here=$(dirname "$0")
failed=0

# Prints one line per view and counts a view that is missing, empty or of the wrong content as failed.
check() {
  local view=$1 what=$2
  shift 2
  if [ ! -e "$folder/$view" ]; then
    echo "FAIL  $view: missing"
    failed=$((failed + 1))
  elif [ ! -s "$folder/$view" ]; then
    echo "FAIL  $view: empty"
    failed=$((failed + 1))
  elif ! "$@" "$folder/$view" > /dev/null 2>&1; then
    echo "FAIL  $view: not $what"
    failed=$((failed + 1))
  else
    echo "ok    $view"
  fi
}

gds() {
  local top=$1 expected=$2 file=$3
  [ "$(od -An -tx1 -N4 "$file" | tr -d ' ')" = 00060002 ] || return 1
  [ "$(klayout -b -r "$here/gds_content.py" -rd input="$file" | tail -1)" = "top $top $expected" ]
}

pads() {
  local rows
  rows=$(grep -v '^#' "$1" | tail -n +2 | wc -l)
  [ "$rows" -eq 66 ] && grep -qx 'side,order,name,instance,cell,direction,supply,core_pin' "$1"
}

slack_tables() {
  [ "$(grep -cE '^(bank [0-5]|coefficient table|transmit buffer) ' "$1")" -eq 24 ] &&
    grep -q '^SETUP, SLOW CORNER' "$1" && grep -q '^HOLD, FAST CORNER' "$1" && grep -q '^SRAM CLOCK LEAD' "$1"
}

# CHIP
check asrc_chip.gds "a GDS of asrc_chip with seal ring and fill" gds asrc_chip "seal yes fill yes"
check asrc_chip.v "the netlist of asrc_chip" grep -q '^module asrc_chip'
check asrc_chip.nom_rc.spef "a SPEF of asrc_chip" grep -q '^\*DESIGN "asrc_chip"'
check asrc_chip.max_rc.spef "a SPEF of asrc_chip" grep -q '^\*DESIGN "asrc_chip"'
check asrc_chip.func.sdc "an SDC" grep -q '^create_clock'
check asrc_chip.shift.sdc "an SDC" grep -q '^create_clock'
check asrc_chip_pads.csv "a list of 66 pads" pads

# PARTITION
check asrc_core.gds "a GDS of asrc_core with fill" gds asrc_core "seal no fill yes"
check asrc_core.lef "an abstract of asrc_core" grep -q '^MACRO asrc_core'
for corner in slow typ fast; do
  check asrc_core_$corner.lib "a Liberty view of asrc_core" grep -Eq "^\s*cell ?\(\"?asrc_core\"?\)"
done
check asrc_core.v "the netlist of asrc_core" grep -q '^module asrc_core'
check asrc_core.nom_rc.spef "a SPEF of asrc_core" grep -q '^\*DESIGN "asrc_core"'
check asrc_core.max_rc.spef "a SPEF of asrc_core" grep -q '^\*DESIGN "asrc_core"'
check asrc_core.func.sdc "an SDC" grep -q '^create_clock'
check asrc_core.shift.sdc "an SDC" grep -q '^create_clock'

# NOTES
check bank_read_slack.txt "the read slack tables" slack_tables
check integration.rst "the integration note" grep -q '^Integration'
check floorplan.rst "the floorplan note" grep -q '^Floorplan'

if [ $failed -gt 0 ]; then
  echo "$failed views failed in $folder"
  exit 1
fi
echo "every view present in $folder"
