# =============================================================================
# test_dlf_model.py    Hand-worked checks of the reference model
# =============================================================================

import os
import random
import sys
import unittest
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dlf_model as m


def run_tile(lanes, config=None, tile=3, start=100):
    stimulus = m.Stimulus(start)
    for lane, entries in enumerate(lanes):
        if not entries:
            stimulus.beat(lane, start, m.detection(0, 0, 0, 0, 0, tile), last=1, user=1)
            continue
        for index, entry in enumerate(entries):
            stimulus.beat(lane, start + index, m.detection(*entry, tile), last=int(index == len(entries) - 1))
    return m.Framer(config).run(stimulus)


def keys(framer):
    return [(m.range_of(data), m.doppler_of(data)) for packet in framer.packets for data in packet.slots]


class Crc(unittest.TestCase):

    def test_check_value(self):
        self.assertEqual(m.crc32_bitwise(b"123456789"), 0xCBF43926)

    def test_against_zlib(self):
        generator = random.Random(7)
        for length in (1, 16, 508):
            data = bytes(generator.randrange(256) for _ in range(length))
            self.assertEqual(m.crc32_bitwise(data), zlib.crc32(data))

    def test_packet_layout(self):
        packet = m.Packet(5, [m.detection(1, 2, 3, 4, 5, 6), m.detection(7, 8, -1, -2, 9, 6)], 1, m.FLAG_RUN)
        beats = m.packet_beats(packet)
        self.assertEqual(len(beats), 32)
        self.assertEqual(beats[0] & 0xFFFF, 0xD1F0)
        self.assertEqual(beats[0] >> 16 & 0xFFFF, 5)
        self.assertEqual(beats[0] >> 32 & 0xFFFF, 6)
        self.assertEqual(beats[1] & (1 << 64) - 1, packet.slots[0])
        self.assertEqual(beats[1] >> 64, packet.slots[1])
        self.assertEqual(beats[31] & 0xFF, 2)
        self.assertEqual(beats[31] >> 8 & 3, 1)
        self.assertEqual(beats[31] >> 16 & 7, m.FLAG_RUN)
        body = m.beats_to_bytes(beats)[:508]
        self.assertEqual(beats[31] >> 96, m.crc32_bitwise(body))


