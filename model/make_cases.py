#!/usr/bin/env python3
"""Writes the directed case files of tests/cases from the reference model."""

import argparse
import functools
import importlib.util
import random
import shutil
import subprocess
import tempfile
from pathlib import Path

import gtpu_model
from gtpu_model import (
    Descriptor, Session, byte_sum, build_chain, build_template, container_header,
    get16, long_pdcp_number_header, pdcp_number_header, service_class_header, template_words,
    udp_port_header, FLAG_E, FLAG_PN, FLAG_PT, FLAG_S, FLAG_VERSION_1,
)

GENERATOR = "model/make_cases.py"
REPOSITORY = Path(__file__).resolve().parent.parent

# Reference model of each revision: the patches of eco/ applied in order to a
# copy of model/ and tb/, as make applies the RTL patches to a copy of rtl/
REVISIONS = {
    "base": [],
    "eco1": ["eco/eco1_ppi_model.patch"],
    "eco2": ["eco/eco1_ppi_model.patch", "eco/eco2_ipv4_udp_checksum_model.patch"],
}


@functools.lru_cache(maxsize=None)
def revision_model(revision):
    if not REVISIONS[revision]:
        return gtpu_model
    with tempfile.TemporaryDirectory() as scratch:
        for folder in ("model", "tb"):
            shutil.copytree(REPOSITORY / folder, Path(scratch) / folder,
                            ignore=shutil.ignore_patterns("__pycache__"))
        for patch in REVISIONS[revision]:
            subprocess.run(["patch", "--quiet", "-p1", "-d", scratch, "-i", str(REPOSITORY / patch)], check=True)
        spec = importlib.util.spec_from_file_location(f"gtpu_model_{revision}", Path(scratch) / "model" / "gtpu_model.py")
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
    return module
SLICES = 4
END_OF_FILE = 0xFFFFFFFF

TBL_INDEX = 0x010
TBL_TEID = 0x014
TBL_ENTRY = 0x018
TBL_CMD = 0x01C


def stage_address(slice_index, word):
    return 0x100 + 0x80 * slice_index + 4 * word


def mem_cmd_address(slice_index):
    return 0x140 + 0x80 * slice_index


def packed_words(data):
    data = bytes(data)
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


GTP_FLAGS = FLAG_VERSION_1 | FLAG_PT | FLAG_E

CHAINS = {
    0: [],
    1: [container_header()],
    2: [pdcp_number_header(0x1234)],
    3: [container_header(), pdcp_number_header(0x0001)],
    4: [udp_port_header(2152), container_header()],
    5: [long_pdcp_number_header(0x3FFFF)],
    6: [container_header(), long_pdcp_number_header(0x2AAAA)],
    7: [pdcp_number_header(0xFFFF), container_header(), service_class_header(0x7F)],
    8: [long_pdcp_number_header(0x00001), container_header()],
    9: [udp_port_header(0xFFFF), long_pdcp_number_header(0x12345)],
}


def chain_note(index, chain):
    where = f"container at {chain.container}" if chain.present else "no container"
    return f"chain {index}, C = {len(chain.data)}, {where}"


def mpls_labels(count, first_label):
    stack = b""
    for position in range(count):
        bottom = int(position == count - 1)
        stack += ((first_label + position) << 12 | bottom << 8 | 64).to_bytes(4, "big")
    return stack


