"""Unit checks of the reference model against hand-computed figures."""

import sys
import traceback

import sse_model as sse


def zero_topology():
    m1 = [[0] * sse.COLUMNS for _ in range(sse.STATES)]
    m2 = [[0] * sse.STATES for _ in range(sse.STATES)]
    m3 = [[0] * sse.COLUMNS for _ in range(sse.STATES)]
    return m1, m2, m3


def loaded_model(topology, m1, m2, m3):
    model = sse.SseModel()
    for address, data in sse.topology_writes(topology, m1, m2, m3):
        assert not model.apb_write(address, data)
    return model


def run(model, gate=0):
    assert not model.apb_write(sse.CTRL, 0)
    return model.step(gate)


def set_sources(model, values):
    for pair in range(4):
        data = (values[2 * pair] & 0xFFFFFF) | ((values[2 * pair + 1] & 0xFFFFFF) << 24) | (pair << 48)
        if pair == 3:
            data |= 1 << 63
        assert model.src_beat(data)


# rounding and saturation

def test_round_half_up():
    assert sse.reduce_sum(-3 << 14) == -1
    assert sse.reduce_sum(-1 << 14) == 0
    assert sse.reduce_sum(1 << 14) == 1
    assert sse.reduce_sum(3 << 14) == 2
    assert sse.reduce_sum((-3 << 14) - 1) == -2
    assert sse.reduce_sum((1 << 14) - 1) == 0


def test_saturation():
    assert sse.reduce_sum(sse.STATE_MAX << 15) == sse.STATE_MAX
    assert sse.reduce_sum((1 << 23) << 15) == sse.STATE_MAX
    assert sse.reduce_sum((sse.STATE_MAX << 15) + (1 << 14)) == sse.STATE_MAX
    assert sse.reduce_sum(sse.STATE_MIN << 15) == sse.STATE_MIN
    assert sse.reduce_sum((sse.STATE_MIN << 15) - (1 << 14) - 1) == sse.STATE_MIN
    assert sse.reduce_sum((sse.STATE_MIN << 15) - (1 << 14)) == sse.STATE_MIN
    assert sse.reduce_sum((sse.STATE_MIN << 15) - (1 << 15)) == sse.STATE_MIN


def test_round_points():
    high = sse.STATE_MAX << 15
    low = sse.STATE_MIN << 15

    # largest and smallest sums that round to a limit, and one LSB past each
    assert sse.reduce_sum(high + (1 << 14) - 1) == sse.STATE_MAX
    assert sse.overflow(high + (1 << 14) - 1) == 0
    assert sse.reduce_sum(high + (1 << 14)) == sse.STATE_MAX
    assert sse.overflow(high + (1 << 14)) == 1
    assert sse.reduce_sum(low - (1 << 14)) == sse.STATE_MIN
    assert sse.overflow(low - (1 << 14)) == 0
    assert sse.reduce_sum(low - (1 << 14) - 1) == sse.STATE_MIN
    assert sse.overflow(low - (1 << 14) - 1) == -1

    # rails at the ends of the 48-bit range
    assert sse.reduce_sum(sse.ACC_MAX) == sse.STATE_MAX
    assert sse.overflow(sse.ACC_MAX) == 1
    assert sse.reduce_sum(sse.ACC_MIN) == sse.STATE_MIN
    assert sse.overflow(sse.ACC_MIN) == -1

    # ties go up on both sides of 0
    for whole in (0, 1, 2, 1000, sse.STATE_MAX - 1):
        assert sse.reduce_sum((whole << 15) + (1 << 14)) == whole + 1
        assert sse.reduce_sum(-(whole << 15) - (1 << 14)) == -whole
        assert sse.reduce_sum((whole << 15) + (1 << 14) - 1) == whole
        assert sse.reduce_sum(-(whole << 15) - (1 << 14) - 1) == -whole - 1
    assert sse.reduce_sum(low + (1 << 14)) == sse.STATE_MIN + 1


