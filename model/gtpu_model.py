"""Reference model of the GTP-U encapsulation engine, written from the interface specification."""

import ipaddress
from dataclasses import dataclass

GTPU_PORT = 2152
UDP_PROTOCOL = 17
CONTAINER_TYPE = 0x85
CHAIN_BYTES = 12
TEMPLATE_BYTES = 64

FLAG_VERSION_1 = 0x20
FLAG_PT = 0x10
FLAG_SPARE = 0x08
FLAG_E = 0x04
FLAG_S = 0x02
FLAG_PN = 0x01


class TemplateError(ValueError):
    pass


class ChainError(ValueError):
    pass


# Ones'-complement arithmetic

def fold(value):
    while value >> 16:
        value = (value & 0xFFFF) + (value >> 16)
    return value


def ones_sum(words):
    return fold(sum(words))


def byte_sum(data):
    data = bytes(data)
    if len(data) % 2:
        data += b"\0"
    return ones_sum(data[i] << 8 | data[i + 1] for i in range(0, len(data), 2))


def complement(value):
    return ~value & 0xFFFF


def put16(buffer, offset, value):
    buffer[offset] = value >> 8 & 0xFF
    buffer[offset + 1] = value & 0xFF


def get16(buffer, offset):
    return buffer[offset] << 8 | buffer[offset + 1]


# Templates

def build_template(source, destination, *, source_port=GTPU_PORT, destination_port=GTPU_PORT,
                   ttl=64, dscp=0, ecn=0, traffic_class=0, flow_label=0, identification=0,
                   dont_fragment=True, more_fragments=False, fragment_offset=0, options=b"",
                   gtp_flags=FLAG_VERSION_1 | FLAG_PT | FLAG_E, sequence=0, npdu=0,
                   prefix=b"", udp_checksum=False):
    source = ipaddress.ip_address(source)
    destination = ipaddress.ip_address(destination)
    if source.version != destination.version:
        raise TemplateError("source and destination differ in IP version")
    ipv6 = source.version == 6
    prefix = bytes(prefix)

    # IP header
    if ipv6:
        if prefix:
            raise TemplateError("an IPv6 template must have T = 60, so no bytes ahead of the IP header")
        if not 0 <= traffic_class < 256 or not 0 <= flow_label < 1 << 20 or not 0 <= ttl < 256:
            raise TemplateError("IPv6 field out of range")
        ip = bytearray(40)
        ip[0] = 0x60 | traffic_class >> 4
        ip[1] = (traffic_class & 0xF) << 4 | flow_label >> 16
        put16(ip, 2, flow_label & 0xFFFF)
        ip[6] = UDP_PROTOCOL
        ip[7] = ttl
        ip[8:24] = source.packed
        ip[24:40] = destination.packed
    else:
        if options:
            raise TemplateError("IPv4 options are not supported")
        if not dont_fragment or more_fragments or fragment_offset:
            raise TemplateError("an IPv4 template needs DF set, MF clear and offset zero (RFC 6864)")
        if not 0 <= dscp < 64 or not 0 <= ecn < 4 or not 0 <= ttl < 256 or not 0 <= identification < 1 << 16:
            raise TemplateError("IPv4 field out of range")
        ip = bytearray(20)
        ip[0] = 0x45
        ip[1] = dscp << 2 | ecn
        put16(ip, 4, identification)
        put16(ip, 6, 0x4000)
        ip[8] = ttl
        ip[9] = UDP_PROTOCOL
        ip[12:16] = source.packed
        ip[16:20] = destination.packed
        put16(ip, 10, byte_sum(ip))

    # UDP and G-PDU headers
    check_gtp_flags(gtp_flags, sequence, npdu)
    if not 0 <= source_port < 1 << 16:
        raise TemplateError("UDP source port out of range")
    if destination_port != GTPU_PORT:
        raise TemplateError("the UDP destination port must be 2152")
    udp = bytearray(8)
    put16(udp, 0, source_port)
    put16(udp, 2, destination_port)
    gtp = bytearray(12)
    gtp[0] = gtp_flags
    gtp[1] = 0xFF
    put16(gtp, 8, sequence)
    gtp[10] = npdu
    address_words = byte_sum(source.packed + destination.packed)
    put16(udp, 6, ones_sum([address_words, UDP_PROTOCOL, source_port, destination_port, byte_sum(gtp)]))

    # Whole template
    header = prefix + ip + udp + gtp
    length = len(header)
    if not 40 <= length <= 60:
        raise TemplateError(f"T = {length} is outside 40..60")
    template = bytearray(TEMPLATE_BYTES)
    template[:length] = header
    template[60] = length
    template[61] = int(ipv6) | int(bool(udp_checksum)) << 1
    check_template(template)
    return bytes(template)


