"""Horizontal M4 spacing of the block's own shapes, beside the SRAMs' pins (klayout Python).

Stands in for the drc item rule/M4.S.2 while that item is open as a tool row: sign-off draws
the SRAM abstract's pins as metal and marks the 24 nm between the abstract's own supply strips
and signal pins, which the block cannot change. This script applies the same bar (40 nm between
facing vertical M4 edges that overlap in projection) to every pair of M4 shapes in the streamed
GDS in which at least one edge is the block's own, and reports the pairs that lie wholly in the
SRAM abstract apart.

usage: macro_pin_spacing.py GDS [TOP]     the check
       macro_pin_spacing.py --self-test  a bad input that must fail and a good one that must pass
"""
import sys

import klayout.db as db

M4 = 40
DRAWN = 0
PIN = 251
SPACE_NM = 40
MACRO_PREFIX = "fakeram"


def regions(layout, top):
    """Block M4 (drawn shapes and the top cell's own pins) and the macros' M4 pin shapes."""
    drawn = layout.find_layer(M4, DRAWN)
    pin = layout.find_layer(M4, PIN)
    if drawn is None:
        raise SystemExit("no M4 drawn layer (40/0) in the GDS")
    block = db.Region(top.begin_shapes_rec(drawn))
    macro = db.Region()
    macros = 0
    if pin is not None:
        block += db.Region(top.shapes(pin))
        for inst in top.each_inst():
            cell = layout.cell(inst.cell_index)
            if not cell.name.startswith(MACRO_PREFIX):
                continue
            macros += 1
            shapes = db.Region(cell.begin_shapes_rec(pin))
            macro += shapes.transformed(inst.cplx_trans)
    return block, macro, macros


def covered(edge, edges):
    """True when the whole edge lies on the given edges."""
    return (db.Edges([edge]) & edges).length() == edge.length()


def check(layout, top):
    block, macro, macros = regions(layout, top)
    dbu = layout.dbu
    merged = (block + macro).merged()
    pairs = merged.space_check(int(round(SPACE_NM / 1000 / dbu)), False, db.Metrics.Projection)
    block_edges = block.merged().edges()
    macro_edges = macro.merged().edges()
    own = []
    inside = 0
    for pair in pairs.each():
        first, second = pair.first, pair.second
        if first.dx() != 0 or second.dx() != 0:
            continue  # vertical spacing is another rule
        macro_only = all(covered(e, macro_edges) and not covered(e, block_edges) for e in (first, second))
        if macro_only:
            inside += 1
        else:
            own.append(pair)
    print(f"note: {macros} SRAM instances, {block.count()} block M4 shapes, {macro.count()} SRAM pin shapes")
    print(f"FIGURE m4_spacing_markers_inside_sram {inside}")
    print(f"FIGURE m4_spacing_markers_block {len(own)}")
    for pair in own[:20]:
        box = pair.bbox()
        print(f"marker at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f})")
    if macros == 0:
        print("no SRAM instance found")
        return False
    return not own


def self_test():
    """A block wire 24 nm beside an SRAM pin must fail; the SRAM's own 24 nm gap must pass."""
    def build(wire_gap_nm):
        layout = db.Layout()
        layout.dbu = 0.001
        drawn = layout.layer(M4, DRAWN)
        pin = layout.layer(M4, PIN)
        macro = layout.create_cell(MACRO_PREFIX + "_test")
        # pins at the macro's east edge, a supply strip 24 nm west of the first
        macro.shapes(pin).insert(db.Box(-24, 0, 0, 24))
        macro.shapes(pin).insert(db.Box(-24, 200, 0, 224))
        macro.shapes(pin).insert(db.Box(-2000, -24, -48, 48))
        top = layout.create_cell("top")
        top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(1000, 1000))))
        top.shapes(drawn).insert(db.Box(988, 1000, 1300, 1024))   # route onto the first pin
        if wire_gap_nm is not None:
            # a block wire east of the second pin
            top.shapes(drawn).insert(db.Box(1000 + wire_gap_nm, 1200, 1300, 1224))
        return layout, top
    layout, top = build(24)
    bad = check(layout, top)
    layout, top = build(None)
    good = check(layout, top)
    if bad or not good:
        print(f"self-test: bad input {'passed' if bad else 'failed'}, good input {'passed' if good else 'failed'}")
        return False
    print("self-test: a block wire 24 nm from an SRAM pin fails, the SRAM's own gap passes")
    return True


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--self-test":
        ok = self_test()
    else:
        if len(sys.argv) not in (2, 3):
            raise SystemExit(__doc__)
        layout = db.Layout()
        layout.read(sys.argv[1])
        name = sys.argv[2] if len(sys.argv) == 3 else "sse_core"
        top = layout.cell(name)
        if top is None:
            raise SystemExit(f"no cell {name} in {sys.argv[1]}")
        ok = check(layout, top)
    print("PASS" if ok else "FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
