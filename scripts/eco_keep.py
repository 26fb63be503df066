#!/usr/bin/env python3
"""Keep the best database of the routed block's ECO rounds.

A round of flow/eco.tcl repairs on sign-off's parasitics and then routes the
changed nets again, and the reroute can lose more than the repair gained.
`make eco` measures the block before each round and after the last one with
signoff's slack check, and this script keeps the measured states:

  eco_keep.py save STATE_DIR RESULTS_DIR SIGNOFF_TXT
      reads the figures line of the slack run in SIGNOFF_TXT and copies
      RESULTS_DIR/6_1_fill.odb and .sdc, the state that run measured, into
      STATE_DIR with the figures
  eco_keep.py choose STATES_DIR RESULTS_DIR
      picks the state with the best setup slack among those whose hold
      slack is not negative (a hold miss stays at any clock rate), or the
      best of min(setup, hold) where every state misses hold; the later one
      on a tie. Where that is not the last state, it copies it back into
      RESULTS_DIR and prints 'restored', else 'kept'

  eco_keep.py limits BEFORE_TXT AFTER_TXT STATE_DIR RESULTS_DIR [SRAM_BEFORE SRAM_AFTER]
      after the limits stage (make eco-limits): keeps its block where the
      slack still passes, or is no worse, and the pins over a slew or
      capacitance limit are fewer, or as many and the SRAM pins over 95%
      of their limit (the logs of scripts/sram_pins_check.tcl) fewer; else
      copies STATE_DIR (saved before the stage) back into RESULTS_DIR and
      prints 'restored'

A slack run whose verdict is FAIL still gives its figures where every
failure is a measured slack or limit miss, or a pending row with nothing
left failing under it; any other failure, and anything missing or
unparsed, is an error (exit 1), never a pass.
"""
import json
import os
import re
import shutil
import sys

FILES = ("6_1_fill.odb", "6_1_fill.sdc")


