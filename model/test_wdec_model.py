import random
import tempfile
import unittest
from fractions import Fraction
from pathlib import Path

import gen_vectors
import wdec_model as model


def rational_product(a, b):
    value = Fraction(model.bf16_to_float(a)) * Fraction(model.bf16_to_float(b))
    sign = 0x8000 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    significand = round(magnitude / Fraction(2) ** (exponent - 7))
    if significand == 256:
        significand = 128
        exponent += 1
    biased = exponent + 127
    if biased >= 255:
        return sign | 0x7F80
    if biased <= 0:
        return sign
    return sign | (biased << 7) | (significand - 128)


class ProductTest(unittest.TestCase):
    def check(self, a, b, expected):
        self.assertEqual(f"{model.bf16_multiply(a, b):04x}", f"{expected:04x}", f"{a:04x} x {b:04x}")
        self.assertEqual(f"{model.bf16_multiply(b, a):04x}", f"{expected:04x}", f"{b:04x} x {a:04x}")

    def test_exact(self):
        self.check(0x3F80, 0x3F80, 0x3F80)
        self.check(0x3FC0, 0x3FC0, 0x4010)
        self.check(0x4040, 0x4000, 0x40C0)

    def test_round_below_half(self):
        # 129 x 129 = 16641, one over the kept 130
        self.check(0x3F81, 0x3F81, 0x3F82)

    def test_tie_to_even(self):
        # 129 x 192 = 193.5 x 128 rounds up, 131 x 192 = 196.5 x 128 stays
        self.check(0x3F81, 0x3FC0, 0x3FC2)
        self.check(0x3F83, 0x3FC0, 0x3FC4)

    def test_tie_to_even_above_two(self):
        # 192 x 194 = 145.5 x 256 rounds up, 192 x 198 = 148.5 x 256 stays
        self.check(0x3FC0, 0x3FC2, 0x4012)
        self.check(0x3FC0, 0x3FC6, 0x4014)

    def test_carry_out(self):
        # 181 x 181 = 32761 rounds to 256 x 128
        self.check(0x3FB5, 0x3FB5, 0x4000)
        self.check(0x00B5, 0x3F35, 0x0080)

    def test_overflow(self):
        self.check(0x7F00, 0x4000, 0x7F80)
        self.check(0x7F40, 0x4000, 0x7F80)
        self.check(0xFF7F, 0x3F81, 0xFF80)
        self.check(0x7F7F, 0x3F80, 0x7F7F)

    def test_underflow(self):
        self.check(0x0080, 0x3F00, 0x0000)
        self.check(0x8080, 0x3F00, 0x8000)
        self.check(0x00C0, 0x3F00, 0x0000)
        self.check(0x0080, 0x3F80, 0x0080)

    def test_subnormal_input(self):
        self.check(0x0001, 0x3F80, 0x0000)
        self.check(0x807F, 0x4000, 0x8000)
        self.check(0x0040, 0x7F7F, 0x0000)

    def test_nan(self):
        self.check(0x7FC1, 0x3F80, 0x7FC0)
        self.check(0xFFFF, 0x0000, 0x7FC0)
        self.check(0x7F81, 0x7F80, 0x7FC0)
        self.check(0xFFC0, 0xBF80, 0x7FC0)

    def test_infinity_times_zero(self):
        self.check(0x7F80, 0x0000, 0x7FC0)
        self.check(0xFF80, 0x8000, 0x7FC0)
        self.check(0x7F80, 0x8000, 0x7FC0)
        self.check(0x7F80, 0x0001, 0x7FC0)

    def test_infinity(self):
        self.check(0x7F80, 0xFF80, 0xFF80)
        self.check(0xFF80, 0xBF80, 0x7F80)
        self.check(0x7F80, 0x0080, 0x7F80)

    def test_signs(self):
        self.check(0xBF80, 0x3FC0, 0xBFC0)
        self.check(0xBF80, 0xBF80, 0x3F80)
        self.check(0x8000, 0x3F80, 0x8000)
        self.check(0x8000, 0x8000, 0x0000)
        self.check(0x0000, 0xBF80, 0x8000)

    def test_random_against_rational(self):
        generator = random.Random(11)
        for _ in range(3000):
            a = generator.getrandbits(1) << 15 | generator.randint(1, 254) << 7 | generator.getrandbits(7)
            b = generator.getrandbits(1) << 15 | generator.randint(1, 254) << 7 | generator.getrandbits(7)
            self.assertEqual(f"{model.bf16_multiply(a, b):04x}", f"{rational_product(a, b):04x}", f"{a:04x} x {b:04x}")


