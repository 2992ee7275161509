#!/usr/bin/env python3
"""Stimulus and expected packets for the top-level smoke runs, from the reference model."""

import argparse
import os
import sys

import numpy as np

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "model"))

import balkhash_model as model  # noqa: E402

LAST = 1 << 24


def slot_samples(rng, symbols, kind):
    """Multipath midambles with noise, or full-scale noise that saturates the residual."""
    if kind == "full":
        samples_i = rng.integers(-2048, 2048, size=(model.ANTENNAS, model.CHIPS))
        samples_q = rng.integers(-2048, 2048, size=(model.ANTENNAS, model.CHIPS))
        return samples_i, samples_q
    chips = np.arange(model.CHIPS)
    samples_i = rng.integers(-40, 41, size=(model.ANTENNAS, model.CHIPS))
    samples_q = rng.integers(-40, 41, size=(model.ANTENNAS, model.CHIPS))
    for antenna in range(model.ANTENNAS):
        for _ in range(rng.integers(1, 4)):
            delay = int(rng.integers(0, model.CHIPS))
            gain_i = int(rng.integers(-300, 301))
            gain_q = int(rng.integers(-300, 301))
            power = np.asarray(symbols)[(chips - delay) % model.CHIPS]
            m_i = model.UNIT_REAL[power]
            m_q = model.UNIT_IMAG[power]
            samples_i[antenna] += gain_i * m_i - gain_q * m_q
            samples_q[antenna] += gain_i * m_q + gain_q * m_i
    return np.clip(samples_i, -2048, 2047), np.clip(samples_q, -2048, 2047)


class Case:
    def __init__(self, rng, symbols, lanes):
        self.rng = rng
        self.symbols = symbols
        self.lanes = lanes
        self.segments = [[]]
        self.expected = []

    def new_segment(self):
        self.segments.append([])

    def slot(self, kind="paths"):
        """Beats of one well-formed packet, and the model's result for it."""
        samples_i, samples_q = slot_samples(self.rng, self.symbols, kind)
        beats = model.samples_to_beats(samples_i, samples_q)
        beats[-1] |= LAST
        self.segments[-1] += beats
        return samples_i, samples_q

    def bad_packet(self, length, last):
        beats = [int(word) for word in self.rng.integers(0, 1 << 24, size=length)]
        if last:
            beats[-1] |= LAST
        self.segments[-1] += beats

    def expect(self, samples, ksel, alpha, slot_number, frame_error):
        result = model.process_slot(samples[0], samples[1], self.symbols, ksel, alpha)
        self.expected += model.packet(result, slot_number, self.lanes, frame_error)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--scenario", default="plain",
                        choices=["plain", "full", "framing", "axi_reset", "core_reset"])
    parser.add_argument("--slots", type=int, default=3)
    parser.add_argument("--ksel", type=int, default=3)
    parser.add_argument("--alpha", type=int, default=0x20)
    parser.add_argument("--lanes", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    symbols = [int(s) for s in rng.integers(0, 4, size=model.CHIPS)]
    ksel = arguments.ksel
    alpha = arguments.alpha
    # Configuration written after a register reset
    second_ksel = (ksel + 1) % 4
    second_alpha = (alpha * 3) & 0xFF
    case = Case(rng, symbols, arguments.lanes)

    if arguments.scenario in ("plain", "full"):
        for slot in range(arguments.slots):
            samples = case.slot("full" if slot == arguments.slots - 1 else "paths")
            case.expect(samples, ksel, alpha, slot, 0)
    elif arguments.scenario == "framing":
        # An early and a missing s_smp_tlast between good packets
        samples = case.slot()
        case.expect(samples, ksel, alpha, 0, 0)
        case.bad_packet(300, last=True)
        samples = case.slot()
        case.expect(samples, ksel, alpha, 1, 1)
        case.bad_packet(1024 + 10, last=True)
        samples = case.slot("full")
        case.expect(samples, ksel, alpha, 2, 1)
    elif arguments.scenario == "axi_reset":
        # The slot in progress completes, the stored one is dropped
        samples = case.slot()
        case.expect(samples, ksel, alpha, 0, 0)
        case.slot()
        case.new_segment()
        samples = case.slot()
        case.expect(samples, second_ksel, second_alpha, 1, 0)
    else:
        # The packet in progress is cut, and numbering starts again
        samples = case.slot()
        case.expect(samples, ksel, alpha, 0, 0)
        case.slot()
        case.new_segment()
        samples = case.slot()
        case.expect(samples, ksel, alpha, 0, 0)

    os.makedirs(arguments.out, exist_ok=True)

    with open(os.path.join(arguments.out, "config.hex"), "w") as config:
        for value in [ksel, alpha] + model.code_to_registers(symbols) + [second_ksel, second_alpha]:
            config.write("%08x\n" % value)

    # {tlast, tdata[23:0]}
    with open(os.path.join(arguments.out, "samples.hex"), "w") as samples_file:
        for segment in case.segments:
            for word in segment:
                samples_file.write("%07x\n" % word)

    # {tlast, tuser[1:0], tdata[63:0]}
    with open(os.path.join(arguments.out, "expected.hex"), "w") as packets:
        for data, user, last in case.expected:
            packets.write("%017x\n" % ((last << 66) | (user << 64) | data))

    print(" ".join(str(value) for value in
                   [len(case.expected)] + [len(segment) for segment in case.segments]))


if __name__ == "__main__":
    main()
