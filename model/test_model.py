#!/usr/bin/env python3
# Kathakali-EQT model self-checks

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kathakali_model as model  # noqa: E402


def simple_map(start=0, frames=2, bursts=None):
    bursts = bursts or [model.Descriptor(5, 4, 1)]
    contexts = [None] * model.MINISLOTS
    for minislot in range(10, 14):
        contexts[minislot] = 0
    return model.BurstMap(start, frames, bursts, contexts)


def test_arithmetic():
    assert model.rnd(5, 1) == 3
    assert model.rnd(-5, 1) == -2
    assert model.rnd(7, 0) == 7
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert (-7) >> 2 == -2
    assert model.wrap(0x8000, 16) == -32768


def test_plog():
    assert model.plog(0) == 0
    assert model.plog(1) == 0
    assert model.plog(2) == 8
    assert model.plog(3) == 12
    assert model.plog(255) == 63
    assert model.plog(0x1F0) == 71
    assert model.plog(1 << 23) == 184


def test_sign():
    assert model.sign_of(0, 0x5A5) == 1
    assert model.sign_of(1, 0x5A5) == -1
    assert model.sign_of(3, 0x5A5) == -1
    assert model.sign_of(5, 0x5A5) == 1
    assert model.sign_of(2, 0x5A5) == 1


def test_coef():
    assert model.coef((16384, 0)) == (8192, 0)
    assert model.coef((0, 0)) == (0, 0)
    assert model.coef((3, -2)) == (32767, 32767)

    # Compare with conj(h)/|h|^2 at unity 2**12 for a bin at full scale
    for h in ((10000, 0), (7000, -5000), (-12000, 3000), (4500, 9000)):
        w = model.coef(h)
        exact = complex(h[0], -h[1]) / (h[0] ** 2 + h[1] ** 2) * 2 ** 27
        assert abs(complex(*w) - exact) <= 0.002 * abs(exact) + 1, (h, w, exact)


def test_equalizer_and_lms():
    assert model.equalize((4096, 0), (1234, -567)) == (1234, -567)
    assert model.equalize((8192, 0), (16384, 0)) == (32767, 0)
    w, e8 = model.lms((5000, -300), (9000, 100), (1000, 2000), (1000, 2000), 4)
    assert w == (5000, -300) and e8 == (0, 0)
    w, e8 = model.lms((5000, 0), (16384, 0), (0, 0), (640, 0), 0)
    assert e8 == (10, 0) and w == (5000 + model.rnd(10 * 64, 4), 0)


def test_slicer():
    assert model.decide_axis(123, 0) == 0
    assert model.decide_axis(5, 1) == 16384
    assert model.decide_axis(-5, 1) == -16384
    assert model.decide_axis(9000, 2) == 8192
    assert model.decide_axis(17000, 2) == 24576
    assert model.decide_axis(-32768, 6) == -32256
    assert model.decide_axis(32767, 6) == 32256
    assert model.decide((100, 100), 1) == (16384, 0)
    assert model.decide((-100, 20000), 3) == (-8192, 16384)
    assert model.decide((0, 0), 12) == (512, 512)


def test_cordic():
    # Expect a few units from the rounded angle table and the truncating shifts
    worst = 0
    for step in range(0, 360, 7):
        angle = math.radians(step + 0.3)
        for radius in (600, 1000):
            xn = round(radius * math.cos(angle))
            yn = round(radius * math.sin(angle))
            expect = math.atan2(yn, xn) / math.pi * 32768
            error = (model.cordic(xn, yn) - expect + 32768) % 65536 - 32768
            worst = max(worst, abs(error))
    assert worst <= 6, worst
    assert model.cordic(0, 0) == 0
    print("  cordic worst error %.2f units" % worst)


def test_normalize():
    assert model.normalize(5000, -300) == (625, -38)
    assert model.normalize(1023, -1024) == (1023, -1024)
    assert model.normalize(0, 0) == (0, 0)


def test_map_round_trip():
    burst_map = simple_map(start=1234)
    decoded, fault = model.decode_map(burst_map.words())
    assert fault is None
    assert decoded.start == 1234 and decoded.frames == 2
    assert decoded.contexts == burst_map.contexts
    assert len(burst_map.words()) == 3 + model.CONTEXT_WORDS + 1