class HashTest(unittest.TestCase):
    def test_states(self):
        cases = [
            (0x0000, 0, 0),
            (0x0100, 1, 0),
            (0x1000, 256, 0),
            (0x00B5, 0, 0),
            (0x00B6, 0, 1),
            (0x01FF, 3, 1),
            (0x1234, 331, 0),
            (0xFFFF, 510, 0),
        ]
        for state, index, sign in cases:
            self.assertEqual(model.hash_state(state), (index, sign), f"{state:04x}")

    def test_taps(self):
        code = (0xABC << 500) | 0x123
        self.assertEqual(model.trellis_state(code, 0), 0x0123)
        self.assertEqual(model.trellis_state(code, 1), 0x0012)
        self.assertEqual(model.trellis_state(code, 124), 0xABC0)

    def test_tail_biting(self):
        code = (0xABC << 500) | 0x123
        self.assertEqual(model.trellis_state(code, 125), 0x3ABC)
        self.assertEqual(model.trellis_state(code, 126), 0x23AB)
        self.assertEqual(model.trellis_state(code, 127), 0x123A)


class CodebookTest(unittest.TestCase):
    def test_layout(self):
        self.assertEqual(model.codebook_entry(0x3F80, 0x4000), 0x40003F80)
        entries = [0] * model.CODEBOOK_ENTRIES
        entries[2] = 0x11112222
        entries[3] = 0x33334444
        entries[511] = 0x55556666
        words = model.sram_words(entries)
        self.assertEqual(words[1], 0x3333444411112222)
        self.assertEqual(words[255], 0x5555666600000000)
        self.assertEqual(model.read_entry(words, 2), 0x11112222)
        self.assertEqual(model.read_entry(words, 3), 0x33334444)
        self.assertEqual(model.read_entry(words, 511), 0x55556666)

    def test_sign_base(self):
        self.assertEqual(model.select_and_sign(0x40003F80, 0, 0x0000), (0x3F80, 0x4000))
        self.assertEqual(model.select_and_sign(0x40003F80, 1, 0x0000), (0x3F80, 0xC000))
        self.assertEqual(model.select_and_sign(0x40003F80, 0, 0x8000), (0x3F80, 0x4000))
        self.assertEqual(model.select_and_sign(0xC000BF80, 1, 0x8000), (0xBF80, 0x4000))

    def test_sign_eco1(self):
        self.assertEqual(model.select_and_sign(0x40003F80, 0, 0x8000, eco1=True), (0xBF80, 0xC000))
        self.assertEqual(model.select_and_sign(0x40003F80, 1, 0x7FFF, eco1=True), (0x3F80, 0x4000))
        self.assertEqual(model.select_and_sign(0xC0003F80, 1, 0xFFFF, eco1=True), (0xBF80, 0x4000))


class VectorTest(unittest.TestCase):
    def test_committed_vectors_are_current(self):
        cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
        with tempfile.TemporaryDirectory() as folder:
            gen_vectors.main_into(Path(folder))
            for name in ("bf16_products.hex", "tiles.hex", "tiles_eco1.hex"):
                self.assertEqual((Path(folder) / name).read_text(), (cases / name).read_text(), name)

    # the golden tiles must tell the sign rules apart on both weights
    def test_tiles_separate_sign_rules(self):
        first_only = 0
        second_differs = 0
        for matrix in gen_vectors.tile_matrices():
            for code, _ in matrix:
                for step in range(model.STEPS):
                    state = model.trellis_state(code, step)
                    sign = model.hash_state(state)[1]
                    top = state >> 15
                    first_only += top
                    second_differs += top != sign
        self.assertGreater(first_only, 100)
        self.assertGreater(second_differs, 100)


