"""Bit-exact reference model of the DDM processor (ddm_top with four ddm_point)."""

from collections import namedtuple

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

from model.crc32c import crc32c, crc32c_bytes, crc32c_bitwise

__all__ = [
    "DdmModel", "DdmResult", "Record", "Integration", "Steering",
    "crc32c", "crc32c_bytes", "crc32c_bitwise",
    "decode_steering", "encode_steering", "doppler_fft", "bin_power",
    "scale_power", "decode_beam", "convert_code", "rotate", "correlate",
]

POINTS = 4
SUB_INTERVAL = 5115
SUMS_PER_EPOCH = 8
STEERING_SLOTS = 256
STEERING_EPOCHS = 64
MAX32 = 0xFFFFFFFF
MAX_OVERRUN = 0xFFFF

REGISTER_RESET = {"CONTROL": 0, "LENGTH": 10, "SCALE": 0}
LENGTH_MIN = 10
LENGTH_MAX = 1000

# values of the 2-bit sample codes 00, 01, 10, 11 in each reading
CODE_VALUES = {
    "sign_magnitude": np.array([1, 3, -1, -3], dtype=np.int64),
    "twos_complement": np.array([1, 3, -3, -1], dtype=np.int64),
}

# rotation table, indexed by the upper four phase bits
ROTATION_COS = np.array([8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3, 0, 3, 6, 7], dtype=np.int64)
ROTATION_SIN = np.array([0, 3, 6, 7, 8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3], dtype=np.int64)

TWIDDLE_COS = (16384, 15137, 11585, 6270, 0, -6270, -11585, -15137)
TWIDDLE_SIN = (0, 6270, 11585, 15137, 16384, 15137, 11585, 6270)
BIT_REVERSE_16 = [int(f"{m:04b}"[::-1], 2) for m in range(16)]


Steering = namedtuple("Steering", "lag phase rate")
Steering.__doc__ = "Decoded steering word: lag (0 to 63), phase (24 bits), rate (signed 32 bits)."

Integration = namedtuple(
    "Integration", "index first_epoch tag enable length scale epochs complete")
Integration.__doc__ = """One integration since the core reset.

index counts every integration from 0, those with enable 0 included (each of
them is one epoch long). tag is the sample number of its first sample,
length is the LENGTH value in force at its marker and epochs the number of
epochs it spans (length, or 1 with enable 0). complete is true once the
dump buffer of its last epoch has been finished.
"""


def decode_steering(word):
    """Split a 64-bit steering word into a Steering tuple."""
    word = int(word)
    rate = (word >> 32) & MAX32
    if rate & 0x80000000:
        rate -= 1 << 32
    return Steering(word & 0x3F, (word >> 8) & 0xFFFFFF, rate)


def encode_steering(lag, phase, rate):
    """Build a 64-bit steering word from a lag, a 24-bit phase and a signed rate."""
    return ((int(rate) & MAX32) << 32) | ((int(phase) & 0xFFFFFF) << 8) | (int(lag) & 0xFF)


def decode_beam(samples, beam, code="sign_magnitude"):
    """I and Q values (each of +-1, +-3) of one beam of a uint32 sample array.

    code is the reading of the 2-bit parts, "sign_magnitude" (the default
    design) or "twos_complement" (the variant twos).
    """
    values = CODE_VALUES[code]
    nibble = (np.asarray(samples, dtype=np.int64) >> (4 * beam)) & 0xF
    return values[nibble >> 2], values[nibble & 3]


def convert_code(samples):
    """Sample words with every 2-bit part moved to the other reading, same values.

    The magnitude bit of each negative part is inverted, so the conversion is
    its own inverse and works in either direction.
    """
    samples = np.asarray(samples, dtype=np.uint32)
    return samples ^ ((samples >> np.uint32(1)) & np.uint32(0x55555555))


def _requantize(value):
    return np.where(value < 0, -1, 1) * np.where(np.abs(value) >= 16, 3, 1)


def rotate(in_phase, quadrature, phase):
    """Rotate by e^(-j 2 pi r/16), r = phase[31:28], and requantize to 2-bit codes."""
    step = (np.asarray(phase, dtype=np.int64) >> 28) & 0xF
    cos = ROTATION_COS[step]
    sin = ROTATION_SIN[step]
    return (_requantize(in_phase * cos + quadrature * sin),
            _requantize(quadrature * cos - in_phase * sin))


