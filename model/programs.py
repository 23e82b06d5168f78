"""Reference pack programs, as DESCRIPTOR, PROGRAM and GROUP register values."""

from dataclasses import dataclass, field

from rebun_model import (
    BEATS_PER_BLOCK, BLOCK_BYTES, DESCRIPTOR_BASE, FORMAT, GEOMETRY, GROUP, LANES,
    ORDER_INTERLEAVED, ORDER_PATCH, ORDER_PLANAR, PROGRAM, Entry, Placement,
    beat_writes, benes_route,
)

PATCH_SIZES = (2, 4, 8, 16, 32)
PATCH_CHANNELS = (1, 2, 4)


@dataclass
class Program:
    name: str
    order: int
    channels: int
    patch: int
    entries: list
    group_beats: int = 0
    group_step: int = 0
    # tile byte of each stream byte of a block, for the exactly-once check
    tile_position: object = field(default=None, repr=False)

    def format_value(self, e4m3=0):
        channels_log2 = self.channels.bit_length() - 1
        patch_log2 = self.patch.bit_length() - 1 if self.order == ORDER_PATCH else 0
        return channels_log2 | (self.order << 4) | (patch_log2 << 8) | (e4m3 << 12)

    def program_value(self, start=0):
        return start | ((len(self.entries) - 1) << 4)

    def group_value(self):
        return self.group_beats | (self.group_step << 16)

    def register_writes(self, width, height, start=0, e4m3=0):
        """(address, data) pairs that load the program and its frame registers."""
        writes = []
        for index, entry in enumerate(self.entries):
            for word, value in enumerate(entry.words()):
                writes.append((DESCRIPTOR_BASE + 16 * (start + index) + word, value))
        writes.append((GEOMETRY, width | (height << 16)))
        writes.append((FORMAT, self.format_value(e4m3)))
        writes.append((PROGRAM, self.program_value(start)))
        writes.append((GROUP, self.group_value()))
        return writes


def routed_entry(destinations, offsets, step):
    """Entry whose permutation sends lane i to output byte destinations[i]."""
    return Entry(benes_route(destinations), (0xFF,) * 4, tuple(offsets), step)


def patch_tile_position(patch, channels):
    """Tile order: per patch, channel by channel, P x P bytes row-major."""
    patch_bytes = patch * patch * channels

    def position(stream_byte):
        patch_index, local = divmod(stream_byte, patch_bytes)
        pixel, channel = divmod(local, channels)
        return patch_index * patch_bytes + channel * patch * patch + pixel

    return position


def patch_program(patch, channels):
    patch_bytes = patch * patch * channels
    position = patch_tile_position(patch, channels)
    name = f"patch_p{patch}_c{channels}"

    if patch_bytes <= LANES:
        # whole patches per beat, so each beat fills four words in a row
        destinations = [position(lane) for lane in range(LANES)]
        entry = routed_entry(destinations, (0, 1, 2, 3), 4)
        return Program(name, ORDER_PATCH, channels, patch, [entry],
                       tile_position=position)

    # one beat holds 32 / C pixels of every channel band of one patch
    words_per_band = 4 // channels
    band_words = patch * patch // 8
    offsets = [band * band_words + word
               for band in range(channels) for word in range(words_per_band)]
    destinations = []
    for lane in range(LANES):
        pixel, channel = divmod(lane, channels)
        destinations.append(8 * words_per_band * channel + pixel)
    entry = routed_entry(destinations, offsets, words_per_band)
    group_beats = patch_bytes // LANES
    group_step = patch_bytes // 8
    if group_beats >= BEATS_PER_BLOCK:
        group_beats = 0
        group_step = 0
    return Program(name, ORDER_PATCH, channels, patch, [entry],
                   group_beats, group_step, tile_position=position)


def row_major_program(order, channels=1):
    name = "planar_row_major" if order == ORDER_PLANAR else f"interleaved_row_major_c{channels}"
    entry = Entry(0, (0xFF,) * 4, (0, 1, 2, 3), 4)
    return Program(name, order, channels, 1, [entry], tile_position=lambda byte: byte)


def interleaved_to_planar_program(channels):
    """Interleaved pixels into one plane per channel within each block."""
    plane_words = BLOCK_BYTES // channels // 8
    words_per_plane = 4 // channels
    offsets = [plane * plane_words + word
               for plane in range(channels) for word in range(words_per_plane)]
    destinations = []
    for lane in range(LANES):
        pixel, channel = divmod(lane, channels)
        destinations.append(8 * words_per_plane * channel + pixel)
    entry = routed_entry(destinations, offsets, words_per_plane)

    def position(stream_byte):
        pixel, channel = divmod(stream_byte, channels)
        return channel * (BLOCK_BYTES // channels) + pixel

    return Program(f"interleaved_to_planar_c{channels}", ORDER_INTERLEAVED, channels, 1,
                   [entry], tile_position=position)


def reference_patch_programs():
    return [patch_program(patch, channels)
            for patch in PATCH_SIZES for channels in PATCH_CHANNELS]


def reference_programs():
    programs = reference_patch_programs()
    programs.append(row_major_program(ORDER_PLANAR))
    programs.append(row_major_program(ORDER_INTERLEAVED, 4))
    programs.append(interleaved_to_planar_program(2))
    programs.append(interleaved_to_planar_program(4))
    return programs


def block_word_addresses(program, beats=BEATS_PER_BLOCK):
    """Word addresses of the enabled words of every beat of one block."""
    placement = Placement(program.group_beats, program.group_step)
    addresses = []
    for beat in range(beats):
        entry = program.entries[beat % len(program.entries)]
        words = placement.word_addresses(entry)
        addresses.append([words[k] for k in range(4) if entry.masks[k]])
        placement.advance(entry)
    return addresses


def write_counts(program):
    """Writes per tile byte over one full block, and the bytes misplaced."""
    placement = Placement(program.group_beats, program.group_step)
    counts = [0] * BLOCK_BYTES
    misplaced = 0
    for beat in range(BEATS_PER_BLOCK):
        entry = program.entries[beat % len(program.entries)]
        stream_bytes = [LANES * beat + lane for lane in range(LANES)]
        for tile_byte, stream_byte in beat_writes(entry, placement.word_addresses(entry),
                                                  stream_bytes):
            counts[tile_byte] += 1
            if program.tile_position(stream_byte) != tile_byte:
                misplaced += 1
        placement.advance(entry)
    return counts, misplaced


def exactly_once(program):
    counts, misplaced = write_counts(program)
    return min(counts) == 1 and max(counts) == 1 and misplaced == 0, counts, misplaced