def check_gtp_flags(flags, sequence, npdu):
    if flags & 0xF8 != FLAG_VERSION_1 | FLAG_PT:
        raise TemplateError("G-PDU flags need version 1, PT 1 and the spare bit clear")
    if not flags & FLAG_E:
        raise TemplateError("the template's G-PDU header must have E set")
    if not 0 <= sequence < 1 << 16 or not 0 <= npdu < 256:
        raise TemplateError("G-PDU field out of range")
    if sequence and not flags & FLAG_S:
        raise TemplateError("a sequence number needs S set")
    if npdu and not flags & FLAG_PN:
        raise TemplateError("an N-PDU number needs PN set")


def check_template(template):
    """Reject a template that the specification does not support."""
    template = bytes(template)
    if len(template) != TEMPLATE_BYTES:
        raise TemplateError("a template is 64 bytes")
    length = template[60]
    ipv6 = template[61] & 1
    if template[61] & 0xFC or template[62] or template[63]:
        raise TemplateError("bytes 61 to 63 hold bits that must be zero")
    if not 40 <= length <= 60:
        raise TemplateError(f"T = {length} is outside 40..60")
    if ipv6 and length != 60:
        raise TemplateError("an IPv6 template must have T = 60")
    base = length - (60 if ipv6 else 40)
    udp = length - 20
    gtp = length - 12

    # IP header
    if ipv6:
        if template[0] >> 4 != 6 or template[6] != UDP_PROTOCOL or get16(template, 4):
            raise TemplateError("bad IPv6 header")
        addresses = template[8:40]
    else:
        ip = template[base:base + 20]
        if ip[0] != 0x45:
            raise TemplateError("IPv4 header must be version 4 without options")
        if get16(ip, 6) != 0x4000:
            raise TemplateError("an IPv4 template needs DF set, MF clear and offset zero (RFC 6864)")
        if ip[9] != UDP_PROTOCOL or get16(ip, 2):
            raise TemplateError("bad IPv4 header")
        constant = bytearray(ip)
        put16(constant, 10, 0)
        if get16(ip, 10) != byte_sum(constant):
            raise TemplateError("wrong IPv4 partial sum")
        addresses = ip[12:20]

    # UDP and G-PDU headers
    if get16(template, udp + 2) != GTPU_PORT or get16(template, udp + 4):
        raise TemplateError("bad UDP header")
    check_gtp_flags(template[gtp], get16(template, gtp + 8), template[gtp + 10])
    if template[gtp + 1] != 0xFF or any(template[gtp + 2:gtp + 8]) or template[gtp + 11]:
        raise TemplateError("bad G-PDU header")
    expected = ones_sum([byte_sum(addresses), UDP_PROTOCOL, get16(template, udp), GTPU_PORT,
                         byte_sum(template[gtp:gtp + 12])])
    if get16(template, udp + 6) != expected:
        raise TemplateError("wrong UDP partial sum")
    return template


def template_words(template):
    return [int.from_bytes(template[4 * w:4 * w + 4], "little") for w in range(16)]


# Extension chains

@dataclass(frozen=True)
class Chain:
    data: bytes
    first: int
    container: int
    present: bool

    @property
    def length(self):
        return len(self.data) // 4

    @property
    def checksum(self):
        return byte_sum(self.data)

    @property
    def word(self):
        value = int.from_bytes(self.data.ljust(CHAIN_BYTES, b"\0"), "little")
        value |= self.first << 96
        value |= self.length << 104
        value |= self.container << 106
        value |= int(self.present) << 108
        value |= self.checksum << 112
        return value

    def stage_words(self):
        return [self.word >> 32 * w & 0xFFFFFFFF for w in range(4)]


