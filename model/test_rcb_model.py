import filecmp
import random
import subprocess
import sys
import tempfile
from math import comb
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rcb_model as rm  # noqa: E402

CASES = rm.REPO / "tests" / "cases"
BUILD = rm.REPO / "build" / "model"


def random_cov(rng, sigma_low, sigma_high, rho_low, rho_high):
    sigma1 = rng.uniform(sigma_low, sigma_high)
    sigma2 = rng.uniform(sigma_low, sigma_high)
    rho = rng.uniform(rho_low, rho_high)
    c11 = round(8 * sigma1 * sigma1)
    c22 = round(8 * sigma2 * sigma2)
    c12 = round(8 * rho * sigma1 * sigma2)
    return c11, c22, c12


# UNIT FUNCTIONS

def test_lanes_from_package():
    assert rm.read_lanes() in (2, 4)
    with tempfile.NamedTemporaryFile("w", suffix=".sv") as handle:
        handle.write("package p;\n  localparam int LANES = 4;   // x\nendpackage\n")
        handle.flush()
        assert rm.read_lanes(handle.name) == 4


def test_group_update_one_lane_is_per_position_leak():
    rng = random.Random(1)
    for _ in range(2000):
        leak = rng.randint(2, 10)
        cov = tuple(rng.randint(0, 1 << 26) for _ in range(3))
        products = [tuple(rng.randint(0, 261121) for _ in range(3)), (0, 0, 0)]
        result = rm.cov_group_update(cov, products, [True, False], leak)
        for before, after, product in zip(cov, result, products[0]):
            assert after == before - (before >> leak) + ((256 * product) >> leak)


def test_group_update_without_valid_position_holds():
    cov = (123456, 654321, -4242)
    for lanes in (2, 4):
        assert rm.cov_group_update(cov, [(9, 9, 9)] * lanes, [False] * lanes, 6) == cov


def test_group_update_matches_exact_leak():
    rng = random.Random(2)
    for lanes in (2, 4):
        for _ in range(500):
            leak = rng.randint(4, 10)
            value = rng.randint(0, 1 << 24)
            valid = [rng.random() < 0.8 for _ in range(lanes)]
            products = [(rng.randint(0, 40000),) * 3 for _ in range(lanes)]
            exact = float(value)
            for lane in range(lanes):
                if valid[lane]:
                    exact += (256 * products[lane][0] - exact) / 2 ** leak
            got = rm.cov_group_update((value,) * 3, products, valid, leak)[0]
            count = sum(valid)
            dropped = comb(count, 3) * value / 2 ** (3 * leak) + count * 256 * 40000 / 2 ** (2 * leak) * (lanes > 2)
            assert abs(got - exact) <= lanes * 2 + dropped, (lanes, leak, got, exact)


