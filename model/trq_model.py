#!/usr/bin/env python3
# Papakura-TRQ reference model

import argparse
import sys
from dataclasses import dataclass, field

MAX_COST = 0xFFFFF
MAX_BIT_COUNT = 16383
MAX_MAGNITUDE = 2047
MAX_LOW_LEVEL = 2046
ESCAPE_BITS = 24
NO_SKIP = 63

NONLINEAR_SCALE = (
    0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 18, 20, 22,
    24, 28, 32, 36, 40, 44, 48, 52, 56, 64, 72, 80, 88, 96, 104, 112,
)

# VLC lengths by run, sign included, ISO/IEC 13818-2 tables B.14 and B.15
NON_INTRA_ROWS = (
    "3 5 6 8 9 9 11 13 13 13 13 14 14 14 14 15*16 16*9",
    "4 7 9 11 13 14 14 16 16 16 16 16 16 16 17 17 17 17",
    "5 8 11 13 14",
    "6 9 13 14",
    "6 11 13",
    "7 11 14",
    "7 13 17",
    "7 13", "8 13", "8 14", "9 14", "9 17", "9 17", "9 17",
    "11 17", "11 17", "11 17",
    "13", "13", "13", "13", "13",
    "14", "14", "14", "14", "14",
    "17", "17", "17", "17", "17",
)
INTRA_ROWS = (
    "3 4 5 6 6 7 7 8 8 9 9 9 9 9 9 15*16 16*9",
    "4 6 8 9 9 14 14 16 16 16 16 16 16 16 17 17 17 17",
    "6 8 9 11 14",
    "6 9 13 14",
    "7 9 13",
    "7 10 14",
    "8 13 17",
    "8 13", "8 13", "8 14", "8 14", "9 17", "9 17", "9 17",
    "10 17", "10 17", "11 17",
    "13", "13", "13", "13", "13",
    "14", "14", "14", "14", "14",
    "17", "17", "17", "17", "17",
)


def expand_row(text):
    lengths = []
    for item in text.split():
        length, _, repeat = item.partition("*")
        lengths.extend([int(length)] * int(repeat or 1))
    return tuple(lengths)


NON_INTRA_LENGTHS = tuple(expand_row(row) for row in NON_INTRA_ROWS)
INTRA_LENGTHS = tuple(expand_row(row) for row in INTRA_ROWS)


def vlc_length(run, level, intra):
    table = INTRA_LENGTHS if intra else NON_INTRA_LENGTHS
    if run < len(table) and 1 <= level <= len(table[run]):
        return table[run][level - 1]
    return ESCAPE_BITS


def end_of_block_bits(intra):
    return 4 if intra else 2


def quantiser_scale(code, q_scale_type):
    return NONLINEAR_SCALE[code] if q_scale_type else 2 * code


class StimulusError(Exception):
    pass


# Receive words

@dataclass(frozen=True)
class Header:
    intra: bool
    q_scale_type: int
    code: int


@dataclass(frozen=True)
class CoefficientWord:
    block: int
    last_in_block: bool
    last_in_macroblock: bool
    position: int
    level: int


def parse_word(word):
    if word >> 23 & 1:
        code = word >> 16 & 31
        return Header(bool(word >> 22 & 1), word >> 21 & 1, code or 1)
    level = word & 0xFFF
    if level & 0x800:
        level -= 0x1000
    return CoefficientWord(
        block=word >> 20 & 7,
        last_in_block=bool(word >> 19 & 1),
        last_in_macroblock=bool(word >> 18 & 1),
        position=word >> 12 & 63,
        level=max(level, -MAX_MAGNITUDE),
    )


def header_word(intra, q_scale_type, code):
    return 1 << 23 | int(intra) << 22 | q_scale_type << 21 | code << 16


def coefficient_word(block, position, level, last_in_block=False, last_in_macroblock=False):
    return (block << 20 | int(last_in_block) << 19 | int(last_in_macroblock) << 18
            | position << 12 | level & 0xFFF)