def test_map_rejections():
    good = simple_map().words()

    # Seventeen descriptors, then a good map after it
    seventeen = simple_map(bursts=[model.Descriptor(i, 2, 1) for i in range(17)]).words()
    loader = model.MapLoader(seventeen + good)
    assert loader.next_map() == (None, "burst count")
    burst_map, fault = loader.next_map()
    assert fault is None and burst_map is not None

    # Faults in a map whose header is right
    cases = {
        "check word": lambda w: w[:-1] + [w[-1] ^ 1],
        "bits": lambda w: w[:2] + [(w[2] & ~(0xF << 9)) | (13 << 9)] + w[3:],
        "preamble length": lambda w: w[:2] + [(w[2] & ~(3 << 13)) | (3 << 13)] + w[3:],
        "descriptor high bits": lambda w: w[:2] + [w[2] | (1 << 20)] + w[3:],
        "context reserved bits": lambda w: w[:3] + [w[3] | (1 << 31)] + w[4:],
    }
    for reason, change in cases.items():
        words = change(list(good))
        words[-1] = model.check_word(words[:-1]) ^ (1 if reason == "check word" else 0)
        burst_map, fault = model.MapLoader(words).next_map()
        assert burst_map is None and fault == reason, (reason, fault)

    # Broken run and a burst number out of range
    split = simple_map()
    split.contexts[20] = 0
    assert model.MapLoader(split.words()).next_map() == (None, "burst not contiguous")
    stray = simple_map()
    stray.contexts[30] = 3
    assert model.MapLoader(stray.words()).next_map() == (None, "context burst number")


def test_pair_packing():
    records = [model.FftRecord(0, 0, k, k, 0) for k in (5, 6, 7, 8, 10, 11)]
    records += [model.FftRecord(4, 0, 4, 0, 0), model.FftRecord(0, 0, 5, 0, 0),
                model.FftRecord(2, 0, 6, 0, 0), model.FftRecord(0, 0, 7, 0, 0),
                model.FftRecord(0, 0, 7, 0, 0)]
    entries, overflow = model.pack_pairs(records)
    shape = [(e.pair, e.even and e.even[1], e.odd and e.odd[1], e.symbol_start) for e in entries]
    assert shape == [(2, None, 5, True), (3, 6, 7, False), (4, 8, None, False), (5, 10, 11, False),
                     (2, 4, 5, True), (3, 6, 7, False), (3, None, 7, True)], shape
    assert overflow == 0

    # Drop the rest of a symbol on overflow and flag the next one
    records = [model.FftRecord(0, 0, k, 0, 0) for k in range(8)] * 2
    entries, overflow = model.pack_pairs(records, full_at={3})
    assert overflow == 1
    assert [e.pair for e in entries] == [0, 0, 1, 2, 3] and entries[1].overflow


def test_engine_frame():
    config = model.Config()
    burst_map = simple_map(start=0, frames=2)
    records = []
    for symbol in range(3):
        gap = 0 if symbol == 0 else model.SMP_CYCLES_PER_TICK * 217 - 40
        for k in range(76, 116):
            sign = model.sign_of(k, config.preamble_mask)
            y = (sign * 12000, 0) if symbol == 0 else (6000, -6000)
            records.append(model.FftRecord(gap if k == 76 else 0, 0, k, *y))
    engine = model.Engine(config, burst_map.words(), t0=0).run(records)

    # Bins 80 to 111 are assigned, the rest dropped
    assert engine.drop_count == 8 * 2 + 40
    assert len(engine.lanes[0]) == len(engine.lanes[1]) == 32
    assert len(engine.reports) == 1
    word1, word0 = engine.reports[0]
    assert word1 >> 23 == 5
    assert abs(model.wrap(word0 >> 16, 16)) <= 2

    # A data bin at (6000, -6000) through the weight of h = (12000, 0)
    word = engine.lanes[0][17]
    z = (model.wrap(word >> 32, 16), model.wrap(word >> 16, 16))
    assert (word >> 5) & 0x7FF == 82 and (word >> 1) & 0xF == 4
    assert abs(z[0] - 16384) < 20 and abs(z[1] + 16384) < 20, z


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("%s: ok" % name, flush=True)
        except AssertionError as error:
            failed += 1
            print("%s: FAILED %s" % (name, error), flush=True)
    print("%d of %d checks passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
