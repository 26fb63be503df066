#!/usr/bin/env python3
"""Nets that sign-off's extraction leaves open, from its report (make eco-wires)

Reads the report.json of `signoff run --only parasitics` and prints the
state of its parasitics check:

  eco_wires.py REPORT NETS_FILE

Exit 0: the check passed, NETS_FILE is written empty.
Exit 1: the check failed on named nets, written one a line to NETS_FILE.
        A check that fails on a row of signoff/pending has the status
        "open", with the same failing items, and counts as failed here.
Exit 2: anything else: no report, no parasitics check, a status other
        than pass or fail, an item that it cannot read, or a count that
        does not match the names given. Nothing is repaired then.

An item that fails reads "N of M loaded nets have no or partial
parasitics (unrouted or open?): NAME, NAME, ...".
"""
import json
import re
import sys

ITEM = re.compile(
    r"^(\d+) of (\d+) loaded nets have no or partial parasitics "
    r"\(unrouted or open\?\): (.+)$")


def fail(message):
    print(f"eco_wires: ERROR: {message}")
    sys.exit(2)


def nets_of(report):
    checks = report.get("checks")
    if not isinstance(checks, dict) or "parasitics" not in checks:
        fail("the report has no parasitics check")
    check = checks["parasitics"]
    status = check.get("status")
    items = check.get("items")
    if status not in ("pass", "fail", "open") or not isinstance(items, list) or not items:
        fail(f"the parasitics check has status {status!r} and items {items!r}")
    nets = []
    for item in items:
        name = item.get("name")
        if item.get("status") == "pass":
            continue
        if item.get("status") != "fail":
            fail(f"corner {name}: status {item.get('status')!r}")
        text = item.get("text", "")
        match = ITEM.match(text)
        if not match:
            fail(f"corner {name}: unread item text: {text!r}")
        count = int(match.group(1))
        names = [n for n in re.split(r"[,\s]+", match.group(3)) if n]
        if len(names) != count:
            fail(f"corner {name}: {count} nets counted but {len(names)} named: {text!r}")
        for net in names:
            if net not in nets:
                nets.append(net)
    if status in ("fail", "open") and not nets:
        fail("the parasitics check failed but no item names a net")
    if status == "pass" and nets:
        fail("the parasitics check passed but an item names nets")
    return nets


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_wires.py REPORT NETS_FILE")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    nets = nets_of(report)
    with open(sys.argv[2], "w") as handle:
        handle.write("".join(f"{net}\n" for net in nets))
    if nets:
        print(f"eco_wires: {len(nets)} nets open in sign-off's extraction: {' '.join(nets)}")
        sys.exit(1)
    print("eco_wires: every loaded net has parasitics")
    sys.exit(0)


if __name__ == "__main__":
    main()