# Registers

class Registers:

    def __init__(self, lanes):
        self.lanes = lanes
        self.intra_weights = [16] * 64
        self.non_intra_weights = [16] * 64
        self.offsets = list(range(lanes))
        self.lambdas = [16] * lanes
        self.irq_enable = 0
        self.scratch = 0

    def write(self, address, data):
        if address < 0x20:
            self.intra_weights[2 * address] = data & 0xFF
            self.intra_weights[2 * address + 1] = data >> 8 & 0xFF
        elif address < 0x40:
            n = address - 0x20
            self.non_intra_weights[2 * n] = data & 0xFF
            self.non_intra_weights[2 * n + 1] = data >> 8 & 0xFF
        elif address < 0x40 + self.lanes:
            self.offsets[address - 0x40] = data & 31
            self.lambdas[address - 0x40] = data >> 8 & 0xFF
        elif address == 0x4A:
            self.irq_enable = data & 0x30
        elif address == 0x4C:
            self.scratch = data & 0xFFFF

    def read(self, address):
        if 0x40 <= address < 0x40 + self.lanes:
            j = address - 0x40
            return self.lambdas[j] << 8 | self.offsets[j]
        if address == 0x4A:
            return self.irq_enable
        if address == 0x4C:
            return self.scratch
        if address == 0x4D:
            return 0x5100 + self.lanes
        return 0


# Dequantization

@dataclass(frozen=True)
class Entry:
    block: int
    last_in_block: bool
    last_in_macroblock: bool
    position: int
    negative: bool
    magnitude: int
    weight: int


