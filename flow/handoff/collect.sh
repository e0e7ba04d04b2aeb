#!/bin/bash
set -euo pipefail

here=$(dirname "$0")
handoff=$(realpath -ms "$HANDOFF")
partial=$handoff.partial
core=$RUN_DIR
chip=$CHIP_BUILD
openroad="openroad -no_splash -no_init -threads $HANDOFF_THREADS -exit"
run=${HANDOFF_RUN:?name the run that built the databases, for example HANDOFF_RUN=signoff-5}

# FOLDER
# The views are gathered in a folder of their own and replace the last hand-off only once every check has passed.
if [ -e "$handoff" ] && [ ! -f "$handoff/MANIFEST" ]; then
  echo "$handoff exists and holds no hand-off, so it is left alone" >&2
  exit 1
fi
rm -rf "$partial"
mkdir -p "$partial/logs"

# DATABASES
# Every view must be at least as new as the database that it was written from, so that a database rebuilt since
# its views never pairs with them.
for view in 6_final.gds 6_final.v 6_final.spef 6_final_slow.spef asrc_core.lef asrc_core_slow.lib asrc_core_typ.lib \
    asrc_core_fast.lib; do
  if [ "$core/$view" -ot "$core/6_final.odb" ]; then
    echo "$core/$view is older than 6_final.odb beside it; run make final" >&2
    exit 1
  fi
done
for view in 4_route.v 6_final.gds; do
  if [ "$chip/$view" -ot "$chip/4_route.odb" ]; then
    echo "$chip/$view is older than 4_route.odb beside it; run make chip" >&2
    exit 1
  fi
done

# LEVELS
# The chip must contain the partition that is handed over, so it has to come from the same views. Its stamps hold
# the content hashes of the partition's LEF (floorplan and stream) and GDS (stream) that it was built from, and each
# must equal the hash of the view handed over; dates are not compared, since a stage that finds its inputs'
# content unchanged is not redone.
if [ "$(realpath -m "$CORE_GDS")" != "$(realpath -m "$core/6_final.gds")" ] ||
   [ "$(realpath -m "$CORE_LEF")" != "$(realpath -m "$core/asrc_core.lef")" ]; then
  echo "the chip reads $CORE_LEF and $CORE_GDS, not the views of $core" >&2
  exit 1