def test_round_point_cases():
    import gen_cases

    assert gen_cases.round_points(gen_cases.HIGH_LIMIT_SUM) == {"high limit", "positive"}
    assert gen_cases.round_points(gen_cases.HIGH_LIMIT_SUM + 1) == {"past high limit", "high rail", "tie above 0",
                                                                    "positive"}
    assert gen_cases.round_points(gen_cases.LOW_LIMIT_SUM) == {"low limit", "tie below 0", "negative"}
    assert gen_cases.round_points(gen_cases.LOW_LIMIT_SUM - 1) == {"past low limit", "low rail", "negative"}
    assert gen_cases.round_points(-1 << 14) == {"tie below 0"}
    assert gen_cases.round_points(-3 << 14) == {"tie below 0", "negative"}

    # every point in every rounding unit, in both stages
    case = gen_cases.case_extremes()
    assert gen_cases.round_coverage(case.events) >= gen_cases.ROUND_WANTED
    assert len(gen_cases.ROUND_WANTED) == 2 * 2 * sse.LANES * len(gen_cases.ROUND_POINTS)


def test_step_arithmetic():
    m1, m2, m3 = zero_topology()

    # row 0: xg = 1000 + 0.5 * 3 = 1001.5 -> 1002, h = -250, x' = 1.5 * 1002 - 250 = 1253
    m1[0][0] = 0x08000
    m1[0][16] = 0x04000
    m3[0][0] = -0x02000
    m2[0][0] = 0x0C000

    # rows 1 to 3: ties at -1.5, -0.5 and +0.5 LSB in xg, passed on by M2 = 1.0
    m1[1][17] = 0x04000
    m1[2][18] = 0x04000
    m1[3][19] = 0x04000
    for row in (1, 2, 3):
        m2[row][row] = 0x08000

    # rows 4 and 5: xg saturates high and low, h carries the same sums
    m1[4][1] = 0x1FFFF
    m1[5][1] = -0x20000
    m3[4][1] = 0x1FFFF
    m3[5][1] = -0x20000
    m2[4][4] = 0x08000
    m2[5][5] = 0x08000

    # rows 6 and 7: x' saturates although xg and h do not
    m1[6][1] = 0x04000
    m3[6][1] = 0x08000
    m2[6][6] = 0x08000
    m1[7][2] = 0x04000
    m3[7][2] = 0x08000
    m2[7][7] = 0x08000

    # row 8: x' tie at -0.5 LSB from M2 = 0.5 and xg = -1, h = 0
    m1[8][17] = 0x04000
    m2[8][8] = 0x04000

    model = loaded_model(0, m1, m2, m3)
    model.x[0] = 1000
    model.x[1] = sse.STATE_MAX
    model.x[2] = sse.STATE_MIN
    set_sources(model, [3, -3, -1, 1, 0, 0, 0, 0])
    topology, miss, x_next = run(model)

    xg = model.trace["xg"][1]
    h = model.trace["h"][1]
    assert xg[0] == 1002 and h[0] == -250 and x_next[0] == 1253
    assert xg[1:4] == [-1, 0, 1]
    assert x_next[1:4] == [-1, 0, 1]
    assert xg[4] == sse.STATE_MAX and xg[5] == sse.STATE_MIN
    assert h[4] == sse.STATE_MAX and h[5] == sse.STATE_MIN
    assert x_next[4] == sse.STATE_MAX
    assert x_next[5] == sse.STATE_MIN
    assert xg[6] == 1 << 22 and h[6] == sse.STATE_MAX and x_next[6] == sse.STATE_MAX
    assert xg[7] == -(1 << 22) and h[7] == sse.STATE_MIN and x_next[7] == sse.STATE_MIN
    assert xg[8] == -1 and h[8] == 0 and x_next[8] == 0
    assert model.x == x_next