class CaseFile:
    """Configured engine state, its setup writes and the packets offered to it."""

    def __init__(self, name, title, seed, revision="base"):
        self.name = name
        self.title = title
        self.random = random.Random(seed)
        self.model = revision_model(revision)
        self.sessions = {}
        self.templates = [{} for _ in range(SLICES)]
        self.chains = [{} for _ in range(SLICES)]
        self.writes = []
        self.packets = []
        self.counters = [dict(packets=0, bytes=0, drops=0, length_errors=0) for _ in range(SLICES)]

    # Setup

    def session(self, index, teid, template, valid=True):
        self.sessions[index] = Session(teid, template, valid)
        note = f"session {index}: TEID {teid:#010x}, template {template}, {'valid' if valid else 'not valid'}"
        self.writes.append((note, TBL_INDEX, index))
        self.writes.append((None, TBL_TEID, teid))
        self.writes.append((None, TBL_ENTRY, template | int(valid) << 8))
        self.writes.append((None, TBL_CMD, 1))

    def template(self, slice_index, index, **fields):
        template = build_template(**fields)
        self.templates[slice_index][index] = template
        version = 6 if template[61] & 1 else 4
        spare = ", UDP checksum bit set" if template[61] & 2 else ""
        note = f"slice {slice_index} template {index}: IPv{version}, T = {template[60]}{spare}"
        for word, value in enumerate(template_words(template)):
            self.writes.append((note if word == 0 else None, stage_address(slice_index, word), value))
        self.writes.append((None, mem_cmd_address(slice_index), 1 | index << 8))

    def chain(self, slice_index, index, headers):
        chain = build_chain(headers)
        self.chains[slice_index][index] = chain
        note = f"slice {slice_index} {chain_note(index, chain)}"
        for word, value in enumerate(chain.stage_words()):
            self.writes.append((note if word == 0 else None, stage_address(slice_index, word), value))
        self.writes.append((None, mem_cmd_address(slice_index), 1 | 1 << 2 | index << 8))

    def chain_catalogue(self, slice_index):
        for index, headers in CHAINS.items():
            self.chain(slice_index, index, headers)

    # Traffic

    def payload(self, length):
        return self.random.randbytes(length)

    def packet(self, slice_index, session_index, chain_index, qfi, rqi, offered, length=None,
               ppp=0, ppi=0, note=""):
        if length is None:
            length = len(offered)
        session = self.sessions.get(session_index, Session(0, 0, False))
        sent = bytes(offered[:length]).ljust(length, b"\0")
        descriptor = Descriptor(session_index, chain_index, qfi, rqi, length, byte_sum(sent), ppp, ppi)
        expected = b""
        description = f"session {session_index}, "
        if session.valid:
            template = self.templates[slice_index][session.template]
            chain = self.chains[slice_index][chain_index]
            expected = self.model.encapsulate(template, chain, session, descriptor, offered)
            self.verify(template, chain, session, descriptor, expected)
            version = 6 if template[61] & 1 else 4
            description += f"IPv{version} T = {template[60]}, {chain_note(chain_index, chain)}, "
        else:
            description += "not valid, "
        description += f"QFI {qfi}, RQI {rqi}, PPP {ppp}, PPI {ppi}, P = {length}, offered {len(offered)}"
        if note:
            description += f" ({note})"
        self.packets.append((slice_index, descriptor, bytes(offered), expected, description))
        self.count(slice_index, session.valid, length != len(offered), len(expected))
        return expected

    def verify(self, template, chain, session, descriptor, expected):
        ipv6 = template[61] & 1
        base = template[60] - (60 if ipv6 else 40)
        computed = self.model.computes_udp_checksum(template)
        found = self.model.verify_packet(expected, base, ipv6, computed)
        assert found["teid"] == session.teid
        if chain.present:
            assert (found["qfi"], found["rqi"]) == (descriptor.qfi, descriptor.rqi)
        if not computed:
            assert found["udp_checksum"] == 0

    def count(self, slice_index, valid, length_error, size):
        counters = self.counters[slice_index]
        if not valid:
            counters["drops"] += 1
            return
        counters["packets"] += 1
        counters["bytes"] += size
        counters["length_errors"] += int(length_error)

    def zero_checksum_payload(self, slice_index, session_index, chain_index, qfi, rqi, length, ppp=0, ppi=0):
        """Payload whose UDP checksum comes out as zero, so 0xFFFF must be sent."""
        payload = bytearray(self.payload(length - 2)) + bytearray(2)
        session = self.sessions[session_index]
        template = self.templates[slice_index][session.template]
        chain = self.chains[slice_index][chain_index]
        descriptor = Descriptor(session_index, chain_index, qfi, rqi, length, byte_sum(payload), ppp, ppi)
        first = self.model.encapsulate(template, chain, session, descriptor, payload)
        udp = template[60] - 20
        checksum = get16(first, udp + 6)
        if checksum != 0xFFFF:
            payload[-2:] = checksum.to_bytes(2, "big")
        return bytes(payload)

    # Output

    def lines(self):
        yield f"// generated by {GENERATOR}, do not edit"
        yield f"// {self.title}"
        yield "// setup writes"
        yield f"{len(self.writes):08X}"
        for note, address, data in self.writes:
            if note:
                yield f"// {note}"
            yield f"{address:08X}"
            yield f"{data:08X}"
        for number, (slice_index, descriptor, offered, expected, description) in enumerate(self.packets):
            yield f"// packet {number}, slice {slice_index}: {description}"
            yield f"{slice_index:08X}"
            yield f"{descriptor.word & 0xFFFFFFFF:08X}"
            yield f"{descriptor.word >> 32:08X}"
            yield f"{len(offered):08X}"
            yield from (f"{word:08X}" for word in packed_words(offered))
            yield f"{len(expected):08X}"
            yield from (f"{word:08X}" for word in packed_words(expected))
        for slice_index, counters in enumerate(self.counters):
            yield (f"// counters of slice {slice_index}: packets {counters['packets']}, bytes {counters['bytes']}, "
                   f"drops {counters['drops']}, length errors {counters['length_errors']}")
        yield f"{END_OF_FILE:08X}"

    def write(self, folder):
        path = Path(folder) / f"{self.name}.memh"
        path.write_text("\n".join(self.lines()) + "\n")
        return path