def hand_codebook():
    entries = [0] * model.CODEBOOK_ENTRIES
    entries[0] = model.codebook_entry(0x3F80, 0x4000)
    entries[129] = model.codebook_entry(0x4080, 0x4040)
    entries[356] = model.codebook_entry(0x40C0, 0x40A0)
    return model.sram_words(entries)


class TileTest(unittest.TestCase):
    # code 0x00b6: step 0 has state 0x00b6 (index 0, sign 1), steps 126 and 127
    # wrap to states 0xb600 (index 356) and 0x0b60 (index 129), all others index 0
    def test_decode_base(self):
        scales = [0x3F80] * 15 + [0x4000]
        rows = model.decode_tile(0x00B6, scales, hand_codebook())
        self.assertEqual(rows[0], [0x3F80, 0xC000] + [0x3F80, 0x4000] * 7)
        for row in range(1, 15):
            self.assertEqual(rows[row], [0x3F80, 0x4000] * 8)
        self.assertEqual(rows[15], [0x4000, 0x4080] * 6 + [0x4140, 0x4120, 0x4100, 0x40C0])

    def test_decode_eco1(self):
        scales = [0x3F80] * 15 + [0x4000]
        rows = model.decode_tile(0x00B6, scales, hand_codebook(), eco1=True)
        self.assertEqual(rows[0], [0x3F80, 0x4000] * 8)
        self.assertEqual(rows[15], [0x4000, 0x4080] * 6 + [0xC140, 0xC120, 0x4100, 0x40C0])

    def test_row_packing(self):
        row = [0x1000 + column for column in range(16)]
        value = model.pack_row(row)
        self.assertEqual(value & 0xFFFF, 0x1000)
        self.assertEqual(value >> 240, 0x100F)
        self.assertEqual(model.unpack_row(value), row)


class BeatTest(unittest.TestCase):
    def test_code_split(self):
        self.assertEqual(model.tile_to_beats(1 << 383, [0] * 16), (1 << 383, 0))
        self.assertEqual(model.tile_to_beats(1 << 384, [0] * 16), (0, 1))
        self.assertEqual(model.tile_to_beats(1 << 511, [0] * 16), (0, 1 << 127))

    def test_scales(self):
        scales = [0] * 16
        scales[0] = 0xBF80
        scales[15] = 0x3F80
        beat0, beat1 = model.tile_to_beats(0, scales)
        self.assertEqual(beat0, 0)
        self.assertEqual(beat1, (0x3F80 << 368) | (0xBF80 << 128))

    def test_round_trip(self):
        generator = random.Random(5)
        for _ in range(20):
            code = generator.getrandbits(512)
            scales = [generator.getrandbits(16) for _ in range(16)]
            beat0, beat1 = model.tile_to_beats(code, scales)
            self.assertLess(beat0, 1 << 384)
            self.assertLess(beat1, 1 << 384)
            self.assertEqual(model.beats_to_tile(beat0, beat1), (code, scales))


class PortTest(unittest.TestCase):
    def test_tile_counts(self):
        self.assertEqual(model.port_tile_counts(1), [1, 0, 0, 0, 0, 0])
        self.assertEqual(model.port_tile_counts(6), [1, 1, 1, 1, 1, 1])
        self.assertEqual(model.port_tile_counts(7), [2, 1, 1, 1, 1, 1])
        self.assertEqual(model.port_tile_counts(14), [3, 3, 2, 2, 2, 2])

    def test_boundary_idle(self):
        self.assertEqual(model.boundary_idle_cycles(12), [0] * 6)
        self.assertEqual(model.boundary_idle_cycles(7), [0, 16, 16, 16, 16, 16])
        self.assertEqual(model.boundary_idle_cycles(14, lanes=4), [0, 0, 32, 32, 32, 32])

    def test_link_beats(self):
        matrix = [(0, [0] * 16), (1 << 384, [0] * 16)]
        self.assertEqual(model.link_beats([matrix, matrix[:1]]),
                         [(0, 0), (0, 0), (0, 1), (1, 1), (0, 1), (0, 1)])

    def test_streams(self):
        words = hand_codebook()
        tiles = [(0, [0x3F80 + number] * 16) for number in range(9)]
        first, second = tiles[:7], tiles[7:]
        streams = model.expected_port_rows([first, second], words)

        def rows(tile):
            return [model.pack_row(row) for row in model.decode_tile(tile[0], tile[1], words)]

        self.assertEqual(streams[0], rows(tiles[0]) + rows(tiles[6]) + rows(tiles[7]))
        self.assertEqual(streams[1], rows(tiles[1]) + rows(tiles[8]))
        self.assertEqual(streams[2], rows(tiles[2]))
        self.assertEqual(streams[5], rows(tiles[5]))
        self.assertEqual(model.tile_ports(first), [0, 1, 2, 3, 4, 5, 0])


