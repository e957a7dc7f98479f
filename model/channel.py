import numpy as np

from slrx_model import (
    DMRS_SYMBOLS, NUM_SUBCARRIERS, NUM_SYMBOLS, PSFCH_PHASES, PSFCH_POINTS, QPSK,
    allocation_pairs, c_init_value, data_symbols, dmrs_value, gold_sequence, pssch_pair_is_data,
)

FFT_SIZE = 512
SQRT_HALF = np.sqrt(0.5)


def modulate(bits, modulation):
    """NR Gray mapping of 2M bits with unit average power"""
    m = modulation + 1
    parts = []
    for offset in (0, 1):
        value = 1
        for k in range(m - 1, 0, -1):
            value = (1 << (m - k)) - (1 - 2 * bits[2 * k + offset]) * value
        parts.append((1 - 2 * bits[offset]) * value)
    return complex(parts[0], parts[1]) / np.sqrt(2 * (4 ** m - 1) / 3)


def multipath_channel(rng, delays=(0, 3, 7), powers_db=(0.0, -3.0, -8.0), rank_one=False):
    """2x2 Rayleigh taps, returned per subcarrier as H[k, r, t]"""
    powers = 10 ** (np.asarray(powers_db) / 10)
    powers = powers / powers.sum()
    taps = (rng.standard_normal((len(delays), 2, 2)) + 1j * rng.standard_normal((len(delays), 2, 2)))
    taps *= np.sqrt(powers / 2)[:, None, None]
    if rank_one:
        taps[:, :, 1] = taps[:, :, 0]
    k = np.arange(NUM_SUBCARRIERS)
    phase = np.exp(-2j * np.pi * np.outer(k, delays) / FFT_SIZE)
    return np.einsum("kd,drt->krt", phase, taps)


def fixed_channel(matrix, ripple=0.1, delay=5):
    """a well-conditioned 2x2 matrix with a mild frequency ripple"""
    k = np.arange(NUM_SUBCARRIERS)
    ripple_term = 1 + ripple * np.exp(-2j * np.pi * k * delay / FFT_SIZE)
    return np.asarray(matrix, dtype=complex)[None, :, :] * ripple_term[:, None, None]


class Slot:
    def __init__(self, rng, slot, psfch_slot=False, noise_var=0.0, amplitude=2048.0):
        self.rng = rng
        self.slot = slot
        self.psfch_slot = psfch_slot
        self.noise_var = noise_var
        self.amplitude = amplitude
        self.signal = np.zeros((NUM_SYMBOLS, NUM_SUBCARRIERS, 2), dtype=complex)
        self.samples = None

    def add(self, symbol, subcarrier, channel, gain, layer_values):
        column = np.zeros(2, dtype=complex)
        for t, value in enumerate(layer_values):
            column += channel[subcarrier, :, t] * value
        self.signal[symbol, subcarrier] += self.amplitude * gain * column

    def pssch(self, config, decode, channel, gain_db=0.0, with_pscch=True):
        """returns the transmitted bits in LLR order, and the PSCCH bits when sent"""
        gain = 10 ** (gain_db / 20)
        first, count = allocation_pairs(config, decode)
        bits_per_symbol = 2 * (decode.modulation + 1)

        dmrs = DMRS_SYMBOLS[(self.psfch_slot, decode.dmrs_code)]
        for symbol in dmrs:
            sequence = gold_sequence(c_init_value(self.slot, symbol, decode.n_id))
            for g in range(first // 2, (first + count) // 2):
                for offset, cover in ((0, 1), (1, -1)):
                    s = dmrs_value(sequence, 2 * g + offset)
                    value = complex(*s) * SQRT_HALF
                    layers = [value, cover * value][:decode.layers]
                    self.add(symbol, 4 * g + 2 * offset, channel, gain, layers)

        bits = []
        for symbol in data_symbols(self.psfch_slot, decode.dmrs_code):
            for pair in range(first, first + count):
                if not pssch_pair_is_data(config, first, symbol, pair):
                    continue
                for subcarrier in (2 * pair, 2 * pair + 1):
                    values = []
                    for _ in range(decode.layers):
                        layer_bits = list(self.rng.integers(0, 2, bits_per_symbol))
                        bits.extend(layer_bits)
                        values.append(modulate(layer_bits, decode.modulation))
                    self.add(symbol, subcarrier, channel, gain, values)

        pscch_bits = []
        if with_pscch and config.pscch_rbs:
            pscch_bits = self.pscch(config, decode.start_subch, channel, gain_db)
        return bits, pscch_bits

    def pscch(self, config, candidate, channel, gain_db=0.0):
        gain = 10 ** (gain_db / 20)
        first_group = candidate * config.subch_size * 3
        groups = range(first_group, first_group + config.pscch_rbs * 3)
        bits = []
        for symbol in range(1, config.pscch_symbols + 1):
            sequence = gold_sequence(c_init_value(self.slot, symbol, config.pscch_id))
            for g in groups:
                for n in range(4):
                    if n == 1:
                        value = complex(*dmrs_value(sequence, g)) * SQRT_HALF
                    else:
                        symbol_bits = list(self.rng.integers(0, 2, 2))
                        bits.extend(symbol_bits)
                        value = modulate(symbol_bits, QPSK)
                    self.add(symbol, 4 * g + n, channel, gain, [value])
        return bits

    def psfch(self, rb, cyclic_shift, channel, gain_db=0.0):
        gain = 10 ** (gain_db / 20)
        for n in range(12):
            base = complex(*PSFCH_POINTS[PSFCH_PHASES[n]]) * SQRT_HALF
            value = base * np.exp(2j * np.pi * cyclic_shift * n / 12)
            for symbol in (11, 12):
                self.add(symbol, 12 * rb + n, channel, gain, [value])

    def quantize(self):
        signal = self.signal.copy()
        signal[0] = signal[1]
        noise = self.rng.standard_normal(signal.shape) + 1j * self.rng.standard_normal(signal.shape)
        signal += noise * np.sqrt(self.noise_var / 2)
        parts = np.stack([signal[:, :, 0].real, signal[:, :, 0].imag, signal[:, :, 1].real, signal[:, :, 1].imag], -1)
        self.samples = np.clip(np.round(parts), -32768, 32767).astype(np.int64)
        return self.samples

    def beats(self, symbol, slot=None, count=NUM_SUBCARRIERS, symbol_number=None):
        """(tdata, tuser, tlast) for one symbol, with optional wrong length or number"""
        if self.samples is None:
            self.quantize()
        number = symbol if symbol_number is None else symbol_number
        tuser = ((self.slot if slot is None else slot) & 0x3F) << 4 | (number & 0xF)
        result = []
        for k in range(count):
            values = self.samples[symbol, k % NUM_SUBCARRIERS]
            tdata = 0
            for i in range(4):
                tdata |= (int(values[i]) & 0xFFFF) << (16 * i)
            result.append((tdata, tuser, int(k == count - 1)))
        return result