REVISION_NAMES = {"base": "base revision", "eco1": "first ECO revision", "eco2": "second ECO revision"}


# Main directed set

def directed(revision="base"):
    if revision == "base":
        cases = CaseFile("directed", "base revision: both IP versions, every chain shape, all four slices", seed=1)
    else:
        cases = CaseFile(f"directed_{revision}", f"{REVISION_NAMES[revision]}: the base revision's directed cases",
                         seed=1, revision=revision)
    ppp_note = "PPP is ignored by the base revision" if revision == "base" else "PPP set, PPI octet written"
    spare_note = ("UDP checksum bit set, checksum computed" if cases.model.computes_udp_checksum(bytes(61) + b"\x02")
                  else f"UDP checksum bit is ignored by the {REVISION_NAMES[revision]}")
    for slice_index in range(SLICES):
        cases.chain_catalogue(slice_index)
    cases.chain(0, 255, [service_class_header(0x80), container_header()])
    cases.chain(1, 255, [container_header()])
    cases.chain(2, 255, [long_pdcp_number_header(0x1FFFF), container_header()])
    cases.chain(3, 255, [])

    # Templates
    cases.template(0, 0, source="10.0.0.1", destination="10.0.0.2", dscp=46, identification=0x1234)
    cases.template(0, 1, source="2001:db8::1", destination="2001:db8::2", traffic_class=0xB8,
                   flow_label=0x12345)
    cases.template(0, 5, source="172.16.5.1", destination="172.16.9.200", source_port=50000, prefix=b"\xa5",
                   gtp_flags=GTP_FLAGS | FLAG_S, sequence=0x00FF)
    cases.template(1, 0, source="2001:db8:100::10", destination="2001:db8:200::20", ttl=255,
                   flow_label=0xFFFFF, source_port=0xFFFF, gtp_flags=GTP_FLAGS | FLAG_S, sequence=0xBEEF)
    cases.template(1, 1, source="192.0.2.1", destination="198.51.100.7", prefix=mpls_labels(1, 16),
                   gtp_flags=GTP_FLAGS | FLAG_PN, npdu=0x5A)
    cases.template(1, 2, source="192.0.2.33", destination="198.51.100.250", prefix=cases.payload(13),
                   ttl=17, gtp_flags=GTP_FLAGS | FLAG_S | FLAG_PN, sequence=0x8001, npdu=0x01)
    cases.template(2, 0, source="203.0.113.1", destination="203.0.113.254", prefix=mpls_labels(5, 1000),
                   ttl=1, dscp=63, ecn=3, identification=0xFFFF)
    cases.template(2, 1, source="fd00::1", destination="fd00:ffff:ffff:ffff:ffff:ffff:ffff:fffe",
                   gtp_flags=GTP_FLAGS | FLAG_S | FLAG_PN, sequence=0xFFFF, npdu=0xFF, traffic_class=0xFF)
    cases.template(2, 63, source="198.18.0.1", destination="198.19.255.255", prefix=cases.payload(7),
                   source_port=1)
    cases.template(3, 0, source="100.64.0.1", destination="100.127.255.254", prefix=cases.payload(19),
                   identification=0x0001)
    cases.template(3, 7, source="2001:db8:ffff::aaaa", destination="2001:db8::bbbb", traffic_class=0x01,
                   flow_label=1, ttl=2)
    cases.template(3, 8, source="10.255.0.1", destination="10.255.0.2", udp_checksum=True)

    # Sessions, spread over the four banks
    cases.session(0, 0x00000001, 0)
    cases.session(1, 0xFFFFFFFF, 1)
    cases.session(2, 0x12345678, 1)
    cases.session(3, 0x80000000, 0)
    cases.session(4, 0xDEADBEEF, 5)
    cases.session(5, 0x0000FFFF, 2)
    cases.session(6, 0xFFFF0000, 63)
    cases.session(8191, 0x5A5AA5A5, 0)
    cases.session(4097, 0x01020304, 7)
    cases.session(1234, 0xA1B2C3D4, 8)
    cases.session(2050, 0x00010001, 1)

    # Slice 0: minimum packets back to back, then the R1 configuration over every chain
    for qfi, rqi in ((9, 1), (1, 0), (63, 1), (32, 0)):
        cases.packet(0, 0, 1, qfi, rqi, cases.payload(20), note="minimum, H = 44")
    cases.packet(0, 2, 1, 9, 1, bytes(20), note="IPv6 example of finding R1")
    for chain_index, length in ((0, 1), (2, 31), (3, 32), (4, 33), (5, 63), (6, 64), (7, 65), (8, 96), (9, 127),
                                (255, 128)):
        cases.packet(0, 2, chain_index, 1 + 6 * chain_index % 63, chain_index & 1, cases.payload(length))
    for chain_index, length in ((1, 20), (4, 21), (8, 1500), (0, 1)):
        cases.packet(0, 4, chain_index, 5, 1, cases.payload(length), note="T odd")
    cases.packet(0, 8191, 6, 63, 1, cases.payload(1000))

    # Slice 1: IPv6 with sequence number, label stack, odd prefix, zero checksum
    for chain_index, length in ((0, 20), (1, 44), (3, 255), (4, 256), (6, 257), (7, 1), (8, 2), (9, 3)):
        cases.packet(1, 3, chain_index, 17 + chain_index, 1, cases.payload(length))
    for chain_index, length in ((1, 20), (2, 28), (6, 99), (8, 160), (0, 1)):
        cases.packet(1, 1, chain_index, 40, 0, cases.payload(length), note="label stack")
    payload = cases.zero_checksum_payload(1, 3, 7, 33, 1, 100)
    cases.packet(1, 3, 7, 33, 1, payload, note="computed UDP checksum zero, 0xFFFF sent")
    for chain_index, length in ((3, 64), (7, 1), (9, 77)):
        cases.packet(1, 5, chain_index, 62, 1, cases.payload(length), note="T = 53")
    cases.packet(1, 3, 6, 2, 1, cases.payload(65535 - 20 - 12), note="largest IPv6 payload")
    cases.packet(1, 8191, 1, 3, 0, cases.payload(20))

    # Slice 2: 20-byte label stack, PPP set in the base revision
    for chain_index, length in ((0, 32), (1, 64), (3, 96), (4, 128), (8, 1024), (5, 5)):
        cases.packet(2, 8191, chain_index, chain_index + 1, 1, cases.payload(length), note="T = 60")
    for chain_index, length in ((1, 20), (4, 100), (7, 333), (255, 64)):
        cases.packet(2, 1, chain_index, 11, 1, cases.payload(length), ppp=1, ppi=5, note=ppp_note)
    for chain_index, length in ((2, 41), (6, 3), (9, 640)):
        cases.packet(2, 1, chain_index, 24, 0, cases.payload(length))
    for chain_index, length in ((1, 1), (3, 31), (7, 200)):
        cases.packet(2, 6, chain_index, 50, 1, cases.payload(length), note="T = 47")
    cases.packet(2, 2050, 8, 7, 0, cases.payload(1499))

    # Slice 3: largest IPv4 packet, spare template bit ignored
    cases.packet(3, 8191, 1, 1, 0, cases.payload(20))
    cases.packet(3, 8191, 1, 8, 1, cases.payload(65535 - 40 - 4), note="largest IPv4 packet, T = 59")
    for chain_index, length in ((0, 64), (4, 7), (7, 1000), (9, 12)):
        cases.packet(3, 8191, chain_index, 60, 1, cases.payload(length), note="T = 59")
    for chain_index, length in ((1, 20), (3, 33), (6, 4096), (255, 10)):
        cases.packet(3, 4097, chain_index, 4, 1, cases.payload(length))
    for chain_index, length in ((1, 20), (8, 200)):
        cases.packet(3, 1234, chain_index, 36, 0, cases.payload(length), note=spare_note)
    return cases


