#!/usr/bin/env python3
"""Stimulus tables and expected records of the ddm_top testbench.

    tests/gen_cases.py                                  released build, tests/cases/
    tests/gen_cases.py --lags 64 --out tests/cases/l64  64-lag derivative
"""

import argparse
import pathlib
import random
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.ddm_model import DdmModel, convert_code, crc32c, encode_steering  # noqa: E402

CASES = ROOT / "tests" / "cases"


def released_lags():
    text = (ROOT / "rtl" / "common" / "ddm_pkg.sv").read_text()
    found = re.findall(r"localparam\s+int\s+LAGS\s*=\s*(\d+)\s*;", text)
    if len(found) != 1:
        sys.exit(f"gen_cases: the package sets LAGS {len(found)} times")
    return int(found[0])


LAGS = released_lags()
EPOCH = 40920
SUB_INTERVAL = 5115
PREFETCH = 20460
SAMPLE_RATE = 40.92e6
BIN_RATE = round(500 * 2**32 / SAMPLE_RATE)
MASK32 = 0xFFFFFFFF
NONE = MASK32

STIM_FORMAT = 0xDD5C0002
RECORD_FORMAT = 0xDD5E0001
STIM_WORDS = 4096
EVENT_BASE = 128
EVENT_WORDS = 8

# sample pacing of the testbench
PACE_NOMINAL = 0
PACE_BURST = 1
PACE_SLOW = 2
NS_PER_SAMPLE = {PACE_NOMINAL: 24.437, PACE_BURST: 12 * 0.92 * 8.695 / 11, PACE_SLOW: 25.0}

# rec_ready patterns
READY_RANDOM = 1
READY_LOW = 2
READY_STRETCHED = 3

# event kinds
EV_WRITE = 1
EV_STEER = 2
EV_READY = 3
EV_SAMP_RESET = 4
EV_REG_RESET = 5
EV_PACE = 6
EV_CORE_RESET = 7
EV_CHECK = 8

REGISTERS = {"CONTROL": 0x01, "LENGTH": 0x02, "SCALE": 0x03, "STATUS": 0x04,
             "OVERRUNS": 0x0B, "RECORDS": 0x0C}

COS = np.array([8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3, 0, 3, 6, 7], dtype=np.int64)
SIN = np.array([0, 3, 6, 7, 8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3], dtype=np.int64)
CODE_VALUE = np.array([1, 3, -1, -3], dtype=np.int64)

# strongest negative correlation: direct 3+3j, reflected -3-1j and -3+1j in turn
NEGATIVE_DIRECT = 0b0101
NEGATIVE_REFLECTED = (0b1110, 0b1100)


def rate_units(hertz):
    return round(hertz * 2**32 / SAMPLE_RATE) & MASK32


def mix(value):
    x = np.asarray(value, dtype=np.uint32)
    x = x ^ (x >> np.uint32(16))
    x = x * np.uint32(0x85EBCA6B)
    x = x ^ (x >> np.uint32(13))
    x = x * np.uint32(0xC2B2AE35)
    x = x ^ (x >> np.uint32(16))
    return x


def beam_hash(seed, index, beam):
    index = np.asarray(index, dtype=np.uint64)
    return mix(((seed + (index << np.uint64(3)) + beam) & MASK32).astype(np.uint32))


def quantize(value):
    return np.where(value < 0, 2, 0) | np.where(np.abs(value) >= 16, 1, 0)