fi
for entry in 1_floorplan:asrc_core.lef 6_final:asrc_core.lef 6_final:6_final.gds; do
  stamp=$chip/${entry%%:*}.stamp
  view=${entry#*:}
  built=$(awk -v view="$view" '$2 ~ ("/" view "$") {print $1}' "$stamp" 2>/dev/null || true)
  if [ "$(printf '%s\n' "$built" | grep -c .)" != 1 ]; then
    echo "$stamp names $view $(printf '%s\n' "$built" | grep -c .) times, not once; run make chip" >&2
    exit 1
  fi
  if [ "$built" != "$(sha256sum < "$core/$view" | cut -d' ' -f1)" ]; then
    echo "the chip in $chip was built from another $view than $core holds; run make chip" >&2
    exit 1
  fi
done

# PARTITION
cp "$core/6_final.gds" "$partial/asrc_core.gds"
cp "$core/asrc_core.lef" "$partial/asrc_core.lef"
for corner in slow typ fast; do
  cp "$core/asrc_core_$corner.lib" "$partial/"
done
cp "$core/6_final.v" "$partial/asrc_core.v"
cp "$core/6_final.spef" "$partial/asrc_core.nom_rc.spef"
cp "$core/6_final_slow.spef" "$partial/asrc_core.max_rc.spef"
cp constraints/asrc_core.func.sdc constraints/asrc_core.shift.sdc "$partial/"

# CHIP
cp "$chip/6_final.gds" "$partial/asrc_chip.gds"
cp "$chip/4_route.v" "$partial/asrc_chip.v"
SPEF_DIR=$partial CHIP_THREADS=$HANDOFF_THREADS $openroad "$here/chip_extract.tcl" > "$partial/logs/chip_extract.log" 2>&1
cp constraints/asrc_chip.func.sdc constraints/asrc_chip.shift.sdc "$partial/"

# PAD LIST
# The committed list must match the chip that is handed over.
PAD_LIST=$partial/asrc_chip_pads.csv CHIP_THREADS=$HANDOFF_THREADS $openroad "$here/pad_list.tcl" \
  > "$partial/logs/pad_list.log" 2>&1
if ! diff -u doc/pad_list.csv "$partial/asrc_chip_pads.csv"; then
  echo "doc/pad_list.csv differs from the pads of $chip; rewrite it with make pad-list" >&2
  exit 1
fi

# NOTES
NUM_CORES=$HANDOFF_THREADS $openroad "$here/bank_slack.tcl" > "$partial/logs/bank_slack.log" 2>&1
sed -n '/^Database /,$p' "$partial/logs/bank_slack.log" > "$partial/bank_read_slack.txt"
cp doc/integration.rst doc/floorplan.rst "$partial/"

# CHECK
bash "$here/check_views.sh" "$partial"

# MANIFEST
# Sources are compared with the hashes that each level's stamps hold, so that a change since the databases were
# built is listed. The databases are not rebuilt for it. A chip built before the chip flow had stamps is compared
# with its GDS by date, and the manifest says so.
stamp_changes() {
  for stamp in "$@"; do
    tail -n +2 "$stamp" | sha256sum --check --quiet 2>/dev/null | sed -n 's/: FAILED.*//p' || true
  done | sort -u
}
changed_core=$(stamp_changes "$core"/*.stamp)
chip_stamps=$(ls "$chip"/*.stamp 2>/dev/null || true)
if [ -n "$chip_stamps" ]; then
  chip_basis="stamp hashes"
  changed_chip=$(stamp_changes $chip_stamps)
else
  chip_basis="no stamps in its folder, so by date: newer than its GDS"
  changed_chip=$(find rtl/asrc_chip.v rtl/asrc_core.v doc/pads.rst flow/chip -type f -newer "$chip/6_final.gds" | sort)
fi
modified=$(git status --porcelain --untracked-files=no | sed 's/^...//')
{
  echo "Samarinda-ASRC hand-off"
  echo
  echo "checkout   $(git rev-parse --short HEAD), $(echo -n "$modified" | grep -c . || true) tracked files modified"
  echo "run        $run"
  echo "asrc_core  $core, 6_final.odb of $(date -r "$core/6_final.odb" '+%Y-%m-%d %H:%M')"
  echo "asrc_chip  $chip, 4_route.odb of $(date -r "$chip/4_route.odb" '+%Y-%m-%d %H:%M')"
  echo
  echo "view                     run          source"
  for pair in asrc_core.gds:$core/6_final.gds asrc_core.lef:$core/asrc_core.lef \
      asrc_core_slow.lib:$core/asrc_core_slow.lib asrc_core_typ.lib:$core/asrc_core_typ.lib \
      asrc_core_fast.lib:$core/asrc_core_fast.lib asrc_core.v:$core/6_final.v \
      asrc_core.nom_rc.spef:$core/6_final.spef asrc_core.max_rc.spef:$core/6_final_slow.spef \
      asrc_core.func.sdc:constraints/asrc_core.func.sdc asrc_core.shift.sdc:constraints/asrc_core.shift.sdc \
      asrc_chip.gds:$chip/6_final.gds asrc_chip.v:$chip/4_route.v \
      "asrc_chip.nom_rc.spef:$chip/4_route.odb, flow/handoff/chip_extract.tcl" \
      "asrc_chip.max_rc.spef:$chip/4_route.odb, flow/handoff/chip_extract.tcl" \
      asrc_chip.func.sdc:constraints/asrc_chip.func.sdc asrc_chip.shift.sdc:constraints/asrc_chip.shift.sdc \
      "asrc_chip_pads.csv:doc/pads.rst and $chip/4_route.odb, flow/handoff/pad_list.tcl" \
      "bank_read_slack.txt:$core/6_final.odb, flow/handoff/bank_slack.tcl" \
      integration.rst:doc/integration.rst floorplan.rst:doc/floorplan.rst; do
    source=${pair#*:}
    case $source in
      "$core"/*|"$chip"/*|*" $core"/*|*" $chip"/*) made_by=$run ;;
      *) made_by=checkout ;;
    esac
    printf "%-24s %-12s %s\n" "${pair%%:*}" "$made_by" "$source"
  done
  echo
  echo "Sources changed since asrc_core was built (stamp hashes):"
  echo "${changed_core:-none}" | sed 's/^/  /'
  echo "Sources changed since asrc_chip was built ($chip_basis):"
  echo "${changed_chip:-none}" | sed 's/^/  /'
  echo "Tracked files modified in the checkout:"
  echo "${modified:-none}" | sed 's/^/  /'
  echo
  echo "sha256"
  (cd "$partial" && sha256sum -- *.gds *.lef *.lib *.v *.spef *.sdc *.csv *.txt *.rst)
} > "$partial/MANIFEST"

rm -rf "$handoff"
mv "$partial" "$handoff"
echo "hand-off views in $handoff"
if [ -n "$changed_core$changed_chip" ]; then
  echo "note: sources have changed since the databases were built, see $handoff/MANIFEST"
fi
