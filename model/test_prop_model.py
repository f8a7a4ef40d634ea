"""Propagator model checks"""

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True

sys.path.insert(0, str(Path(__file__).resolve().parent))

import prop_model as pm

# v2 = 24576 gives c = 8192, so the update term is S / 32
V2_EIGHTH = 24576

MECHANISMS = 2


def impulse_strip(columns, centre, amplitude, v2=V2_EIGHTH):
    def fields(c, y):
        p = amplitude if (c, y) == centre else 0
        return pm.pack(p, 0, [0, 0, 0], v2, 0)
    return pm.strip_cells(columns, fields)


def released(cells, entries=(), qtable=None):
    pad_strip = pm.strip_cells(3, None, pad=True)
    outputs, tile = pm.run_tile(cells + pad_strip, list(entries), qtable or [0] * 32, MECHANISMS)
    by_index = {k: pm.unpack(word) for k, _, pad, word in outputs if not pad}
    return by_index, tile


def test_arithmetic_limits():
    print("checking sat20 and the coefficient")
    assert pm.sat20(600000) == 524287
    assert pm.sat20(-600000) == -524288
    assert pm.sat20(-7) == -7
    assert pm.coef(V2_EIGHTH) == 8192
    assert pm.coef(65535) == 21845
    assert pm.memvar(5, 30000, 100, -60000) == -4


def test_single_impulse():
    print("checking a single impulse at column 2, row 64")
    cells, _ = released(impulse_strip(5, (2, 64), 1000))
    index = lambda c, y: 128 * c + y

    # Centre: S = -60000, 2*1000 + (-60000 / 32) = 125
    assert cells[index(2, 64)]["p"] == 125
    assert cells[index(2, 64)]["p_prev"] == 1000

    # Distance one: S = 16000, 16000 / 32 = 500
    for c, y in [(2, 63), (2, 65), (1, 64), (3, 64)]:
        assert cells[index(c, y)]["p"] == 500

    # Distance two: S = -1000, floor(-31.25) = -32
    for c, y in [(2, 62), (2, 66), (0, 64), (4, 64)]:
        assert cells[index(c, y)]["p"] == -32

    assert cells[index(1, 63)]["p"] == 0
    assert cells[index(2, 64)]["v2"] == V2_EIGHTH


def test_saturation():
    print("checking saturation of p and r at both ends")
    qtable = [0] * 32
    qtable[0] = (32767 << 16) | 65535

    def fields(c, y):
        if y == 10:
            return pm.pack(-524288, 524287, [524287, 0, 0], 0, 0)
        if y == 40:
            return pm.pack(524287, -524288, [-524288, 0, 0], 0, 0)
        return 0

    cells, _ = released(pm.strip_cells(1, fields), qtable=qtable)

    # Row 10: S = 31457280, so b*S >> 20 is far above the upper limit
    assert cells[10]["p"] == -524288
    assert cells[10]["r"][0] == 524287

    # Row 40: S = -31457220 drives r below the lower limit
    assert cells[40]["r"][0] == -524288
    assert cells[40]["p"] == 524287

    # Injection saturates at both ends
    assert pm.inject(524000, 1000) == 524287
    assert pm.inject(-524000, -1000) == -524288


def test_edge_cell():
    print("checking the corner cell of a one-column strip")

    # Column 0, row 0 has only its south neighbours, p = 100 at rows 1 and 2
    def fields(c, y):
        return pm.pack(100 if y in (1, 2) else 0, 0, [0, 0, 0], V2_EIGHTH, 0)

    strips = pm.strip_cells(1, fields) + pm.strip_cells(1, fields)
    cells, _ = released(strips)

    # S = 16*100 - 100 = 1500, 1500 / 32 = 46.875
    assert cells[0]["p"] == 46
    assert cells[128]["p"] == 46

    # Row 127 sees no neighbour at all
    assert cells[127]["p"] == 0


def test_injection_matching():
    print("checking end markers, segment numbers and a late entry")
    strips = [cell for _ in range(3) for cell in impulse_strip(1, (0, 200), 0)]
    entries = [
        pm.Entry(amp=50, col=0, row=5, segment=0), pm.end_marker(0),
        pm.end_marker(1),
        pm.Entry(amp=70, col=0, row=0, segment=2), pm.Entry(amp=9, col=0, row=3, segment=2, hold=256 + 20),
        pm.Entry(amp=-80, col=0, row=90, segment=2), pm.end_marker(2),
    ]
    cells, tile = released(strips, entries)
    assert cells[5]["p"] == 50
    assert cells[256]["p"] == 70
    assert cells[256 + 3]["p"] == 0
    assert cells[256 + 90]["p"] == -80
    assert tile.late == 1
    assert [kind for _, kind in tile.events] == ["match", "retire", "retire", "match", "late", "match"]