# Drops and length errors

def errors(revision="base"):
    cases = CaseFile("errors", "base revision: dropped sessions and length mismatches", seed=2, revision=revision)
    for slice_index in range(SLICES):
        for index in (0, 1, 7):
            cases.chain(slice_index, index, CHAINS[index])
    cases.template(0, 0, source="10.1.0.1", destination="10.1.0.2")
    cases.template(1, 0, source="10.1.1.1", destination="10.1.1.2", prefix=b"\x01\x02\x03")
    cases.template(2, 0, source="10.1.2.1", destination="10.1.2.2", prefix=mpls_labels(2, 77))
    cases.template(3, 0, source="10.1.3.1", destination="10.1.3.2", prefix=cases.payload(9))
    for slice_index in range(SLICES):
        cases.template(slice_index, 1, source=f"2001:db8::{slice_index}:1", destination=f"2001:db8::{slice_index}:2")

    cases.session(10, 0x10101010, 0)
    cases.session(11, 0x11111111, 1)
    cases.session(78, 0xCAFEF00D, 0, valid=False)
    cases.session(8190, 0x0BADC0DE, 63, valid=False)

    # Slice 0: dropped sessions between good ones
    cases.packet(0, 10, 1, 9, 1, cases.payload(100))
    cases.packet(0, 77, 1, 9, 1, cases.payload(60), note="never written")
    cases.packet(0, 10, 1, 9, 1, cases.payload(20))
    cases.packet(0, 78, 7, 9, 1, cases.payload(3000), note="written not valid, longer than the FIFO")
    cases.packet(0, 11, 7, 9, 1, cases.payload(33))
    cases.packet(0, 8190, 0, 9, 1, cases.payload(1), note="template never written")
    cases.packet(0, 10, 0, 9, 1, cases.payload(65))

    # Slice 1: offered shorter than LENGTH
    cases.packet(1, 10, 1, 20, 0, cases.payload(90), length=100, note="short, one beat less")
    cases.packet(1, 10, 1, 20, 0, cases.payload(64))
    cases.packet(1, 10, 7, 20, 0, cases.payload(1), length=64, note="short")
    cases.packet(1, 11, 1, 20, 0, cases.payload(32), length=33, note="short by one byte")
    cases.packet(1, 10, 0, 20, 0, cases.payload(100), length=3000, note="short by 2,900 bytes")
    cases.packet(1, 11, 7, 20, 0, cases.payload(200))

    # Slice 2: offered longer than LENGTH
    cases.packet(2, 10, 1, 30, 1, cases.payload(21), length=20, note="long by one byte")
    cases.packet(2, 10, 1, 30, 1, cases.payload(100), length=32, note="long")
    cases.packet(2, 11, 7, 30, 1, cases.payload(64), length=1, note="long")
    cases.packet(2, 10, 0, 30, 1, cases.payload(2100), length=500, note="long by 50 beats")
    cases.packet(2, 11, 1, 30, 1, cases.payload(300))

    # Slice 3: IPv6, drops with mismatched lengths, LENGTH zero
    cases.packet(3, 11, 1, 40, 1, cases.payload(150), length=200, note="short")
    cases.packet(3, 11, 7, 40, 1, cases.payload(47), length=45, note="long")
    cases.packet(3, 77, 1, 40, 1, cases.payload(200), length=10, note="dropped, long")
    cases.packet(3, 78, 1, 40, 1, cases.payload(5), length=500, note="dropped, short")
    cases.packet(3, 11, 0, 40, 1, cases.payload(1), length=0, note="LENGTH zero, header only")
    cases.packet(3, 10, 1, 40, 1, cases.payload(20))
    return cases


