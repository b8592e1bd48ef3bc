import numpy as np
import pytest

import gen_cases

from model.crc32c import crc32c_bitwise, words_to_bytes
from model.ddm_model import (
    DdmModel, bin_power, convert_code, crc32c, crc32c_bytes, decode_beam, decode_steering,
    doppler_fft, encode_steering, scale_power,
)

MAX32 = 0xFFFFFFFF
CODES = (1, 3, -1, -3)
COS = (8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3, 0, 3, 6, 7)
SIN = (0, 3, 6, 7, 8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3)


def random_samples(rng, count):
    return rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)


def requantize(value):
    return (-1 if value < 0 else 1) * (3 if abs(value) >= 16 else 1)


def literal_dumps(samples, steering, lags, sub_interval, epochs):
    """Sample-by-sample front end and lag accumulators, as the datapath runs."""
    epoch_samples = 8 * sub_interval
    dumps = np.zeros((4, epochs, lags, 8, 2), dtype=np.int64)
    for point in range(4):
        accumulators = [[0, 0] for _ in range(lags)]
        history = []
        nco = 0
        for n, word in enumerate(samples):
            word = int(word)
            position = n % epoch_samples
            lag, phase, rate = decode_steering(steering[n // epoch_samples][point])
            if position == 0:
                nco = phase << 8

            # delayed, rotated reflected sample
            source = n - lag
            nibble = (int(samples[source]) >> (8 * point + 4)) & 0xF if source >= 0 else 0
            raw_i, raw_q = CODES[nibble >> 2], CODES[nibble & 3]
            step = nco >> 28
            history.append((requantize(raw_i * COS[step] + raw_q * SIN[step]),
                            requantize(raw_q * COS[step] - raw_i * SIN[step])))
            nco = (nco + rate) & MAX32

            # lag accumulators with the staggered dump
            nibble = (word >> (8 * point)) & 0xF
            direct_i, direct_q = CODES[nibble >> 2], CODES[nibble & 3]
            for k in range(lags):
                ref_i, ref_q = history[n - k] if n >= k else (1, 1)
                product = (direct_i * ref_i + direct_q * ref_q, direct_q * ref_i - direct_i * ref_q)
                if position % sub_interval == k:
                    window = (n - k) // sub_interval - 1
                    if 0 <= window < 8 * epochs:
                        dumps[point, window // 8, k, window % 8] = np.clip(accumulators[k], -32768, 32767)
                    accumulators[k] = list(product)
                else:
                    accumulators[k][0] += product[0]
                    accumulators[k][1] += product[1]
                    assert all(-(1 << 17) <= part < 1 << 17 for part in accumulators[k])
    return dumps


def literal_fft(sums):
    """Scalar transform on Python integers, one butterfly at a time."""
    cos = (16384, 15137, 11585, 6270, 0, -6270, -11585, -15137)
    sin = (0, 6270, 11585, 15137, 16384, 15137, 11585, 6270)
    values = [tuple(int(part) for part in pair) for pair in sums] + [(0, 0)] * 8
    for stage in range(4):
        half = 8 >> stage
        for i in [i for i in range(16) if not i & half]:
            (u_re, u_im), (v_re, v_im) = values[i], values[i + half]
            t = (i % half) << stage
            values[i] = (u_re + v_re, u_im + v_im)
            d_re, d_im = u_re - v_re, u_im - v_im
            values[i + half] = ((d_re * cos[t] + d_im * sin[t] + 8192) >> 14,
                                (d_im * cos[t] - d_re * sin[t] + 8192) >> 14)
    reverse = [((m & 1) << 3) | ((m & 2) << 1) | ((m & 4) >> 1) | ((m & 8) >> 3) for m in range(16)]
    return [values[reverse[m]] for m in range(16)]


def literal_map(power, scale):
    accumulated = np.minimum(power[0] >> scale, MAX32)
    for epoch_power in power[1:]:
        accumulated = np.minimum(accumulated + np.minimum(epoch_power >> scale, MAX32), MAX32)
    return accumulated


def record_by(result, point, integration):
    return next(r for r in result.records if r.point == point and r.integration == integration)


def test_crc_check_value():
    assert crc32c_bytes(b"123456789") == 0xE3069283
    assert crc32c_bitwise(b"123456789") == 0xE3069283

    rng = np.random.default_rng(3)
    for length in range(13):
        data = bytes(rng.integers(0, 256, length, dtype=np.uint8))
        assert crc32c_bytes(data) == crc32c_bitwise(data)
    words = [int(w) for w in random_samples(rng, 40)]
    assert crc32c(words) == crc32c_bitwise(words_to_bytes(words))


def test_steering_word_fields():
    word = encode_steering(45, 0xABCDEF, -123456)
    assert decode_steering(word) == (45, 0xABCDEF, -123456)
    assert decode_steering(word | 0xC0).lag == 45


def test_steering_prefetch_timing():
    model = DdmModel(lags=4, sub_interval=8)
    epoch_samples, prefetch = 64, 32
    early = encode_steering(1, 0x10, 1)
    late = encode_steering(2, 0x20, 2)
    commits = [(prefetch, 4 * 1 + 2, early), (epoch_samples + prefetch + 1, 4 * 2 + 3, late)]
    result = model.run(random_samples(np.random.default_rng(4), 67 * epoch_samples), commits=commits)

    assert result.steering[0].tolist() == [0, 0, 0, 0]
    assert result.steering[1, 2] == early
    assert result.steering[2, 3] == 0
    assert result.steering[66, 3] == late
    assert result.epoch_count == 67


# the short epochs of the second case let a lag of 63 reach back before the reset
@pytest.mark.parametrize("lags, sub_interval, epochs", [(8, 24, 5), (4, 4, 6)])
def test_correlator_matches_literal_loop(lags, sub_interval, epochs):
    rng = np.random.default_rng(5)
    epoch_samples = 8 * sub_interval
    samples = random_samples(rng, epochs * epoch_samples + lags)

    # correlated beams so the sums reach beyond the noise floor
    samples[::3] = (samples[::3] & 0x0F0F0F0F) * 0x11
    steering = [[0] * 4] + [
        [encode_steering(rng.integers(0, 64), rng.integers(0, 1 << 24), rng.integers(-2**31, 2**31))
         for _ in range(4)] for _ in range(epochs)]
    steering[1][0] = encode_steering(63, 0, 0)
    commits = [(0, 4 * epoch + point, steering[epoch][point])
               for epoch in range(1, epochs + 1) for point in range(4)]

    result = DdmModel(lags=lags, sub_interval=sub_interval).run(samples, commits=commits)
    assert result.dumps.shape == (4, epochs, lags, 8, 2)
    np.testing.assert_array_equal(result.dumps, literal_dumps(samples, steering, lags, sub_interval, epochs))
    assert np.abs(result.dumps).max() > 5 * sub_interval // 3


def test_fft_matches_numpy():
    rng = np.random.default_rng(6)
    sums = rng.integers(-32768, 32768, (500, 8, 2))
    sums[0] = 32767
    sums[1] = -32768
    bins_i, bins_q = doppler_fft(sums[..., 0], sums[..., 1])

    padded = np.zeros((500, 16), dtype=complex)
    padded[:, :8] = sums[..., 0] + 1j * sums[..., 1]
    expected = np.fft.fft(padded, axis=-1)
    error = np.abs(bins_i + 1j * bins_q - expected)
    assert error.max() < 8

    for case in range(100):
        expected = literal_fft(sums[case])
        assert list(zip(bins_i[case].tolist(), bins_q[case].tolist())) == expected

    # one unit at x[1] gives bin 1 = round(W[1]) = 1 + 0j, where truncation would give -j
    bins_i, bins_q = doppler_fft([0, 1, 0, 0, 0, 0, 0, 0], [0] * 8)
    assert (bins_i[1], bins_q[1]) == (1, 0)


@pytest.mark.parametrize("lags", [48, 64])
def test_bin_zero_power_saturates(lags):
    sums = np.full(8, -32768)
    bins_i, bins_q = doppler_fft(sums, sums)
    power = bin_power(bins_i, bins_q)
    assert power[0] == 1 << 37
    assert scale_power(power, 0)[0] == MAX32
    assert scale_power(power, 5)[0] == MAX32
    assert scale_power(power, 6)[0] == 1 << 31

    # direct 11 11, reflected alternating 01 00 and 01 10 on every point
    epoch_samples = 40920
    count = 10 * epoch_samples + 64
    samples = np.where(np.arange(count) % 2 == 0, 0x4F4F4F4F, 0x6F6F6F6F).astype(np.uint32)
    result = DdmModel(lags=lags).run(samples, writes=[(0, "CONTROL", 1)])

    assert np.all(result.dumps[:, :, 0] == -32768)
    assert np.all(result.power[:, :, 0, 0] == 1 << 37)
    assert len(result.records) == 4
    for record in result.records:
        assert len(record) == 5 + 16 * lags
        assert record[4] == MAX32
        assert record[-1] == crc32c_bitwise(words_to_bytes(record[:-1]))


@pytest.mark.parametrize("lags", [48, 64])
@pytest.mark.parametrize("build, scale", [(gen_cases.workload, 5), (gen_cases.traffic, 6)])
def test_bench_case_of_strongest_negative_correlation(build, scale, lags):
    scenario = build(lags)
    result = gen_cases.run_model(scenario)
    [(epoch, point)] = scenario.negative_epochs
    assert scenario.fixed_steering[(epoch, point)] >> 8 == 0

    power = result.power[point, epoch, :, 0]
    assert np.all(result.dumps[point, epoch] == -32768)
    assert np.all(power == 1 << 37)

    # a 37-bit power would wrap to zero here
    assert np.all(power & ((1 << 37) - 1) == 0)

    # the record of the integration that holds the epoch, bin 0 of every lag
    integration = next(i for i in result.integrations if i.first_epoch <= epoch < i.first_epoch + i.epochs)
    record = record_by(result, point, integration.index)
    assert record.scale == scale
    bins = record.bins[:, 0]
    assert bins.shape == (lags,)
    if scale <= 5:
        assert np.all(bins == MAX32)
    else:
        assert np.all(bins >= (1 << 37) >> scale) and np.all(bins < MAX32)


def test_second_integration_overwrites():
    rng = np.random.default_rng(7)
    model = DdmModel(lags=4, sub_interval=16)
    epoch_samples = 128
    samples = random_samples(rng, 20 * epoch_samples + 4)
    samples[:10 * epoch_samples] = 0x55555555
    result = model.run(samples, writes=[(0, "CONTROL", 1), (0, "SCALE", 3)])

    assert [(r.point, r.integration) for r in result.records] == [(p, i) for i in (0, 1) for p in range(4)]
    for point in range(4):
        first = result.maps[(point, 0)]
        second = result.maps[(point, 1)]
        np.testing.assert_array_equal(first, literal_map(result.power[point, :10], 3))
        np.testing.assert_array_equal(second, literal_map(result.power[point, 10:20], 3))
        assert np.any(second < first)
        assert record_by(result, point, 1)[4:-1] == second.reshape(-1).tolist()


def test_settings_change_at_next_marker():
    rng = np.random.default_rng(8)
    model = DdmModel(lags=4, sub_interval=16)
    epoch_samples = 128
    samples = random_samples(rng, 32 * epoch_samples + 4)
    samples[::2] = (samples[::2] & 0x0F0F0F0F) * 0x11
    writes = [
        (0, "CONTROL", 1),
        (0, "SCALE", 2),
        (9 * epoch_samples + 5, "SCALE", 7),
        (9 * epoch_samples + 6, "LENGTH", 12),
        (10 * epoch_samples, "SCALE", 6),
        (10 * epoch_samples + 1, "SCALE", 4),
        (10 * epoch_samples + 1, "LENGTH", 5000),
    ]
    result = model.run(samples, writes=writes)

    integrations = [(i.index, i.tag, i.length, i.scale, i.complete) for i in result.integrations]
    assert integrations == [
        (0, 0, 10, 2, True),
        (1, 10 * epoch_samples, 12, 6, True),
        (2, 22 * epoch_samples, 1000, 4, False),
    ]
    assert len(result.records) == 8

    for point in range(4):
        first = record_by(result, point, 0)
        second = record_by(result, point, 1)
        assert first[:4] == [0xDD010400 | point, 0, 0, (2 << 12) | 10]
        assert second[:4] == [0xDD010400 | point, 10 * epoch_samples, 0, (6 << 12) | 12]
        np.testing.assert_array_equal(first.bins, literal_map(result.power[point, :10], 2))
        np.testing.assert_array_equal(second.bins, literal_map(result.power[point, 10:22], 6))
        assert second[-1] == crc32c_bitwise(words_to_bytes(second[:-1]))


def test_enable_off_accumulates_nothing():
    model = DdmModel(lags=4, sub_interval=16)
    epoch_samples = 128
    samples = random_samples(np.random.default_rng(9), 16 * epoch_samples + 4)
    result = model.run(samples, writes=[(3 * epoch_samples + 1, "CONTROL", 1)])

    assert [(i.enable, i.epochs) for i in result.integrations[:5]] == [(0, 1)] * 4 + [(1, 10)]
    assert result.integrations[4].tag == 4 * epoch_samples
    assert [r.integration for r in result.records] == [4] * 4
    assert [r.tag for r in result.records] == [4 * epoch_samples] * 4


def test_discard_counts_and_readout_order():
    model = DdmModel(lags=4, sub_interval=16)
    epoch_samples = 128
    samples = random_samples(np.random.default_rng(10), 40 * epoch_samples + 4)
    discards = {(2, 1), (3, 1), (3, 2)}
    result = model.run(samples, writes=[(0, "CONTROL", 1)], discards=discards)

    order = [(r.point, r.integration) for r in result.records]
    assert order == [(0, 0), (1, 0), (2, 0), (3, 0), (0, 1), (1, 1),
                     (2, 2), (0, 2), (1, 2), (2, 3), (3, 3), (0, 3), (1, 3)]
    assert record_by(result, 2, 2).overruns == 1
    assert record_by(result, 3, 3)[3] >> 16 == 2
    assert record_by(result, 0, 1).overruns == 0
    assert result.overruns == 3
    assert (3, 2) in result.maps


@pytest.mark.parametrize("lags", [48, 64])
def test_record_layout(lags):
    epoch_samples = 40920
    samples = random_samples(np.random.default_rng(11), 10 * epoch_samples + lags)
    result = DdmModel(lags=lags).run(samples, writes=[(0, "CONTROL", 1)])
    assert [len(record) for record in result.records] == [5 + 16 * lags] * 4
    assert result.records[3][0] == 0xDD010003 | (lags << 8)
    assert result.sample_count == len(samples)
    assert result.epoch_count == 11


@pytest.mark.parametrize("lags, folder", [(gen_cases.LAGS, "tests/cases"), (64, "tests/cases/l64")])
def test_cases_are_up_to_date(lags, folder, tmp_path):
    committed = gen_cases.ROOT / folder
    gen_cases.write_cases(lags, tmp_path, gen_cases.remake_command(lags, committed))
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in committed.iterdir() if path.is_file())
    for name in names:
        assert (tmp_path / name).read_bytes() == (committed / name).read_bytes(), f"{folder}/{name}"


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]


@pytest.mark.parametrize("lags, folder", [(48, "tests/cases"), (64, "tests/cases/l64")])
def test_case_files_at_their_lags(lags, folder):
    length = 5 + 16 * lags
    for name in ("workload", "traffic", "reset_sweep"):
        records = read_hex(gen_cases.ROOT / folder / f"{name}.rec")
        stim = read_hex(gen_cases.ROOT / folder / f"{name}.stim")
        count, total = records[1], records[3]
        assert records[2] == lags
        assert total == count * length == len(records) - 4
        for start in range(4, len(records), length):
            record = records[start:start + length]
            assert record[0] >> 8 == 0xDD0100 | lags
            assert record[-1] == crc32c(record[:-1])

        # minimum words: whole records, or the traffic run's cut 300 words into its eighth
        if name == "traffic":
            assert stim[9] == 7 * length + 300
            assert stim[10] == 7
        else:
            assert stim[9] == count * length


# both readings of the sample code, codes 00, 01, 10, 11
SIGN_MAGNITUDE = (1, 3, -1, -3)
TWOS_COMPLEMENT = (1, 3, -3, -1)


def reencode(samples, source, target):
    """Every 2-bit part of the words given the code of its value in the target table."""
    mapping = np.array([target.index(value) for value in source], dtype=np.uint32)
    samples = np.asarray(samples, dtype=np.uint32)
    out = np.zeros_like(samples)
    for shift in range(0, 32, 2):
        out |= mapping[(samples >> np.uint32(shift)) & np.uint32(3)] << np.uint32(shift)
    return out


@pytest.mark.parametrize("code, table", [("sign_magnitude", SIGN_MAGNITUDE), ("twos_complement", TWOS_COMPLEMENT)])
def test_sample_code_table(code, table):
    for beam in range(8):
        for i_code in range(4):
            for q_code in range(4):
                word = ((i_code << 2) | q_code) << (4 * beam)
                in_phase, quadrature = decode_beam([word], beam, code)
                assert (in_phase[0], quadrature[0]) == (table[i_code], table[q_code])

                # the other beams read code 00
                other = decode_beam([word], (beam + 1) % 8, code)
                assert (other[0][0], other[1][0]) == (1, 1)

    with pytest.raises(ValueError):
        DdmModel(code="offset_binary")


def test_twos_complement_stream_gives_same_records():
    rng = np.random.default_rng(12)
    lags, sub_interval, epochs = 4, 16, 11
    epoch_samples = 8 * sub_interval
    samples = random_samples(rng, epochs * epoch_samples + lags)
    samples[::3] = (samples[::3] & 0x0F0F0F0F) * 0x11
    commits = [(0, 4 * epoch + point, encode_steering(rng.integers(0, 4), rng.integers(0, 1 << 24),
                                                      rng.integers(-2**31, 2**31)))
               for epoch in range(1, epochs + 1) for point in range(4)]
    writes = [(0, "CONTROL", 1), (0, "SCALE", 2)]

    twos = reencode(samples, SIGN_MAGNITUDE, TWOS_COMPLEMENT)
    np.testing.assert_array_equal(convert_code(samples), twos)
    np.testing.assert_array_equal(convert_code(twos), samples)
    assert np.any(twos != samples)

    reference = DdmModel(lags=lags, sub_interval=sub_interval).run(samples, commits=commits, writes=writes)
    variant = DdmModel(lags=lags, sub_interval=sub_interval, code="twos_complement").run(
        twos, commits=commits, writes=writes)
    wrong = DdmModel(lags=lags, sub_interval=sub_interval).run(twos, commits=commits, writes=writes)

    assert len(reference.records) == 4
    assert variant.records == reference.records
    np.testing.assert_array_equal(variant.dumps, reference.dumps)

    # the wrong reading gives other records at every point
    assert [r.point for r in wrong.records] == [r.point for r in reference.records]
    for expected, got in zip(reference.records, wrong.records):
        assert got[:4] == expected[:4]
        assert got[4:] != expected[4:]
