#!/usr/bin/env bash
# Writes the read-back excerpt of a hand-off build to stdout: the check lines
# of every read-back log under BUILD/handoff/logs, in the order of make
# handoff-check, and the GDS check's lines from the make log, which prints
# them. Fails where a log or a check line is missing.
# usage: tests/handoff/excerpt.sh BUILD MAKE_LOG TITLE
set -euo pipefail
build="$1"; make_log="$2"; title="$3"
logs="$build/handoff/logs"
echo "$title: the check lines of make handoff-check on the final database (flow/check_lef.tcl, check_lib.tcl, check_sdc.tcl, check_netlist.tcl, check_gds.py), listed by tests/handoff/excerpt.sh from build/handoff/logs and the make log, not edited"
names="check_lef check_netlist check_netlist_pg"
for kind in sdc lib; do
  for mode in func shift; do
    for corner in slow typical fast; do
      names="$names check_${kind}_${mode}_${corner}"
    done
  done
done
for name in $names; do
  echo
  echo "== $name"
  grep -E '^check (lef|netlist|sdc|lib):' "$logs/$name.log" || { echo "no check lines in $logs/$name.log" >&2; exit 1; }
done
echo
echo "== check_gds"
grep -E '^check gds:' "$make_log" || { echo "no check gds lines in $make_log" >&2; exit 1; }
