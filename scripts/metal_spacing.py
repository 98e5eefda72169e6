"""Minimum spacing of M1, M2 and M3 at every edge, over the whole streamed layout.

Usage: $PYTHON_EXE scripts/metal_spacing.py LAYOUT.gds REPORT.txt
       $PYTHON_EXE scripts/metal_spacing.py --self-test

The kit's minimum spacing of M1, M2 and M3 is 18 nm (M1.S.1, M2.S.1, M3.S.1 of the kit's design
rules; the classes for short edges, S.2 to S.5, ask for more). The flow's KLayout deck reports a
gap under 18 nm only where neither facing edge is 36 nm or shorter, and its classes for short edges
only where none is longer, so a line end or a via pad that comes too close to a long edge is
reported by no rule; sign-off runs that deck on a draw of windows of the die. This check measures
every gap under 18 nm on the drawn metal (datatype 0) of the three layers, between any two edges
whatever their lengths, corner to corner too (Euclidean), across the whole top cell with every cell
instance in it. It does not judge the larger spacings that the classes for short edges ask for.

The report lists each layer's count and the first markers; the exit status is 1 on any marker, on
a layer with no shapes, or on an unreadable file. --self-test runs the check on three small layouts,
one clean and two with a gap at a short edge, and fails unless it reads them so.
"""

import sys
import tempfile
from pathlib import Path

import klayout.db as db

# Layer, GDS layer number, minimum spacing (nm)
LAYERS = [("M1", 19, 18), ("M2", 20, 18), ("M3", 30, 18)]
LISTED = 50  # markers written out per layer


def measure(gds):
    """{layer: [(x0, y0, x1, y1, gap_nm), ...]} in um, and the names of the layers with no shapes."""
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"metal_spacing: {gds} has {len(tops)} top cells, not one")
    top = tops[0]
    dbu_nm = layout.dbu * 1000.0
    store = db.DeepShapeStore()
    markers, empty = {}, []
    for name, number, space_nm in LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            empty.append(name)
            markers[name] = []
            continue
        region = db.Region(top.begin_shapes_rec(index), store)
        if region.is_empty():
            empty.append(name)
        # Euclidean metrics and no edge-length or projection filter: every pair of facing edges
        # closer than the minimum, inside one polygon (a notch) or between two
        pairs = region.space_check(int(round(space_nm / dbu_nm)), False, db.Region.Euclidian)
        found = []
        for pair in pairs.each():
            box = pair.bbox()
            found.append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu,
                          box.top * layout.dbu, pair.distance() * dbu_nm))
        markers[name] = sorted(found)
    return markers, empty


def write_report(gds, markers, empty, out):
    lines = [f"Metal spacing at every edge, whole top cell of {gds}"]
    for name, _, space_nm in LAYERS:
        found = markers[name]
        state = "no shapes" if name in empty else f"{len(found)} gaps under {space_nm} nm"
        lines.append(f"{name}: {state}")
        for x0, y0, x1, y1, gap in found[:LISTED]:
            lines.append(f"  {name} gap {gap:.1f} nm at ({x0:.3f} {y0:.3f}) .. ({x1:.3f} {y1:.3f}) um")
        if len(found) > LISTED:
            lines.append(f"  ... {len(found) - LISTED} more")
    failed = bool(empty) or any(markers.values())
    lines.append("METAL SPACING FAIL" if failed else "METAL SPACING PASS")
    text = "\n".join(lines) + "\n"
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text(text)
    sys.stdout.write(text)
    return not failed


def self_test():
    """A clean layout passes; a line end 10 nm from a long M3 edge and a via pad 12 nm from an M2
    line end each fail, on the layer where they are."""
    def layout_with(extra):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("top")
        for name, number, _ in LAYERS:
            index = layout.layer(number, 0)
            # Two long wires on adjacent 36 nm tracks, 18 nm apart: legal
            top.shapes(index).insert(db.Box(0, 0, 18, 2000))
            top.shapes(index).insert(db.Box(36, 0, 54, 2000))
        for number, box in extra:
            top.shapes(layout.layer(number, 0)).insert(box)
        path = Path(tempfile.mkdtemp()) / "case.gds"
        layout.write(str(path))
        return path

    cases = [
        ("clean", [], set()),
        # An 18 nm wide M3 line end, 10 nm above a 200 nm long M3 pad edge
        ("M3 line end", [(30, db.Box(500, 0, 700, 40)), (30, db.Box(590, 50, 608, 400))], {"M3"}),
        # A 30 x 30 nm M2 pad, 12 nm from the side of the wire at x = 36..54 nm
        ("M2 pad", [(20, db.Box(66, 900, 96, 930))], {"M2"}),
    ]
    ok = True
    for label, extra, expected in cases:
        markers, empty = measure(layout_with(extra))
        flagged = {name for name, found in markers.items() if found}
        seen = "pass" if flagged == expected and not empty else "FAIL"
        print(f"self-test {label}: markers on {sorted(flagged) or 'no layer'}, "
              f"expected {sorted(expected) or 'none'}: {seen}")
        ok = ok and seen == "pass"
    print("METAL SPACING SELF-TEST " + ("PASS" if ok else "FAIL"))
    return ok


def main(argv):
    if argv[1:] == ["--self-test"]:
        return 0 if self_test() else 1
    if len(argv) != 3:
        print(__doc__)
        return 2
    gds = Path(argv[1])
    if not gds.is_file():
        print(f"metal_spacing: no layout {gds}")
        print("METAL SPACING FAIL")
        return 1
    markers, empty = measure(gds)
    return 0 if write_report(gds, markers, empty, argv[2]) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