# First ECO: PPI octet in the container

def eco_paging():
    cases = CaseFile("eco1", "first ECO: PPI octet when PPP is set (UDP checksum bit clear)", seed=3,
                     revision="eco1")
    for slice_index in range(SLICES):
        cases.chain_catalogue(slice_index)
    for slice_index in range(SLICES):
        cases.template(slice_index, 0, source=f"10.2.{slice_index}.1", destination="10.2.255.1",
                       prefix=cases.payload(5 * slice_index))
        cases.template(slice_index, 1, source=f"2001:db8:2::{slice_index}", destination="2001:db8:2::ff",
                       gtp_flags=GTP_FLAGS | FLAG_S, sequence=slice_index)
    cases.session(20, 0x20202020, 0)
    cases.session(21, 0x21212121, 1)

    cases.packet(0, 20, 1, 9, 0, cases.payload(20), ppp=1, ppi=1, note="container example of finding R9")
    cases.packet(0, 20, 1, 33, 1, cases.payload(20), ppp=1, ppi=2, note="minimum, H = 48 with the PPI octet")
    for ppi in range(8):
        slice_index = ppi % SLICES
        cases.packet(slice_index, 21, 1, 9 + ppi, ppi & 1, cases.payload(20 + 13 * ppi), ppp=1, ppi=ppi)

    # Every chain of the catalogue on both IP versions, PPP set and clear
    for session in (20, 21):
        for chain_index in CHAINS:
            for ppp in (1, 0):
                slice_index = (chain_index + session + ppp) % SLICES
                length = cases.random.choice((1, 20, 31, 32, 33, 64, 100, 1000))
                present = cases.chains[slice_index][chain_index].present
                note = "no container, nothing changes" if ppp and not present else ""
                cases.packet(slice_index, session, chain_index, cases.random.randrange(64), cases.random.randrange(2),
                             cases.payload(length), ppp=ppp, ppi=cases.random.randrange(8), note=note)
    for chain_index in (1, 7):
        cases.packet(1, 21, chain_index, 5, 1, cases.payload(40), ppi=6, note="PPP clear, PPI ignored")

    # Largest payloads with PPP set: the IP lengths reach 65535 with the PPI octet
    cases.packet(3, 20, 8, 12, 1, cases.payload(65535 - 40 - 16), ppp=1, ppi=5,
                 note="largest IPv4 packet with the PPI octet")
    cases.packet(2, 21, 7, 50, 0, cases.payload(65535 - 20 - 16), ppp=1, ppi=3,
                 note="largest IPv6 payload with the PPI octet")
    return cases


