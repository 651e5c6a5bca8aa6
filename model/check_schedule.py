#!/usr/bin/env python3
"""Bank, twiddle and window schedule check for the FFT and the apodizer."""

import argparse
import sys

from arosa_ppe_model import BITREV, bank_of

STAGES = 12
ADDRESS_BITS = 12

# p, q and r per stage (the bank map of the architecture plan)
STAGE_P = [3, 3, 3, 4, 7, 7, 7, 8, 11, 11, 7, 8]
STAGE_Q = [1, 2, 4, 5, 5, 6, 8, 9, 9, 10, 8, 9]
STAGE_R = [2, 0, 1, 2, 2, 0, 1, 2, 2, 0, 1, 2]


class Schedule:
    """Addresses of every cycle of one stage for a lane count."""

    def __init__(self, stage, p, q, r, lanes, naive_groups=False):
        self.stage = stage
        self.r = r
        self.pair_bits = [p, q] if lanes == 4 else [p]
        self.lane_bits = [stage] + self.pair_bits
        self.free_bits = [bit for bit in range(ADDRESS_BITS) if bit not in self.lane_bits]
        self.groups = 1 << len(self.free_bits)
        self.naive_groups = naive_groups

        # the group counter's lowest bit sets one address bit of residue r
        residue_bits = [bit for bit in self.free_bits if bit % 4 == r]
        self.anchor = residue_bits[0] if residue_bits and not naive_groups else self.free_bits[0]
        self.other_bits = [bit for bit in self.free_bits if bit != self.anchor]
        self.residue_others = [bit for bit in self.other_bits if bit % 4 == r]

    def group_base(self, group):
        address = 0
        for position, bit in enumerate(self.other_bits):
            address |= ((group >> (position + 1)) & 1) << bit
        anchor_value = group & 1
        if not self.naive_groups:
            for bit in self.residue_others:
                anchor_value ^= (address >> bit) & 1
        return address | (anchor_value << self.anchor)

    def butterflies(self, group):
        """Top addresses (bit s clear) of the butterflies of one cycle."""
        base = self.group_base(group)
        tops = []
        for lane in range(1 << len(self.pair_bits)):
            address = base
            for position, bit in enumerate(self.pair_bits):
                address |= ((lane >> position) & 1) << bit
            tops.append(address)
        return tops

    def points(self, group):
        span = 1 << self.stage
        return [address for top in self.butterflies(group) for address in (top, top + span)]


def twiddle_word(top, stage):
    kw = (top & ((1 << stage) - 1)) << (11 - stage)
    return (kw & 1023) & 255


def check_fft(lanes, latency, stage_p, naive_groups):
    failures = []
    timeline_write = {}
    start = 0
    for stage in range(STAGES):
        p = stage_p[stage]
        q = STAGE_Q[stage]
        r = STAGE_R[stage]
        residues = {stage % 4, p % 4, q % 4}
        if len(residues) != 3 or r in residues:
            failures.append("stage %d: s, p, q, r = %d, %d, %d, %d are not four residues" % (stage, stage, p, q, r))
        schedule = Schedule(stage, p, q, r, lanes, naive_groups)
        seen = set()
        stage_failures = 0

        for cycle in range(schedule.groups + latency):
            reads = schedule.points(cycle) if cycle < schedule.groups else []
            writes = schedule.points(cycle - latency) if cycle >= latency else []
            read_banks = [bank_of(a) for a in reads]
            write_banks = [bank_of(a) for a in writes]
            problems = []

            if len(set(read_banks)) != len(read_banks):
                problems.append("reads share a bank %s" % read_banks)
            if len(set(write_banks)) != len(write_banks):
                problems.append("writes share a bank %s" % write_banks)
            if set(read_banks) & set(write_banks):
                problems.append("reads and writes meet in banks %s" % sorted(set(read_banks) & set(write_banks)))
            if reads and any(((bank >> r) & 1) != (cycle & 1) for bank in read_banks):
                problems.append("bank bit %d does not follow the group counter" % r)
            if reads:
                words = {twiddle_word(top, stage) for top in schedule.butterflies(cycle)}
                if len(words) != 1:
                    problems.append("twiddle words %s" % sorted(words))

            # each point read after its write in the stage before
            for address in reads:
                if address in seen:
                    problems.append("point %d read twice" % address)
                seen.add(address)
                written = timeline_write.get(address)
                if stage > 0 and (written is None or written >= start + cycle):
                    problems.append("point %d read before its stage %d write" % (address, stage - 1))
            for address in writes:
                timeline_write[address] = start + cycle

            if problems:
                stage_failures += 1
                if stage_failures <= 3:
                    failures.append("lanes %d stage %d cycle %d: %s" % (lanes, stage, cycle, "; ".join(problems)))

        if len(seen) != 1 << ADDRESS_BITS:
            failures.append("lanes %d stage %d: %d of 4096 points read" % (lanes, stage, len(seen)))
        if stage_failures > 3:
            failures.append("lanes %d stage %d: %d failing cycles in all" % (lanes, stage, stage_failures))
        start += schedule.groups + latency
    return failures, start