class LostTileTest(unittest.TestCase):
    def test_lost_tile_shifts_ports(self):
        tiles = [(number, [0] * 16) for number in range(8)]
        taken = model.taken_matrices([tiles], {2})
        self.assertEqual(taken, [tiles[:2] + tiles[3:]])
        self.assertEqual(model.tile_ports(taken[0])[2:4], [2, 3])
        self.assertEqual(taken[0][2][0], 3)

    def test_lost_last_tile_joins_matrices(self):
        first = [(number, [0] * 16) for number in range(3)]
        second = [(number, [0] * 16) for number in range(3, 5)]
        self.assertEqual(model.taken_matrices([first, second], {2}), [first[:2] + second])
        self.assertEqual(model.taken_matrices([first, second], {0}), [first[1:], second])
        self.assertEqual(model.taken_matrices([first, second], set()), [first, second])


def link_run(latency, cycles, release_chance, eco2=True, seed=1):
    """A sender that offers tiles back to back whenever it saw wb_ready within
    the last latency cycles, and a dispatcher that frees an entry at random."""
    generator = random.Random(seed)
    ingress = model.Ingress(eco2=eco2)
    seen = []
    outcomes = []
    beat = 0
    for _ in range(cycles):
        seen.append(ingress.ready)
        allowed = any(seen[-1 - latency:])
        valid = beat == 1 or allowed
        used = ingress.ENTRIES - ingress.free
        release = used > 0 and generator.random() < release_chance
        outcome = ingress.cycle(valid, release)
        if outcome is not None:
            outcomes.append(outcome)
            beat ^= 1
    return outcomes


class IngressTest(unittest.TestCase):
    def test_ready_threshold(self):
        for eco2, last_ready_free in ((False, 1), (True, 3)):
            ingress = model.Ingress(eco2=eco2)
            ingress.cycle(False)
            free_when_ready = []
            while ingress.free:
                if ingress.ready:
                    free_when_ready.append(ingress.free)
                ingress.cycle(True)
                ingress.cycle(True)
            self.assertEqual(min(free_when_ready), last_ready_free)
            self.assertFalse(ingress.ready)

    def test_base_takes_no_beat_without_ready(self):
        ingress = model.Ingress()
        self.assertIsNone(ingress.cycle(True))
        self.assertEqual(ingress.cycle(True), "stored")
        for _ in range(20):
            ingress.cycle(True)
        self.assertEqual(ingress.free, 0)
        self.assertIsNone(ingress.cycle(True))

    def test_lost_beat_drops_its_beat_1(self):
        ingress = model.Ingress(eco2=True)
        for _ in range(12):
            self.assertEqual(ingress.cycle(True), "stored")
        self.assertEqual(ingress.cycle(True), "lost")
        self.assertEqual(ingress.cycle(True, release=True), "dropped")
        self.assertEqual(ingress.cycle(True), "stored")
        self.assertEqual(ingress.cycle(True), "stored")
        self.assertEqual(ingress.free, 0)

    def test_latency_five_loses_nothing(self):
        for seed in range(40):
            for chance in (0.0, 0.05, 0.2, 0.5):
                outcomes = link_run(5, 400, chance, seed=seed)
                self.assertNotIn("lost", outcomes, f"seed {seed}, release chance {chance}")
                self.assertGreater(len(outcomes), 10)

    def test_latency_six_can_lose(self):
        outcomes = link_run(6, 100, 0.0)
        self.assertEqual(outcomes.count("stored"), 12)
        self.assertEqual(outcomes[12:14], ["lost", "dropped"])

    def test_sustained_latency_five(self):
        outcomes = link_run(5, 2000, 0.375)
        self.assertNotIn("lost", outcomes)
        self.assertGreater(len(outcomes), 1400)