def dequantize(word, header, registers):
    m = min(abs(word.level), MAX_MAGNITUDE)
    s = 1 if word.level else 0
    scale = quantiser_scale(header.code, header.q_scale_type)
    if header.intra:
        weight = registers.intra_weights[word.position]
    else:
        weight = registers.non_intra_weights[word.position]

    if header.intra and word.position == 0:
        magnitude = m
    elif header.intra:
        magnitude = min(2 * m * weight * scale // 32, MAX_MAGNITUDE)
    else:
        magnitude = min((2 * m + s) * weight * scale // 32, MAX_MAGNITUDE)

    return Entry(word.block, word.last_in_block, word.last_in_macroblock, word.position,
                 word.level < 0, magnitude, weight)


# Requantization

@dataclass(frozen=True)
class LaneSetting:
    code: int
    scale: int
    lam: int
    intra: bool


def lane_setting(header, offset, lam):
    code = min(header.code + offset, 31)
    return LaneSetting(code, quantiser_scale(code, header.q_scale_type), lam, header.intra)


def requantize(magnitude, weight, scale, intra):
    step = weight * scale
    if step == 0:
        low = MAX_LOW_LEVEL
    elif intra:
        low = (16 * magnitude + 15) // step
    else:
        q = (32 * magnitude + 31) // step
        low = 0 if q == 0 else (q - 1) // 2
    low = min(low, MAX_LOW_LEVEL)
    return low, low + 1


def reconstruct(level, step, intra):
    if level == 0:
        return 0
    if intra:
        return min(level * step // 16, MAX_MAGNITUDE)
    return min((2 * level + 1) * step // 32, MAX_MAGNITUDE)


def distortion(magnitude, level, step, intra):
    return (magnitude - reconstruct(level, step, intra)) ** 2 // 16


# Trellis lane

# Every survivor keeps the position and address of its last coded input. For survivors 0 to 2
# these are inputs i - 1 to i - 3, so one rule gives the run and the skip from all four.
@dataclass(frozen=True)
class Path:
    cost: int = 0
    pairs: int = 0
    bits: int = 0
    last: tuple = None


@dataclass
class InputTrace:
    low: int
    high: int
    level_choice: int
    skip: int
    predecessor: int


@dataclass
class BlockResult:
    number: int
    cost: int
    pairs: int
    bits: int
    last_address: int
    end_survivor: int


@dataclass
class LaneResult:
    setting: LaneSetting
    cost: int = 0
    bits: int = 0
    pairs: int = 0
    pattern: int = 0
    blocks: list = field(default_factory=list)
    inputs: list = field(default_factory=list)


def saturate(cost):
    return min(cost, MAX_COST)


def best(candidates):
    """Pick the valid path of least cost from (number, path) pairs, the lower number on a tie."""
    valid = [(path.cost, number, path) for number, path in candidates if path is not None]
    if not valid:
        return None, None
    cost, number, path = min(valid, key=lambda item: item[:2])
    return number, path


def advance(survivors, address, entry, setting):
    # Pass intra DC through
    if setting.intra and entry.position == 0:
        dc = Path(0, 1, 0, (entry.position, address))
        return [dc, None, None, None], InputTrace(0, 0, 0, NO_SKIP, None)

    # Find the two nearest levels
    low, high = requantize(entry.magnitude, entry.weight, setting.scale, setting.intra)
    step = entry.weight * setting.scale
    low_distortion = distortion(entry.magnitude, low, step, setting.intra)
    high_distortion = distortion(entry.magnitude, high, step, setting.intra)

    # Price the coding branch from every valid survivor
    branches = []
    for number, path in enumerate(survivors):
        if path is None:
            continue
        last_position = path.last[0] if path.last else -1
        run = entry.position - last_position - 1
        high_cost = high_distortion + setting.lam * vlc_length(run, high, setting.intra)
        low_cost = low_distortion + setting.lam * vlc_length(run, low, setting.intra)
        if low == 0 or high_cost < low_cost:
            level, branch_cost = high, high_cost
        else:
            level, branch_cost = low, low_cost
        branches.append((saturate(path.cost + branch_cost), number, run, level, path))

    # Take the cheapest branch into survivor 0
    cost, number, run, level, predecessor = min(branches, key=lambda branch: branch[:2])
    coded = Path(cost, predecessor.pairs + 1,
                 predecessor.bits + vlc_length(run, level, setting.intra),
                 (entry.position, address))
    skip = address - 1 - predecessor.last[1] if predecessor.last else NO_SKIP
    trace = InputTrace(low, high, int(level == high), skip, number)

    # Shift the survivors on a drop
    if low > 0:
        return [coded, None, None, None], trace
    drop_cost = distortion(entry.magnitude, 0, step, setting.intra)
    _, merged = best([(2, survivors[2]), (3, survivors[3])])
    dropped = [grow(path, drop_cost) for path in (survivors[0], survivors[1], merged)]
    return [coded] + dropped, trace


def grow(path, cost):
    if path is None:
        return None
    return Path(saturate(path.cost + cost), path.pairs, path.bits, path.last)


def end_block(survivors, number, setting):
    # Close every survivor, an empty survivor 3 without end of block
    eob = end_of_block_bits(setting.intra)
    ends = []
    for survivor, path in enumerate(survivors):
        if path is None:
            ends.append((survivor, None))
        elif path.last is None:
            ends.append((survivor, path))
        else:
            ends.append((survivor, Path(saturate(path.cost + setting.lam * eob), path.pairs,
                                        path.bits + eob, path.last)))
    survivor, path = best(ends)
    last_address = path.last[1] if path.last else None
    return BlockResult(number, path.cost, path.pairs, path.bits, last_address, survivor)


def run_lane(setting, entries):
    result = LaneResult(setting)
    survivors = None
    for address, entry in enumerate(entries):
        if survivors is None:
            survivors = [None, None, None, Path()]
        survivors, trace = advance(survivors, address, entry, setting)
        result.inputs.append(trace)
        if entry.last_in_block:
            result.blocks.append(end_block(survivors, entry.block, setting))
            survivors = None

    # Add up the macroblock
    for block in result.blocks:
        result.cost += block.cost
        result.bits += block.bits
        result.pairs += block.pairs
        if block.pairs:
            result.pattern |= 1 << (5 - block.number)
    result.bits = min(result.bits, MAX_BIT_COUNT)
    return result


# Selector and packer

@dataclass(frozen=True)
class Pair:
    block: int
    last: bool
    run: int
    level: int
    address: int


@dataclass
class Record:
    code: int
    pattern: int
    bit_count: int
    pairs: list
    winner: int
    lanes: list
    entries: list

    def bits(self):
        text = f"{self.code:05b}{self.pattern:06b}{self.bit_count:014b}"
        for pair in self.pairs:
            text += f"{int(pair.last):01b}{pair.run:06b}{pair.level & 0xFFF:012b}"
        return text


@dataclass
class UnspecifiedRecord:
    """Place of a macroblock that breaks the receive rules, which may hold one record of any content or none."""
    words: list


def trace_block(block, inputs):
    addresses = []
    address = block.last_address
    for _ in range(block.pairs):
        addresses.append(address)
        address = address - 1 - inputs[address].skip
    if inputs[addresses[-1]].skip != NO_SKIP:
        raise AssertionError(f"trace of block {block.number} ends at a word with a predecessor")
    return addresses[::-1]


def pack(lane, entries):
    setting = lane.setting
    pairs = []
    for block in lane.blocks:
        if not block.pairs:
            continue
        addresses = trace_block(block, lane.inputs)
        previous = -1
        for address in addresses:
            entry = entries[address]
            if setting.intra and entry.position == 0:
                magnitude = entry.magnitude
            else:
                low, high = requantize(entry.magnitude, entry.weight, setting.scale, setting.intra)
                magnitude = high if lane.inputs[address].level_choice else low
            level = -magnitude if entry.negative else magnitude
            pairs.append(Pair(block.number, address == addresses[-1],
                              entry.position - previous - 1, level, address))
            previous = entry.position
    return pairs


def price_macroblock(settings, entries):
    lanes = [run_lane(setting, entries) for setting in settings]
    winner = min(range(len(lanes)), key=lambda j: (lanes[j].cost, j))
    lane = lanes[winner]
    pairs = pack(lane, entries)
    return Record(lane.setting.code, lane.pattern, lane.bits, pairs, winner, lanes, entries)


def lane_settings(header, registers):
    return [lane_setting(header, registers.offsets[j], registers.lambdas[j])
            for j in range(registers.lanes)]


def price_words(registers, words):
    header = parse_word(words[0])
    entries = [dequantize(parse_word(word), header, registers) for word in words[1:]]
    return price_macroblock(lane_settings(header, registers), entries)


# Chip

@dataclass
class Macroblock:
    header: Header
    settings: list
    entries: list = field(default_factory=list)
    breach: bool = False
    words: list = field(default_factory=list)


class Chip:
    """Records by segment, as the transmit port gives them when no word is lost."""

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.segments = []
        self.chip_reset()

    def chip_reset(self):
        self.registers = Registers(self.lanes)
        self.rx_overflow = 0
        self.mb_abort = 0
        self.pending_abort = False
        self.record_count = 0
        self.settled = True
        self.start_segment()

    def start_segment(self):
        self.segments.append([])
        self.open = None
        self.dropping = False

    # Receive port

    def receive(self, word, forced=False, breach=False):
        self.settled = False

        # A word sent against almost-full is taken as lost to an overflow. The cases send such
        # words only where the input FIFO is full or the macroblock is lost all the same.
        if forced:
            if breach:
                raise StimulusError(f"word {word:06x} is both forced and part of a breach")
            self.rx_overflow = 1
            self.dropping = True
            return
        parsed = parse_word(word)
        if isinstance(parsed, Header):
            self.take_header(parsed, breach)
        elif not self.dropping:
            self.take_coefficient(parsed, word, breach)

    def take_header(self, header, breach=False):
        self.dropping = False
        if self.open is not None and self.open.breach:
            raise StimulusError("a macroblock that breaks the receive rules must end with a last-in-macroblock word")
        if self.open is not None or self.pending_abort:
            self.mb_abort = 1
        self.pending_abort = False
        self.open = Macroblock(header, lane_settings(header, self.registers), breach=breach)

    def take_coefficient(self, word, raw, breach=False):
        macroblock = self.open
        if macroblock is None:
            raise StimulusError(f"coefficient word {raw:06x} outside a macroblock")
        if breach != macroblock.breach:
            raise StimulusError(f"word {raw:06x} is marked apart from its macroblock as a breach")
        if breach:
            self.take_breach(macroblock, word, raw)
            return
        self.check_order(macroblock, word, raw)
        macroblock.entries.append(dequantize(word, macroblock.header, self.registers))
        if word.last_in_macroblock:
            record = price_macroblock(macroblock.settings, macroblock.entries)
            self.segments[-1].append(record)
            if self.record_count is not None:
                self.record_count = (self.record_count + 1) & 0xFFFF
            self.open = None

    # The output is not specified from a breach until the next header, so the place of the macroblock
    # takes one record of any content or none, and the record count and mb_abort depend on the chip
    def take_breach(self, macroblock, word, raw):
        macroblock.words.append(raw)
        if word.last_in_macroblock:
            self.segments[-1].append(UnspecifiedRecord(macroblock.words))
            self.record_count = None
            if self.mb_abort != 1:
                self.mb_abort = None
            self.open = None

    def check_order(self, macroblock, word, raw):
        if word.level == 0:
            raise StimulusError(f"word {raw:06x} has level 0")
        if word.block > 5:
            raise StimulusError(f"word {raw:06x} has block number {word.block}")
        if word.last_in_macroblock and not word.last_in_block:
            raise StimulusError(f"word {raw:06x} ends the macroblock but not its block")
        entries = macroblock.entries
        block_open = entries and not entries[-1].last_in_block
        if block_open:
            if word.block != entries[-1].block or word.position <= entries[-1].position:
                raise StimulusError(f"word {raw:06x} is out of order in its block")
        else:
            if entries and word.block <= entries[-1].block:
                raise StimulusError(f"word {raw:06x} repeats or reverses a block number")
            if macroblock.header.intra and word.position != 0:
                raise StimulusError(f"intra block of word {raw:06x} does not begin with DC")

    # SPI

    def spi_write(self, address, data):
        if address == 0x48:
            if data & 7:
                raise StimulusError("soft resets go through the soft reset command")
        elif address == 0x49:
            if data & 0x10:
                self.rx_overflow = 0
            if data & 0x20:
                self.mb_abort = 0 if self.settled else None
        else:
            self.registers.write(address, data)

    def spi_read(self, address):
        """Expected read data, or None where it depends on timing."""
        if address == 0x49:
            if not self.settled or self.mb_abort is None:
                return None
            return self.rx_overflow << 4 | self.mb_abort << 5
        if address == 0x4B:
            return self.record_count if self.settled else None
        return self.registers.read(address)

    # Resets and waits

    def soft_reset(self, paths):
        # Note whether the next header will abandon a macroblock left in the lanes. A receive-path reset
        # abandons the open macroblock itself, if the chip had read its header by then.
        receive_only = paths & 3 == 1
        self.pending_abort = paths & 3 == 0 and self.open is not None
        if receive_only and not (self.settled and self.open is None) and self.mb_abort != 1:
            self.mb_abort = None

        self.record_count = None
        self.start_segment()
        self.dropping = bool(paths & 1)

    def wait(self):
        # A wait must end on a record that the chip has to send, since an empty place can't be told from a late record
        records = self.segments[-1]
        if records and isinstance(records[-1], UnspecifiedRecord):
            raise StimulusError("a wait directly after a breached macroblock can't be decided")
        self.settled = True


# Stimulus file

def read_commands(path):
    commands = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                commands.append(int(text, 16))
    return commands


def run_commands(chip, commands, log=None):
    for number, command in enumerate(commands):
        kind = command >> 28
        if kind == 0:
            if command >> 26 & 3:
                raise StimulusError(f"command {number}: unknown bits in {command:08x}")
            chip.receive(command & 0xFFFFFF, forced=bool(command >> 24 & 1), breach=bool(command >> 25 & 1))
        elif kind == 1:
            chip.spi_write(command >> 16 & 0x7F, command & 0xFFFF)
        elif kind == 4:
            address = command >> 16 & 0x7F
            expected = chip.spi_read(address)
            if log and expected is None:
                log(f"command {number}: read of {address:02x} depends on timing")
            elif log and expected != command & 0xFFFF:
                log(f"command {number}: read of {address:02x} expects {command & 0xFFFF:04x}, "
                    f"model gives {expected:04x}")
        elif kind == 5:
            chip.soft_reset(command & 7)
        elif kind == 6:
            chip.wait()
        elif kind == 7:
            chip.chip_reset()
        elif kind not in (2, 3, 8):
            raise StimulusError(f"command {number}: unknown command {command:08x}")
    return chip.segments


# A length of 0 stands for the place of a breached macroblock, with no words behind it
def expect_words(segments):
    words = []
    for records in segments:
        words.append(0xE0000000 | len(records))
        for record in records:
            if isinstance(record, UnspecifiedRecord):
                words.append(0)
                continue
            bits = record.bits()
            words.append(len(bits))
            padded = bits + "0" * (-len(bits) % 32)
            words.extend(int(padded[k:k + 32], 2) for k in range(0, len(padded), 32))
    words.append(0xFFFFFFFF)
    return words


def describe(record, detail=False):
    if isinstance(record, UnspecifiedRecord):
        return f"unspecified, a breached macroblock of {len(record.words)} coefficient words"
    lines = [f"code {record.code:2d}  pattern {record.pattern:06b}  bits {record.bit_count:5d}  "
             f"pairs {len(record.pairs):3d}  lane {record.winner}  length {len(record.bits())}"]
    for block in sorted({pair.block for pair in record.pairs}):
        pairs = " ".join(f"{pair.run}/{pair.level}" for pair in record.pairs if pair.block == block)
        lines.append(f"  block {block}: {pairs}")
    if detail:
        for j, lane in enumerate(record.lanes):
            lines.append(f"  lane {j}: code {lane.setting.code} scale {lane.setting.scale} "
                         f"lambda {lane.setting.lam} cost {lane.cost} bits {lane.bits} "
                         f"pairs {lane.pairs} pattern {lane.pattern:06b}")
            for block in lane.blocks:
                lines.append(f"    block {block.number}: cost {block.cost} pairs {block.pairs} "
                             f"bits {block.bits} last {block.last_address} "
                             f"end survivor {block.end_survivor}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Papakura-TRQ reference model")
    parser.add_argument("stim", help="stimulus file, one hex command per line")
    parser.add_argument("--lanes", type=int, default=4, choices=(3, 4, 5))
    parser.add_argument("--detail", action="store_true", help="print every lane's blocks")
    parser.add_argument("--expect", action="store_true", help="print expected words instead")
    args = parser.parse_args(argv)

    chip = Chip(args.lanes)
    segments = run_commands(chip, read_commands(args.stim), log=print)
    if args.expect:
        for word in expect_words(segments):
            print(f"{word:08x}")
        return 0

    for s, records in enumerate(segments):
        print(f"segment {s}: {len(records)} records")
        for r, record in enumerate(records):
            print(f"record {r}  " + describe(record, args.detail))
            if not isinstance(record, UnspecifiedRecord):
                print(f"  {record.bits()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