def build_chain(headers):
    """Chain from (type, body) pairs, body being the octets between the length and next-type octets."""
    data = bytearray()
    container = 0
    present = False
    for position, (kind, body) in enumerate(headers):
        size = len(body) + 2
        if not 1 <= kind <= 0xFF or size % 4:
            raise ChainError(f"extension header type {kind:#x} of {size} bytes")
        following = headers[position + 1][0] if position + 1 < len(headers) else 0
        header = bytearray([size // 4]) + bytes(body) + bytes([following])
        if kind == CONTAINER_TYPE:
            if present:
                raise ChainError("a chain holds one PDU Session Container")
            present = True
            container = len(data) // 4
            header[2] = 0
        data += header
    if len(data) > CHAIN_BYTES:
        raise ChainError(f"chain of {len(data)} bytes is longer than {CHAIN_BYTES}")
    first = headers[0][0] if headers else 0
    return Chain(bytes(data), first, container, present)


def container_header(pdu_type=0):
    return (CONTAINER_TYPE, bytes([pdu_type << 4, 0]))


def udp_port_header(port):
    return (0x40, port.to_bytes(2, "big"))


def pdcp_number_header(number):
    return (0xC0, number.to_bytes(2, "big"))


def long_pdcp_number_header(number):
    return (0x82, (number & 0x3FFFF).to_bytes(3, "big") + bytes(3))


def service_class_header(indicator):
    return (0x20, bytes([indicator, 0]))


# Session entries and descriptors

@dataclass(frozen=True)
class Session:
    teid: int
    template: int
    valid: bool = True

    @property
    def word(self):
        return self.teid | self.template << 32 | int(self.valid) << 38


@dataclass(frozen=True)
class Descriptor:
    session: int
    chain: int
    qfi: int
    rqi: int
    length: int
    psum: int
    ppp: int = 0
    ppi: int = 0

    @property
    def word(self):
        fields = ((self.session, 0, 13), (self.chain, 13, 8), (self.qfi, 21, 6), (self.rqi, 27, 1),
                  (self.ppp, 28, 1), (self.ppi, 29, 3), (self.length, 32, 16), (self.psum, 48, 16))
        value = 0
        for field, shift, width in fields:
            if not 0 <= field < 1 << width:
                raise ValueError(f"descriptor field {field} does not fit {width} bits")
            value |= field << shift
        return value


# Encapsulation

def egress_chain(chain, descriptor):
    """Chain bytes as sent, and the checksum term of what the chain's own sum leaves out."""
    data = bytearray(chain.data)
    extra = 0
    if chain.present:
        octet = 4 * chain.container + 2
        data[octet] = descriptor.rqi << 6 | descriptor.qfi
    return bytes(data), extra


def computes_udp_checksum(template):
    """IPv6 packets carry a computed UDP checksum; IPv4 packets send zero."""
    return bool(template[61] & 1)


def udp_checksum_terms(partial_sum, udp_length, gpdu_length, teid, first, qfi_octet, chain_sum, payload_sum):
    return [
        partial_sum,
        udp_length,
        udp_length,
        gpdu_length,
        teid >> 16,
        teid & 0xFFFF,
        first,
        qfi_octet << 8,
        chain_sum,
        payload_sum,
    ]


def encapsulate(template, chain, session, descriptor, offered):
    """Expected egress bytes of one packet, empty when it is dropped."""
    if not session.valid:
        return b""
    length = template[60]
    ipv6 = template[61] & 1
    base = length - (60 if ipv6 else 40)
    udp = length - 20
    gtp = length - 12

    chain_data, extra = egress_chain(chain, descriptor)
    payload = bytes(offered[:descriptor.length]).ljust(descriptor.length, b"\0")
    chain_bytes = len(chain_data)
    udp_length = (20 + chain_bytes + descriptor.length) & 0xFFFF
    gpdu_length = (4 + chain_bytes + descriptor.length) & 0xFFFF

    header = bytearray(template[:length])

    # IP lengths and header checksum
    if ipv6:
        put16(header, base + 4, udp_length)
    else:
        total_length = (40 + chain_bytes + descriptor.length) & 0xFFFF
        put16(header, base + 2, total_length)
        put16(header, base + 10, complement(ones_sum([get16(template, base + 10), total_length])))

    # UDP length and checksum
    put16(header, udp + 4, udp_length)
    checksum = 0
    if computes_udp_checksum(template):
        qfi_octet = descriptor.rqi << 6 | descriptor.qfi if chain.present else 0
        terms = udp_checksum_terms(get16(template, udp + 6), udp_length, gpdu_length, session.teid,
                                   chain.first, qfi_octet, chain.checksum, descriptor.psum)
        if extra:
            terms.append(extra)
        checksum = complement(ones_sum(terms)) or 0xFFFF
    put16(header, udp + 6, checksum)

    # G-PDU header
    put16(header, gtp + 2, gpdu_length)
    header[gtp + 4:gtp + 8] = session.teid.to_bytes(4, "big")
    header[gtp + 11] = chain.first

    return bytes(header) + chain_data + payload


# Receiver-side check

def verify_packet(packet, base, ipv6, require_udp_checksum=None):
    """Check a finished packet the way a receiver would, from its IP header on."""
    packet = bytes(packet)
    if require_udp_checksum is None:
        require_udp_checksum = ipv6

    # IP header
    if ipv6:
        ip = packet[base:base + 40]
        assert ip[0] >> 4 == 6, "IP version"
        assert ip[6] == UDP_PROTOCOL, "next header"
        assert get16(ip, 4) == len(packet) - base - 40, "IPv6 payload length"
        addresses = ip[8:40]
        udp = base + 40
    else:
        ip = packet[base:base + 20]
        assert ip[0] == 0x45, "IP version and header length"
        assert ip[9] == UDP_PROTOCOL, "protocol"
        assert get16(ip, 6) == 0x4000, "DF and fragment offset"
        assert get16(ip, 2) == len(packet) - base, "IPv4 total length"
        assert byte_sum(ip) == 0xFFFF, f"IPv4 header checksum {get16(ip, 10):#06x} does not verify"
        addresses = ip[12:20]
        udp = base + 20

    # UDP
    segment = packet[udp:]
    assert get16(segment, 2) == GTPU_PORT, "UDP destination port"
    assert get16(segment, 4) == len(segment), "UDP length"
    checksum = get16(segment, 6)
    if checksum or ipv6 or require_udp_checksum:
        assert checksum, "UDP checksum missing"
        pseudo = byte_sum(addresses) + UDP_PROTOCOL + len(segment)
        total = ones_sum([pseudo, byte_sum(segment)])
        assert total == 0xFFFF, f"UDP checksum {checksum:#06x} does not verify (sum {total:#06x})"

    # G-PDU header and extension chain
    gtp = udp + 8
    assert packet[gtp] & 0xF8 == FLAG_VERSION_1 | FLAG_PT and packet[gtp] & FLAG_E, "G-PDU flags"
    assert packet[gtp + 1] == 0xFF, "G-PDU message type"
    assert get16(packet, gtp + 2) == len(packet) - gtp - 8, "G-PDU length"
    found = {"teid": int.from_bytes(packet[gtp + 4:gtp + 8], "big"), "udp_checksum": checksum}
    kind = packet[gtp + 11]
    position = gtp + 12
    while kind:
        size = 4 * packet[position]
        assert size, "extension header of length zero"
        if kind == CONTAINER_TYPE:
            octet = packet[position + 2]
            found.update(qfi=octet & 0x3F, rqi=octet >> 6 & 1, ppp=octet >> 7)
            if octet >> 7:
                found["ppi"] = packet[position + 3] >> 5
        kind = packet[position + size - 1]
        position += size
        assert position <= len(packet), "extension chain runs past the packet"
    found["header_length"] = position
    return found
