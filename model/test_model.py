"""Self-test of the reference model and of the committed case files."""

import random
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases
from gtpu_model import (
    ChainError, Descriptor, Session, TemplateError, build_chain, build_template, byte_sum, check_template,
    complement, container_header, encapsulate, get16, long_pdcp_number_header, ones_sum,
    pdcp_number_header, put16, service_class_header, udp_checksum_terms, udp_port_header, verify_packet,
    Chain, FLAG_PT, FLAG_VERSION_1,
)

ECO1 = make_cases.revision_model("eco1")
ECO2 = make_cases.revision_model("eco2")

R1_CHAIN = [container_header()]
R1_SESSION = Session(0x12345678, 0)


def r1_template():
    return build_template("2001:db8::1", "2001:db8::2")


class Arithmetic(unittest.TestCase):

    def test_rfc1071_example(self):
        self.assertEqual(byte_sum(bytes.fromhex("0001f203f4f5f6f7")), 0xDDF2)

    def test_odd_length_pads_low_byte(self):
        self.assertEqual(byte_sum(b"\x12\x34\x56"), 0x1234 + 0x5600)

    def test_end_around_carry(self):
        self.assertEqual(ones_sum([0xFFFF, 0x0001]), 0x0001)
        self.assertEqual(ones_sum([0x8000, 0x8000]), 0x0001)


class Templates(unittest.TestCase):

    def test_ipv4_layout_and_partial_sums(self):
        template = build_template("192.168.0.1", "192.168.0.199")
        self.assertEqual(len(template), 64)
        self.assertEqual(template[60:64], bytes([40, 0, 0, 0]))
        self.assertEqual(template[:20].hex(), "45000000000040004011472bc0a80001c0a800c7")
        # 2152 twice, protocol, addresses and 0x34FF give the UDP partial sum
        udp_sum = ones_sum([0xC0A8, 0x0001, 0xC0A8, 0x00C7, 17, 0x0868, 0x0868, 0x34FF])
        self.assertEqual(template[20:28], bytes.fromhex("086808680000") + udp_sum.to_bytes(2, "big"))
        self.assertEqual(template[28:40], bytes.fromhex("34ff") + bytes(10))
        self.assertFalse(any(template[40:60]))

    def test_odd_template_length(self):
        template = build_template("10.0.0.1", "10.0.0.2", prefix=bytes(range(1, 8)))
        self.assertEqual(template[60], 47)
        self.assertEqual(template[7], 0x45)
        self.assertEqual(get16(template, 27 + 2), 2152)

    def test_ipv6_layout(self):
        template = build_template("2001:db8::1", "2001:db8::2", traffic_class=0xB8, flow_label=0x12345, ttl=9)
        self.assertEqual(template[60:62], bytes([60, 1]))
        self.assertEqual(template[:8].hex(), "6b81234500001109")

    def test_spare_bit(self):
        self.assertEqual(build_template("10.0.0.1", "10.0.0.2", udp_checksum=True)[61], 2)

    def test_rejections(self):
        forbidden = [
            dict(dont_fragment=False),
            dict(more_fragments=True),
            dict(fragment_offset=8),
            dict(options=bytes(4)),
            dict(prefix=bytes(21)),
            dict(gtp_flags=FLAG_VERSION_1 | FLAG_PT),
            dict(sequence=5),
            dict(destination_port=2123),
        ]
        for fields in forbidden:
            with self.subTest(**{key: str(value) for key, value in fields.items()}):
                with self.assertRaises(TemplateError):
                    build_template("10.0.0.1", "10.0.0.2", **fields)
        with self.assertRaises(TemplateError):
            build_template("2001:db8::1", "2001:db8::2", prefix=b"\x00")
        with self.assertRaises(TemplateError):
            build_template("10.0.0.1", "2001:db8::2")

    def test_raw_rejections(self):
        good = bytearray(build_template("10.0.0.1", "10.0.0.2", prefix=bytes(3)))
        check_template(good)
        mutations = {
            "T below 40": (60, 39),
            "T above 60": (60, 61),
            "IPv6 with T = 43": (61, 1),
            "DF clear": (3 + 6, 0x00),
            "MF set": (3 + 6, 0x60),
            "fragment offset": (3 + 7, 0x01),
            "options": (3, 0x46),
            "spare bits": (61, 4),
        }
        for name, (offset, value) in mutations.items():
            with self.subTest(name):
                bad = bytearray(good)
                bad[offset] = value
                with self.assertRaises(TemplateError):
                    check_template(bad)
        ipv6 = bytearray(r1_template())
        ipv6[60] = 59
        with self.assertRaises(TemplateError):
            check_template(ipv6)


