import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tau_model import (  # noqa: E402
    ADDRESS_EVENT_COUNT, CHARGED, NEUTRAL, PHOTON, REGIONS, RegionSram, RegisterFile, TileConfig,
    TopModel, distance, encode_candidate, global_tau, mass_term, merge_taus, run_tile)


def frame(own=(), west=(), east=()):
    columns = [list(lane) + [0] * (24 - len(lane)) for lane in (own, west, east)]
    return list(zip(*columns))


class Arithmetic(unittest.TestCase):
    def test_distance_clamps(self):
        self.assertEqual(distance(500, -500), 127)
        self.assertEqual(distance(-7, 5), 12)

    def test_mass_term(self):
        # (160 * 120) >> 6 = 300, (300 * 52) >> 4 = 975
        self.assertEqual(mass_term(160, 120, 52), 975)
        self.assertEqual(mass_term(0x3FFF, 0x3FFF, 1), 4095)


class Tile(unittest.TestCase):
    def test_straddling_three_prong(self):
        a = encode_candidate(160, 0, 86, CHARGED, 0)
        b = encode_candidate(120, 4, 92, CHARGED, 1)
        c = encode_candidate(80, -3, 90, CHARGED, 0)
        result = run_tile(frame([a], [], [0, b, 0, c]))
        # pt 360, phi 86, mode 2, charge +1, iso 0
        self.assertEqual(result.words, [0x856000168, 0, 0, 0])

        neighbour = frame([encode_candidate(120, 4, -88, CHARGED, 1),
                           encode_candidate(80, -3, -90, CHARGED, 0)],
                          [0, 0, encode_candidate(160, 0, -94, CHARGED, 0)])
        result = run_tile(neighbour)
        self.assertEqual(result.accepted[0][0].lane, "west")
        self.assertEqual(len(result.accepted), 1)
        self.assertEqual(result.words, [0, 0, 0, 0])

    def test_full_store_replaces_newest_other(self):
        photons = [encode_candidate(10 + i, i, 0, PHOTON) for i in range(24)]
        hadron = encode_candidate(50, 0, 0, CHARGED)
        late = encode_candidate(99, 0, 0, NEUTRAL)
        store = run_tile(frame(photons, [0] * 23 + [hadron], [0] * 23 + [late])).store
        self.assertEqual(store[0].pt, 50)
        self.assertEqual(store[0].lane, "west")
        self.assertEqual(store[1].pt, 32)
        self.assertEqual(sorted(c.pt for c in store), list(range(10, 33)) + [50])

    def test_calibration_and_iso(self):
        config = TileConfig()
        config.write(16 + 1, 300)
        seed = encode_candidate(100, 0, 0, CHARGED, 1)
        near = encode_candidate(7, 0, 69, NEUTRAL)
        far = encode_candidate(9, 0, 70, NEUTRAL)
        tau = run_tile(frame([seed, near, far]), config).taus[0]
        # bin 1, (100 * 300 + 128) >> 8 = 117
        self.assertEqual(tau.pt, 117)
        self.assertEqual(tau.iso, 7)
        self.assertEqual(tau.charge, 1)

    def test_more_than_four_taus(self):
        seeds = [encode_candidate(100 + 10 * i, 0, -80 + 30 * i, CHARGED) for i in range(6)]
        words = run_tile(frame(seeds)).words
        self.assertEqual([word & 0x3FFF for word in words], [150, 140, 130, 120])


class Top(unittest.TestCase):
    def test_shared_word(self):
        sram = RegionSram()
        sram.words = [0xAAAA] * 256
        others = [encode_candidate(1 + i, 0, 0, PHOTON) for i in range(5)]
        sram.write(3, others)
        self.assertEqual(sram.read_order(3), [0, 15, 14])
        self.assertEqual(sram.read(3)[:8], [0, others[4]] + others[:4] + [0, 0])

    def test_global_phi(self):
        self.assertEqual(global_tau(85 << 24 | 40, 7) >> 24 & 0x7FF, 1435)
        self.assertEqual(global_tau((-90 & 0x3FF) << 24 | 40, 0) >> 24 & 0x7FF, 0)
        self.assertEqual(global_tau(0, 5), 0)

    def test_merge_ties_by_tile(self):
        tiles = [[0] * 4 for _ in range(8)]
        tiles[6][0] = 200
        tiles[2][0] = 200
        tiles[2][1] = 150
        merged = merge_taus(tiles)
        self.assertEqual([word >> 24 & 0x7FF for word in merged[:3]], [450, 1170, 450])

    def test_reset_clears_framing(self):
        model = TopModel()
        for region in range(REGIONS):
            if region != 3:
                model.word(region, 1, 0)
        model.word(3, 0, encode_candidate(200, 0, 0, CHARGED))
        model.reset()

        # the first word after the reset starts a region-event in every stream
        seed = encode_candidate(160, 0, 0, CHARGED)
        for region in range(REGIONS):
            model.word(region, 1, seed if region == 3 else 0)
        self.assertEqual([result.index for result in model.results], [0])
        self.assertEqual(model.results[0].words[0], global_tau(run_tile(frame([seed])).words[0], 3))
        self.assertEqual(model.results[0].words[1:], [0] * 11)

    def test_event_number(self):
        model = TopModel()
        seed = encode_candidate(160, 0, 0, CHARGED)
        for k in range(18):
            for region in range(REGIONS):
                model.word(region, 1, seed if region == 5 and k % 2 else 0)
        self.assertEqual([result.number for result in model.results], list(range(16)) + [0, 1])
        for result in model.results:
            for word in result.words:
                self.assertEqual(word >> 52, result.number)
        self.assertEqual(model.results[0].words, [0] * 12)
        self.assertEqual(model.results[17].words[0],
                         global_tau(run_tile(frame([seed])).words[0], 5) | 1 << 52)
        self.assertEqual(model.results[17].words[1:], [1 << 52] * 11)
        self.assertEqual(model.read(ADDRESS_EVENT_COUNT), 18)

        # read-only, and cleared by rst_n alone
        model.write(ADDRESS_EVENT_COUNT, 0xFFFFFFFF)
        self.assertEqual(model.read(ADDRESS_EVENT_COUNT), 18)
        model.reset()
        self.assertEqual(model.read(ADDRESS_EVENT_COUNT), 0)
        for region in range(REGIONS):
            model.word(region, 1, 0)
        self.assertEqual(model.results[-1].number, 0)

    def test_event_count_wraps(self):
        model = TopModel()
        model.registers.event_count = 0xFFFFFFFE
        for _ in range(3):
            for region in range(REGIONS):
                model.word(region, 1, 0)
        self.assertEqual([result.number for result in model.results], [14, 15, 0])
        self.assertEqual(model.read(ADDRESS_EVENT_COUNT), 1)

    def test_wstrb(self):
        registers = RegisterFile()
        registers.write(0x10C, 0x12345678, 0x2)
        self.assertEqual(registers.read(0x10C), 0x5611)
        self.assertFalse(registers.write(0x004, 1, 0xE))
        self.assertTrue(registers.write(0x004, 1, 0x1))
        self.assertEqual(registers.read(0x004), 0)


if __name__ == "__main__":
    unittest.main()