# Second ECO: computed IPv4 UDP checksum

def eco_checksum():
    cases = CaseFile("eco2", "second ECO: IPv4 UDP checksum computed when the template asks (PPP clear)", seed=4,
                     revision="eco2")
    for slice_index in range(SLICES):
        cases.chain_catalogue(slice_index)
        cases.template(slice_index, 0, source=f"10.3.{slice_index}.1", destination="10.3.0.254",
                       udp_checksum=True, prefix=cases.payload(3 * slice_index + 1))
        cases.template(slice_index, 1, source=f"10.4.{slice_index}.1", destination="10.4.0.254")
        cases.template(slice_index, 2, source="2001:db8:3::1", destination=f"2001:db8:3::{slice_index + 2}",
                       udp_checksum=True)
        cases.template(slice_index, 3, source="2001:db8:4::1", destination=f"2001:db8:4::{slice_index + 2}")
        cases.template(slice_index, 4, source=f"10.6.{slice_index}.1", destination="10.6.0.254",
                       udp_checksum=True)
    cases.session(30, 0x30303030, 0)
    cases.session(31, 0x31313131, 1)
    cases.session(32, 0x32323232, 2)
    cases.session(33, 0x33333333, 3)
    cases.session(34, 0x34343434, 4)

    for slice_index in range(SLICES):
        for chain_index in CHAINS:
            length = cases.random.choice((1, 20, 33, 64, 127, 512))
            cases.packet(slice_index, 30, chain_index, 10 + chain_index, slice_index & 1, cases.payload(length))
        for chain_index in (0, 1, 6):
            cases.packet(slice_index, 31, chain_index, 10, 1, cases.payload(50), note="bit clear, checksum stays zero")
        cases.packet(slice_index, 32, 4, 10, 1, cases.payload(50), note="IPv6 with the bit set, unchanged")
        cases.packet(slice_index, 33, 8, 11, 0, cases.payload(51), note="IPv6 with the bit clear, unchanged")
        cases.packet(slice_index, 34, 1, 12, 1, cases.payload(20), note="minimum, H = 44")
    payload = cases.zero_checksum_payload(2, 30, 7, 45, 1, 64)
    cases.packet(2, 30, 7, 45, 1, payload, note="computed UDP checksum zero, 0xFFFF sent")
    payload = cases.zero_checksum_payload(0, 34, 0, 3, 0, 100)
    cases.packet(0, 34, 0, 3, 0, payload, note="computed UDP checksum zero, 0xFFFF sent")
    cases.packet(3, 30, 1, 8, 1, cases.payload(65535 - 40 - 4), note="largest IPv4 packet")
    return cases