def test_saturation_report():
    # the rounded sum decides, so the largest sums that round to a limit do not count
    assert sse.overflow((sse.STATE_MAX << 15) + (1 << 14) - 1) == 0
    assert sse.overflow((sse.STATE_MAX << 15) + (1 << 14)) == 1
    assert sse.overflow((sse.STATE_MIN << 15) - (1 << 14)) == 0
    assert sse.overflow((sse.STATE_MIN << 15) - (1 << 14) - 1) == -1
    assert sse.rounding_unit("xg", 6) == (1, 0, 2)
    assert sse.rounding_unit("h", 15) == (3, 1, 3)
    assert sse.rounding_unit("x_next", 5) == (5, 0, 1)
    assert sse.rounding_unit("x_next", 8) == (4, 1, 0)

    m1, m2, m3 = zero_topology()

    # h[9] high in stage 1 and x'[13] low in stage 2, while xg[2] and h[13] end exactly at the limits
    m3[9][16] = 0x1FFFF
    m3[13][16] = -0x08000
    m3[13][18] = 0x08000
    m1[13][17] = 0x08000
    m1[13][18] = -0x08000
    m2[13][13] = -0x00001
    m1[2][16] = 0x08000
    model = loaded_model(0, m1, m2, m3)
    set_sources(model, [sse.STATE_MAX, 1 << 14, -1, 0, 0, 0, 0, 0])
    run(model)
    assert model.trace["xg"][1][2] == sse.STATE_MAX
    assert model.trace["h"][1][13] == sse.STATE_MIN
    assert model.trace["saturation"] == [(2, 1, 1, 1), (5, 1, 1, -1)]
    assert sse.saturation_set_edge(model.trace["saturation"]) == 79
    assert model.apb_read(sse.STATUS)[0] & sse.STATUS_SATURATED

    # sticky until a write of bit 4, and kept by a write that clears miss
    assert not model.apb_write(sse.STATUS, sse.STATUS_MISS | 0xFFFFFFE0)
    assert model.apb_read(sse.STATUS)[0] & sse.STATUS_SATURATED
    assert not model.apb_write(sse.STATUS, sse.STATUS_SATURATED)
    assert not model.apb_read(sse.STATUS)[0] & sse.STATUS_SATURATED

    # a step without saturation leaves it clear, a clk reset clears it
    set_sources(model, [1, 0, 0, 0, 0, 0, 0, 0])
    assert not model.apb_write(sse.CTRL, 1)
    run(model)
    assert model.trace["saturation"] == []
    assert sse.saturation_set_edge(model.trace["saturation"]) is None
    assert not model.apb_read(sse.STATUS)[0] & sse.STATUS_SATURATED
    model.saturated = True
    model.reset()
    assert model.apb_read(sse.STATUS)[0] == sse.STATUS_IDLE


# topology lookup

def test_lookup_priority_and_miss():
    model = sse.SseModel()
    model.select = 0x00000005
    model.x[5] = -7

    # entry 2: gate low byte 0x5A, entry 4: sign of x[5] negative, entry 1 would match but is off
    entries = {1: (0x000000, 0x000000, 9, False),
               2: (0x00005A, 0x0000FF, 3, True),
               4: (0x010000, 0x010000, 6, True),
               7: (0x000000, 0x000000, 11, True)}
    for number, (pattern, mask, topology, enable) in entries.items():
        assert not model.apb_write(sse.TABLE_BASE + 16 * number, pattern)
        assert not model.apb_write(sse.TABLE_BASE + 16 * number + 4, mask)
        assert not model.apb_write(sse.TABLE_BASE + 16 * number + 8, topology | (int(enable) << 31))

    assert model.key(0x125A) == 0x1125A
    assert model.lookup(model.key(0x125A)) == (3, False, 2)
    assert model.lookup(model.key(0x125B)) == (6, False, 4)
    model.x[5] = 0
    assert model.lookup(model.key(0x125B)) == (11, False, 7)

    # without the catch-all entry the same key misses
    assert not model.apb_write(sse.TABLE_BASE + 16 * 7 + 8, 11)
    assert model.lookup(model.key(0x125B)) == (0, True, None)


def test_miss_is_sticky():
    m1, m2, m3 = zero_topology()
    model = loaded_model(0, m1, m2, m3)
    run(model, 0x0001)
    assert model.apb_read(sse.STATUS)[0] & sse.STATUS_MISS
    assert model.apb_read(sse.TOPOLOGY)[0] == 0x100
    assert model.apb_write(sse.TABLE_BASE + 8, 0x80000000)
    assert not model.apb_write(sse.CTRL, 1)
    assert not model.apb_write(sse.TABLE_BASE + 8, 0x80000000)
    run(model, 0x0001)
    assert model.apb_read(sse.TOPOLOGY)[0] == 0x000
    assert model.apb_read(sse.STATUS)[0] & sse.STATUS_MISS
    assert not model.apb_write(sse.STATUS, sse.STATUS_MISS)
    assert not model.apb_read(sse.STATUS)[0] & sse.STATUS_MISS


# SRAM packing and staging