def correlate(direct_i, direct_q, reflected_i, reflected_q, lags, sub_interval, windows):
    """Correlator sums of windows 0 to windows-1, saturated to 16 bits.

    Window m at lag k adds d(n) conj(R'(n - k)) for n = sub_interval m + k to
    sub_interval m + k + sub_interval - 1, which is what the lag-by-lag
    accumulators write at the k-th sample of the next sub-interval. The
    result has shape (windows, lags, 2), last axis I and Q.
    """
    direct = np.asarray(direct_i, dtype=np.float64) + 1j * np.asarray(direct_q, dtype=np.float64)
    reflected = np.asarray(reflected_i, dtype=np.float64) - 1j * np.asarray(reflected_q, dtype=np.float64)
    sums = np.zeros((windows, lags), dtype=np.complex128)

    # integer operands far below 2^53, so the floating-point products and sums are exact
    for window in range(windows):
        start = sub_interval * window
        shifted = sliding_window_view(direct[start:start + sub_interval + lags - 1], sub_interval)
        sums[window] = shifted @ reflected[start:start + sub_interval]

    real = np.rint(sums.real).astype(np.int64)
    imag = np.rint(sums.imag).astype(np.int64)
    assert np.all(np.abs(real) < 1 << 17) and np.all(np.abs(imag) < 1 << 17)
    out = np.stack([real, imag], axis=-1)
    return np.clip(out, -32768, 32767)


def doppler_fft(sum_i, sum_q):
    """Fixed-point 16-point DIF transform of eight sums zero-padded to 16.

    sum_i and sum_q have shape (..., 8). Returns bins XI and XQ of shape
    (..., 16) in natural bin order, bin m taken from a[bitreverse4(m)].
    """
    sum_i = np.asarray(sum_i, dtype=np.int64)
    sum_q = np.asarray(sum_q, dtype=np.int64)
    shape = sum_i.shape[:-1] + (16,)
    real = np.zeros(shape, dtype=np.int64)
    imag = np.zeros(shape, dtype=np.int64)
    real[..., :8] = sum_i
    imag[..., :8] = sum_q

    for stage in range(4):
        half = 8 >> stage
        for i in range(16):
            if i & half:
                continue
            t = (i % half) << stage
            u_re, u_im = real[..., i].copy(), imag[..., i].copy()
            v_re, v_im = real[..., i + half].copy(), imag[..., i + half].copy()
            real[..., i] = u_re + v_re
            imag[..., i] = u_im + v_im
            diff_re = u_re - v_re
            diff_im = u_im - v_im
            real[..., i + half] = (diff_re * TWIDDLE_COS[t] + diff_im * TWIDDLE_SIN[t] + 8192) >> 14
            imag[..., i + half] = (diff_im * TWIDDLE_COS[t] - diff_re * TWIDDLE_SIN[t] + 8192) >> 14

    assert np.all(np.abs(real) < 1 << 19) and np.all(np.abs(imag) < 1 << 19)
    return real[..., BIT_REVERSE_16], imag[..., BIT_REVERSE_16]


def bin_power(bin_i, bin_q):
    """38-bit power XI^2 + XQ^2."""
    bin_i = np.asarray(bin_i, dtype=np.int64)
    bin_q = np.asarray(bin_q, dtype=np.int64)
    power = bin_i * bin_i + bin_q * bin_q
    assert np.all(power < 1 << 38)
    return power


def scale_power(power, scale):
    """Power shifted right by the scaling and saturated to 2^32 - 1."""
    return np.minimum(np.asarray(power, dtype=np.int64) >> int(scale), MAX32)


class Record(list):
    """One readout record as a list of 32-bit words, header to CRC.

    Attributes: point, integration (index as in Integration), tag, length,
    scale, overruns (header word 3 count) and bins (lags x 16 array).
    """

    def __init__(self, words, point, integration, tag, length, scale, overruns, bins):
        super().__init__(words)
        self.point = point
        self.integration = integration
        self.tag = tag
        self.length = length
        self.scale = scale
        self.overruns = overruns
        self.bins = bins