class Chains(unittest.TestCase):

    def test_r1_chain_word(self):
        chain = build_chain(R1_CHAIN)
        self.assertEqual(chain.data, bytes.fromhex("01000000"))
        self.assertEqual(chain.stage_words(), [0x00000001, 0, 0, 0x01001185])

    def test_container_offsets(self):
        shapes = {
            (): (0, 0, 0, False),
            (container_header(),): (4, 0x85, 0, True),
            (udp_port_header(2152), container_header()): (8, 0x40, 1, True),
            (long_pdcp_number_header(1), container_header()): (12, 0x82, 2, True),
            (pdcp_number_header(0xFFFF), container_header(), service_class_header(1)): (12, 0xC0, 1, True),
            (pdcp_number_header(0x1234),): (4, 0xC0, 0, False),
        }
        for headers, (size, first, offset, present) in shapes.items():
            chain = build_chain(list(headers))
            self.assertEqual((len(chain.data), chain.first, chain.container, chain.present),
                             (size, first, offset, present))
            self.assertEqual(chain.word >> 104 & 3, size // 4)

    def test_next_type_links(self):
        chain = build_chain([udp_port_header(0x1234), container_header()])
        self.assertEqual(chain.data.hex(), "0112348501000000")
        self.assertEqual(chain.checksum, ones_sum([0x0112, 0x3485, 0x0100, 0x0000]))

    def test_rejections(self):
        with self.assertRaises(ChainError):
            build_chain([container_header(), long_pdcp_number_header(0), pdcp_number_header(0)])
        with self.assertRaises(ChainError):
            build_chain([container_header(), container_header()])
        with self.assertRaises(ChainError):
            build_chain([(0x40, b"\x00")])


class Words(unittest.TestCase):

    def test_descriptor_fields(self):
        descriptor = Descriptor(0x1ABC, 0xA5, 0x2A, 1, 0x1234, 0xBEEF, 1, 5)
        self.assertEqual(descriptor.word, 0xBEEF1234_BD54BABC)

    def test_session_entry(self):
        self.assertEqual(Session(0xDEADBEEF, 63).word, 0x7F_DEADBEEF)
        self.assertEqual(Session(0xDEADBEEF, 1, False).word, 0x01_DEADBEEF)


class Encapsulation(unittest.TestCase):

    def test_minimum_packet_lengths(self):
        template = build_template("10.0.0.1", "10.0.0.2")
        chain = build_chain(R1_CHAIN)
        packet = encapsulate(template, chain, R1_SESSION, Descriptor(0, 0, 9, 1, 20, 0), bytes(20))
        self.assertEqual(len(packet), 64)
        self.assertEqual(get16(packet, 2), 64)
        self.assertEqual(get16(packet, 24), 44)
        self.assertEqual(get16(packet, 26), 0)
        self.assertEqual(get16(packet, 30), 28)
        self.assertEqual(packet[32:36], bytes.fromhex("12345678"))
        self.assertEqual(packet[39], 0x85)
        self.assertEqual(packet[40:44], bytes.fromhex("01004900"))

    def test_ipv4_header_checksum(self):
        # The usual textbook header 4500 0073 0000 4000 4011 b861 c0a8 0001 c0a8 00c7
        template = build_template("192.168.0.1", "192.168.0.199")
        packet = encapsulate(template, build_chain([]), R1_SESSION, Descriptor(0, 0, 0, 0, 75, 0), bytes(75))
        self.assertEqual(packet[:20].hex(), "4500007300004000" "4011b861" "c0a80001c0a800c7")

    def test_r1_example(self):
        # 5b75 addresses, 0011 next header, 2 x 002c, 2 x 0868, 34ff 001c 1234 5678 0085,
        # 0100 + 4900 chain and QFI/RQI, zero payload: sum 54fb, checksum ab04
        packet = encapsulate(r1_template(), build_chain(R1_CHAIN), R1_SESSION,
                             Descriptor(0, 0, 9, 1, 20, 0), bytes(20))
        self.assertEqual(get16(packet, 46), 0xAB04)
        verify_packet(packet, 0, True)

    def test_r1_missing_terms(self):
        template = r1_template()
        chain = build_chain(R1_CHAIN)
        terms = udp_checksum_terms(get16(template, 46), 44, 28, R1_SESSION.teid, 0x85, 0x49, chain.checksum, 0)
        six_terms = [terms[0], terms[1], terms[2], terms[3], terms[8], terms[9]]
        self.assertEqual(complement(ones_sum(six_terms)), 0x5D36)
        difference = ones_sum([ones_sum(terms), complement(ones_sum(six_terms))])
        self.assertEqual(difference, 0xB231)
        self.assertEqual(ones_sum([0x1234, 0x5678, 0x4900, 0x0085]), 0xB231)

    def test_zero_checksum_sent_as_ffff(self):
        template = r1_template()
        chain = build_chain(R1_CHAIN)
        payload = bytearray(20)
        descriptor = Descriptor(0, 0, 9, 1, 20, 0)
        payload[18:20] = encapsulate(template, chain, R1_SESSION, descriptor, payload)[46:48]
        descriptor = Descriptor(0, 0, 9, 1, 20, byte_sum(payload))
        packet = encapsulate(template, chain, R1_SESSION, descriptor, payload)
        self.assertEqual(get16(packet, 46), 0xFFFF)
        verify_packet(packet, 0, True)

    def test_ipv4_udp_checksum_zero(self):
        plain = build_template("10.0.0.1", "10.0.0.2", prefix=bytes(5))
        marked = build_template("10.0.0.1", "10.0.0.2", prefix=bytes(5), udp_checksum=True)
        chain = build_chain(R1_CHAIN)
        descriptor = Descriptor(0, 0, 9, 1, 33, byte_sum(b"\x5a" * 33))
        payload = b"\x5a" * 33
        self.assertEqual(get16(encapsulate(plain, chain, R1_SESSION, descriptor, payload), 31), 0)
        self.assertEqual(get16(encapsulate(marked, chain, R1_SESSION, descriptor, payload), 31), 0)

    def test_drop(self):
        packet = encapsulate(r1_template(), build_chain(R1_CHAIN), Session(1, 0, False),
                             Descriptor(0, 0, 9, 1, 20, 0), bytes(20))
        self.assertEqual(packet, b"")

    def test_length_mismatch(self):
        template = build_template("10.0.0.1", "10.0.0.2")
        chain = build_chain([])
        short = encapsulate(template, chain, R1_SESSION, Descriptor(0, 0, 0, 0, 10, 0), b"\x01\x02")
        self.assertEqual(short[40:], b"\x01\x02" + bytes(8))
        long = encapsulate(template, chain, R1_SESSION, Descriptor(0, 0, 0, 0, 3, 0), b"\x01\x02\x03\x04\x05")
        self.assertEqual(long[40:], b"\x01\x02\x03")
        self.assertEqual(get16(long, 2), 43)

    def test_ppp_ignored_in_base(self):
        template = r1_template()
        chain = build_chain(R1_CHAIN)
        plain = encapsulate(template, chain, R1_SESSION, Descriptor(0, 0, 9, 1, 20, 0), bytes(20))
        marked = encapsulate(template, chain, R1_SESSION, Descriptor(0, 0, 9, 1, 20, 0, 1, 5), bytes(20))
        self.assertEqual(plain, marked)


class Revisions(unittest.TestCase):

    def test_models_come_from_the_patches(self):
        self.assertIs(make_cases.revision_model("base"), make_cases.gtpu_model)
        for model in (ECO1, ECO2):
            self.assertTrue(model.__name__.startswith("gtpu_model_eco"))
        template = build_template("10.0.0.1", "10.0.0.2", udp_checksum=True)
        self.assertEqual([m.computes_udp_checksum(template) for m in (make_cases.gtpu_model, ECO1, ECO2)],
                         [False, False, True])


class PagingEco(unittest.TestCase):

    def test_r9_container(self):
        data, extra = ECO1.egress_chain(build_chain(R1_CHAIN), Descriptor(0, 0, 9, 0, 20, 0, 1, 1))
        self.assertEqual(data, bytes.fromhex("0200892000000000"))
        self.assertEqual(extra, 0x0100 + 0x8000 + 0x20)

    def test_chain_after_container_moves(self):
        chain = build_chain([udp_port_header(0xABCD), container_header(), pdcp_number_header(0x1234)])
        data, _ = ECO1.egress_chain(chain, Descriptor(0, 0, 63, 1, 20, 0, 1, 7))
        self.assertEqual(data.hex(), "01abcd85" "0200ffe0000000c0" "01123400")

    def test_lengths_and_checksum(self):
        chain = build_chain([long_pdcp_number_header(5), container_header()])
        payload = bytes(range(100))
        descriptor = Descriptor(0, 0, 9, 1, 100, byte_sum(payload), 1, 6)
        for model in (ECO1, ECO2):
            packet = model.encapsulate(r1_template(), chain, R1_SESSION, descriptor, payload)
            self.assertEqual(len(packet), 60 + 16 + 100)
            self.assertEqual(get16(packet, 4), 20 + 16 + 100)
            found = verify_packet(packet, 0, True)
            self.assertEqual((found["ppp"], found["ppi"], found["header_length"]), (1, 6, 76))

    def test_no_container(self):
        chain = build_chain([pdcp_number_header(7)])
        descriptor = Descriptor(0, 0, 9, 1, 20, 0, 1, 6)
        base = encapsulate(r1_template(), chain, R1_SESSION, descriptor, bytes(20))
        self.assertEqual(ECO1.encapsulate(r1_template(), chain, R1_SESSION, descriptor, bytes(20)), base)

    def test_ppp_clear(self):
        chain = build_chain(R1_CHAIN)
        descriptor = Descriptor(0, 0, 9, 1, 20, 0, 0, 6)
        base = encapsulate(r1_template(), chain, R1_SESSION, descriptor, bytes(20))
        self.assertEqual(ECO1.encapsulate(r1_template(), chain, R1_SESSION, descriptor, bytes(20)), base)


class ChecksumEco(unittest.TestCase):

    def test_ipv4_udp_checksum(self):
        plain = build_template("10.0.0.1", "10.0.0.2", prefix=bytes(5))
        marked = build_template("10.0.0.1", "10.0.0.2", prefix=bytes(5), udp_checksum=True)
        chain = build_chain(R1_CHAIN)
        payload = b"\x5a" * 33
        descriptor = Descriptor(0, 0, 9, 1, 33, byte_sum(payload))
        self.assertEqual(get16(ECO2.encapsulate(plain, chain, R1_SESSION, descriptor, payload), 31), 0)
        self.assertEqual(get16(ECO1.encapsulate(marked, chain, R1_SESSION, descriptor, payload), 31), 0)
        packet = ECO2.encapsulate(marked, chain, R1_SESSION, descriptor, payload)
        self.assertNotEqual(get16(packet, 31), 0)
        verify_packet(packet, 5, False, require_udp_checksum=True)

    def test_ipv6_unchanged(self):
        marked = build_template("2001:db8::1", "2001:db8::2", udp_checksum=True)
        chain = build_chain(R1_CHAIN)
        descriptor = Descriptor(0, 0, 9, 1, 20, 0)
        self.assertEqual(ECO2.encapsulate(marked, chain, R1_SESSION, descriptor, bytes(20)),
                         encapsulate(marked, chain, R1_SESSION, descriptor, bytes(20)))

    def test_zero_sent_as_ffff(self):
        template = build_template("10.0.0.1", "10.0.0.2", udp_checksum=True)
        chain = build_chain(R1_CHAIN)
        payload = bytearray(20)
        descriptor = Descriptor(0, 0, 9, 1, 20, 0, 1, 3)
        payload[18:20] = ECO2.encapsulate(template, chain, R1_SESSION, descriptor, payload)[26:28]
        descriptor = Descriptor(0, 0, 9, 1, 20, byte_sum(payload), 1, 3)
        packet = ECO2.encapsulate(template, chain, R1_SESSION, descriptor, payload)
        self.assertEqual(get16(packet, 26), 0xFFFF)
        verify_packet(packet, 0, False, require_udp_checksum=True)


class ReceiverCheck(unittest.TestCase):

    def test_random_packets_verify(self):
        rng = random.Random(7)
        chains = [[], [container_header()], [pdcp_number_header(1)], [udp_port_header(9), container_header()],
                  [long_pdcp_number_header(3)], [pdcp_number_header(2), container_header(), service_class_header(4)],
                  [long_pdcp_number_header(9), container_header()]]
        for trial in range(400):
            ipv6 = rng.random() < 0.5
            if ipv6:
                template = build_template(f"2001:db8::{rng.randrange(1, 65535):x}", "2001:db8:1::1",
                                          source_port=rng.randrange(65536), traffic_class=rng.randrange(256))
            else:
                template = build_template(f"10.{rng.randrange(256)}.0.1", "10.0.0.2",
                                          prefix=rng.randbytes(rng.randrange(21)),
                                          identification=rng.randrange(65536), udp_checksum=rng.random() < 0.5)
            chain = build_chain(rng.choice(chains))
            session = Session(rng.randrange(1 << 32), 0)
            payload = rng.randbytes(rng.randrange(1, 300))
            descriptor = Descriptor(0, 0, rng.randrange(64), rng.randrange(2), len(payload), byte_sum(payload),
                                    rng.randrange(2), rng.randrange(8))
            model = rng.choice((make_cases.gtpu_model, ECO1, ECO2))
            with self.subTest(trial=trial):
                packet = model.encapsulate(template, chain, session, descriptor, payload)
                base = 0 if ipv6 else template[60] - 40
                found = verify_packet(packet, base, ipv6, model.computes_udp_checksum(template))
                self.assertEqual(found["teid"], session.teid)

    def test_every_term_is_needed(self):
        template = r1_template()
        chain = build_chain(R1_CHAIN)
        payload = bytes(range(1, 21))
        descriptor = Descriptor(0, 0, 9, 1, 20, byte_sum(payload))
        good = bytearray(encapsulate(template, chain, R1_SESSION, descriptor, payload))
        verify_packet(good, 0, True)
        terms = udp_checksum_terms(get16(template, 46), 44, 28, R1_SESSION.teid, 0x85, 0x49,
                                   chain.checksum, descriptor.psum)
        for dropped in range(len(terms)):
            with self.subTest(dropped=dropped):
                bad = bytearray(good)
                put16(bad, 46, complement(ones_sum(terms[:dropped] + terms[dropped + 1:])))
                with self.assertRaises(AssertionError):
                    verify_packet(bad, 0, True)

    def test_corrupt_payload_fails(self):
        template = r1_template()
        payload = bytearray(range(20))
        packet = bytearray(encapsulate(template, build_chain(R1_CHAIN), R1_SESSION,
                                       Descriptor(0, 0, 9, 1, 20, byte_sum(payload)), payload))
        packet[-1] ^= 1
        with self.assertRaises(AssertionError):
            verify_packet(packet, 0, True)


class RegisterReplay:
    """Applies a case file's setup writes the way the register map describes them."""

    def __init__(self, writes):
        self.sessions = {}
        self.templates = [{} for _ in range(4)]
        self.chains = [{} for _ in range(4)]
        stage = [[0] * 16 for _ in range(4)]
        table = {}
        for address, data in writes:
            if address in (make_cases.TBL_INDEX, make_cases.TBL_TEID, make_cases.TBL_ENTRY):
                table[address] = data
            elif address == make_cases.TBL_CMD:
                assert data == 1
                entry = table[make_cases.TBL_ENTRY]
                self.sessions[table[make_cases.TBL_INDEX]] = Session(table[make_cases.TBL_TEID], entry & 0x3F,
                                                                     bool(entry >> 8 & 1))
            elif 0x100 <= address < 0x300:
                slice_index, offset = divmod(address - 0x100, 0x80)
                if offset < 0x40:
                    stage[slice_index][offset // 4] = data
                else:
                    assert offset == 0x40 and data & 3 == 1
                    index = data >> 8 & 0xFF
                    words = stage[slice_index]
                    if data & 4:
                        self.chains[slice_index][index] = sum(words[w] << 32 * w for w in range(4))
                    else:
                        self.templates[slice_index][index & 0x3F] = b"".join(
                            word.to_bytes(4, "little") for word in words)
            else:
                raise AssertionError(f"unexpected setup address {address:#x}")

    def chain(self, slice_index, index):
        word = self.chains[slice_index][index]
        length = word >> 104 & 3
        chain = Chain(word.to_bytes(16, "little")[:4 * length], word >> 96 & 0xFF, word >> 106 & 3,
                      bool(word >> 108 & 1))
        assert chain.checksum == word >> 112
        return chain


class CaseFiles(unittest.TestCase):
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases"
    revisions = {"directed": "base", "errors": "base", "directed_eco1": "eco1", "directed_eco2": "eco2",
                 "eco1": "eco1", "eco2": "eco2", "eco_both": "eco2"}

    def test_files_match_generator(self):
        with tempfile.TemporaryDirectory() as scratch:
            for generator in make_cases.GENERATORS:
                path = generator().write(scratch)
                committed = self.folder / path.name
                self.assertTrue(committed.exists(), f"{committed} is missing")
                self.assertEqual(committed.read_text(), path.read_text(), f"{path.name} is stale")

    def test_errors_hold_for_every_revision(self):
        base = list(make_cases.errors().lines())
        for revision in make_cases.REVISIONS:
            with self.subTest(revision):
                self.assertEqual(list(make_cases.errors(revision).lines()), base)

    def test_replayed_setup_gives_expected_egress(self):
        for name, revision in self.revisions.items():
            model = make_cases.revision_model(revision)
            with self.subTest(name):
                text = (self.folder / f"{name}.memh").read_text()
                self.assertTrue(text.startswith("// generated by model/make_cases.py"))
                writes, packets = make_cases.read_cases(self.folder / f"{name}.memh")
                replay = RegisterReplay(writes)
                used = set()
                for slice_index, word, offered, expected in packets:
                    used.add(slice_index)
                    session_index = word & 0x1FFF
                    session = replay.sessions.get(session_index, Session(0, 0, False))
                    descriptor = Descriptor(session_index, word >> 13 & 0xFF, word >> 21 & 0x3F, word >> 27 & 1,
                                            word >> 32 & 0xFFFF, word >> 48, word >> 28 & 1, word >> 29 & 7)
                    self.assertGreaterEqual(len(offered), 1)
                    if not session.valid:
                        self.assertEqual(expected, b"")
                        continue
                    template = replay.templates[slice_index][session.template]
                    check_template(template)
                    chain = replay.chain(slice_index, descriptor.chain)
                    self.assertEqual(model.encapsulate(template, chain, session, descriptor, offered), expected)
                    ipv6 = template[61] & 1
                    verify_packet(expected, template[60] - (60 if ipv6 else 40), ipv6,
                                  model.computes_udp_checksum(template))
                self.assertEqual(used, {0, 1, 2, 3})


if __name__ == "__main__":
    unittest.main()
