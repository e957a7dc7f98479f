from dataclasses import dataclass, field
from functools import lru_cache

NUM_SYMBOLS = 14
NUM_SUBCARRIERS = 288
NUM_PAIRS = 144
NUM_RBS = 24
PAIRS_PER_RB = 6
BEATS_PER_SYMBOL = 288
GOLD_OFFSET = 1600

ID_VALUE = 0x534C5258
RING_SIZE = 256

REG_ID = 0x00
REG_POOL = 0x01
REG_PSCCH_ID = 0x02
REG_NOISE_VAR = 0x03
REG_LLR_SCALE = 0x04
REG_PSFCH_CONFIG = 0x05
REG_PSFCH_RB = 0x06
REG_SENSING = 0x07
REG_DROPPED_JOBS = 0x10
REG_ZERO_DET_PAIRS = 0x11
REG_SYMBOL_ERRORS = 0x12
REG_DROPPED_RECORDS = 0x13
REG_STATUS = 0x14

BANK_MASKS = {
    REG_POOL: 0x37FFF,
    REG_PSCCH_ID: 0xFFFF,
    REG_NOISE_VAR: 0xF7FFF,
    REG_LLR_SCALE: 0xF,
    REG_PSFCH_CONFIG: 0xFFFF0003,
    REG_PSFCH_RB: 0xFFFFFF,
    REG_SENSING: 0x3,
}
COUNTER_NAMES = {
    REG_DROPPED_JOBS: "dropped_jobs",
    REG_ZERO_DET_PAIRS: "zero_det_pairs",
    REG_SYMBOL_ERRORS: "symbol_errors",
    REG_DROPPED_RECORDS: "dropped_records",
}

RECORD_RSRP = 1
RECORD_RSSI = 2
RECORD_PSFCH = 3

QPSK, QAM16, QAM64, QAM256 = 0, 1, 2, 3
CONSTELLATION_UNIT = (4096, 1832, 894, 444)

LLR_FIRST = 0x01
LLR_PSCCH = 0x02
LLR_ERROR = 0x04

PSFCH_PHASES = (-3, 1, -3, -3, -3, 3, -3, -1, 1, 1, 1, -3)
PSFCH_POINTS = {1: (1, 1), 3: (-1, 1), -1: (1, -1), -3: (-1, -1)}
# w(k) = round(16384 cos) - j round(16384 sin), tabulated to keep float rounding out
PSFCH_TWIDDLE = (
    (16384, 0), (14189, -8192), (8192, -14189), (0, -16384),
    (-8192, -14189), (-14189, -8192), (-16384, 0), (-14189, 8192),
    (-8192, 14189), (0, 16384), (8192, 14189), (14189, 8192),
)


# fixed-point primitives

def round_half_up(value, shift):
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def narrow(value, shift):
    if shift > 0:
        return saturate(round_half_up(value, shift), 16)
    return saturate(value << -shift, 16)


def narrow_complex(value, shift):
    return (narrow(value[0], shift), narrow(value[1], shift))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def conj(a):
    return (a[0], -a[1])


def cadd(*terms):
    return (sum(t[0] for t in terms), sum(t[1] for t in terms))


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cscale(k, a):
    return (k * a[0], k * a[1])


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def float_code(value, mantissa_bits):
    exponent = max(0, value.bit_length() - mantissa_bits)
    return exponent, value >> exponent


# reciprocal unit

