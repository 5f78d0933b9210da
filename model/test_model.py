# Reference model checks

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import trq_model as model  # noqa: E402


def run_block(registers, header, coefficients):
    words = [model.header_word(*header)]
    for k, (position, level) in enumerate(coefficients):
        last = k == len(coefficients) - 1
        words.append(model.coefficient_word(0, position, level, last, last))
    return model.price_words(registers, words)


class VlcTables(unittest.TestCase):

    def test_row_lengths(self):
        expected = [40, 18, 5, 4, 3, 3, 3] + [2] * 10 + [1] * 15
        for table in (model.NON_INTRA_LENGTHS, model.INTRA_LENGTHS):
            self.assertEqual([len(row) for row in table], expected)

    def test_non_intra_entries(self):
        cases = {(0, 1): 3, (0, 2): 5, (0, 7): 11, (0, 15): 14, (0, 16): 15, (0, 31): 15,
                 (0, 32): 16, (0, 40): 16, (0, 41): 24, (1, 1): 4, (1, 6): 14, (1, 18): 17,
                 (1, 19): 24, (2, 5): 14, (6, 3): 17, (16, 1): 11, (16, 2): 17, (17, 1): 13,
                 (22, 1): 14, (31, 1): 17, (31, 2): 24, (32, 1): 24, (63, 1): 24}
        for (run, level), length in cases.items():
            self.assertEqual(model.vlc_length(run, level, False), length, (run, level))

    def test_intra_entries(self):
        cases = {(0, 1): 3, (0, 2): 4, (0, 5): 6, (0, 10): 9, (0, 15): 9, (0, 16): 15,
                 (0, 33): 16, (1, 2): 6, (1, 6): 14, (2, 4): 11, (4, 1): 7, (5, 2): 10,
                 (10, 1): 8, (14, 1): 10, (16, 1): 11, (26, 1): 14, (27, 1): 17, (27, 2): 24}
        for (run, level), length in cases.items():
            self.assertEqual(model.vlc_length(run, level, True), length, (run, level))

    def test_end_of_block(self):
        self.assertEqual(model.end_of_block_bits(False), 2)
        self.assertEqual(model.end_of_block_bits(True), 4)


class Arithmetic(unittest.TestCase):

    def test_scale(self):
        self.assertEqual(model.quantiser_scale(9, 1), 10)
        self.assertEqual(model.quantiser_scale(17, 1), 28)
        self.assertEqual(model.quantiser_scale(31, 1), 112)
        self.assertEqual(model.quantiser_scale(31, 0), 62)

    def test_receive_rules(self):
        self.assertEqual(model.parse_word(model.header_word(False, 0, 0)).code, 1)
        word = model.parse_word(model.coefficient_word(3, 17, -2048, True))
        self.assertEqual((word.block, word.position, word.level), (3, 17, -2047))
        self.assertTrue(word.last_in_block)
        self.assertFalse(word.last_in_macroblock)

    def test_dequantize(self):
        registers = model.Registers(4)
        non_intra = model.Header(False, 0, 4)
        intra = model.Header(True, 0, 4)
        word = model.CoefficientWord(0, False, False, 5, -5)
        self.assertEqual(model.dequantize(word, non_intra, registers).magnitude, 44)
        self.assertEqual(model.dequantize(word, intra, registers).magnitude, 40)
        dc = model.CoefficientWord(0, False, False, 0, -2047)
        self.assertEqual(model.dequantize(dc, intra, registers).magnitude, 2047)
        big = model.CoefficientWord(0, False, False, 9, 300)
        self.assertEqual(model.dequantize(big, non_intra, registers).magnitude, 2047)

    def test_requantize(self):
        self.assertEqual(model.requantize(44, 16, 14, False), (2, 3))
        self.assertEqual(model.requantize(12, 16, 14, False), (0, 1))
        self.assertEqual(model.requantize(36, 16, 20, True), (1, 2))
        self.assertEqual(model.requantize(0, 0, 14, False), (2046, 2047))
        self.assertEqual(model.requantize(2047, 1, 1, True), (2046, 2047))
        self.assertEqual(model.reconstruct(3, 224, False), 49)
        self.assertEqual(model.distortion(44, 2, 224, False), 5)