class DdmResult:
    """Outcome of DdmModel.run.

    records       records in readout order (Record, a list of int words)
    maps          {(point, integration): lags x 16 int64 array} of finished
                  maps, the bins that the record carries; discarded
                  integrations are included with the bins they had
    integrations  list of Integration, every marker seen
    steering      epochs x 4 array of the steering words in force
    dumps         points x epochs x lags x 8 x 2 stored dump sums (I, Q)
                  of every finished epoch
    fft           points x epochs x lags x 16 x 2 transform bins (I, Q)
    power         points x epochs x lags x 16 unscaled 38-bit power
    sample_count  samples popped (COUNT)
    epoch_count   epoch markers seen (EPOCH)
    overruns      integrations discarded by all points (OVERRUNS)
    """

    def __init__(self, **fields):
        self.__dict__.update(fields)


class DdmModel:
    """Reference model of ddm_top with its four ddm_point partitions.

    lags is the LAGS parameter. sub_interval may be reduced from 5,115 to
    shorten test streams; an epoch is always eight sub-intervals and the
    steering prefetch sits at four. code is the reading of the sample code,
    "sign_magnitude" (default) or "twos_complement".
    """

    def __init__(self, lags=64, sub_interval=SUB_INTERVAL, code="sign_magnitude"):
        if not 1 <= lags <= 64 or sub_interval < lags:
            raise ValueError("need 1 <= lags <= 64 and sub_interval >= lags")
        if code not in CODE_VALUES:
            raise ValueError(f"unknown sample code {code!r}, need one of {', '.join(CODE_VALUES)}")
        self.lags = lags
        self.code = code
        self.sub_interval = sub_interval
        self.epoch_samples = SUMS_PER_EPOCH * sub_interval
        self.prefetch_sample = 4 * sub_interval

    def run(self, samples, commits=(), writes=(), discards=frozenset(), steering_reset=None):
        """Run the model on the samples popped since a core reset.

        samples         uint32 words, sample n at index n
        commits         (n, slot, word64): steering commit before sample n is
                        popped; the prefetch at sample 40,920 e + 20,460 sees
                        every commit with n up to and including that sample
        writes          (n, name, value): write of "CONTROL", "LENGTH" or
                        "SCALE" before sample n is popped; value is the
                        32-bit write data
        discards        {(point, integration)} that the readout could not
                        take, so they are discarded and counted as overruns
        steering_reset  {slot: word64}, steering SRAM contents at the reset
                        (all zero when None)

        Returns a DdmResult.
        """
        samples = np.asarray(samples, dtype=np.int64) & MAX32
        count = len(samples)
        epoch_count = -(-count // self.epoch_samples)
        finished = max(0, (count - self.lags) // self.epoch_samples)

        steering = self._steering(commits, steering_reset, epoch_count)
        dumps = self._dumps(samples, steering, finished)

        bins_i, bins_q = doppler_fft(dumps[..., 0], dumps[..., 1])
        power = bin_power(bins_i, bins_q)

        integrations = self._integrations(writes, epoch_count, finished)
        records, maps, overruns = self._accumulate(integrations, power, set(discards))

        return DdmResult(
            records=records,
            maps=maps,
            integrations=integrations,
            steering=steering,
            dumps=dumps,
            fft=np.stack([bins_i, bins_q], axis=-1),
            power=power,
            sample_count=count,
            epoch_count=epoch_count,
            overruns=overruns,
        )

    def _steering(self, commits, steering_reset, epoch_count):
        memory = [0] * STEERING_SLOTS
        for slot, word in (steering_reset or {}).items():
            memory[int(slot) & 0xFF] = int(word) & ((1 << 64) - 1)

        pending = sorted(commits, key=lambda commit: commit[0])
        words = np.zeros((max(epoch_count, 1), POINTS), dtype=np.uint64)
        position = 0
        for epoch in range(1, epoch_count):
            prefetch = self.epoch_samples * (epoch - 1) + self.prefetch_sample
            while position < len(pending) and pending[position][0] <= prefetch:
                _, slot, word = pending[position]
                memory[int(slot) & 0xFF] = int(word) & ((1 << 64) - 1)
                position += 1
            base = 4 * (epoch % STEERING_EPOCHS)
            words[epoch] = memory[base:base + POINTS]
        return words[:epoch_count]

    def _reflected(self, samples, beam, steering_fields):
        lag, phase, rate = steering_fields
        count = len(samples)
        index = np.arange(count, dtype=np.int64)
        epoch = index // self.epoch_samples
        position = index - epoch * self.epoch_samples

        # residual delay, samples before the reset read as code 0000
        source = index - lag[epoch]
        raw_i, raw_q = decode_beam(samples, beam, self.code)
        early = source < 0
        source = np.where(early, 0, source)
        raw_i = np.where(early, 1, raw_i[source])
        raw_q = np.where(early, 1, raw_q[source])

        # nco loaded at the epoch start, advanced after each sample
        nco = ((phase[epoch] << 8) + rate[epoch] * position) & MAX32
        return rotate(raw_i, raw_q, nco)

    def _dumps(self, samples, steering, finished):
        windows = SUMS_PER_EPOCH * finished
        dumps = np.zeros((POINTS, finished, self.lags, SUMS_PER_EPOCH, 2), dtype=np.int64)
        if finished == 0:
            return dumps

        for point in range(POINTS):
            decoded = [decode_steering(word) for word in steering[:, point]]
            fields = tuple(np.array(column, dtype=np.int64) for column in zip(*decoded))
            direct_i, direct_q = decode_beam(samples, 2 * point, self.code)
            reflected_i, reflected_q = self._reflected(samples, 2 * point + 1, fields)
            sums = correlate(direct_i, direct_q, reflected_i, reflected_q,
                             self.lags, self.sub_interval, windows)
            sums = sums.reshape(finished, SUMS_PER_EPOCH, self.lags, 2)
            dumps[point] = sums.transpose(0, 2, 1, 3)
        return dumps

    def _integrations(self, writes, epoch_count, finished):
        registers = dict(REGISTER_RESET)
        pending = sorted(writes, key=lambda write: write[0])
        position = 0
        integrations = []
        epoch = 0
        while epoch < epoch_count:
            marker = epoch * self.epoch_samples
            while position < len(pending) and pending[position][0] <= marker:
                _, name, value = pending[position]
                _write_register(registers, name, value)
                position += 1

            enable = registers["CONTROL"] & 1
            length = registers["LENGTH"]
            epochs = length if enable else 1
            integrations.append(Integration(
                index=len(integrations), first_epoch=epoch, tag=marker, enable=enable,
                length=length, scale=registers["SCALE"], epochs=epochs,
                complete=epoch + epochs <= finished))
            epoch += epochs
        return integrations

    def _accumulate(self, integrations, power, discards):
        overrun = [0] * POINTS
        total_overruns = 0
        maps = {}
        records = []
        last_served = POINTS - 1

        for integration in integrations:
            if not (integration.enable and integration.complete):
                continue
            epochs = slice(integration.first_epoch, integration.first_epoch + integration.epochs)

            # every term is non-negative, so saturating each add equals saturating the total
            scaled = scale_power(power[:, epochs], integration.scale)
            accumulated = np.minimum(scaled.sum(axis=1), MAX32)

            offered = []
            for point in range(POINTS):
                maps[(point, integration.index)] = accumulated[point]
                if (point, integration.index) in discards:
                    overrun[point] = min(overrun[point] + 1, MAX_OVERRUN)
                    total_overruns = min(total_overruns + 1, MAX32)
                else:
                    offered.append((point, overrun[point]))
                    overrun[point] = 0

            # round robin from the point after the last one served
            offered.sort(key=lambda entry: (entry[0] - last_served - 1) % POINTS)
            for point, count in offered:
                records.append(self._record(point, integration, count, accumulated[point]))
                last_served = point
        return records, maps, total_overruns

    def _record(self, point, integration, overruns, bins):
        words = [
            (0xDD << 24) | (0x01 << 16) | ((self.lags & 0xFF) << 8) | point,
            integration.tag & MAX32,
            (integration.tag >> 32) & MAX32,
            (overruns << 16) | (integration.scale << 12) | integration.length,
        ]
        words.extend(int(value) for value in bins.reshape(-1))
        words.append(crc32c(words))
        return Record(words, point, integration.index, integration.tag,
                      integration.length, integration.scale, overruns, bins)


def _write_register(registers, name, value):
    value = int(value) & MAX32
    if name == "CONTROL":
        registers[name] = value & 1
    elif name == "SCALE":
        registers[name] = value & 0xF
    elif name == "LENGTH":
        registers[name] = min(max(value, LENGTH_MIN), LENGTH_MAX)
    else:
        raise ValueError(f"unknown register {name}")