class RegisterTest(unittest.TestCase):
    def setUp(self):
        self.registers = model.RegisterModel()
        self.registers.synchronize()

    def test_reset_values(self):
        registers = model.RegisterModel()
        for address in (0x000, 0x004, 0x008, 0x00C, 0x010):
            self.assertEqual(registers.read(address), ("OKAY", 0))
        registers.synchronize()
        self.assertEqual(registers.read(0x004), ("OKAY", 0x001))

    def test_field_widths(self):
        self.assertEqual(self.registers.write(0x000, 0xFFFFFFFF), "OKAY")
        self.assertEqual(self.registers.read(0x000), ("OKAY", 1))
        self.assertEqual(self.registers.write(0x008, 0x1FF), "OKAY")
        self.assertEqual(self.registers.read(0x008), ("OKAY", 0xFF))

    def test_codebook_word(self):
        registers = self.registers
        registers.write(0x008, 5)
        registers.write(0x00C, 0x3F804000)
        self.assertEqual(registers.write(0x010, 0x40403F00), "OKAY")
        self.assertEqual(registers.read(0x008), ("OKAY", 6))
        self.assertEqual(registers.read(0x004), ("OKAY", 0x005))
        registers.synchronize()
        self.assertEqual(registers.codebook[5], 0x40403F003F804000)
        self.assertEqual(registers.read(0x004), ("OKAY", 0x001))

    def test_address_wraps(self):
        registers = self.registers
        registers.write(0x008, 0xFF)
        registers.write(0x010, 1)
        registers.write(0x010, 2)
        self.assertEqual(registers.read(0x008), ("OKAY", 1))
        self.assertEqual(registers.codebook[0xFF], 1 << 32)
        registers.synchronize()
        self.assertEqual(registers.codebook[0x00], 2 << 32)

    def test_refused_while_enabled(self):
        registers = self.registers
        registers.write(0x000, 1)
        self.assertEqual(registers.read(0x004), ("OKAY", 0x001))
        self.assertEqual(registers.write(0x010, 7), "ERROR")
        self.assertEqual(registers.read(0x008), ("OKAY", 0))
        self.assertEqual(registers.read(0x010), ("OKAY", 0))
        registers.synchronize()
        self.assertEqual(registers.read(0x004), ("OKAY", 0))

    def test_refused_while_busy_or_in_reset(self):
        registers = self.registers
        registers.set_main_drained(False)
        registers.synchronize()
        self.assertEqual(registers.write(0x010, 7), "ERROR")
        registers.set_main_drained(True)
        registers.set_main_reset(True)
        self.assertEqual(registers.read(0x004), ("OKAY", 0x002))
        self.assertEqual(registers.write(0x010, 7), "ERROR")
        registers.set_main_reset(False)
        self.assertEqual(registers.write(0x010, 7), "ERROR")
        registers.synchronize()
        self.assertEqual(registers.write(0x010, 7), "OKAY")

    def test_drop(self):
        registers = self.registers
        registers.write(0x010, 7)
        registers.write(0x000, 1)
        registers.synchronize()
        self.assertEqual(registers.codebook[0], 0)
        self.assertEqual(registers.read(0x004), ("OKAY", 0x100))
        registers.write(0x004, 0xFF)
        self.assertEqual(registers.read(0x004), ("OKAY", 0x100))
        registers.write(0x004, 0x100)
        self.assertEqual(registers.read(0x004), ("OKAY", 0x000))

    def test_bad_access(self):
        registers = self.registers
        self.assertEqual(registers.write(0x000, 1, size=1), "ERROR")
        self.assertEqual(registers.read(0x000), ("OKAY", 0))
        self.assertEqual(registers.read(0x014), ("ERROR", 0))
        self.assertEqual(registers.read(0x001), ("ERROR", 0))
        self.assertEqual(registers.write(0xFFC, 1), "ERROR")

    def test_main_reset_with_word_held(self):
        registers = self.registers
        registers.write(0x010, 7)
        registers.set_main_reset(True)
        self.assertEqual(registers.read(0x004), ("OKAY", 0x202))
        registers.set_main_reset(False)
        registers.synchronize()
        self.assertEqual(registers.codebook[0], 0)
        self.assertEqual(registers.read(0x004), ("OKAY", 0x201))
        registers.write(0x004, 0x100)
        self.assertEqual(registers.read(0x004), ("OKAY", 0x201))
        registers.write(0x004, 0x200)
        self.assertEqual(registers.read(0x004), ("OKAY", 0x001))
        registers.write(0x010, 9)
        registers.set_main_reset(True, write_pending=True)
        self.assertEqual(registers.codebook[1], 9 << 32)

    def test_no_abort_without_word(self):
        registers = self.registers
        registers.write(0x010, 7)
        registers.synchronize()
        registers.set_main_reset(True)
        registers.set_main_reset(False)
        registers.synchronize()
        self.assertEqual(registers.codebook[0], 7 << 32)
        self.assertEqual(registers.read(0x004), ("OKAY", 0x001))
        registers.write(0x010, 9)
        registers.set_main_reset(True, write_pending=True)
        self.assertEqual(registers.read(0x004), ("OKAY", 0x002))

    def test_abort_cleared_by_fabric_reset(self):
        registers = self.registers
        registers.write(0x010, 7)
        registers.set_main_reset(True)
        registers.reset_fabric()
        self.assertEqual(registers.read(0x004), ("OKAY", 0x002))

    def test_no_overrun_in_base(self):
        registers = self.registers
        registers.overrun()
        registers.synchronize()
        self.assertEqual(registers.read(0x004), ("OKAY", 0x001))

    def test_overrun(self):
        registers = model.RegisterModel(eco2=True)
        registers.synchronize()
        registers.overrun()
        self.assertEqual(registers.read(0x004), ("OKAY", 0x001))
        registers.synchronize()
        self.assertEqual(registers.read(0x004), ("OKAY", 0x401))
        registers.write(0x004, 0x300)
        self.assertEqual(registers.read(0x004), ("OKAY", 0x401))
        registers.synchronize()
        self.assertEqual(registers.read(0x004), ("OKAY", 0x401))
        registers.write(0x004, 0x400)
        self.assertEqual(registers.read(0x004), ("OKAY", 0x001))

    def test_overrun_through_fabric_reset(self):
        registers = model.RegisterModel(eco2=True)
        registers.synchronize()
        registers.overrun()
        registers.synchronize()
        registers.reset_fabric()
        self.assertEqual(registers.read(0x004), ("OKAY", 0x400))
        registers.write(0x004, 0x400)
        registers.overrun()
        registers.reset_fabric()
        self.assertEqual(registers.read(0x004), ("OKAY", 0x000))
        registers.synchronize()
        self.assertEqual(registers.read(0x004), ("OKAY", 0x401))

    def test_overrun_cleared_by_main_reset(self):
        registers = model.RegisterModel(eco2=True)
        registers.synchronize()
        registers.overrun()
        registers.synchronize()
        registers.overrun()
        registers.set_main_reset(True)
        self.assertEqual(registers.read(0x004), ("OKAY", 0x002))
        registers.overrun()
        registers.set_main_reset(False)
        registers.synchronize()
        self.assertEqual(registers.read(0x004), ("OKAY", 0x001))

    def test_fabric_reset(self):
        registers = self.registers
        registers.write(0x000, 1)
        registers.write(0x008, 9)
        registers.reset_fabric()
        for address in (0x000, 0x004, 0x008):
            self.assertEqual(registers.read(address), ("OKAY", 0))


if __name__ == "__main__":
    unittest.main()