def test_late_segments():
    print("checking lists that reach the tile four and eight segments late")

    # Lists of segments 0 and 5 reach the tile at row 20 of segments 4 and 13, behind them an end
    # marker of segment 9 and the current segment's list. Each late list has the tag of the segment
    # that it reaches.
    strips = [cell for _ in range(16) for cell in impulse_strip(1, (0, 200), 0)]
    entries = [
        pm.Entry(amp=3000, col=0, row=100, segment=0, hold=4 * 128 + 20), pm.end_marker(0),
        pm.Entry(amp=-4000, col=0, row=110, segment=4), pm.end_marker(4),
        pm.Entry(amp=5000, col=0, row=60, segment=5, hold=13 * 128 + 20), pm.end_marker(5),
        pm.end_marker(9),
        pm.Entry(amp=6000, col=0, row=90, segment=13), pm.end_marker(13),
    ]
    cells, tile = released(strips, entries)
    assert tile.late == 2
    assert [kind for _, kind in tile.events] == ["late", "retire", "match", "retire", "late", "retire", "retire",
                                                 "match", "retire"]
    hits = {k: cell["p"] for k, cell in cells.items() if cell["p"]}
    assert hits == {4 * 128 + 110: -4000, 13 * 128 + 90: 6000}

    # The unit numbers lists by step-3 end markers and never reads the tag
    cluster = pm.Cluster(MECHANISMS)
    words = []
    for segment in range(6):
        for step in range(4):
            if step == 3:
                words.append(pm.Entry(amp=1, row=segment, segment=0).word())
            words.append(pm.Entry(segment=0, end=True).word())
    steps = cluster.split_lists(words)
    assert [entry.segment for entry in steps[3] if not entry.end] == list(range(6))
    assert [entry.segment for entry in steps[0]] == list(range(6))
    assert pm.Entry(amp=-1, row=127, col=15, segment=0xFFFFFFFF, end=True).entry_word() == (
        0xFFFFF | 127 << 20 | 15 << 27 | 0xFFFFFFFF << 31 | 1 << 63)


def test_mechanisms():
    print(f"checking the memory variables with MECHANISMS = {MECHANISMS}")

    # Class 1 has a different pair for each mechanism
    qtable = [0] * 32
    qtable[4] = 0x8000
    qtable[5] = (-1000 & 0xFFFF) << 16
    qtable[6] = 16 << 16 | 0x4000

    def fields(c, y):
        return pm.pack(1000 if y == 64 else 0, 0, [65536, 7, -65536], V2_EIGHTH, 1)

    cells, _ = released(pm.strip_cells(1, fields), qtable=qtable)
    centre = cells[64]

    # S = -60000 at the centre, and 16*a*r / 2**20 is a/2**16 times r
    # r0: 0.5 * 65536 = 32768
    # r1: -1000 * -60000 / 2**20 = 57.2, rounded down
    # r2: 0.25 * -65536 + 16 * -60000 / 2**20 = -16384.9, rounded down
    built = [32768, 57, -16385][:MECHANISMS]
    assert centre["r"] == built + [0] * (3 - MECHANISMS)

    # p = 2000 + (S + 12*R) / 32
    assert centre["p"] == 2000 + (-60000 + 12 * sum(built)) // 32
    assert centre["p"] == {1: 12413, 2: 12434, 3: 6290}[MECHANISMS]
    assert centre["q"] == 1


def test_table_writes():
    print(f"checking table writes with MECHANISMS = {MECHANISMS}")
    tile = pm.Tile(MECHANISMS)
    cluster = pm.Cluster(MECHANISMS)
    for index in range(32):
        tile.write_config(index, 0x100 + index)
        cluster.write_qtable(index, 0x200 + index)

    # Only built mechanisms take a write
    for index in range(32):
        built = index % 4 < MECHANISMS
        assert tile.qtable[index] == (0x100 + index if built else 0)
        assert cluster.qtable[index] == (0x200 + index if built else 0)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Check the propagator model")
    parser.add_argument("--mechanisms", type=int, choices=(1, 2, 3), default=MECHANISMS)
    MECHANISMS = parser.parse_args().mechanisms
    for name, function in list(globals().items()):
        if name.startswith("test_"):
            function()
    print(f"model checks passed with MECHANISMS = {MECHANISMS}")
