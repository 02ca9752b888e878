import itertools
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import dqe_model as m  # noqa: E402


def hec_by_register(top_bits):
    """Second form of the HEC: a 12-bit division register fed one message bit at a time."""
    register = 0
    for position in range(50, -1, -1):
        feedback = (top_bits >> position & 1) ^ (register >> 11 & 1)
        register = register << 1 & 0xFFF
        if feedback:
            register ^= m.HEC_GENERATOR & 0xFFF
    parity = (bin(top_bits).count("1") + bin(register).count("1")) & 1
    return register << 1 | parity


def poly_mod(value, generator):
    while value.bit_length() >= generator.bit_length():
        value ^= generator << (value.bit_length() - generator.bit_length())
    return value


def packet(port, queue, length, ident):
    return m.Packet(port, queue, 0x100 + queue, m.payload(ident, length), ident)


def frames(dqe, port, count):
    return [dqe.frame(port) for _ in range(count)]


# HEC

class HecTest(unittest.TestCase):
    def test_two_forms_agree(self):
        rng = random.Random(1)
        for _ in range(2000):
            bits = rng.getrandbits(51)
            self.assertEqual(m.hec(bits), hec_by_register(bits))

    def test_codeword_divisible_and_even(self):
        rng = random.Random(2)
        for _ in range(500):
            word = m.header(rng.getrandbits(14), rng.getrandbits(2), rng.getrandbits(16), rng.getrandbits(1))
            self.assertEqual(poly_mod(word >> 1, m.HEC_GENERATOR), 0)
            self.assertEqual(bin(word).count("1") % 2, 0)

    def test_single_and_double_errors_seen(self):
        word = m.header(1234, 2, 0xBEEF, 1)
        for first, second in itertools.combinations(range(64), 2):
            self.assertFalse(m.header_ok(word ^ 1 << first))
            self.assertFalse(m.header_ok(word ^ 1 << first ^ 1 << second))

    def test_zero_header(self):
        self.assertEqual(m.header(0, 0, 0, 0), 0)

    def test_field_positions(self):
        fields = m.header_fields(m.header(0x2ABC, 3, 0x1234, 1))
        self.assertEqual((fields["pli"], fields["key"], fields["pid"], fields["lf"], fields["options"]),
                         (0x2ABC, 3, 0x1234, 1, 0))


# FRAME FILLING

