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

A slack run whose verdict is FAIL only because a pending row has nothing
left failing under it still gives its figures; any other failure, and
anything missing or unparsed, is an error (exit 1), never a pass.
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


def figures(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path, encoding="utf-8", errors="replace").read()
    verdict = re.search(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL)", text, re.M)
    if not verdict:
        fail(f"{path} has no verdict line")
    if verdict.group(1) == "FAIL":
        # Once setup closes, the slack item fails on its own pending row
        # ('nothing fails under the pending row'); the figures still stand.
        # Any other failure is an error.
        failures = [line.strip() for line in text.splitlines() if line.strip().startswith("fail ")]
        stale = "nothing fails under the pending row"
        if not failures or any(stale not in line for line in failures):
            fail(f"{path}: the slack run failed: {'; '.join(failures) or 'no fail line'}")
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


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "save":
        save(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "choose":
        choose(*sys.argv[2:])
    else:
        fail("usage: eco_keep.py save STATE_DIR RESULTS_DIR SIGNOFF_TXT | choose STATES_DIR RESULTS_DIR")