def check_apodizer():
    failures = []
    for beat in range(2048):
        banks = {bank_of(int(BITREV[2 * beat])), bank_of(int(BITREV[2 * beat + 1]))}
        if len(banks) != 2:
            failures.append("beat %d writes bank %s twice" % (beat, banks))

    # window word of each coefficient
    for first in range(0, 2048, 4):
        words = set()
        for beat in range(first, first + 4):
            for n in (2 * beat, 2 * beat + 1):
                words.add((n if n < 2048 else 4095 - n) >> 3)
        if len(words) != 1:
            failures.append("beats %d to %d need window words %s" % (first, first + 3, sorted(words)))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--latency", default="1-31", help="odd read-to-write latencies L, a list (9,13) or a range")
    parser.add_argument("--break", dest="breakage", choices=["p", "groups", "latency"],
                        help="check a faulty schedule instead, to see the check fail")
    parser.add_argument("--list", action="store_true", help="print the lane bits and group anchor of every stage")
    args = parser.parse_args()

    if args.list:
        for lanes in (4, 2):
            for stage in range(STAGES):
                schedule = Schedule(stage, STAGE_P[stage], STAGE_Q[stage], STAGE_R[stage], lanes)
                print("lanes %d stage %2d: pair bits %-8s group bits g[1..] on %s, bit %d = g[0] ^ bits %s" % (
                    lanes, stage, schedule.pair_bits, schedule.other_bits, schedule.anchor,
                    schedule.residue_others))

    stage_p = list(STAGE_P)
    if "-" in args.latency:
        low, high = (int(value) for value in args.latency.split("-"))
        latencies = [value for value in range(low, high + 1) if value % 2]
    else:
        latencies = [int(value) for value in args.latency.split(",")]
    naive_groups = False
    if args.breakage == "p":
        stage_p[5] = 9
        print("broken table: stage 5 p = 9 (residue of s)")
    elif args.breakage == "groups":
        naive_groups = True
        print("broken enumeration: group counter bits in address order, no residue-r anchor")
    elif args.breakage == "latency":
        latencies = [12]
        print("broken latency: L = 12")

    failures = []
    for lanes in (4, 2):
        for latency in latencies:
            lane_failures, cycles = check_fft(lanes, latency, stage_p, naive_groups)
            print("lanes %d, L = %2d: %5d FFT cycles, %s" % (lanes, latency, cycles,
                                                           "PASS" if not lane_failures else "FAIL"))
            failures += lane_failures

    apodizer_failures = check_apodizer()
    print("apodizer banks and window words: %s" % ("PASS" if not apodizer_failures else "FAIL"))
    failures += apodizer_failures

    for line in failures[:20]:
        print("  " + line)
    if len(failures) > 20:
        print("  ... %d more" % (len(failures) - 20))
    print("schedule %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