def fail(message):
    print(f"eco_keep: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


SLACK_MISS = re.compile(r"fail (setup|hold|output_setup|output_hold|pulse_width)/\w+/\w+: "
                        r"-[\d.]+(e-?\d+)? ns \(at least ")
LIMIT_MISS = re.compile(r"fail (slew|capacitance|fanout)/\w+/\w+: \d+ pins? over")
STALE_ROW = "nothing fails under the pending row"


def measured_miss(line):
    return bool(SLACK_MISS.match(line) or LIMIT_MISS.match(line)) or STALE_ROW in line


def figures(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path, encoding="utf-8", errors="replace").read()
    verdict = re.search(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL)", text, re.M)
    if not verdict:
        fail(f"{path} has no verdict line")
    if verdict.group(1) == "FAIL":
        # With no pending row a measured miss fails the run, and once an
        # item closes its own stale pending row fails it; the figures stand
        # in both cases. Any other failure is an error.
        failures = [line.strip() for line in text.splitlines() if line.strip().startswith("fail ")]
        if not failures:
            fail(f"{path}: the slack run failed with no fail line")
        for line in failures:
            if not measured_miss(line):
                fail(f"{path}: the slack run failed: {line}")
        for check in re.findall(r"^FAIL\s+(\w+)", text, re.M):
            if check not in ("slack", "electrical"):
                fail(f"{path}: the {check} check failed")
    lines = [line for line in text.splitlines() if line.startswith("figures:")]
    if not lines:
        fail(f"{path} has no figures line")
    values = dict(re.findall(r"(\w+)=(\S+)", lines[-1]))
    try:
        setup = float(values["setup_slack_ns"])
        hold = float(values["hold_slack_ns"])
    except (KeyError, ValueError):
        fail(f"{path}: no setup_slack_ns and hold_slack_ns in '{lines[-1]}'")
    return setup, hold


def save(state_dir, results_dir, signoff_txt):
    setup, hold = figures(signoff_txt)
    os.makedirs(state_dir, exist_ok=True)
    for name in FILES:
        source = os.path.join(results_dir, name)
        if not os.path.isfile(source):
            fail(f"{source} is missing")
        shutil.copy2(source, os.path.join(state_dir, name))
    with open(os.path.join(state_dir, "figures.json"), "w") as out:
        json.dump({"setup_ns": setup, "hold_ns": hold, "source": signoff_txt}, out)
    print(f"eco_keep: state {state_dir}: setup {setup:.3f} ns, hold {hold:.3f} ns")


def choose(states_dir, results_dir):
    if not os.path.isdir(states_dir):
        fail(f"{states_dir} is missing")
    states = sorted((d for d in os.listdir(states_dir) if d.isdigit()), key=int)
    if not states:
        fail(f"no states in {states_dir}")
    scored = []
    for state in states:
        path = os.path.join(states_dir, state, "figures.json")
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        data = json.load(open(path))
        hold_clean = data["hold_ns"] >= 0
        score = data["setup_ns"] if hold_clean else min(data["setup_ns"], data["hold_ns"])
        scored.append((hold_clean, score, int(state), data))
        print(f"eco_keep: state {state}: setup {data['setup_ns']:.3f} ns, hold {data['hold_ns']:.3f} ns")
    best = max(scored, key=lambda item: (item[0], item[1], item[2]))
    last = scored[-1]
    if best[2] == last[2]:
        print(f"kept state {last[2]} (the last): setup {last[3]['setup_ns']:.3f} ns, hold {last[3]['hold_ns']:.3f} ns")
        return
    for name in FILES:
        source = os.path.join(states_dir, str(best[2]), name)
        if not os.path.isfile(source):
            fail(f"{source} is missing")
        shutil.copy2(source, os.path.join(results_dir, name))
    print(f"restored state {best[2]}: setup {best[3]['setup_ns']:.3f} ns, hold {best[3]['hold_ns']:.3f} ns"
          f" against setup {last[3]['setup_ns']:.3f} ns, hold {last[3]['hold_ns']:.3f} ns in the last")


def electrical_misses(path):
    """Pins over a slew, capacitance or fanout limit in a run of the slack
    and electrical items, summed over modes and corners."""
    text = open(path, encoding="utf-8", errors="replace").read()
    item = None
    seen = None
    misses = 0
    for raw in text.splitlines():
        header = re.match(r"^(PASS|OPEN|FAIL)\s+(\w+)\s", raw)
        if header:
            item = header.group(2)
            if item == "electrical":
                seen = header.group(1)
            continue
        line = raw.strip()
        if item != "electrical" or not line.startswith("fail "):
            continue
        if "nothing fails under the pending row" in line:
            continue
        found = re.match(r"fail (slew|capacitance|fanout)/\S+: (\d+) pins? over", line)
        if not found:
            fail(f"{path}: unparsed electrical line '{line}'")
        misses += int(found.group(2))
    if seen is None:
        fail(f"{path} has no electrical item line")
    if seen == "PASS" and misses:
        fail(f"{path}: electrical passes with {misses} misses listed")
    return misses


SRAM_COUNT = re.compile(r"^sram_pins: (\d+) pins of (\d+) SRAMs on .*, (\d+) over ([\d.]+)% of their limit$", re.M)


def sram_over(path):
    """SRAM pins over the share of their limit in a log of
    scripts/sram_pins_check.tcl, which must end in its verdict."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path, encoding="utf-8", errors="replace").read()
    found = SRAM_COUNT.findall(text)
    if len(found) != 1:
        fail(f"{path} has no count of SRAM pins")
    pins, macros, over, share = found[0]
    if int(pins) == 0 or int(macros) == 0:
        fail(f"{path} counts no SRAM pins")
    lines = [line for line in text.splitlines() if line.strip()]
    verdict = lines[-1] if lines else ""
    if verdict not in ("sram_pins: PASS", "sram_pins: FAIL"):
        fail(f"{path} does not end in the check's verdict")
    if (verdict == "sram_pins: PASS") != (int(over) == 0):
        fail(f"{path}: verdict '{verdict}' with {over} pins over")
    return int(over)


def limits(before_txt, after_txt, state_dir, results_dir, sram_before=None, sram_after=None):
    """Keep the limits stage's block only where its slack still passes (or
    is no worse) and it has fewer electrical misses, or as many and fewer
    SRAM pins over 95% of their limit; else restore."""
    b_setup, b_hold = figures(before_txt)
    a_setup, a_hold = figures(after_txt)
    b_miss = electrical_misses(before_txt)
    a_miss = electrical_misses(after_txt)
    b_sram = sram_over(sram_before) if sram_before else 0
    a_sram = sram_over(sram_after) if sram_after else 0
    slack_ok = (a_setup >= 0 or a_setup >= b_setup) and (a_hold >= 0 or a_hold >= b_hold)
    print(f"eco_keep: before the limits stage: setup {b_setup:.3f} ns, hold {b_hold:.3f} ns, {b_miss} electrical misses, "
          f"{b_sram} SRAM pins over 95%")
    print(f"eco_keep: after it: setup {a_setup:.3f} ns, hold {a_hold:.3f} ns, {a_miss} electrical misses, "
          f"{a_sram} SRAM pins over 95%")
    if slack_ok and (a_miss < b_miss or (a_miss == b_miss and a_sram < b_sram)):
        print("kept the limits stage")
        return
    for name in FILES:
        source = os.path.join(state_dir, name)
        if not os.path.isfile(source):
            fail(f"{source} is missing")
        shutil.copy2(source, os.path.join(results_dir, name))
    print("restored the state before the limits stage")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "save":
        save(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "choose":
        choose(*sys.argv[2:])
    elif len(sys.argv) in (6, 8) and sys.argv[1] == "limits":
        limits(*sys.argv[2:])
    else:
        fail("usage: eco_keep.py save STATE_DIR RESULTS_DIR SIGNOFF_TXT | choose STATES_DIR RESULTS_DIR"
             " | limits BEFORE_TXT AFTER_TXT STATE_DIR RESULTS_DIR [SRAM_BEFORE SRAM_AFTER]")