RECIP_SEED = tuple((2 ** 32 // (2 ** 15 + 2 ** 9 * i + 2 ** 8) + 1) // 2 for i in range(64))


def recip(d):
    if d <= 0:
        return 32767, 15
    shift = 0
    while (d << shift) < (1 << 14):
        shift += 1
    x = d << shift
    seed = RECIP_SEED[(x >> 8) & 0x3F]
    t = round_half_up((1 << 31) - x * seed, 15)
    return min(round_half_up(seed * t, 16), 32767), shift


# equalizer program

SINGLE_LAYER_G11 = 16384

def pair_exponent(entries):
    largest = max(max(abs(part) for part in entry) for entry in entries)
    for k in range(7, -1, -1):
        if largest * (1 << k) <= 32768:
            return k
    return 0


@dataclass
class PairResult:
    h: tuple
    e: int
    g00: int
    g11: int
    g01: tuple
    det: int
    sd: int
    rd: int
    nd: int
    a: tuple
    w: tuple
    x: tuple
    p: tuple
    rt: tuple
    nt: tuple
    d: tuple
    zero_det: bool


def pair_program(ha, hb, wa, wb, y0, y1, nv_mant, nv_shift, single_layer=False):
    """ha and hb hold h00, h01, h10 and h11, y0 and y1 the samples of both antennas"""
    sigma2 = nv_mant << nv_shift

    h = tuple(narrow_complex(cadd(cscale(wa, ha[i]), cscale(wb, hb[i])), 12) for i in range(4))
    h00, h01, h10, h11 = h
    e = pair_exponent(h)

    gram_shift = 17 - 2 * e
    g00 = narrow(h00[0] ** 2 + h00[1] ** 2 + h10[0] ** 2 + h10[1] ** 2 + sigma2, gram_shift)
    g11 = narrow(h01[0] ** 2 + h01[1] ** 2 + h11[0] ** 2 + h11[1] ** 2 + sigma2, gram_shift)
    if single_layer:
        g11 = SINGLE_LAYER_G11
    g01 = narrow_complex(cadd(cmul_conj(h01, h00), cmul_conj(h11, h10)), gram_shift)

    difference = g00 * g11 - g01[0] ** 2 - g01[1] ** 2
    sd = max(0, difference.bit_length() - 15) if difference > 0 else 0
    det = narrow(difference, sd) if difference > 0 else 0
    rd, nd = recip(det)

    by_antenna = ((h00, h01), (h10, h11))
    a = []
    for t in range(2):
        row = []
        for r in range(2):
            hr0, hr1 = by_antenna[r]
            if t == 0:
                acc = csub(cscale(g11, conj(hr0)), cmul(g01, conj(hr1)))
            else:
                acc = csub(cscale(g00, conj(hr1)), cmul(conj(g01), conj(hr0)))
            row.append(narrow_complex(acc, 15 - e))
        a.append(tuple(row))

    w = tuple(tuple(narrow_complex(cscale(rd, a[t][r]), 5 + sd - nd) for r in range(2)) for t in range(2))

    x = tuple(
        tuple(narrow_complex(cadd(cmul(w[t][0], y[0]), cmul(w[t][1], y[1])), 14 - e) for t in range(2))
        for y in (y0, y1)
    )

    p = (narrow(nv_mant * g11, 15), narrow(nv_mant * g00, 15))
    rt = []
    nt = []
    d = []
    for t in range(2):
        r_value, n_value = recip(p[t])
        rt.append(r_value)
        nt.append(n_value)
        d.append(narrow(det * r_value, 2 * e + 19 - sd - n_value + nv_shift))

    return PairResult(h, e, g00, g11, g01, det, sd, rd, nd, tuple(a), w, x, p, tuple(rt), tuple(nt), tuple(d), det <= 0)


# demapper

def demap(x, d, modulation, llr_shift):
    bits_per_dimension = modulation + 1
    unit = CONSTELLATION_UNIT[modulation]
    q = round_half_up(unit * max(d - 256, 0), 8)
    metrics = []
    for part in x:
        t = [round_half_up(d * part, 8)]
        for k in range(1, bits_per_dimension):
            t.append((1 << (bits_per_dimension - k)) * q - abs(t[-1]))
        metrics.append(t)
    llrs = []
    for k in range(bits_per_dimension):
        llrs.append(saturate(round_half_up(metrics[0][k], llr_shift), 6))
        llrs.append(saturate(round_half_up(metrics[1][k], llr_shift), 6))
    return llrs


def time_weights(symbol, dmrs_symbols):
    count = len(dmrs_symbols)
    lower = 0
    if symbol > dmrs_symbols[-1]:
        lower = count - 2
    else:
        for index in range(count - 1):
            if symbol > dmrs_symbols[index]:
                lower = index
    first = dmrs_symbols[lower]
    second = dmrs_symbols[lower + 1]
    span = second - first
    weight_b = (2 * 4096 * (symbol - first) + span) // (2 * span)
    return lower, lower + 1, 4096 - weight_b, weight_b


# slot geometry

DMRS_SYMBOLS = {
    (False, 0): (4, 10),
    (False, 1): (4, 7, 10),
    (False, 2): (4, 6, 8, 10),
    (True, 0): (4, 8),
    (True, 1): (4, 6, 8),
    (True, 2): (4, 5, 7, 8),
}


def slot_has_psfch(period, slot):
    if period == 1:
        return True
    if period == 2:
        return slot % 2 == 0
    if period == 3:
        return slot % 4 == 0
    return False


def data_symbols(psfch_slot, dmrs_code):
    last = 9 if psfch_slot else 12
    dmrs = DMRS_SYMBOLS[(psfch_slot, dmrs_code)]
    return [s for s in range(1, last + 1) if s not in dmrs]


# gold sequence and dmrs

def c_init_value(slot, symbol, n_id):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id) % (1 << 31)


@lru_cache(maxsize=4096)
def gold_sequence(c_init, length=NUM_SUBCARRIERS):
    total = GOLD_OFFSET + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for n in range(31):
        x2[n] = (c_init >> n) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return tuple(x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(length))


def dmrs_value(sequence, index):
    return (1 - 2 * sequence[2 * index], 1 - 2 * sequence[2 * index + 1])


def descramble(y, s):
    return (y[0] * s[0] + y[1] * s[1], y[1] * s[0] - y[0] * s[1])


def allocation_pairs(config, decode):
    size = config.subch_size * PAIRS_PER_RB
    return decode.start_subch * size, decode.num_subch * size


def pssch_pair_is_data(config, first_pair, symbol, pair):
    return not (symbol <= config.pscch_symbols and pair < first_pair + config.pscch_rbs * PAIRS_PER_RB)


# configuration

@dataclass
class CoreConfig:
    subch_size: int = 0
    num_subch: int = 0
    pscch_rbs: int = 0
    pscch_symbols: int = 2
    pscch_enable: bool = False
    pscch_id: int = 0
    nv_mant: int = 0
    nv_shift: int = 0
    llr_shift: int = 0
    psfch_period: int = 0
    psfch_threshold: int = 0
    psfch_rb: int = 0
    rssi_enable: bool = False
    rsrp_enable: bool = False

    @classmethod
    def from_bank(cls, bank):
        pool = bank[REG_POOL]
        noise = bank[REG_NOISE_VAR]
        psfch = bank[REG_PSFCH_CONFIG]
        sensing = bank[REG_SENSING]
        return cls(
            subch_size=pool & 0x1F,
            num_subch=(pool >> 5) & 0x1F,
            pscch_rbs=(pool >> 10) & 0x1F,
            pscch_symbols=3 if (pool >> 16) & 1 else 2,
            pscch_enable=bool((pool >> 17) & 1),
            pscch_id=bank[REG_PSCCH_ID],
            nv_mant=noise & 0x7FFF,
            nv_shift=(noise >> 16) & 0xF,
            llr_shift=bank[REG_LLR_SCALE],
            psfch_period=psfch & 0x3,
            psfch_threshold=psfch >> 16,
            psfch_rb=bank[REG_PSFCH_RB],
            rssi_enable=bool(sensing & 1),
            rsrp_enable=bool(sensing & 2),
        )


def pool_word(subch_size, num_subch, pscch_rbs=0, pscch_symbols=2, pscch_enable=False):
    return (subch_size | num_subch << 5 | pscch_rbs << 10
            | (1 if pscch_symbols == 3 else 0) << 16 | int(pscch_enable) << 17)


def noise_word(nv_mant, nv_shift):
    return nv_mant | nv_shift << 16


def noise_code(sigma2):
    """nearest NV_MANT, NV_SHIFT pair for a noise variance in LSB squared"""
    shift = 0
    while round(sigma2 / (1 << shift)) > 0x7FFF:
        shift += 1
    return int(round(sigma2 / (1 << shift))), shift


@dataclass
class DecodeResult:
    slot: int
    start_subch: int
    num_subch: int
    layers: int
    modulation: int
    dmrs_code: int
    n_id: int
    source: int = 0
    tag: int = 0

    def word(self):
        return (self.slot & 0x3F | (self.start_subch & 0x1F) << 6 | (self.num_subch & 0x1F) << 11
                | (self.layers - 1 & 1) << 16 | (self.modulation & 3) << 17 | (self.dmrs_code & 3) << 19
                | (self.n_id & 0xFFFF) << 21 | (self.source & 0xFF) << 37 | (self.tag & 0xF) << 45)

    @classmethod
    def from_word(cls, word):
        return cls(
            slot=word & 0x3F,
            start_subch=(word >> 6) & 0x1F,
            num_subch=(word >> 11) & 0x1F,
            layers=((word >> 16) & 1) + 1,
            modulation=(word >> 17) & 3,
            dmrs_code=(word >> 19) & 3,
            n_id=(word >> 21) & 0xFFFF,
            source=(word >> 37) & 0xFF,
            tag=(word >> 45) & 0xF,
        )


# jobs

SYMBOL_GO = 0
SYMBOL_WAIT = 1
SYMBOL_DROP = 2


@dataclass
class SymbolState:
    slot: int = 0
    complete: bool = False
    valid: bool = False


@dataclass
class Job:
    kind: str
    slot: int
    decode: DecodeResult = None
    started: bool = False
    config: CoreConfig = None
    psfch_slot: bool = False
    estimates: list = None
    symbols_done: int = 0
    llrs: list = field(default_factory=list)
    symbol_ends: list = field(default_factory=list)


def symbol_check(state, job_slot):
    if not state.valid:
        return SYMBOL_DROP
    if state.slot == job_slot:
        return SYMBOL_GO if state.complete else SYMBOL_WAIT
    if state.slot == (job_slot - 1) % 64:
        return SYMBOL_WAIT
    return SYMBOL_DROP


def complex_sample(beat, antenna):
    return (beat[2 * antenna], beat[2 * antenna + 1])


class SlrxModel:
    def __init__(self, mark_full_band=False):
        self.mark_full_band = mark_full_band
        self.bank = {address: 0 for address in BANK_MASKS}
        self.counters = {name: 0 for name in COUNTER_NAMES.values()}
        self.core_config = CoreConfig()
        self.grid = [[(0, 0, 0, 0)] * NUM_SUBCARRIERS for _ in range(NUM_SYMBOLS)]
        self.states = [SymbolState() for _ in range(NUM_SYMBOLS)]
        self.queue = []
        self.llr_beats = []
        self.records = {RECORD_RSRP: [], RECORD_RSSI: [], RECORD_PSFCH: []}
        self.record_stall = False
        self.ring_unsent = 0
        self.rssi_sums = [0] * 32
        self.ingest_active = False
        self.ingest_discard = False
        self.ingest_after_reset = True
        self.ingest_symbol = 0
        self.ingest_slot = 0
        self.ingest_count = 0
        self.pairs_run = 0
        self.take_after = None

    # register port

    # take_after places the core's take of the bank after that many written beats of the next
    # symbol written, or of the symbol in progress, as the core takes it only when it is idle
    def csr_write(self, address, value, take_after=None):
        if address in BANK_MASKS:
            self.bank[address] = value & BANK_MASKS[address]
            if take_after is None:
                self.core_config = CoreConfig.from_bank(self.bank)
            else:
                self.take_after = take_after
        elif address in COUNTER_NAMES:
            self.counters[COUNTER_NAMES[address]] = 0

    def csr_read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address in BANK_MASKS:
            return self.bank[address]
        if address in COUNTER_NAMES:
            return self.counters[COUNTER_NAMES[address]]
        return 0

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFF

    # resets

    def core_reset(self, take_after=None):
        self.queue = []
        for state in self.states:
            state.valid = False
        self.ingest_active = False
        self.ingest_discard = False
        self.ingest_after_reset = True
        self.rssi_sums = [0] * 32
        if take_after is None:
            self.core_config = CoreConfig.from_bank(self.bank)
        else:
            self.core_config = CoreConfig()
            self.take_after = take_after

    def take(self):
        self.core_config = CoreConfig.from_bank(self.bank)
        self.take_after = None

    def cfg_reset(self):
        self.bank = {address: 0 for address in BANK_MASKS}
        self.counters = {name: 0 for name in COUNTER_NAMES.values()}

    # ingest

    def beat(self, tdata, tuser, tlast):
        samples = tuple(to_signed(tdata >> (16 * i), 16) for i in range(4))

        if self.ingest_after_reset:
            if tlast:
                self.ingest_after_reset = False
                self.count("symbol_errors")
            return

        if not self.ingest_active:
            self.ingest_active = True
            self.ingest_symbol = tuser & 0xF
            self.ingest_slot = (tuser >> 4) & 0x3F
            self.ingest_count = 0
            self.ingest_discard = self.ingest_symbol >= NUM_SYMBOLS
            if not self.ingest_discard:
                self.states[self.ingest_symbol] = SymbolState(self.ingest_slot, False, True)
                if self.ingest_symbol == 1:
                    self.rssi_sums = [0] * 32

        if not self.ingest_discard:
            if self.ingest_count < BEATS_PER_SYMBOL:
                self.write_beat(samples)
            self.ingest_count += 1
            if self.ingest_count > BEATS_PER_SYMBOL and not tlast:
                self.states[self.ingest_symbol].valid = False
                self.ingest_discard = True
                self.count("symbol_errors")

        if tlast:
            self.ingest_active = False
            if self.ingest_discard:
                if self.ingest_symbol >= NUM_SYMBOLS:
                    self.count("symbol_errors")
            elif self.ingest_count != BEATS_PER_SYMBOL:
                self.states[self.ingest_symbol].valid = False
                self.count("symbol_errors")
            else:
                self.states[self.ingest_symbol].complete = True
                self.symbol_complete(self.ingest_symbol, self.ingest_slot)
            if self.take_after is not None and not self.ingest_discard and self.ingest_count >= self.take_after:
                self.take()

    def write_beat(self, samples):
        symbol = self.ingest_symbol
        subcarrier = self.ingest_count
        self.grid[symbol][subcarrier] = samples
        if self.take_after is not None and subcarrier >= self.take_after:
            self.take()
        config = self.core_config
        if 1 <= symbol <= 12 and config.subch_size:
            subchannel = subcarrier // 12 // config.subch_size
            if subchannel < config.num_subch:
                power = sum(v * v for v in samples) >> 16
                self.rssi_sums[subchannel] = (self.rssi_sums[subchannel] + power) & 0xFFFFFFFF

    def symbol_complete(self, symbol, slot):
        config = self.core_config
        if config.pscch_enable and symbol == config.pscch_symbols:
            self.queue.append(Job("pscch", slot))
        if symbol == 12:
            if config.rssi_enable:
                for subchannel in range(config.num_subch):
                    exponent, mantissa = float_code(self.rssi_sums[subchannel], 12)
                    self.record(RECORD_RSSI, slot << 22 | subchannel << 17 | exponent << 12 | mantissa)
            if slot_has_psfch(config.psfch_period, slot):
                self.detect_psfch(slot)

    def send_symbol(self, beats):
        """beats: list of (tdata, tuser, tlast)"""
        for tdata, tuser, tlast in beats:
            self.beat(tdata, tuser, tlast)
        self.advance()

    # records

    def record(self, kind, payload):
        word = kind << 28 | payload
        if self.record_stall:
            if self.ring_unsent >= RING_SIZE:
                self.count("dropped_records")
                return
            self.ring_unsent += 1
        self.records[kind].append(word)

    def set_record_stall(self, stalled):
        self.record_stall = stalled
        if not stalled:
            self.ring_unsent = 0

    # psfch

    def detect_psfch(self, slot):
        config = self.core_config
        for rb in range(NUM_RBS):
            if not (config.psfch_rb >> rb) & 1:
                continue
            energies = []
            for shift in range(12):
                energy = 0
                for antenna in range(2):
                    acc = (0, 0)
                    for n in range(12):
                        y = complex_sample(self.grid[12][12 * rb + n], antenna)
                        z = descramble(y, PSFCH_POINTS[PSFCH_PHASES[n]])
                        acc = cadd(acc, cmul(z, PSFCH_TWIDDLE[(shift * n) % 12]))
                    c = (round_half_up(acc[0], 14), round_half_up(acc[1], 14))
                    energy += c[0] ** 2 + c[1] ** 2
                energies.append(energy)
            best = max(energies)
            shift = energies.index(best)
            if best >= config.psfch_threshold << 20:
                exponent, mantissa = float_code(best, 7)
                self.record(RECORD_PSFCH, slot << 22 | rb << 17 | shift << 13 | exponent << 7 | mantissa)

    # decode port

    def decode(self, word):
        result = DecodeResult.from_word(word)
        config = self.core_config
        if (result.dmrs_code == 3 or result.num_subch == 0
                or result.start_subch + result.num_subch > config.num_subch):
            self.count("dropped_jobs")
            return False
        self.queue.append(Job("pssch", result.slot, decode=result))
        self.advance()
        return True

    # job engine

    def advance(self):
        while self.queue:
            job = self.queue[0]
            outcome = self.run_job(job)
            if outcome == SYMBOL_WAIT:
                return
            self.queue.pop(0)

    def run_job(self, job):
        if not job.started:
            job.config = self.core_config
            job.psfch_slot = slot_has_psfch(job.config.psfch_period, job.slot)
            reference = self.reference_symbols(job)
            checks = [symbol_check(self.states[s], job.slot) for s in reference]
            if SYMBOL_DROP in checks:
                self.count("dropped_jobs")
                return SYMBOL_DROP
            if SYMBOL_WAIT in checks:
                return SYMBOL_WAIT
            job.started = True
            if job.kind == "pssch":
                self.estimate_pssch(job, reference)
            else:
                self.estimate_pscch(job, reference)

        if job.kind == "pscch":
            self.equalize_pscch(job)
            return SYMBOL_GO

        symbols = data_symbols(job.psfch_slot, job.decode.dmrs_code)
        while job.symbols_done < len(symbols):
            symbol = symbols[job.symbols_done]
            check = symbol_check(self.states[symbol], job.slot)
            if check == SYMBOL_WAIT:
                return SYMBOL_WAIT
            if check == SYMBOL_DROP:
                self.count("dropped_jobs")
                if job.llrs:
                    self.emit_packet(job, dropped=True)
                return SYMBOL_DROP
            self.equalize_pssch_symbol(job, symbol)
            job.symbols_done += 1
        self.emit_packet(job, dropped=False)
        return SYMBOL_GO

    def reference_symbols(self, job):
        if job.kind == "pscch":
            return list(range(1, self.core_config.pscch_symbols + 1))
        return list(DMRS_SYMBOLS[(job.psfch_slot, job.decode.dmrs_code)])

    def allocation_pairs(self, job):
        return allocation_pairs(job.config, job.decode)

    def pssch_pair_is_data(self, job, symbol, pair):
        first, _ = self.allocation_pairs(job)
        return pssch_pair_is_data(job.config, first, symbol, pair)

    # estimator

    def estimate_pssch(self, job, dmrs):
        result = job.decode
        first, count = self.allocation_pairs(job)
        groups = range(first // 2, (first + count) // 2)
        job.estimates = []
        power = 0
        for index, symbol in enumerate(dmrs):
            sequence = gold_sequence(c_init_value(job.slot, symbol, result.n_id))
            per_group = {}
            for g in groups:
                s0 = dmrs_value(sequence, 2 * g)
                s1 = dmrs_value(sequence, 2 * g + 1)
                entries = []
                for antenna in range(2):
                    z0 = descramble(complex_sample(self.grid[symbol][4 * g], antenna), s0)
                    z1 = descramble(complex_sample(self.grid[symbol][4 * g + 2], antenna), s1)
                    if index == 0:
                        power += (z0[0] ** 2 + z0[1] ** 2) >> 8
                        power += (z1[0] ** 2 + z1[1] ** 2) >> 8
                    layer0 = saturate_complex(round_complex(cadd(z0, z1), 2))
                    layer1 = saturate_complex(round_complex(csub(z0, z1), 2))
                    if result.layers == 1:
                        layer1 = (0, 0)
                    entries.extend((layer0, layer1))
                per_group[g] = tuple(entries)
            job.estimates.append(interpolate_groups(per_group, groups))
        if job.config.rsrp_enable:
            exponent, mantissa = float_code(power, 15)
            self.record(RECORD_RSRP, result.source << 20 | exponent << 15 | mantissa)

    def pscch_candidates(self, config):
        candidates = []
        for candidate in range(config.num_subch):
            first_group = candidate * config.subch_size * 3
            candidates.append(range(first_group, first_group + config.pscch_rbs * 3))
        return candidates

    def estimate_pscch(self, job, symbols):
        config = job.config
        job.estimates = {}
        for symbol in symbols:
            sequence = gold_sequence(c_init_value(job.slot, symbol, config.pscch_id))
            for groups in self.pscch_candidates(config):
                per_group = {}
                for g in groups:
                    s = dmrs_value(sequence, g)
                    entries = []
                    for antenna in range(2):
                        z = descramble(complex_sample(self.grid[symbol][4 * g + 1], antenna), s)
                        entries.extend((saturate_complex(round_complex(z, 1)), (0, 0)))
                    per_group[g] = tuple(entries)
                for pair, value in interpolate_groups(per_group, groups).items():
                    job.estimates[(symbol, pair)] = value

    # equalizer and demapper

    def run_pair(self, job, ha, hb, wa, wb, symbol, pair):
        config = job.config
        y0 = self.grid[symbol][2 * pair]
        y1 = self.grid[symbol][2 * pair + 1]
        result = pair_program(ha, hb, wa, wb,
                              (complex_sample(y0, 0), complex_sample(y0, 1)),
                              (complex_sample(y1, 0), complex_sample(y1, 1)),
                              config.nv_mant, config.nv_shift,
                              single_layer=job.kind != "pssch" or job.decode.layers == 1)
        self.pairs_run += 1
        if result.zero_det:
            self.count("zero_det_pairs")
        return result

    def equalize_pssch_symbol(self, job, symbol):
        result = job.decode
        config = job.config
        dmrs = self.reference_symbols(job)
        index_a, index_b, wa, wb = time_weights(symbol, dmrs)
        first, count = self.allocation_pairs(job)
        llr_count = 2 * (result.modulation + 1)
        produced = False
        for pair in range(first, first + count):
            if not self.pssch_pair_is_data(job, symbol, pair):
                continue
            produced = True
            outcome = self.run_pair(job, job.estimates[index_a][pair], job.estimates[index_b][pair],
                                    wa, wb, symbol, pair)
            for c in range(2):
                for t in range(result.layers):
                    if outcome.zero_det:
                        job.llrs.extend([0] * llr_count)
                    else:
                        job.llrs.extend(demap(outcome.x[c][t], outcome.d[t], result.modulation, config.llr_shift))
        if produced:
            job.symbol_ends.append(len(job.llrs))

    def equalize_pscch(self, job):
        config = job.config
        symbols = list(range(1, config.pscch_symbols + 1))
        for candidate, groups in enumerate(self.pscch_candidates(config)):
            llrs = []
            for symbol in symbols:
                for pair in range(2 * groups[0], 2 * groups[-1] + 2):
                    estimate = job.estimates[(symbol, pair)]
                    outcome = self.run_pair(job, estimate, estimate, 4096, 0, symbol, pair)
                    for c in range(2):
                        if pair % 2 == 0 and c == 1:
                            continue
                        if outcome.zero_det:
                            llrs.extend([0, 0])
                        else:
                            llrs.extend(demap(outcome.x[c][0], outcome.d[0], QPSK, config.llr_shift))
            self.pack(llrs, LLR_PSCCH | (candidate & 0xF) << 4, [], False)

    def pssch_packet_length(self, job):
        result = job.decode
        first, count = self.allocation_pairs(job)
        total = 0
        for symbol in data_symbols(job.psfch_slot, result.dmrs_code):
            pairs = sum(1 for pair in range(first, first + count) if self.pssch_pair_is_data(job, symbol, pair))
            total += pairs * 2 * result.layers * 2 * (result.modulation + 1)
        return total

    def emit_packet(self, job, dropped):
        result = job.decode
        llrs = list(job.llrs)
        if dropped:
            llrs.extend([0] * (self.pssch_packet_length(job) - len(llrs)))
        marks = []
        _, count = self.allocation_pairs(job)
        if self.mark_full_band and result.layers == 2 and count == NUM_PAIRS:
            marks = [(end - 1) // 8 for end in job.symbol_ends]
        self.pack(llrs, (result.tag & 0xF) << 4, marks, dropped)

    def pack(self, llrs, tuser, marks, dropped):
        beats = (len(llrs) + 7) // 8
        padded = llrs + [0] * (8 * beats - len(llrs))
        for index in range(beats):
            data = 0
            for j in range(8):
                data |= (padded[8 * index + j] & 0x3F) << (6 * j)
            user = tuser | (LLR_FIRST if index == 0 else 0) | (LLR_ERROR if dropped else 0)
            self.llr_beats.append((int(index in marks), int(index == beats - 1), user, data))


def round_complex(value, shift):
    return (round_half_up(value[0], shift), round_half_up(value[1], shift))


def saturate_complex(value):
    return (saturate(value[0], 16), saturate(value[1], 16))


def interpolate_groups(per_group, groups):
    """pair 2g takes group g, pair 2g + 1 the mean of g and g + 1, or g at the top"""
    pairs = {}
    last = groups[-1]
    for g in groups:
        here = per_group[g]
        pairs[2 * g] = here
        if g == last:
            pairs[2 * g + 1] = here
        else:
            above = per_group[g + 1]
            pairs[2 * g + 1] = tuple(round_complex(cadd(here[i], above[i]), 1) for i in range(4))
    return pairs