def sample_words(generator, start, count):
    """Sample words start to start+count-1, as the testbench drives them."""
    seed = generator["seed"]
    index = np.arange(start, start + count, dtype=np.uint64)
    levels = np.asarray(generator["levels"], dtype=np.int64)[(index // EPOCH) % 64]
    words = np.zeros(count, dtype=np.int64)
    for point in range(4):
        level = (levels >> (2 * point)) & 3
        negative = ((levels >> (8 + point)) & 1) == 1
        weak = level == 0
        direct = beam_hash(seed, index, 2 * point).astype(np.int64) & 0xF
        ahead_index = (index + generator["lag"][point]) & MASK32
        ahead = beam_hash(seed, ahead_index, 2 * point).astype(np.int64) & 0xF
        direct = np.where(weak, direct & 0b1010, direct)
        ahead = np.where(weak, ahead & 0b1010, ahead)
        noise = beam_hash(seed, index, 2 * point + 1).astype(np.int64)

        phase = (generator["phase"][point] + generator["rate"][point] * index.astype(np.int64)) & MASK32
        step = phase >> 28
        ahead_i = CODE_VALUE[ahead >> 2]
        ahead_q = CODE_VALUE[ahead & 3]
        rotated_i = ahead_i * COS[step] - ahead_q * SIN[step]
        rotated_q = ahead_q * COS[step] + ahead_i * SIN[step]
        noise_i = np.select([level == 0, level == 1], [(noise & 63) - 32, (noise & 31) - 16], 0)
        noise_q = np.select([level == 0, level == 1], [((noise >> 8) & 63) - 32, ((noise >> 8) & 31) - 16], 0)
        reflected = (quantize(rotated_i + noise_i) << 2) | quantize(rotated_q + noise_q)
        reflected = np.where(level == 3, (noise >> 16) & 0xF, reflected)

        alternate = np.where(index % 2 == 0, NEGATIVE_REFLECTED[0], NEGATIVE_REFLECTED[1])
        direct = np.where(negative, NEGATIVE_DIRECT, direct)
        reflected = np.where(negative, alternate, reflected)
        words |= (direct | (reflected << 4)) << (8 * point)
    return words.astype(np.uint32)


def record_words(lags):
    return 5 + 16 * lags


class Scenario:
    def __init__(self, name, samples, pace, seed, ready, lags):
        self.name = name
        self.lags = lags
        self.samples = samples
        self.pace = pace
        self.ready = ready
        self.random = random.Random(seed)
        self.generator = {
            "seed": seed,
            "lag": [60, 61, 62, 63],
            "rate": [rate_units(hz) for hz in (1700, -2300, 900, 3100)],
            "phase": [self.random.getrandbits(32) for _ in range(4)],
            "levels": [0x55] * 64,
        }
        self.fixed_steering = {}
        self.negative_epochs = []
        self.events = []
        self.discards = set()
        self.final_count = samples
        self.figure = (NONE, NONE)
        self.minimum_checks = 0
        self.cut_word = None
        self.cut_records = 0
        self.final_records = None
        self.final_overruns = None

    def levels(self, first_epoch, last_epoch, per_point):
        value = sum(level << (2 * point) for point, level in enumerate(per_point))
        for epoch in range(first_epoch, last_epoch + 1):
            self.generator["levels"][epoch % 64] = value

    def strongest_negative(self, epoch, point):
        """Every sum of the epoch at -32768 on every lag, with the rotator left at phase 0."""
        self.generator["levels"][epoch % 64] |= 1 << (8 + point)
        target_lag = 8 + (epoch * 7 + point * 13) % 48
        self.fixed_steering[(epoch, point)] = encode_steering(self.generator["lag"][point] - target_lag, 0, 0)
        self.negative_epochs.append((epoch, point))

    def event(self, kind, start, hold=NONE, *args):
        arguments = list(args) + [0] * (EVENT_WORDS - 3 - len(args))
        self.events.append([kind, start, hold] + [value & MASK32 for value in arguments])

    def write(self, start, name, value, hold=NONE):
        self.event(EV_WRITE, start, hold, REGISTERS[name], value)

    def check(self, start, name, value):
        self.event(EV_CHECK, start, NONE, REGISTERS[name], value)

    def steering_word(self, epoch, point):
        """Steering of one epoch: the peak sits at lag 60+point-D and bin (rate-f)/500 Hz.

        The peaks lie at lags 8 to 55, all inside a map of 64 lags; at 48
        lags those from lag 48 up fall outside the map.
        """
        target_lag = 8 + (epoch * 7 + point * 13) % 48
        target_bin = (epoch * 3 + point) % 11 - 5
        rate = self.generator["rate"][point] + target_bin * BIN_RATE + self.random.randint(-3000, 3000)
        word = encode_steering(self.generator["lag"][point] - target_lag, self.random.getrandbits(24), rate)
        return self.fixed_steering.get((epoch, point), word)

    def commit(self, start, epoch, point, word=None, hold=NONE, reference=NONE, delay_ns=0):
        if word is None:
            word = self.steering_word(epoch, point)
        slot = 4 * (epoch % 64) + point
        self.event(EV_STEER, start, hold, slot, word & MASK32, word >> 32, reference, delay_ns)
        return word

    def steer_every_epoch(self, last_epoch):
        """Epoch 1 before the stream, epoch e+1 early in epoch e."""
        for point in range(4):
            self.commit(0, 1, point, hold=0)
        for epoch in range(1, last_epoch):
            for point in range(4):
                self.commit(epoch * EPOCH + 1000 + 400 * point, epoch + 1, point)

    def model_inputs(self):
        commits = []
        writes = []
        for kind, start, hold, *arguments in self.events:
            when = start if hold == NONE else hold
            if kind == EV_STEER:
                commits.append((when, arguments[0], arguments[1] | (arguments[2] << 32)))
            elif kind == EV_WRITE:
                name = next(key for key, value in REGISTERS.items() if value == arguments[0])
                writes.append((when, name, arguments[1]))
        return commits, writes

    def validate(self):
        """Every write that is not held must land far from the sample that it races."""
        for kind, start, hold, *arguments in self.events:
            if hold != NONE:
                assert start <= hold, (self.name, start, hold)
                continue
            if kind == EV_WRITE and start > 0:
                assert EPOCH - start % EPOCH > 4000, (self.name, "write near a marker", start)
            if kind == EV_STEER and start > 0:
                epoch = arguments[0] // 4
                prefetch = (epoch - 1) * EPOCH + PREFETCH
                assert not prefetch - 4000 < start <= prefetch, (self.name, "commit near its prefetch", start)

    def stim_words(self, model_result, record_count):
        self.validate()
        words = [0] * EVENT_BASE
        if self.cut_word is None:
            minimum_words = record_count * record_words(self.lags)
            minimum_records = record_count
        else:
            minimum_words = self.cut_word
            minimum_records = self.cut_records
        final_records = record_count if self.final_records is None else self.final_records
        final_overruns = model_result.overruns if self.final_overruns is None else self.final_overruns
        header = {
            0: STIM_FORMAT,
            1: self.samples,
            2: self.pace,
            3: self.generator["seed"],
            4: self.ready,
            5: -(-self.final_count // EPOCH),
            6: final_records,
            7: final_overruns,
            8: len(self.events),
            9: minimum_words,
            10: minimum_records,
            11: int(self.samples * NS_PER_SAMPLE[self.pace] * 1.5 / 1000) + 3000,
            12: self.final_count,
            13: self.figure[0],
            14: self.figure[1],
            15: self.minimum_checks,
        }
        for position, value in header.items():
            words[position] = value & MASK32
        for point in range(4):
            words[16 + point] = self.generator["lag"][point]
            words[20 + point] = self.generator["rate"][point]
            words[24 + point] = self.generator["phase"][point]
        words[32:96] = self.generator["levels"]
        for event in sorted(self.events, key=lambda item: item[1]):
            words.extend(event)
        assert len(words) <= STIM_WORDS
        return words


def workload(lags=LAGS):
    """Nominal 40.92 Msps, one 10 ms integration, steering new every epoch."""
    scenario = Scenario("workload", 10 * EPOCH + 128, PACE_NOMINAL, 0x5EED0001, READY_RANDOM, lags)
    scenario.levels(0, 63, (1, 2, 0, 1))
    scenario.write(0, "CONTROL", 1, hold=0)
    scenario.write(0, "LENGTH", 10, hold=0)
    scenario.write(0, "SCALE", 5, hold=0)
    scenario.strongest_negative(6, 2)
    scenario.steer_every_epoch(10)
    scenario.figure = (0, 10 * EPOCH - 1)
    return scenario


def traffic(lags=LAGS):
    """Bursts over three integrations, the second discarded under back-pressure."""
    scenario = Scenario("traffic", 32 * EPOCH + 128, PACE_BURST, 0x5EED0002, READY_LOW, lags)
    disabled = 11 * EPOCH
    second = 12 * EPOCH
    third = 22 * EPOCH
    scenario.levels(0, 10, (2, 2, 1, 1))
    scenario.levels(11, 21, (1, 1, 1, 1))
    scenario.levels(22, 63, (0, 3, 1, 0))
    scenario.strongest_negative(9, 3)
    scenario.write(0, "CONTROL", 1, hold=0)
    scenario.write(0, "LENGTH", 11, hold=0)
    scenario.write(0, "SCALE", 6, hold=0)

    # settings in mid-integration take effect at the next marker only
    scenario.write(3 * EPOCH + 8000, "LENGTH", 10)
    scenario.write(5 * EPOCH + 8000, "SCALE", 2)
    scenario.write(6 * EPOCH + 8000, "CONTROL", 0)
    scenario.write(8 * EPOCH + 8000, "CONTROL", 1)
    scenario.write(15 * EPOCH + 9000, "SCALE", 7)

    # enable off for one epoch: the first integration's last pass runs after
    # the marker that turns it off, and the disabled epoch gives no map
    scenario.write(disabled - 8000, "CONTROL", 0)
    scenario.write(disabled + 8000, "CONTROL", 1)

    # settings just before and just after the marker of the third integration
    scenario.write(third - 40, "SCALE", 4, hold=third)
    scenario.write(third + 16, "SCALE", 9)
    scenario.write(third + 16, "LENGTH", 500)

    # steering commits on both sides of the prefetch: the slot already holds a
    # word, the commit before the prefetch replaces it and the one after does not
    scenario.steer_every_epoch(32)
    for epoch, early, late in ((4, 1, 2), (24, 3, 0)):
        prefetch = epoch * EPOCH + PREFETCH
        scenario.commit(prefetch - 40, epoch + 1, early, hold=prefetch)
        scenario.commit(prefetch + 1, epoch + 1, late, reference=prefetch, delay_ns=600)

    # back-pressure through the second integration
    scenario.check(second + 30000, "STATUS", 0b010)
    scenario.check(second + 31000, "RECORDS", 0)
    scenario.check(third + 18000, "OVERRUNS", 4)
    scenario.check(third + 19000, "STATUS", 0b010)
    scenario.event(EV_READY, third + 20000, NONE, READY_STRETCHED)
    scenario.discards = {(point, 2) for point in range(4)}

    # sample resets swept over the transfer of the last word before them
    places = [EPOCH, EPOCH + PREFETCH, 2 * EPOCH + SUB_INTERVAL, 3 * EPOCH - 1, 3 * EPOCH + 300,
              third + 300, third + PREFETCH + 7, 25 * EPOCH - 1]
    places += [4 * EPOCH + 3500 + 14011 * step for step in range(8)]
    places += [22 * EPOCH + 3500 + 14011 * step for step in range(8)]
    places.sort()
    assert min(later - earlier for earlier, later in zip(places, places[1:])) > 200
    for step, sample in enumerate(places):
        scenario.event(EV_PACE, sample - 64, NONE, PACE_SLOW)
        scenario.event(EV_SAMP_RESET, sample, NONE, 250 + 1700 * step, 400)
        scenario.event(EV_PACE, sample + 64, NONE, PACE_BURST)

    # register resets swept over a read handshake, host holding or dropping req
    for step in range(16):
        sample = EPOCH + 12000 + 55017 * step
        scenario.event(EV_REG_RESET, sample, NONE, 1100 + 27000 * step, step % 2, 400)

    scenario.cut_word = 7 * record_words(lags) + 300
    scenario.cut_records = 7
    scenario.final_records = 0
    scenario.final_overruns = 0
    scenario.event(EV_CORE_RESET, scenario.samples, NONE, scenario.cut_word, 3300, 2000, 7, 4)
    scenario.final_count = 2000
    return scenario


def reset_sweep(lags=LAGS):
    """No stream: the sweep itself is coded in the testbench."""
    scenario = Scenario("reset_sweep", 0, PACE_SLOW, 0x5EED0005, READY_RANDOM, lags)
    scenario.minimum_checks = 600
    scenario.final_count = 0
    scenario.final_records = 0
    scenario.final_overruns = 0
    return scenario


def write_hex(path, words, comment):
    lines = [f"// generated by {comment}"]
    lines += [f"{int(word) & MASK32:08x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def run_model(scenario, samples=None, code="sign_magnitude"):
    if samples is None:
        samples = sample_words(scenario.generator, 0, scenario.samples)
    commits, writes = scenario.model_inputs()
    return DdmModel(lags=scenario.lags, code=code).run(samples, commits=commits, writes=writes, discards=scenario.discards)


def compared_words(scenario, records, point):
    """Words of one point's records as far as the testbench compares them."""
    words = []
    position = 0
    for record in records:
        end = position + len(record)
        if scenario.cut_word is not None:
            end = min(end, scenario.cut_word)
        if record.point == point:
            words.append(list(record[:max(end - position, 0)]))
        position += len(record)
    return words


def check_twos(scenarios):
    """The variant twos runs these cases with the same values in the two's complement code."""
    runs = []
    seen = np.zeros((4, 2, 16), dtype=np.int64)
    for scenario in scenarios:
        samples = convert_code(sample_words(scenario.generator, 0, scenario.samples))
        reference = run_model(scenario)
        assert run_model(scenario, samples, "twos_complement").records == reference.records, scenario.name

        # the released reading of the same stream must fail at every point
        wrong = run_model(scenario, samples)
        for point in range(4):
            assert compared_words(scenario, wrong.records, point) != compared_words(scenario, reference.records, point), \
                (scenario.name, point)

        # nibble codes sent inside the compared integrations, away from their edges
        for integration in sorted({record.integration for record in reference.records}):
            first = reference.integrations[integration].first_epoch
            epochs = reference.integrations[integration].epochs
            window = samples[first * EPOCH + 64:(first + epochs) * EPOCH - 64].astype(np.int64)
            for point in range(4):
                for beam in range(2):
                    seen[point, beam] += np.bincount((window >> (8 * point + 4 * beam)) & 0xF, minlength=16)
        runs.append((scenario, samples, reference))

    missing = [tuple(int(value) for value in entry) for entry in np.argwhere(seen == 0)]
    assert not missing, f"nibble codes (point, beam, code) never sent: {missing}"

    # Every single wrong entry of the code table, in either part of either
    # beam, must change the compared records of every point. A wrong entry
    # reads like the right table on a stream with that code replaced.
    escaped = []
    for shift in (0, 2, 4, 6):
        for code in range(4):
            for other in range(4):
                if other == code:
                    continue
                uncaught = set(range(4))
                for scenario, samples, reference in runs:
                    fields = [8 * point + shift for point in sorted(uncaught)]
                    changed = samples.copy()
                    for field in fields:
                        mask = np.uint32(3 << field)
                        hit = (changed & mask) == np.uint32(code << field)
                        changed = np.where(hit, (changed & ~mask) | np.uint32(other << field), changed)
                    result = run_model(scenario, changed, "twos_complement")
                    uncaught = {point for point in uncaught
                                if compared_words(scenario, result.records, point)
                                == compared_words(scenario, reference.records, point)}
                    if not uncaught:
                        break
                escaped += [(point, shift, code, other) for point in sorted(uncaught)]
    assert not escaped, f"table errors (point, bit, code, read as) that no case catches: {escaped}"
    print(f"twos: {', '.join(scenario.name for scenario in scenarios)} in the two's complement code give the "
          f"same records, every nibble code sent at least {seen.min()} times, all 48 single table errors caught")


def remake_command(lags, out):
    """The command line that writes this folder, named in every file it holds."""
    out = pathlib.Path(out).resolve()
    if lags == LAGS and out == CASES:
        return "tests/gen_cases.py"
    return f"tests/gen_cases.py --lags {lags} --out {out.relative_to(ROOT) if out.is_relative_to(ROOT) else out}"


def write_cases(lags, out, command):
    out.mkdir(parents=True, exist_ok=True)
    scenarios = []
    for build in (workload, traffic, reset_sweep):
        scenario = build(lags)
        scenarios.append(scenario)
        result = run_model(scenario)
        for epoch, point in scenario.negative_epochs:
            assert np.all(result.dumps[point, epoch] == -32768), (scenario.name, epoch, point)
            assert np.all(result.power[point, epoch, :, 0] == 1 << 37), (scenario.name, epoch, point)

        records = result.records
        words = [word for record in records for word in record]
        for record in records:
            assert len(record) == record_words(lags) and (record[0] >> 8) & 0xFF == lags
            assert record[-1] == crc32c(record[:-1])
        write_hex(out / f"{scenario.name}.rec", [RECORD_FORMAT, len(records), lags, len(words)] + words,
                  f"{command}: {scenario.name}: expected records")
        write_hex(out / f"{scenario.name}.stim", scenario.stim_words(result, len(records)),
                  f"{command}: {scenario.name}: stimulus table")
        tags = sorted({record.tag for record in records})
        print(f"{scenario.name}: {scenario.samples} samples, {len(records)} records of {record_words(lags)} "
              f"words, tags {tags}, overruns {result.overruns}")
    return scenarios


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lags", type=int, default=LAGS, help=f"LAGS of the design (default {LAGS})")
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="cases folder (default tests/cases)")
    args = parser.parse_args()
    if not 48 <= args.lags <= 64:
        parser.error("LAGS runs from 48 to 64")

    scenarios = write_cases(args.lags, args.out, remake_command(args.lags, args.out))

    # the two's complement variant is built at the released LAGS only
    if args.lags == LAGS:
        check_twos([scenario for scenario in scenarios if scenario.samples])


if __name__ == "__main__":
    main()