# Both ECOs together

def eco_both():
    cases = CaseFile("eco_both", "both ECOs: PPI octet and computed IPv4 UDP checksum", seed=5, revision="eco2")
    for slice_index in range(SLICES):
        cases.chain_catalogue(slice_index)
        cases.template(slice_index, 0, source=f"10.5.{slice_index}.1", destination="10.5.0.254",
                       udp_checksum=True, prefix=cases.payload(slice_index))
        cases.template(slice_index, 1, source="2001:db8:5::1", destination=f"2001:db8:5::{slice_index + 2}")
        cases.template(slice_index, 2, source=f"10.7.{slice_index}.1", destination="10.7.0.254",
                       prefix=cases.payload(2 * slice_index + 1))
    cases.session(40, 0x40404040, 0)
    cases.session(41, 0x41414141, 1)
    cases.session(42, 0x42424242, 2)

    # Every chain of the catalogue, PPP set and clear, on IPv4 with the bit set
    # and clear and on IPv6
    for session in (40, 41, 42):
        for chain_index in CHAINS:
            for ppp in (1, 0):
                slice_index = (chain_index + session + ppp) % SLICES
                length = cases.random.choice((1, 20, 63, 64, 200, 1500))
                cases.packet(slice_index, session, chain_index, cases.random.randrange(64), cases.random.randrange(2),
                             cases.payload(length), ppp=ppp, ppi=cases.random.randrange(8))
    cases.packet(0, 40, 1, 21, 1, cases.payload(20), ppp=1, ppi=7, note="minimum, H = 48 with the PPI octet")
    for slice_index, chain_index in ((1, 3), (3, 8)):
        payload = cases.zero_checksum_payload(slice_index, 40, chain_index, 17, 1, 90, ppp=1, ppi=slice_index)
        cases.packet(slice_index, 40, chain_index, 17, 1, payload, ppp=1, ppi=slice_index,
                     note="computed UDP checksum zero with the paging term, 0xFFFF sent")
    cases.packet(2, 40, 6, 30, 0, cases.payload(65535 - 40 - 16), ppp=1, ppi=6,
                 note="largest IPv4 packet with the PPI octet and the UDP checksum")
    return cases


def read_cases(path):
    """Setup writes and packets of a case file, as (slice, descriptor word, offered, expected)."""
    words = [int(line, 16) for line in Path(path).read_text().split("\n") if line and not line.startswith("//")]
    count = words[0]
    writes = [(words[1 + 2 * i], words[2 + 2 * i]) for i in range(count)]
    packets = []
    position = 1 + 2 * count
    while words[position] != END_OF_FILE:
        slice_index, low, high, offered_length = words[position:position + 4]
        position += 4
        offered, position = unpacked_bytes(words, position, offered_length)
        expected_length = words[position]
        expected, position = unpacked_bytes(words, position + 1, expected_length)
        packets.append((slice_index, high << 32 | low, offered, expected))
    assert position == len(words) - 1, "words after the end mark"
    return writes, packets


def unpacked_bytes(words, position, length):
    count = (length + 3) // 4
    data = b"".join(word.to_bytes(4, "little") for word in words[position:position + count])
    return data[:length], position + count


def directed_eco1():
    return directed("eco1")


def directed_eco2():
    return directed("eco2")


GENERATORS = (directed, errors, directed_eco1, directed_eco2, eco_paging, eco_checksum, eco_both)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=REPOSITORY / "tests" / "cases", type=Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for generator in GENERATORS:
        cases = generator()
        path = cases.write(arguments.out)
        print(f"{path}: {len(cases.writes)} writes, {len(cases.packets)} packets")


if __name__ == "__main__":
    main()
