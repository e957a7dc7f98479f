#!/usr/bin/env python3
import argparse
import itertools
import sys

import numpy as np

from channel import Slot, fixed_channel, modulate, multipath_channel
from slrx_model import (
    LLR_FIRST, LLR_PSCCH, QPSK, REG_LLR_SCALE, REG_NOISE_VAR, REG_POOL, REG_PSCCH_ID,
    DecodeResult, SlrxModel, allocation_pairs, data_symbols, noise_code, noise_word, pool_word,
    pssch_pair_is_data, to_signed,
)

MODULATION_NAMES = ("QPSK", "16QAM", "64QAM", "256QAM")
AMPLITUDE = 2048.0
LLR_SHIFT = 10
SLOT = 9
WELL_CONDITIONED = ((1.0, 0.35j), (-0.3, 0.9 + 0.2j))


def packets(beats):
    """LLRs of each packet as (kind, tag, llrs)"""
    result = []
    for _, _, user, data in beats:
        if user & LLR_FIRST:
            result.append((bool(user & LLR_PSCCH), user >> 4, []))
        result[-1][2].extend(to_signed(data >> (6 * j), 6) for j in range(8))
    return result


def decision_errors(llrs, bits):
    # a zero LLR favours neither bit and counts as an error
    return sum(1 for llr, bit in zip(llrs, bits) if llr == 0 or (llr < 0) != bool(bit))


def reference_errors(slot, config, decode, channel, noise_var, bits):
    """hard decisions of a floating-point MMSE equalizer that knows the channel"""
    m = decode.modulation + 1
    labels = [list(label) for label in itertools.product((0, 1), repeat=2 * m)]
    points = np.array([modulate(label, decode.modulation) for label in labels])
    first, count = allocation_pairs(config, decode)
    decided = []
    for symbol in data_symbols(slot.psfch_slot, decode.dmrs_code):
        for pair in range(first, first + count):
            if not pssch_pair_is_data(config, first, symbol, pair):
                continue
            for k in (2 * pair, 2 * pair + 1):
                s = slot.samples[symbol, k]
                y = np.array([s[0] + 1j * s[1], s[2] + 1j * s[3]])
                h = AMPLITUDE * channel[k][:, :decode.layers]
                weights = np.linalg.solve(h.conj().T @ h + noise_var * np.eye(decode.layers), h.conj().T)
                for x in weights @ y:
                    decided.extend(labels[int(np.argmin(np.abs(points - x)))])
    return sum(a != b for a, b in zip(decided, bits))


def run_slot(rng, modulation, layers, snr_db, channel, with_pscch=False):
    noise_var = AMPLITUDE ** 2 / 10 ** (snr_db / 10)
    model = SlrxModel()
    mantissa, shift = noise_code(noise_var / 2)
    model.csr_write(REG_POOL, pool_word(12, 2, 10 if with_pscch else 0, 2, with_pscch))
    model.csr_write(REG_PSCCH_ID, 0x02A5)
    model.csr_write(REG_NOISE_VAR, noise_word(mantissa, shift))
    model.csr_write(REG_LLR_SCALE, LLR_SHIFT)
    config = model.core_config

    slot = Slot(rng, SLOT, noise_var=noise_var, amplitude=AMPLITUDE)
    decode = DecodeResult(SLOT, 0, 2, layers, modulation, 1, n_id=0x1D3C)
    bits, pscch_bits = slot.pssch(config, decode, channel, with_pscch=with_pscch)

    # the ingest discards the first symbol after reset
    model.send_symbol(slot.beats(13))
    for symbol in range(14):
        model.send_symbol(slot.beats(symbol))
    model.decode(decode.word())

    sent = {(False, 0): bits, (True, 0): pscch_bits}
    errors = {}
    for kind, tag, llrs in packets(model.llr_beats):
        if (kind, tag) in sent:
            expected = sent[(kind, tag)]
            errors[kind] = (decision_errors(llrs[:len(expected)], expected), len(expected))
    reference = reference_errors(slot, config, decode, channel, noise_var, bits)
    return errors, reference


def main():
    parser = argparse.ArgumentParser(description="hard decisions of the model's LLRs against the sent bits")
    parser.add_argument("--high-snr", type=float, default=40.0)
    parser.add_argument("--moderate-snr", type=float, default=20.0)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    failures = 0

    print(f"decisions at {arguments.high_snr} dB SNR, well-conditioned channel")
    print("  layers modulation   wrong    bits  result")
    rows = [(layers, modulation, False) for layers in (1, 2) for modulation in range(4)]
    rows.append((1, QPSK, True))
    for layers, modulation, with_pscch in rows:
        errors, _ = run_slot(rng, modulation, layers, arguments.high_snr,
                             fixed_channel(WELL_CONDITIONED), with_pscch=with_pscch)
        wrong, total = errors[with_pscch]
        failures += wrong != 0
        name = "PSCCH" if with_pscch else MODULATION_NAMES[modulation]
        print(f"  {layers:6d} {name:10s} {wrong:6d} {total:7d}  {'pass' if wrong == 0 else 'FAIL'}")

    print(f"bit error rate at {arguments.moderate_snr} dB SNR, 3-tap Rayleigh channel")
    print("  layers modulation    model  float MMSE")
    for layers in (1, 2):
        for modulation in range(4):
            errors, reference = run_slot(rng, modulation, layers, arguments.moderate_snr, multipath_channel(rng))
            wrong, total = errors[False]
            print(f"  {layers:6d} {MODULATION_NAMES[modulation]:10s} {wrong / total:8.4f} {reference / total:10.4f}")

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