class FrameTest(unittest.TestCase):
    def setUp(self):
        self.dqe = m.Dqe()
        self.dqe.configure(m.OP_SET_FRAME, 0, 0, 0, 64)

    def test_idle_port(self):
        data = self.dqe.frame(0)
        sizes = [fields["pli"] + 8 for fields, _ in m.parse_frame(data)]
        self.assertEqual(sizes, [40, 24])

    def test_cut_and_remainder(self):
        self.dqe.offer(packet(0, 1, 100, 1))
        first, second = frames(self.dqe, 0, 2)
        items = m.parse_frame(first)
        self.assertEqual([(f["pli"], f["lf"]) for f, _ in items], [(56, 0)])
        items = m.parse_frame(second)
        self.assertEqual([(f["pli"], f["lf"], f["pid"]) for f, _ in items],
                         [(44, 1, 0x101), (4, 1, m.IDLE_PID)])
        self.assertEqual(m.parse_frame(first)[0][1] + items[0][1], m.payload(1, 100))

    def test_remainder_keeps_its_key(self):
        self.dqe.offer(packet(0, 1, 100, 1))
        self.dqe.offer(packet(0, 1, 20, 2))
        first = self.dqe.frame(0)
        self.dqe.configure(m.OP_SET_QUEUE, 0, 1, 0, 3 << 16 | 2048)
        second, third = frames(self.dqe, 0, 2)
        keys = [(f["pli"], f["key"], f["lf"]) for data in (first, second, third) for f, _ in m.parse_frame(data)
                if f["pid"] != m.IDLE_PID]
        self.assertEqual(keys, [(56, 0, 0), (44, 0, 1), (4, 3, 0), (16, 3, 1)])

    def test_never_four_bytes_left(self):
        self.dqe.offer(packet(0, 1, 52, 1))
        first, second = frames(self.dqe, 0, 2)
        self.assertEqual([(f["pli"], f["lf"]) for f, _ in m.parse_frame(first)], [(48, 0), (0, 1)])
        self.assertEqual(m.parse_frame(second)[0][0]["pli"], 4)

    def test_short_space_takes_idle(self):
        self.dqe.offer(packet(0, 1, 40, 1))
        self.dqe.offer(packet(0, 1, 3, 2))
        first = self.dqe.frame(0)
        items = [(f["pli"], f["pid"]) for f, _ in m.parse_frame(first)]
        self.assertEqual(items, [(40, 0x101), (8, m.IDLE_PID)])
        self.assertEqual(m.parse_frame(self.dqe.frame(0))[0][0]["pli"], 3)

    def test_padding_and_length(self):
        self.dqe.configure(m.OP_SET_FRAME, 0, 0, 0, 2048)
        for length in (1, 2, 3, 4, 5, 31, 32, 33):
            self.dqe.offer(packet(0, 1, length, length))
        items = m.parse_frame(self.dqe.frame(0))
        data = [(f["pli"], body) for f, body in items if f["pid"] != m.IDLE_PID]
        self.assertEqual(data, [(n, m.payload(n, n)) for n in (1, 2, 3, 4, 5, 31, 32, 33)])

    def test_random_streams_reassemble(self):
        rng = random.Random(5)
        for frame_bytes in (64, 72, 264, 1000):
            dqe = m.Dqe()
            dqe.configure(m.OP_SET_FRAME, 3, 0, 0, frame_bytes)
            dqe.configure(m.OP_SET_LIMIT, 3, 0, 0, 2048)
            sent = {}
            for ident in range(1, 40):
                queue = rng.choice((2, 7, 40))
                length = rng.randint(1, 1500)
                self.assertEqual(dqe.offer(packet(3, queue, length, ident)), "accepted")
                sent.setdefault(0x100 + queue, []).append(m.payload(ident, length))
            words = dqe.drain(3)
            data = b"".join(word.to_bytes(8, "big") for _, word in words)
            flags = [flag for flag, _ in words]
            self.assertEqual(len(data) % frame_bytes, 0)
            self.assertEqual(flags, [1 if 8 * i % frame_bytes == 0 else 0 for i in range(len(words))])
            got = {}
            partial = None
            for start in range(0, len(data), frame_bytes):
                for position, (fields, body) in enumerate(m.parse_frame(data[start:start + frame_bytes])):
                    if partial is not None and position > 0:
                        # only an 8-byte idle frame may follow a fragment in its own frame
                        self.assertEqual((fields["pid"], fields["pli"]), (m.IDLE_PID, 0))
                    elif partial is not None:
                        self.assertEqual(fields["pid"], partial[0])
                    if fields["pid"] == m.IDLE_PID:
                        self.assertFalse(any(body))
                        continue
                    collected = (partial[1] if partial else b"") + body
                    if fields["lf"]:
                        got.setdefault(fields["pid"], []).append(collected)
                        partial = None
                    else:
                        self.assertEqual(fields["pli"] % 4, 0)
                        partial = (fields["pid"], collected)
            self.assertEqual(got, sent)
            self.assertEqual(dqe.free_cells, m.CELLS)


# DEFICIT ROUND-ROBIN

class DrrTest(unittest.TestCase):
    def test_visit_ends_on_deficit(self):
        dqe = m.Dqe()
        dqe.configure(m.OP_SET_FRAME, 0, 0, 0, 2560)
        dqe.configure(m.OP_SET_LIMIT, 0, 0, 0, 2048)
        for ident in range(30):
            dqe.offer(packet(0, 1, 100, ident))
        for ident in range(30, 60):
            dqe.offer(packet(0, 2, 100, ident))
        items = m.parse_frame(dqe.frame(0))
        self.assertEqual([f["pid"] for f, _ in items], [0x101] * 20 + [0x102] * 4)
        self.assertEqual((items[-1][0]["pli"], items[-1][0]["lf"]), (68, 0))
        self.assertEqual(dqe.ports[0].queues[1].deficit, 48)
        self.assertEqual(dqe.ports[0].queues[2].deficit, 2048 - 400)
        order = [f["pid"] for f, _ in m.parse_frame(dqe.frame(0)) if f["pid"] != m.IDLE_PID]
        self.assertEqual(order[:17], [0x102] * 17)
        self.assertEqual(order[17:20], [0x101] * 3)

    def test_quantum_share(self):
        dqe = m.Dqe()
        dqe.configure(m.OP_SET_FRAME, 0, 0, 0, 65536)
        dqe.configure(m.OP_SET_LIMIT, 0, 0, 0, 2048)
        dqe.configure(m.OP_SET_QUEUE, 0, 5, 0, 6144)
        for ident in range(60):
            dqe.offer(packet(0, 4, 256, ident))
            dqe.offer(packet(0, 5, 256, 100 + ident))
        items = m.parse_frame(dqe.frame(0))[:32]
        counts = [sum(1 for f, _ in items if f["pid"] == pid) for pid in (0x104, 0x105)]
        self.assertEqual(counts, [8, 24])