class Trellis(unittest.TestCase):

    def test_hand_computed_block(self):
        # Price non-intra code 4 at scale 8, where lane 3 takes scale 14
        registers = model.Registers(4)
        record = run_block(registers, (False, 0, 4), [(0, 5), (1, 1), (3, -2), (10, 1)])
        lane = record.lanes[3]
        self.assertEqual([lane.cost, lane.pairs, lane.bits], [160, 1, 7])
        self.assertEqual(lane.blocks[0].end_survivor, 3)
        self.assertEqual(record.winner, 3)
        header = "00111" "100000" "00000000000111"
        self.assertEqual(record.bits(), header + "1" "000000" "000000000010")

    def test_whole_block_dropped(self):
        # Drop twelve level-1 coefficients at scale 8 when requantized at scale 16
        registers = model.Registers(4)
        registers.write(0x43, 16 << 8 | 4)
        words = [model.header_word(False, 0, 4),
                 model.coefficient_word(0, 0, 9),
                 model.coefficient_word(0, 1, -6, True)]
        words += [model.coefficient_word(1, position, 1, position == 11) for position in range(12)]
        words.append(model.coefficient_word(4, 2, -7, True, True))
        record = model.price_words(registers, words)
        self.assertEqual(record.code, 8)
        self.assertEqual(record.pattern, 0b100010)
        self.assertEqual(record.lanes[3].blocks[1].cost, 12 * 9)
        self.assertNotIn(1, {pair.block for pair in record.pairs})

    def test_intra_dc_passes_through(self):
        registers = model.Registers(4)
        record = run_block(registers, (True, 1, 31), [(0, -2048)])
        self.assertEqual([(pair.run, pair.level) for pair in record.pairs], [(0, -2047)])
        self.assertEqual(record.bit_count, 4)

    def test_saturation(self):
        # Saturate every path with twenty coefficients of at least 65,000 each
        registers = model.Registers(4)
        for address in range(0x20, 0x40):
            registers.write(address, 0xFFFF)
        for j in range(4):
            registers.write(0x40 + j, (10 * j + 1) << 8 | 30)
        record = run_block(registers, (False, 1, 1), [(position, 64) for position in range(20)])
        self.assertEqual([lane.cost for lane in record.lanes], [model.MAX_COST] * 4)
        self.assertEqual(record.winner, 0)
        self.assertEqual(record.code, 31)
        self.assertEqual(record.lanes[0].blocks[0].end_survivor, 0)

    def test_run_of_63(self):
        registers = model.Registers(4)
        record = run_block(registers, (False, 0, 1), [(63, 200)])
        self.assertEqual(record.pairs[0].run, 63)
        self.assertEqual(record.bit_count, 24 + 2)


class ChipSegments(unittest.TestCase):

    def test_abandoned_macroblock(self):
        chip = model.Chip(4)
        chip.receive(model.header_word(False, 0, 5))
        chip.receive(model.coefficient_word(0, 3, 40))
        chip.receive(model.header_word(False, 0, 5))
        chip.receive(model.coefficient_word(2, 3, 40, True, True))
        chip.wait()
        self.assertEqual(len(chip.segments[0]), 1)
        self.assertEqual(chip.segments[0][0].pattern, 0b001000)
        self.assertEqual(chip.spi_read(0x49), 0x20)

    def test_outside_macroblock_is_rejected(self):
        chip = model.Chip(4)
        with self.assertRaises(model.StimulusError):
            chip.receive(model.coefficient_word(0, 3, 40, True, True))

    def test_expect_words(self):
        chip = model.Chip(4)
        chip.receive(model.header_word(False, 0, 1))
        chip.receive(model.coefficient_word(0, 63, 200, True, True))
        chip.chip_reset()
        words = model.expect_words(chip.segments)
        bits = chip.segments[0][0].bits()
        self.assertEqual(words[:3], [0xE0000001, 44, int(bits[:32], 2)])
        self.assertEqual(words[3], int(bits[32:] + "0" * 20, 2))
        self.assertEqual(words[4:], [0xE0000000, 0xFFFFFFFF])

    def test_unmarked_breach_is_rejected(self):
        chip = model.Chip(3)
        chip.receive(model.header_word(False, 0, 1))
        chip.receive(model.coefficient_word(0, 0, 40))
        with self.assertRaises(model.StimulusError):
            chip.receive(model.coefficient_word(0, 1, 41, last_in_macroblock=True))

    def test_breach_takes_a_place(self):
        chip = model.Chip(3)
        for word in (model.header_word(False, 0, 1), model.coefficient_word(0, 0, 40),
                     model.coefficient_word(0, 1, 41, last_in_macroblock=True)):
            chip.receive(word, breach=True)
        chip.receive(model.header_word(False, 0, 1))
        chip.receive(model.coefficient_word(0, 0, 40, True, True))
        chip.wait()
        self.assertIsInstance(chip.segments[0][0], model.UnspecifiedRecord)
        self.assertIsInstance(chip.segments[0][1], model.Record)
        self.assertIsNone(chip.spi_read(0x4B))
        self.assertEqual(model.expect_words(chip.segments)[:2], [0xE0000002, 0])

if __name__ == "__main__":
    unittest.main(verbosity=2)
