#!/usr/bin/env bash
# The wire stage's reader of signoff's parasitics report
# (scripts/eco_wires.py) on written reports (tests/cases/eco_wires): a
# failing check gives its open nets, also where signoff/pending lists it
# (status "open"), a passing one none, and a report it
# cannot read, a count that does not match the names, or a missing or
# unrun check stops the stage.
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/eco_wires
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
expect() {
  local file=$1 want=$2 nets=$3
  python3 scripts/eco_wires.py "$cases/$file" "$work/nets.txt" > "$work/out.txt" 2>&1
  local got=$?
  local listed=""
  [ -f "$work/nets.txt" ] && listed=$(tr '\n' ' ' < "$work/nets.txt" | sed 's/ $//')
  if [ "$got" -eq "$want" ] && { [ "$want" -eq 2 ] || [ "$listed" = "$nets" ]; }; then
    echo "eco_wires test: ok: $file exits $got${nets:+ with $nets}"
  else
    echo "eco_wires test: FAIL: $file exits $got (want $want), nets '$listed' (want '$nets')"
    cat "$work/out.txt"; failed=1
  fi
  rm -f "$work/nets.txt"
}
expect open.json 1 "spare_35_tielo_2_net"
expect two.json 1 "net_a net_b"
expect open_pending.json 1 "spare_35_tielo_2_net"
expect open_no_names.json 2 ""
expect pass.json 0 ""
expect miscount.json 2 ""
expect unread.json 2 ""
expect no_check.json 2 ""
expect not_run.json 2 ""
expect missing.json 2 ""
[ $failed -eq 0 ] && echo "eco_wires test: pass" || { echo "eco_wires test: FAIL"; exit 1; }
