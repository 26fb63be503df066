#!/usr/bin/env python3
"""No TopMetal2 or TopVia2 shape in the block's GDS.

TopMetal2 belongs to the chip, which keeps the kit's TM2.bR spacing on it,
so the block may draw nothing on TopMetal2 (GDS layer 134, every datatype)
or on TopVia2 (layer 133), which only lands on it. Every cell under the top
is searched. Fails on a missing or unreadable file and on a GDS with no top
cell.

Usage: check_topmetal2.py GDS [--self-test]
  --self-test  first writes a GDS with one TopMetal2 box into build/ and
               requires the check to fail on it.
"""
import os
import sys

try:
    import klayout.db as kdb
except ImportError:
    try:
        import pya as kdb
    except ImportError:
        print("topmetal2: FAIL: the klayout Python module is not available")
        sys.exit(1)

FORBIDDEN = {133: "TopVia2", 134: "TopMetal2"}


def count_shapes(path):
    """Return {layer name: shape count} of forbidden shapes, or raise."""
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells, not one")
    top = tops[0]
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in FORBIDDEN:
            continue
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes:
            name = f"{FORBIDDEN[info.layer]} ({info.layer}/{info.datatype})"
            found[name] = found.get(name, 0) + shapes
    return top.name, found


def check(path, prefix="topmetal2"):
    top, found = count_shapes(path)
    if found:
        listing = ", ".join(f"{count} on {name}" for name, count in sorted(found.items()))
        print(f"{prefix}: FAIL: {path} (top cell {top}) draws {listing}")
        return False
    print(f"{prefix}: PASS: {path} (top cell {top}) has no TopMetal2 or TopVia2 shape")
    return True


def self_test():
    os.makedirs("build/topmetal2", exist_ok=True)
    path = "build/topmetal2/bad_topmetal2.gds"
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("bad_block")
    cell.shapes(layout.layer(134, 0)).insert(kdb.Box(0, 0, 10000, 10000))
    cell.shapes(layout.layer(8, 0)).insert(kdb.Box(0, 0, 1000, 1000))
    layout.write(path)
    if check(path, "topmetal2: self-test"):
        print("topmetal2: FAIL: the self-test GDS with a TopMetal2 box passed")
        return False
    print("topmetal2: self-test: a TopMetal2 box fails, as it must")
    return True


def main(argv):
    args = [a for a in argv[1:] if not a.startswith("--")]
    if len(args) != 1:
        print(__doc__)
        print("topmetal2: FAIL: give one GDS")
        return 1
    try:
        if "--self-test" in argv and not self_test():
            return 1
        return 0 if check(args[0]) else 1
    except Exception as error:  # any read error is a failure, never a pass
        print(f"topmetal2: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