class Merge(unittest.TestCase):

    def test_runs_and_lanes(self):
        framer = run_tile([
            [(10, 0, 0, 0, 1), (20, 0, 0, 0, 1), (5, 0, 0, 0, 1), (15, 0, 0, 0, 1)],
            [(12, 0, 0, 0, 1)],
            [], [],
        ])
        self.assertEqual(keys(framer), [(5, 0), (10, 0), (12, 0), (15, 0), (20, 0)])
        self.assertEqual(framer.packets[0].reason, m.CLOSE_TIMEOUT)

    def test_equal_keys(self):
        lane0 = [(30, 1, 1, 0, 1), (8, 1, 2, 0, 1), (30, 1, 3, 0, 1)]
        lane1 = [(30, 1, 4, 0, 1)]
        framer = run_tile([lane0, lane1, [], []])
        order = [m.azimuth_of(data) for data in framer.packets[0].slots]
        # Lane 0 first on equal keys, and within lane 0 the earlier run.
        self.assertEqual(order, [2, 1, 3, 4])

    def test_range_repeated_at_lower_doppler(self):
        lane0 = [(100, 5, 0, 0, 1), (100, 3, 0, 0, 1), (101, 0, 0, 0, 1)]
        lane1 = [(100, 4, 0, 0, 1)]
        framer = run_tile([lane0, lane1, [], []])
        self.assertEqual(keys(framer), [(100, 4), (100, 5), (100, 3), (101, 0)])

    def test_run_beyond_fan_in(self):
        lane = [(r, 0, 0, 0, 1) for base in range(17) for r in (200 - base * 10, 201 - base * 10)]
        framer = run_tile([lane, [], [], []])
        self.assertEqual(framer.counts["run_drops"], 1)
        self.assertEqual(sum(len(p.slots) for p in framer.packets), 32)
        self.assertEqual(framer.packets[0].flags, m.FLAG_RUN)

    def test_full_half(self):
        lane = [(r // 2, r % 2, 0, 0, 1) for r in range(300)]
        framer = run_tile([lane, [], [], []])
        self.assertEqual(framer.counts["half_drops"], 44)
        self.assertEqual(framer.counts["detections_in"], 300)
        self.assertEqual(sum(len(p.slots) for p in framer.packets), 256)
        self.assertEqual(framer.packets[0].flags, m.FLAG_HALF)
        self.assertEqual([p.reason for p in framer.packets], [0, 0, 0, 0, 1])


class Filter(unittest.TestCase):

    def border(self, later_snr, azimuth=0):
        config = m.Config()
        stimulus = m.Stimulus(100)
        stimulus.beat(0, 100, m.detection(700, 1, 0, 0, 10, 5))
        stimulus.beat(0, 101, m.detection(770, 7, 0, 0, 200, 5), last=1)
        for lane in (1, 2, 3):
            stimulus.beat(lane, 100, m.detection(0, 0, 0, 0, 0, 5), last=1, user=1)
        stimulus.beat(0, 120, m.detection(770, 7, azimuth, 0, later_snr, 6))
        stimulus.beat(0, 121, m.detection(800, 2, 0, 0, 10, 6), last=1)
        for lane in (1, 2, 3):
            stimulus.beat(lane, 120, m.detection(0, 0, 0, 0, 0, 6), last=1, user=1)
        return m.Framer(config).run(stimulus)

    def slots(self, framer):
        return [(m.range_of(d), m.snr_of(d), m.tile_of(d)) for p in framer.packets for d in p.slots]

    def test_later_stronger(self):
        framer = self.border(350)
        self.assertEqual(self.slots(framer), [(700, 10, 5), (770, 350, 6), (800, 10, 6)])
        self.assertEqual(framer.counts["dup_drops"], 1)

    def test_later_weaker_and_equal(self):
        for snr in (150, 200):
            framer = self.border(snr)
            self.assertEqual(self.slots(framer), [(700, 10, 5), (770, 200, 5), (800, 10, 6)])

    def test_outside_tolerance(self):
        framer = self.border(350, azimuth=3)
        self.assertEqual(self.slots(framer), [(700, 10, 5), (770, 200, 5), (770, 350, 6), (800, 10, 6)])
        self.assertEqual(framer.counts["dup_drops"], 0)

    def test_window_full(self):
        config = m.Config(hold_timeout=64, pkt_timeout=512)
        stimulus = m.Stimulus(100)
        for index in range(20):
            stimulus.beat(0, 100 + index, m.detection(900 + index, 0, 0, 0, 1, 6), last=int(index == 19))
        for lane in (1, 2, 3):
            stimulus.beat(lane, 100, m.detection(0, 0, 0, 0, 0, 6), last=1, user=1)
        framer = m.Framer(config).run(stimulus)
        self.assertEqual(framer.counts["window_drops"], 4)
        self.assertEqual(framer.packets[0].flags, m.FLAG_WINDOW)
        self.assertEqual(len(framer.packets[0].slots), 20)


class Band(unittest.TestCase):

    def test_strip_from_tile_number(self):
        config = m.Config()
        self.assertEqual(config.band(5), (768, 775))
        self.assertEqual(config.band(37), (768, 775))
        self.assertIsNone(config.band(31))

    def test_overlap_bounds_band(self):
        config = m.Config(overlap=3)
        self.assertEqual(config.band(24), (3200, 3202))
        config = m.Config(overlap=0)
        self.assertIsNone(config.band(24))
        config = m.Config(strip_shift=12)
        self.assertIsNone(config.band(0))

    def test_detection_above_band_not_held(self):
        stimulus = m.Stimulus(100)
        stimulus.beat(0, 100, m.detection(775, 1, 0, 0, 200, 5))
        stimulus.beat(0, 101, m.detection(776, 2, 0, 0, 200, 5), last=1)
        for lane in (1, 2, 3):
            stimulus.beat(lane, 100, m.detection(0, 0, 0, 0, 0, 5), last=1, user=1)
        stimulus.beat(0, 120, m.detection(775, 1, 0, 0, 100, 6))
        stimulus.beat(0, 121, m.detection(776, 2, 0, 0, 100, 6), last=1)
        for lane in (1, 2, 3):
            stimulus.beat(lane, 120, m.detection(0, 0, 0, 0, 0, 6), last=1, user=1)
        framer = m.Framer().run(stimulus)
        slots = [(m.range_of(d), m.tile_of(d)) for p in framer.packets for d in p.slots]
        self.assertEqual(slots, [(775, 5), (776, 5), (776, 6)])


class Slots(unittest.TestCase):

    def test_join_marks_lane_absent_from_older_slot(self):
        stimulus = m.Stimulus(100)
        for index in range(20):
            stimulus.beat(0, 100 + 2 * index, m.detection(10 + index, 0, 0, 0, 1, 70), last=int(index == 19))
        stimulus.beat(3, 120, m.detection(30, 0, 0, 0, 1, 71), last=1)
        stimulus.beat(1, 140, m.detection(31, 0, 0, 0, 1, 71), last=1)
        stimulus.beat(2, 140, m.detection(32, 0, 0, 0, 1, 71), last=1)
        stimulus.beat(0, 200, m.detection(33, 0, 0, 0, 1, 71), last=1)
        framer = m.Framer().run(stimulus)
        tiles = [m.tile_of(d) for p in framer.packets for d in p.slots]
        self.assertEqual(tiles, [70] * 20 + [71] * 4)
        self.assertEqual(framer.counts["tile_drops"], 0)


    def test_waiting_lanes_open_in_begin_order(self):
        # Lane 1 holds tiles 70 and 71 open while lane 2 and then lane 0 wait
        # with newer tiles.
        stimulus = m.Stimulus(100)
        for index in range(20):
            stimulus.beat(1, 100 + 3 * index, m.detection(10 + index, 1, 0, 0, 1, 70), last=int(index == 19))
        for lane in (0, 2, 3):
            stimulus.beat(lane, 100, m.detection(40 + lane, 0, 0, 0, 1, 70), last=1)
            stimulus.beat(lane, 105, m.detection(50 + lane, 0, 0, 0, 1, 71), last=1)
        stimulus.beat(2, 110, m.detection(60, 0, 0, 0, 1, 72), last=1)
        stimulus.beat(0, 112, m.detection(70, 0, 0, 0, 1, 73), last=1)
        stimulus.beat(3, 120, m.detection(61, 0, 0, 0, 1, 72), last=1)
        stimulus.beat(3, 121, m.detection(73, 0, 0, 0, 1, 73), last=1)
        stimulus.beat(2, 111, m.detection(72, 0, 0, 0, 1, 73), last=1)
        for index, tile in enumerate((71, 72, 73)):
            stimulus.beat(1, 170 + index, m.detection(51 + 10 * index, 0, 0, 0, 1, tile), last=1)
        framer = m.Framer().run(stimulus)
        tiles = [m.tile_of(d) for p in framer.packets for d in p.slots]
        self.assertEqual(tiles, [70] * 23 + [71] * 4 + [72] * 3 + [73] * 4)
        self.assertEqual(framer.counts["tile_drops"], 0)

    def test_runs_numbered_in_acceptance_order(self):
        # Lane 1 starts fourteen runs and lane 3 one. In one cycle lane 0
        # begins its tile and lane 3 starts a run, which is the seventeenth.
        stimulus = m.Stimulus(100)
        for index in range(m.FAN_IN - 2):
            stimulus.beat(1, 100 + index, m.detection(3000 - 10 * index, 0, 0, 0, 1, 9), last=int(index == 13))
        stimulus.beat(2, 100, m.detection(0, 0, 0, 0, 0, 9), last=1, user=1)
        stimulus.beat(3, 120, m.detection(3500, 0, 0, 0, 1, 9))
        for lane, low in ((0, 120), (3, 100)):
            stimulus.beat(lane, 140, m.detection(low, 0, 0, 0, 1, 9))
            stimulus.beat(lane, 146, m.detection(low + 100, 0, 0, 0, 1, 9), last=1)
        framer = m.Framer().run(stimulus)
        ranges = sorted(m.range_of(d) for p in framer.packets for d in p.slots)
        self.assertEqual(ranges[:3], [120, 220, 2870])
        self.assertEqual(framer.counts["run_drops"], 1)

class Registers(unittest.TestCase):

    def test_detections_out_counts_placed_slots(self):
        framer = run_tile([[(10, 0, 0, 0, 1), (11, 0, 0, 0, 1)], [], [], []])
        placed = [cycle for cycle, name, _ in framer.events if name == "detections_out"]
        self.assertEqual(len(placed), 2)
        self.assertLess(max(placed), framer.packets[0].close_cycle)

    def test_register_file_reset_clears_irq_status(self):
        stimulus = m.Stimulus(100)
        stimulus.write(400, None, 0)
        framer = m.Framer(irq_status=0x11).run(stimulus)
        self.assertEqual(framer.irq_status_at(300), 0x11)
        self.assertEqual(framer.irq_status_at(500), 0)

    def test_set_wins_over_clear(self):
        framer = m.Framer()
        framer.irq_events = [(200, m.IRQ_TILE_DROP)]
        framer.irq_writes = [(200, 0x1F)]
        self.assertEqual(framer.irq_status_at(200), 1 << m.IRQ_TILE_DROP)


if __name__ == "__main__":
    unittest.main()
