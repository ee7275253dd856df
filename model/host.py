"""Ethernet, IPv4 and UDP framing of host traffic, with the frame check sequence."""

import struct
from dataclasses import dataclass

from .link import crc32

BOARD_MAC = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x01])
BOARD_IP = bytes([192, 168, 1, 50])
HOST_MAC = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x02])
HOST_IP = bytes([192, 168, 1, 10])

ETHERTYPE_IPV4 = 0x0800
IP_PROTOCOL_UDP = 17
PREAMBLE = bytes([0x55] * 7 + [0xD5])
MIN_FRAME = 60              # without the FCS


def ip_checksum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def udp_checksum(source_ip, destination_ip, segment):
    pseudo = source_ip + destination_ip + struct.pack("!BBH", 0, IP_PROTOCOL_UDP, len(segment))
    value = ip_checksum(pseudo + segment)
    return value or 0xFFFF


def fcs(frame):
    """Frame check sequence bytes, CRC-32 sent least significant byte first."""
    return crc32(frame).to_bytes(4, "little")


@dataclass
class Endpoint:
    mac: bytes
    ip: bytes
    port: int


def udp_frame(payload, source, destination, identification=0, ttl=64, with_checksum=True):
    """Whole Ethernet frame with FCS, padded to the minimum length, without preamble."""
    udp_length = 8 + len(payload)
    segment = struct.pack("!HHHH", source.port, destination.port, udp_length, 0) + payload
    if with_checksum:
        checksum = udp_checksum(source.ip, destination.ip, segment)
        segment = segment[:6] + struct.pack("!H", checksum) + segment[8:]
    header = struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + udp_length, identification & 0xFFFF, 0x4000, ttl,
                         IP_PROTOCOL_UDP, 0, source.ip, destination.ip)
    header = header[:10] + struct.pack("!H", ip_checksum(header)) + header[12:]
    frame = destination.mac + source.mac + struct.pack("!H", ETHERTYPE_IPV4) + header + segment
    frame += bytes(max(0, MIN_FRAME - len(frame)))
    return frame + fcs(frame)


def on_wire(frame):
    """Preamble and start-of-frame delimiter in front of a frame."""
    return PREAMBLE + frame


@dataclass
class UdpDatagram:
    source: Endpoint
    destination: Endpoint
    identification: int
    payload: bytes


def parse_frame(frame):
    """UdpDatagram of a frame with FCS. Raises ValueError on a bad FCS, checksum or type."""
    if len(frame) < MIN_FRAME + 4 or fcs(frame[:-4]) != frame[-4:]:
        raise ValueError("bad frame check sequence")
    destination_mac, source_mac, ethertype = frame[0:6], frame[6:12], struct.unpack("!H", frame[12:14])[0]
    if ethertype != ETHERTYPE_IPV4:
        raise ValueError(f"ethertype {ethertype:#06x}")
    header = frame[14:34]
    if header[0] != 0x45 or ip_checksum(header) != 0 or header[9] != IP_PROTOCOL_UDP:
        raise ValueError("not a plain IPv4 UDP header")
    total = struct.unpack("!H", header[2:4])[0]
    identification = struct.unpack("!H", header[4:6])[0]
    segment = frame[34:14 + total]
    source_port, destination_port, length, checksum = struct.unpack("!HHHH", segment[:8])
    if checksum and udp_checksum(header[12:16], header[16:20], segment[:6] + b"\x00\x00" + segment[8:]) != checksum:
        raise ValueError("bad UDP checksum")
    return UdpDatagram(Endpoint(source_mac, header[12:16], source_port),
                       Endpoint(destination_mac, header[16:20], destination_port),
                       identification, segment[8:length])