# CONFIGURATION AND ADMISSION

class ConfigTest(unittest.TestCase):
    def test_answers(self):
        dqe = m.Dqe()
        self.assertEqual(dqe.configure(m.OP_NOP, 0, 0, 0x11, 0), [0x00110000])
        self.assertEqual(dqe.configure(m.OP_SET_QUEUE, 2, 9, 0x12, 2047), [0x11120000])
        self.assertEqual(dqe.configure(m.OP_SET_QUEUE, 2, 9, 0x13, 3 << 16 | 5000), [0x10130000])
        self.assertEqual(dqe.configure(m.OP_SET_FRAME, 2, 0, 0x14, 100), [0x21140000])
        self.assertEqual(dqe.configure(m.OP_SET_FRAME, 2, 0, 0x15, 56), [0x21150000])
        self.assertEqual(dqe.configure(m.OP_SET_LIMIT, 2, 0, 0x16, 2049), [0x31160000])
        self.assertEqual(dqe.configure(m.OP_SET_LIMIT, 2, 0, 0x17, 0x1000), [0x31170000])
        self.assertEqual(dqe.configure(9, 2, 0, 0x18, 0), [0x92180000])
        self.assertEqual(dqe.configure(m.OP_GET_QUEUE, 2, 9, 0x19, 0),
                         [0x40190000, 0, 3 << 16 | 5000, 1 << 15])
        self.assertEqual(dqe.configure(m.OP_GET_PORT, 2, 0, 0x1A, 0),
                         [0x501A0000, m.RESET_FRAME_BYTES, 2048 << 16 | 256, 0])

    def test_get_after_set_under_lane_traffic(self):
        dqe = m.Dqe()
        dqe.configure(m.OP_SET_FRAME, 0, 0, 0, 256)
        dqe.configure(m.OP_SET_LIMIT, 0, 0, 0, 2048)
        port = dqe.ports[0]
        rng = random.Random(11)
        ident = 0
        met = set()
        for pair in range(300):
            for _ in range(3):
                ident += 1
                dqe.offer(packet(0, rng.randrange(16), rng.randint(1, 120), ident))
            dqe.frame(0)

            # the queue in its visit, the queue of a cut packet, or any queue
            choices = [rng.randrange(128)]
            if port.visit is not None:
                choices.append(port.visit)
            if port.cut is not None:
                choices.append(port.cut.queue)
            queue = rng.choice(choices)
            if queue == port.visit:
                met.add("visit")
            if port.cut is not None and queue == port.cut.queue:
                met.add("cut")
            if not port.queues[queue].packets:
                met.add("empty")
            quantum = rng.randint(m.RESET_QUANTUM, 0xFFFF)
            key = rng.randrange(4)
            self.assertEqual(dqe.configure(m.OP_SET_QUEUE, 0, queue, pair, key << 16 | quantum)[0] >> 24 & 0xF,
                             m.STATUS_DONE)

            # lane traffic between the two operations in every other pair
            if pair % 2:
                dqe.frame(0)
            answer = dqe.configure(m.OP_GET_QUEUE, 0, queue, pair, 0)
            self.assertEqual(answer[2], key << 16 | quantum)
        self.assertEqual(met, {"visit", "cut", "empty"})

    def test_admission(self):
        dqe = m.Dqe()
        results = [dqe.offer(packet(0, 1, 1024, ident)) for ident in range(10)]
        self.assertEqual(results, ["accepted"] * 7 + ["dropped"] * 3)
        self.assertEqual(dqe.ports[0].cells, 224)
        self.assertEqual(dqe.offer(packet(1, 1, 3000, 20)), "too_long")
        self.assertEqual(dqe.free_cells, m.CELLS - 224)
        answer = dqe.configure(m.OP_GET_QUEUE, 0, 1, 0, 0)
        self.assertEqual((answer[0] & 0xFFF, answer[3] >> 16), (224, 3))

    def test_buffer_full(self):
        dqe = m.Dqe()
        for port in range(8):
            dqe.configure(m.OP_SET_LIMIT, port, 0, 0, 2048)
        results = [dqe.offer(packet(ident % 8, 1, 2048, ident)) for ident in range(34)]
        self.assertEqual(results, ["accepted"] * 32 + ["dropped"] * 2)
        self.assertEqual(dqe.free_cells, 0)


if __name__ == "__main__":
    unittest.main()