def test_packing_example():
    m1, m2, m3 = zero_topology()
    m1[5][2] = -0x0ABCD
    assert sse.coefficient_place("M1", 5, 2) == (0, 26, 18)
    writes = dict(sse.topology_writes(3, m1, m2, m3))
    assert sse.sram_address(0, (3 << 7) | 26, False) == 0x10CD0
    assert sse.sram_address(0, (3 << 7) | 26, True) == 0x10CD4
    code = -0x0ABCD & 0x3FFFF
    assert writes[0x10CD0] == (code << 18) & 0xFFFFFFFF
    assert writes[0x10CD4] == code >> 14

    model = loaded_model(3, m1, m2, m3)
    assert model.sram[0][0x19A] == code << 18
    assert model.coefficient(3, "M1", 5, 2) == -0x0ABCD

    # M2 rows 8 to 15 sit in array B, after M3
    assert sse.coefficient_place("M2", 13, 7) == (2, 96 + 16 + 7, 18)
    assert sse.coefficient_place("M3", 14, 23) == (3, 72 + 23, 0)


def test_staging_rule():
    model = sse.SseModel()
    low = 0x10CD0
    high = 0x10CD4

    # high half alone is refused
    assert model.apb_write(high, 0x12)
    assert model.sram[0][0x19A] is None

    # a second low half replaces the first, and reads leave it staged
    assert not model.apb_write(low + 8, 0xAAAAAAAA)
    assert not model.apb_write(low, 0x11111111)
    assert model.apb_read(low) == (None, False)
    assert model.apb_write(high + 8, 0x33)
    assert model.sram[0][0x19B] is None
    assert not model.apb_write(low, 0x11111111)
    assert not model.apb_read(low + 8)[1]
    assert not model.apb_write(high, 0x7F)
    assert model.sram[0][0x19A] == 0x7F11111111

    # the word is written once, so a repeated high half is refused
    assert model.apb_write(high, 0x00)
    assert model.sram[0][0x19A] == 0x7F11111111

    # a refused SRAM access drops the staged half
    assert not model.apb_write(low, 0x22222222)
    model.set_busy(True)
    assert model.apb_read(low) == (0, True)
    model.set_busy(False)
    assert model.apb_write(high, 0x01)
    assert model.sram[0][0x19A] == 0x7F11111111

    # a plain overwrite, never an OR with the old word
    assert not model.apb_write(low, 0x00000001)
    assert not model.apb_write(high, 0x00)
    assert model.apb_read(low) == (0x00000001, False)
    assert model.apb_read(high) == (0x00, False)


# APB rules

def test_halted_resources():
    model = sse.SseModel()
    assert not model.apb_write(sse.STATE_BASE + 4 * 3, 0xFF800000)
    assert model.apb_read(sse.STATE_BASE + 4 * 3) == (0xFF800000, False)
    assert not model.apb_write(sse.STATE_BASE + 4 * 4, 0x12B45678)
    assert model.apb_read(sse.STATE_BASE + 4 * 4) == (0xFFB45678, False)
    assert not model.apb_write(sse.CTRL, 0)
    assert model.apb_read(sse.STATUS)[0] & sse.STATUS_IDLE == 0
    assert model.apb_write(sse.STATE_BASE + 4 * 3, 5)
    assert model.apb_read(sse.STATE_BASE + 4 * 3) == (0, True)
    assert model.x[3] == sse.STATE_MIN
    assert model.apb_write(sse.SELECT, 1)
    assert model.select == 0
    assert not model.apb_write(sse.CTRL, 1)
    assert model.apb_write(sse.SOURCE_BASE, 1)
    assert model.apb_write(sse.ID, 0)
    assert model.apb_write(sse.TABLE_BASE + 12, 0)
    assert model.apb_read(sse.ID) == (0x53534531, False)
    assert model.apb_read(0x00300) == (0, True)


def test_partial_update_and_commit():
    model = sse.SseModel()
    assert not model.apb_write(sse.CTRL, 0)

    # pair 1 written twice, the later beat wins
    assert model.src_beat((1 << 48) | (5 << 24) | 4)
    assert model.src_beat((1 << 63) | (1 << 48) | (7 << 24) | 6)
    assert not model.src_ready()
    assert not model.src_beat(3 << 48)
    assert model.active == [0] * 8
    assert model.apb_read(sse.STATUS)[0] & sse.STATUS_COMMITTED

    # halting applies the waiting update at once
    assert not model.apb_write(sse.CTRL, 1)
    assert model.active == [0, 0, 6, 7, 0, 0, 0, 0]
    assert model.src_ready()
    assert model.src_beat((1 << 63) | (0x3FFFFF << 50) | (3 << 48) | 0xFFFFFF)
    assert model.active == [0, 0, 6, 7, 0, 0, -1, 0]


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
        else:
            passed += 1
            print("ok  ", name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