def test_group_update_steady_state():
    for lanes in (2, 4):
        for leak in (2, 6, 10):
            value = (0, 0, 0)
            product = (2500, 400, -700)
            for _ in range(40 << leak // lanes if leak < 8 else 20000):
                value = rm.cov_group_update(value, [product] * lanes, [True] * lanes, leak)
            for got, want in zip(value, product):
                assert abs(got - 256 * want) <= abs(256 * want) * 2.0 ** (1 - leak) + 2 ** (leak + 2), (lanes, leak)


def test_invert_matches_inverse():
    rng = random.Random(3)
    for _ in range(3000):
        c11, c22, c12 = random_cov(rng, 12.0, 40.0, -0.8, 0.9)
        vref = rng.randint(16, 400)
        w1, w2, floored = rm.invert(c11, c22, c12, vref, 0)
        assert not floored
        det = c11 * c22 - c12 * c12
        assert abs(w1) + abs(w2) <= 2048 and w1 + w2 >= 0
        ideal = [8192 * vref * (c22 - c12) / det, 8192 * vref * (c11 - c12) / det]
        size = abs(ideal[0]) + abs(ideal[1])
        if size > 2048:
            ideal = [value * 2048 / size for value in ideal]
        assert abs(w1 - ideal[0]) <= 1 and abs(w2 - ideal[1]) <= 1


def test_invert_bound_keeps_ratio():
    w1, w2, floored = rm.invert(8 * 30, 8 * 60, 0, 256, 0)
    assert not floored and abs(w1) + abs(w2) >= 2046 and abs(w1 - 2 * w2) <= 2
    assert rm.invert(8 * 100, 8 * 100, 0, 100, 0)[:2] == (1024, 1024)


def test_invert_floor():
    assert rm.invert(800, 800, 799, 256, 100) == (1024, 1024, True)
    assert rm.invert(100, 100, 100, 256, 0) == (1024, 1024, True)
    assert not rm.invert(800, 800, 0, 256, 9999)[2]
    assert rm.invert(800, 800, 0, 256, 10000)[2]


def test_combined_value_never_saturates_eight_reads():
    rng = random.Random(4)
    values = set()
    for _ in range(4000):
        w1, w2, _ = rm.invert(*random_cov(rng, 2.0, 60.0, -0.99, 0.99), rng.randint(1, 65535), 0)
        for y1 in (-128, 127):
            for y2 in (-128, 127):
                values.add(rm.combine_value(w1, w2, y1, y2))
    assert -256 <= min(values) and max(values) <= 255
    assert 8 * min(values) >= -2048 and 8 * max(values) <= 2047


def test_accumulate():
    assert rm.accumulate(None, -7, True) == (-7, False)
    assert rm.accumulate(2000, 100, False) == (2047, True)
    assert rm.accumulate(-2000, -100, False) == (-2048, True)
    assert rm.accumulate(5, -9, False) == (-4, False)


def test_reciprocal_and_normalize():
    assert rm.reciprocal(1) == 65535 and rm.reciprocal(256) == 65535
    assert rm.reciprocal(257) == 65280 and rm.reciprocal(16384) == 1024
    rng = random.Random(5)
    for _ in range(5000):
        weight_sum = rng.randint(1024, 16384)
        total = rng.randint(-2048, 2047)
        got = rm.normalize_sample(total, rm.reciprocal(weight_sum))
        want = max(-128, min(127, total * 1024 / weight_sum))
        assert abs(got - want) <= 0.5 + abs(want) / 1024 + 1e-9


def test_record_words():
    for record in [(0, 0, 0), (2097151, 1, -2097152), (12345, 67890, 2097151)]:
        assert rm.unpack_cov(rm.pack_cov(*record)) == record
    for weights in [(-2048, 2048, 16384), (1024, 1024, 2048), (-3, 5, 2)]:
        assert rm.unpack_weights(rm.pack_weights(*weights)) == weights
        assert rm.pack_weights(*weights) >> 42 == 0


def test_tolerance_rule():
    # |drain - x| <= B + 1 when every read has noise within B, W1, W2 >= 0 and W1 + W2 >= 1024
    rng = random.Random(6)
    for _ in range(3000):
        bound = rng.randint(0, 30)
        x = rng.randint(-127, 127)
        reads = rng.randint(1, 8)
        total = None
        weight_sum = 0
        for _ in range(reads):
            while True:
                w1, w2, _ = rm.invert(*random_cov(rng, 3.0, 20.0, -0.3, 0.3), rng.randint(64, 512), 0)
                if min(w1, w2) >= 0 and w1 + w2 >= 1024:
                    break
            y1 = rm.sat(x + rng.randint(-bound, bound), -128, 127)
            y2 = rm.sat(x + rng.randint(-bound, bound), -128, 127)
            total, _ = rm.accumulate(total, rm.combine_value(w1, w2, y1, y2), total is None)
            weight_sum += w1 + w2
        sample = rm.normalize_sample(total, rm.reciprocal(weight_sum))
        assert abs(sample - x) <= bound + 1, (bound, x, sample)


# TOP MODEL

def small_sector(model, segments=4):
    rng = random.Random(7)
    model.write(rm.SEGMENTS, segments)
    model.write(rm.TARGET, 0x00F01E)
    model.write(rm.CTRL, 1)
    model.wait_state(rm.OPEN)
    for _ in range(rm.decision_words_needed(segments)):
        model.cycle(dec_valid=1, dec_data=rng.getrandbits(36) & 0x555555555)
    model.idle(300)
    for segment in range(segments):
        for beat in range(rm.SEGMENT_BEATS):
            model.cycle(rc_valid=1, seg_start=int(beat == 0), rc_data=rng.getrandbits(64))


def test_drain_in_close_is_refused_and_uncertain_drain_is_caught():
    model = rm.RcbTop(2)
    model.idle(32)
    small_sector(model)
    model.idle(20)
    model.cycle(drain=1)
    assert model.drains[-1] == (0, 0) and model.err_certain & rm.ERR_DRAIN
    model.idle(560)
    try:
        model.cycle(drain=1)
    except rm.GeneratorError:
        pass
    else:
        raise AssertionError("a drain in an undecided close was accepted")


def test_quiet_rule():
    model = rm.RcbTop(2)
    model.idle(32)
    small_sector(model)
    model.wait_state(rm.OPEN)
    model.idle(300)
    model.cycle(rc_valid=1, rc_data=1)
    model.idle(255)
    model.cycle(rc_valid=1, seg_start=1, rc_data=1)
    assert model.state == rm.OPEN and model.err_certain & rm.ERR_BEAT
    model.idle(256)
    model.cycle(rc_valid=1, seg_start=1, rc_data=1)
    assert model.state == rm.READ


def test_committed_cases_replay():
    names = sorted(path.stem for path in CASES.glob("*.stim"))
    assert len(names) == 7, names
    for name in names:
        failures = rm.replay(CASES / f"{name}.stim", CASES / f"{name}.exp")
        assert not failures, (name, failures[:3])


def test_committed_cases_are_current():
    folder = BUILD / "cases"
    folder.mkdir(parents=True, exist_ok=True)
    subprocess.run([sys.executable, str(rm.REPO / "tests" / "gen_cases.py"), "--out", str(folder)],
                   check=True, stdout=subprocess.DEVNULL)
    for path in sorted(CASES.iterdir()):
        assert filecmp.cmp(path, folder / path.name, shallow=False), f"{path.name} differs from the generator"


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
