"""Cycle count of the write crossbar and conflict queue for the pack programs."""

import sys

from programs import (
    block_word_addresses, exactly_once, reference_patch_programs, reference_programs,
)
from rebun_model import Placement, bank_of

QUEUE_DEPTHS = (4, 1)
BLOCKS_PER_RUN = 8


def crossbar_cycles(beat_banks, depth):
    """Cycles until the last beat leaves stage X, with a new beat every cycle."""
    queue = []
    cycles = 0
    beat = 0
    while beat < len(beat_banks):
        free = depth - len(queue)
        taken = set()

        # queued words first, oldest first
        remaining = []
        for bank in queue:
            if bank in taken:
                remaining.append(bank)
            else:
                taken.add(bank)

        # then the new beat in word order
        losers = []
        for bank in beat_banks[beat]:
            if bank in taken:
                losers.append(bank)
            else:
                taken.add(bank)

        # the hold is decided on the entries free at the start of the cycle
        if len(losers) <= free:
            remaining.extend(losers)
            beat += 1
        queue = remaining
        cycles += 1
    return cycles


def stall_cycles(beat_banks, depth=4):
    """STALL_CYCLES over beats that reach stage X back to back, with nothing
    else holding them: the cycles in which a beat is held for queue space."""
    return crossbar_cycles(beat_banks, depth) - len(beat_banks)


def frame_banks(entries, beats, group_beats=0, group_step=0):
    """Banks of the enabled words of each beat of a frame of one block, whose
    beat n takes entry n mod len(entries)."""
    placement = Placement(group_beats, group_step)
    banks = []
    for beat in range(beats):
        entry = entries[beat % len(entries)]
        words = placement.word_addresses(entry)
        banks.append([bank_of(words[k]) for k in range(4) if entry.masks[k]])
        placement.advance(entry)
    return banks


def program_banks(program, blocks=BLOCKS_PER_RUN):
    block = [[bank_of(address) for address in words]
             for words in block_word_addresses(program)]
    return block * blocks


def measure(programs, depths=QUEUE_DEPTHS):
    """Beats per cycle of each program at each depth, and overall."""
    table = {}
    totals = {depth: [0, 0] for depth in depths}
    for program in programs:
        banks = program_banks(program)
        for depth in depths:
            cycles = crossbar_cycles(banks, depth)
            table[(program.name, depth)] = len(banks) / cycles
            totals[depth][0] += len(banks)
            totals[depth][1] += cycles
    overall = {depth: beats / cycles for depth, (beats, cycles) in totals.items()}
    return table, overall


def main():
    patch_programs = reference_patch_programs()
    table, overall = measure(patch_programs)
    header = f"{'program':28} {'depth 4':>8} {'depth 1':>8}  writes per byte"
    print(header)
    for program in reference_programs():
        if (program.name, 4) not in table:
            extra, _ = measure([program])
            table.update(extra)
        good, counts, misplaced = exactly_once(program)
        once = "exactly once" if good else (
            f"FAILED min {min(counts)} max {max(counts)} misplaced {misplaced}")
        print(f"{program.name:28} {table[(program.name, 4)]:8.4f} "
              f"{table[(program.name, 1)]:8.4f}  {once}")
    print(f"{'patch programs overall':28} {overall[4]:8.4f} {overall[1]:8.4f}")
    worst = {depth: min(table[(p.name, depth)] for p in patch_programs) for depth in QUEUE_DEPTHS}
    print(f"{'patch programs worst':28} {worst[4]:8.4f} {worst[1]:8.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
