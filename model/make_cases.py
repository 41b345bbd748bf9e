# Kastelruth-RTE directed cases

import collections
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rte_model as model
from rte_model import PSN_MODULUS

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")
CASE_FILE = re.compile(r"case_\d\d\.(count|hdr|plc|rrq|cfg|sack)$")

Packet = collections.namedtuple("Packet", "psn length last")


# traffic shapes

def message(first, size, mtu_bytes):
    total = (size + mtu_bytes - 1) // mtu_bytes
    packets = []
    for index in range(total):
        length = min(mtu_bytes, size - index * mtu_bytes)
        packets.append(Packet((first + index) % PSN_MODULUS, length, index == total - 1))
    return packets


def messages(first, sizes, mtu_bytes):
    packets = []
    for size in sizes:
        packets += message((first + len(packets)) % PSN_MODULUS, size, mtu_bytes)
    return packets


def spray(rng, packets, skew, planes=8):
    # Give each plane its own delay and a little jitter, as eight paths of different length would.
    delays = [rng.randint(0, skew) for _ in range(planes)]
    keyed = []
    for position, packet in enumerate(packets):
        keyed.append((position + delays[packet.psn % planes] + rng.random() * 2, packet))
    keyed.sort(key=lambda item: item[0])
    return [packet for _, packet in keyed]


def arrivals(rng, packets, skew=0, loss=0.0, delay=(8, 30), duplicates=0):
    order = spray(rng, packets, skew) if skew else list(packets)
    keyed = []

    # lose and retransmit later
    for position, packet in enumerate(order):
        if rng.random() < loss:
            keyed.append((position + rng.randint(*delay) + 0.5, packet))
        else:
            keyed.append((position, packet))

    # repeat a few packets
    for _ in range(duplicates):
        position = rng.randrange(len(order))
        keyed.append((position + rng.randint(1, 12) + 0.25, order[position]))

    keyed.sort(key=lambda item: item[0])
    return [packet for _, packet in keyed]


def interleave(rng, streams):
    pending = [list(stream) for stream in streams if stream]
    merged = []
    while pending:
        stream = rng.choice(pending)
        merged.append(stream.pop(0))
        if not stream:
            pending.remove(stream)
    return merged


# case builder

class Case:

    def __init__(self, title, seed, idle=(0, 0, 0, 1, 2)):
        self.title = title
        self.random = random.Random(seed)
        self.idle = idle
        self.entries = []
        self.tag = 0

    def next_tag(self):
        self.tag = (self.tag + 1) % 256
        return self.tag

    def add(self, header, idle=None):
        if idle is None:
            idle = self.random.choice(self.idle)
        self.entries.append((idle, header))

    def configure(self, conn, register, value=0, mtu=0, base=0, region_length=0, reserved=0, idle=None):
        header = model.config_header(model.KIND_CONFIG_WRITE, conn, register, value, mtu,
                                     self.next_tag(), base, region_length, reserved)
        self.add(header, idle)

    def open(self, conn, psn, mtu, base, region_length, idle=None):
        self.configure(conn, model.REGISTER_OPEN, psn, mtu, base, region_length, idle=idle)

    def post(self, conn, first, base, region_length, idle=None):
        self.configure(conn, model.REGISTER_POST, first, 0, base, region_length, idle=idle)

    def close(self, conn, idle=None):
        self.configure(conn, model.REGISTER_CLOSE, idle=idle)

    def settings(self, threshold, reorder, conn=0, idle=None):
        self.configure(conn, model.REGISTER_SETTINGS, model.settings_value(threshold, reorder), idle=idle)

    def read(self, conn, register, value=0, base=0, reserved=0, idle=None):
        header = model.config_header(model.KIND_CONFIG_READ, conn, register, value, 0,
                                     self.next_tag(), base, 0, reserved)
        self.add(header, idle)

    def data(self, kind, conn, psn, length, last=False, reserved=0, idle=None):
        header = model.data_header(kind, conn, psn, length, self.next_tag(), last,
                                   psn % 8, reserved)
        self.add(header, idle)

    def write(self, conn, psn, length, last=False, reserved=0, idle=None):
        self.data(model.KIND_WRITE, conn, psn, length, last, reserved, idle)

    def response(self, conn, psn, length, last=False, reserved=0, idle=None):
        self.data(model.KIND_READ_RESPONSE, conn, psn, length, last, reserved, idle)

    def packets(self, kind, conn, packets, reserved=False, idle=None):
        for packet in packets:
            noise = self.random.getrandbits(96) if reserved else 0
            self.data(kind, conn, packet.psn, packet.length, packet.last, noise, idle)

    def unknown(self, kind, conn=0, payload=0, idle=None):
        self.add(kind | conn << 4 | payload << 15, idle)

    def read_all(self, conns, registers=(0, 1, 2)):
        for conn in conns:
            for register in registers:
                self.read(conn, register)


# cases

def in_order_writes(case):
    rng = case.random
    conns = [0, 9, 18, 27, 36, 45, 54, 63, 1024, 2047]
    streams = []

    # open one connection per bank and MTU
    for number, conn in enumerate(conns):
        mtu = number % 5
        psn = rng.getrandbits(24)
        base = 0x0000_0010_0000_0000 + (conn << 32)
        if conn == 2047:
            base = 0xFFFF_FFFF_FFFF_C000
        case.open(conn, psn, mtu, base, 0x1000_0000)
        sizes = [rng.randint(1, 6 << (8 + mtu)) for _ in range(3)]
        streams.append([(conn, packet) for packet in messages(psn, sizes, 256 << mtu)])

    # send the messages in order, connections interleaved
    for conn, packet in interleave(rng, streams):
        case.write(conn, packet.psn, packet.length, packet.last)

    case.read_all(conns, (0, 1))
    case.read(0, model.REGISTER_SETTINGS)


def eight_plane_reorder(case):
    rng = case.random
    plan = [(100, 4), (205, 2), (310, 0)]
    streams = []

    # two messages back to back in one region, sprayed over eight planes
    for conn, mtu in plan:
        psn = rng.getrandbits(24)
        mtu_bytes = 256 << mtu
        case.open(conn, psn, mtu, 0x0000_0200_0000_0000 + (conn << 24), 100 * mtu_bytes)
        packets = messages(psn, [48 * mtu_bytes, 40 * mtu_bytes - 100], mtu_bytes)
        streams.append([(conn, packet) for packet in arrivals(rng, packets, skew=20)])

    for conn, packet in interleave(rng, streams):
        case.write(conn, packet.psn, packet.length, packet.last)

    case.read_all([conn for conn, _ in plan], (0, 2))


def psn_wrap(case):
    rng = case.random
    top = PSN_MODULUS

    # in-order messages and reordering across the wrap
    case.open(77, top - 40, 1, 0x0000_0300_0000_0000, 0x0100_0000)
    packets = messages(top - 40, [25 * 512] * 4, 512)
    case.packets(model.KIND_WRITE, 77, arrivals(rng, packets, skew=12))
    case.read_all([77], (0, 2))

    # old duplicate from before the wrap
    case.write(77, top - 10, 512)
    case.write(77, top - 40, 512)

    # read responses with a hole that spans the wrap
    case.open(78, top - 2, 0, 0x0000_0310_0000_0000, 0x0010_0000)
    case.response(78, top - 2, 256)
    for psn in range(2, 21):
        case.response(78, psn, 256)
    for psn in (top - 1, 0, 1):
        case.response(78, psn, 256)
    case.read_all([78], (0, 2))

    # window edge and a region whose first PSN wraps
    case.open(79, top - 20, 0, 0x0000_0320_0000_0000, 130 * 256)
    case.write(79, top - 20 + 128, 256)
    case.write(79, top - 20 + 127, 256)
    case.read_all([79], (0, 2))
    for psn in range(top - 20, top + 20):
        case.write(79, psn, 256, last=psn == top + 19)
    case.write(79, top - 20 + 128, 256)
    case.read_all([79], (0, 1, 2))
    case.read(79, model.REGISTER_SETTINGS)


def loss_retransmit(case):
    rng = case.random
    case.settings(4, 16)
    streams = []

    # two connections of one bank, lossy, with late retransmissions
    for conn in (5, 13):
        psn = rng.getrandbits(24)
        case.open(conn, psn, 3, 0x0000_0400_0000_0000 + (conn << 28), 0x0100_0000)
        packets = messages(psn, [16 * 2048] * 5, 2048)
        stream = arrivals(rng, packets, loss=0.12, delay=(6, 40), duplicates=3)
        streams.append([(conn, packet) for packet in stream])

    for conn, packet in interleave(rng, streams):
        case.write(conn, packet.psn, packet.length, packet.last)

    case.read_all([5, 13], (0, 2))


def duplicates(case):
    case.open(300, 1000, 0, 0x0000_0500_0000_0000, 0x0010_0000)

    # duplicates behind and inside the window
    for psn in range(1000, 1010):
        case.write(300, psn, 256)
    case.write(300, 1009, 256)
    case.write(300, 1005, 256)
    case.write(300, 1011, 256)
    case.write(300, 1012, 256)
    case.write(300, 1012, 256, idle=0)
    case.write(300, 1011, 256, idle=0)
    case.read_all([300], (0, 2))

    # the edge between old and ahead
    case.write(300, 1010 - (1 << 23), 256)
    case.write(300, 1010 - (1 << 23) - 1, 256)
    case.write(300, 1010 - (1 << 23) + 1, 256)
    case.write(300, 1010, 256)
    case.write(300, 1010, 256, idle=0)
    case.read_all([300], (0, 2))

    # read responses are never acknowledged
    case.open(301, 0, 1, 0x0000_0510_0000_0000, 0x0010_0000)
    for psn in range(6):
        case.response(301, psn, 512)
    case.response(301, 3, 512)
    case.response(301, 8, 512)
    case.response(301, 8, 512, idle=0)
    case.response(301, 0, 512)
    case.read_all([301], (0, 2))
    case.read(301, model.REGISTER_SETTINGS)


def ahead_of_window(case):
    case.open(520, 5000, 0, 0x0000_0600_0000_0000, 0x0100_0000)

    # last slot of the window and just beyond it
    case.write(520, 5127, 256)
    case.read_all([520], (0, 2))
    case.write(520, 5128, 256)
    case.write(520, 5200, 256)
    case.write(520, 5000 + (1 << 23) - 1, 256)
    case.read(520, model.REGISTER_SETTINGS)

    # move the window and try again
    for psn in range(5000, 5011):
        case.write(520, psn, 256)
    case.write(520, 5128, 256)
    case.write(520, 5138, 256)
    case.write(520, 5139, 256)
    case.read_all([520], (0, 2))

    # a read response at the far edge asks for the whole window
    case.open(521, 70, 0, 0x0000_0610_0000_0000, 0x0100_0000)
    case.response(521, 70 + 128, 256)
    case.response(521, 70 + 127, 256)
    case.response(521, 70 + 126, 256)
    case.read_all([521], (0, 2))
    case.read(521, model.REGISTER_SETTINGS)


def region_post(case):
    rng = case.random
    base = 0x0000_0002_0000_0000

    # region of nine and a half packets
    case.open(700, 40, 2, base, 9 * 1024 + 512)
    for psn in range(40, 49):
        if psn != 45:
            case.write(700, psn, 1024)
    case.write(700, 49, 1024)
    case.write(700, 49, 512)
    case.write(700, 50, 1024)
    case.read_all([700], (0, 1, 2))

    # refuse a shorter region or another base, then extend
    case.post(700, 40, base, 8 * 1024)
    case.post(700, 40, base + 1024, 16 * 1024)
    case.post(700, 41, base, 16 * 1024)
    case.post(700, 40, base, 16 * 1024)
    case.read(700, model.REGISTER_POST)
    for psn in range(49, 57):
        case.write(700, psn, 1024, last=psn == 55)
    case.read(700, model.REGISTER_SETTINGS)

    # the next region waits for the missing packet
    case.post(700, 56, base + 0x10_0000, 8 * 1024)
    case.post(700, 45, base + 0x10_0000, 8 * 1024)
    case.write(700, 45, 1024)
    case.read(700, model.REGISTER_OPEN)
    case.post(700, 56, base + 0x10_0000, 8 * 1024)
    case.read(700, model.REGISTER_POST)
    for psn in range(56, 65):
        case.write(700, psn, 1024, last=psn == 63)
    case.read_all([700], (0, 1, 2))

    # post on a closed connection
    case.post(701, 0, base, 4096)
    case.read(701, model.REGISTER_POST)

    # next region exactly at the end of the old one
    case.open(702, 900, 0, 0x0000_0003_0000_0000, 4 * 256)
    for psn in range(900, 904):
        case.write(702, psn, 256, last=psn == 903)
    case.post(702, 904, 0x0000_0003_0001_0000, 2 * 256)
    case.post(702, 904, 0x0000_0003_0001_0000, 2 * 256)
    case.post(702, 903, 0x0000_0003_0001_0000, 4 * 256)
    for psn in range(904, 907):
        case.write(702, psn, 256)
    case.read_all([702], (0, 1))

    # eight-plane traffic that runs out of room, then extend and resend
    case.open(703, 3000, 1, 0x0000_0004_0000_0000, 40 * 512)
    packets = messages(3000, [20 * 512, 20 * 512, 16 * 512], 512)
    case.packets(model.KIND_WRITE, 703, arrivals(rng, packets, skew=10))
    case.read_all([703], (0, 2, 3))
    case.post(703, 3000, 0x0000_0004_0000_0000, 56 * 512)
    case.packets(model.KIND_WRITE, 703, arrivals(rng, packets[40:], skew=6))
    case.read_all([703], (0, 1, 2, 3))


def rerequest_distances(case):
    rng = case.random

    # reorder distance 16 after reset
    case.open(810, 0, 0, 0x0000_0700_0000_0000, 0x0100_0000)
    for psn in [0, 1, 2] + list(range(5, 26)):
        case.response(810, psn, 256)
    case.response(810, 3, 256)
    case.response(810, 4, 256)
    case.read_all([810], (0,))

    # reorder distance 4
    case.settings(8, 4)
    case.open(811, 100, 1, 0x0000_0710_0000_0000, 0x0100_0000)
    for psn in [100, 101, 102, 103, 105, 106, 108, 109, 104, 110, 111, 107]:
        case.response(811, psn, 512)
    case.read_all([811], (0,))

    # reorder distance 0
    case.settings(8, 0)
    case.open(812, 7, 2, 0x0000_0720_0000_0000, 0x0100_0000)
    for psn in [7, 9, 11, 8, 10]:
        case.response(812, psn, 1024)
    case.read_all([812], (0,))

    # writes never re-request
    case.open(814, 50, 0, 0x0000_0740_0000_0000, 0x0100_0000)
    for psn in [50, 52, 55, 51, 53, 54]:
        case.write(814, psn, 256)

    # reorder distance 127 and the whole window
    case.settings(8, 127)
    case.open(813, PSN_MODULUS - 64, 0, 0x0000_0730_0000_0000, 0x0100_0000)
    case.response(813, PSN_MODULUS - 64 + 126, 256)
    case.response(813, PSN_MODULUS - 64 + 127, 256)
    case.read_all([813], (0, 2))

    # eight planes with losses at reorder distance 16
    case.settings(8, 16)
    case.open(815, 4000, 3, 0x0000_0750_0000_0000, 0x0100_0000)
    packets = messages(4000, [30 * 2048] * 3, 2048)
    stream = arrivals(rng, packets, skew=8, loss=0.05, delay=(20, 40))
    case.packets(model.KIND_READ_RESPONSE, 815, stream)
    case.read_all([815], (0, 2))

    # reorder distance 40
    case.settings(8, 40)
    case.open(816, 9000, 0, 0x0000_0760_0000_0000, 0x0100_0000)
    for psn in [9000] + list(range(9002, 9043)) + [9043, 9001]:
        case.response(816, psn, 256)
    case.read_all([816], (0,))
    case.read(816, model.REGISTER_SETTINGS)


def config_registers(case):
    case.open(1200, 0x123456, 3, 0x0123_4567_89AB_C000, 0x00F0_0000)
    case.open(1201, 77, 4, 0x0000_0800_0000_0000, 0xFFFF_FFFF)

    # every register before and after some traffic
    for register in range(8):
        case.read(1200, register)
    for psn in range(0x123456, 0x123456 + 5):
        case.write(1200, psn, 2048)
    case.write(1200, 0x123456 + 7, 2048, last=True)
    case.response(1201, 77, 4096)
    case.response(1201, 80, 4096)
    for conn in (1200, 1201):
        for register in range(8):
            case.read(conn, register)

    # writes to registers 4 to 7 change nothing
    for register in range(4, 8):
        case.configure(1200, register, 0xABCDEF, 2, 0xDEAD_BEEF, 0x1234, reserved=0x7FF)
    case.read_all([1200], (0, 1, 2))

    # settings with odd values and threshold 0
    case.settings(0, 100, conn=1999)
    case.read(5, model.REGISTER_SETTINGS)
    for psn in range(0x123456 + 5, 0x123456 + 7):
        case.write(1200, psn, 2048)
    case.write(1200, 0x123456 + 9, 2048)
    case.write(1200, 0x123456 + 8, 2048)

    # a few drops, then read the counter
    case.unknown(0, 1200)
    case.write(1201, 77 + 500, 4096)
    case.write(33, 0, 256)
    case.settings(15, 127, conn=2047)
    case.read(2047, model.REGISTER_SETTINGS, value=0xFFFFFF, base=0xFFFF_FFFF_FFFF_FFFF, reserved=0x7FF)
    case.settings(8, 16)
    case.read(1999, model.REGISTER_SETTINGS)

    # reads of a closed connection
    case.read_all([33], (0, 1, 2, 3))


def close_then_data(case):
    case.open(1500, 200, 1, 0x0000_0900_0000_0000, 0x0010_0000)
    case.open(1501, 300, 1, 0x0000_0910_0000_0000, 0x0010_0000)
    for psn in range(200, 205):
        case.write(1500, psn, 512)
    case.response(1501, 300, 512)
    case.response(1501, 302, 512)

    # close and send more
    case.close(1500)
    case.close(1501)
    case.write(1500, 205, 512, last=True)
    case.write(1500, 203, 512)
    case.response(1501, 301, 512)
    case.read_all([1500, 1501], (0, 1, 2))
    case.post(1500, 200, 0x0000_0900_0000_0000, 0x0020_0000)
    case.read(1500, model.REGISTER_SETTINGS)

    # reopen elsewhere with another MTU
    case.open(1500, 5_000_000, 4, 0x0000_0920_0000_0000, 0x0010_0000)
    for psn in (5_000_000, 5_000_002, 5_000_001):
        case.write(1500, psn, 4096)
    case.write(1500, 205, 512)
    case.read_all([1500], (0, 1, 2))

    # reopen at the same PSN with a clean bitmap
    case.write(1500, 5_000_004, 4096)
    case.open(1500, 5_000_003, 4, 0x0000_0920_0000_0000, 0x0010_0000)
    case.read_all([1500], (0, 2))
    case.write(1500, 5_000_004, 4096)
    case.write(1500, 5_000_003, 4096, last=True)

    # close twice and close a connection never opened
    case.close(1500)
    case.close(1500)
    case.close(1502)
    case.read_all([1500, 1502], (0,))
    case.read(0, model.REGISTER_SETTINGS)


def back_to_back(case):
    # open four connections, three of them in bank 3
    for conn in (3, 11, 19, 4):
        case.open(conn, 10 * conn, 0, 0x0000_0A00_0000_0000 + (conn << 20), 12 * 256)

    # one connection on every cycle
    case.write(3, 30, 256)
    case.write(3, 31, 256)
    case.read(3, model.REGISTER_OPEN)
    case.write(3, 33, 256)
    case.write(3, 32, 256)
    case.read(3, model.REGISTER_CLOSE)
    case.write(3, 32, 256)
    case.write(3, 34, 256, last=True)

    # three connections of one bank in turn
    for step in range(10):
        for conn in (3, 11, 19):
            psn = 10 * conn + step + (5 if conn == 3 else 0)
            case.write(conn, psn, 256, last=step == 6)
    case.read_all([3, 11, 19], (0,))

    # settings take effect on the next header
    case.settings(1, 2)
    case.write(4, 40, 256)
    case.write(4, 41, 256)
    case.settings(8, 2)
    case.write(4, 42, 256)

    # re-request from back-to-back read responses
    case.response(4, 44, 256)
    case.response(4, 45, 256)
    case.response(4, 46, 256)
    case.response(4, 43, 256)

    # new region straight after the last packet of the old one
    for psn in range(47, 52):
        case.write(4, psn, 256, last=psn == 51)
    case.write(4, 52, 256)
    case.post(4, 52, 0x0000_0A10_0000_0000, 4 * 256)
    case.write(4, 52, 256)
    case.write(4, 53, 256, last=True)

    # close, data, reopen, data
    case.close(11)
    case.write(11, 120, 256)
    case.open(11, 120, 0, 0x0000_0A20_0000_0000, 12 * 256)
    case.write(11, 120, 256)
    case.read(11, model.REGISTER_OPEN)
    case.read(11, model.REGISTER_SETTINGS)


def unknown_kinds(case):
    rng = case.random
    case.open(640, 10, 0, 0x0000_0B00_0000_0000, 0x0010_0000)
    case.open(641, 20, 1, 0x0000_0B10_0000_0000, 0x0010_0000)
    case.read(0, model.REGISTER_SETTINGS)

    # unknown kinds among data of open connections
    psn = {640: 10, 641: 20}
    for kind in [0] + list(range(5, 16)) * 2:
        conn = rng.choice([640, 641])
        case.unknown(kind, conn, rng.getrandbits(145))
        case.write(conn, psn[conn], 256 << (conn - 640))
        psn[conn] += 1
    case.read(0, model.REGISTER_SETTINGS)

    # unknown kinds that look like configuration of an open connection
    case.unknown(0, 640, model.REGISTER_CLOSE << 24)
    case.unknown(7, 641, model.REGISTER_CLOSE << 24)
    case.unknown(8, 640, 0x40)
    case.add(0)
    case.add(0xF)
    case.read_all([640, 641], (0, 1, 2, 3))


def threshold_coalescing(case):
    case.open(900, 0, 0, 0x0000_0C00_0000_0000, 0x0100_0000)

    # threshold 8 after reset
    for psn in range(0, 20):
        case.write(900, psn, 256)
    case.read(900, model.REGISTER_OPEN)

    # threshold 1, 3, 0
    case.settings(1, 16)
    for psn in range(20, 23):
        case.write(900, psn, 256)
    case.settings(3, 16)
    for psn in range(23, 31):
        case.write(900, psn, 256)
    case.settings(0, 16)
    case.write(900, 31, 256)
    case.write(900, 32, 256)

    # threshold lowered while writes are counted
    case.settings(8, 16)
    for psn in range(33, 38):
        case.write(900, psn, 256)
    case.read(900, model.REGISTER_OPEN)
    case.settings(3, 16)
    case.write(900, 38, 256)
    case.write(900, 39, 256)

    # threshold 15 and the last flag
    case.settings(15, 16)
    for psn in range(40, 60):
        case.write(900, psn, 256, last=psn == 57)
    case.read(900, model.REGISTER_OPEN)

    # read responses leave the count alone
    case.open(901, 0, 0, 0x0000_0C10_0000_0000, 0x0100_0000)
    for psn in range(0, 14):
        case.write(901, psn, 256)
    for psn in range(14, 20):
        case.response(901, psn, 256)
    case.read(901, model.REGISTER_OPEN)
    case.write(901, 20, 256)
    case.read(901, model.REGISTER_OPEN)

    # holes hold the ack until the threshold or the fill
    case.settings(15, 16)
    for psn in list(range(21, 30)) + [31, 32, 33, 30]:
        case.write(901, psn, 256)
    case.read_all([900, 901], (0, 3))


def mixed_traffic(case):
    rng = case.random
    conns = sorted(rng.sample(range(2048), 6))
    streams = []

    # writes and read responses with spraying, loss and repeats
    regions = {}
    for number, conn in enumerate(conns):
        kind = model.KIND_WRITE if number % 2 == 0 else model.KIND_READ_RESPONSE
        mtu = rng.randint(0, 4)
        mtu_bytes = 256 << mtu
        psn = rng.getrandbits(24)
        regions[conn] = (psn, rng.getrandbits(48) << 12, 200 * mtu_bytes)
        short = 12 * mtu_bytes if number == 0 else 200 * mtu_bytes
        case.open(conn, psn, mtu, regions[conn][1], short)
        sizes = [rng.randint(1, 12 * mtu_bytes) for _ in range(6)]
        packets = messages(psn, sizes, mtu_bytes)
        stream = arrivals(rng, packets, skew=rng.randint(0, 16), loss=0.06, delay=(10, 30), duplicates=2)
        streams.append([(conn, kind, packet) for packet in stream])
        if number == 0:
            resend = packets[12:]

    # interleave with reads, a settings change and a late extension
    traffic = interleave(rng, streams)
    for step, (conn, kind, packet) in enumerate(traffic):
        if step == len(traffic) // 3:
            case.settings(4, 8)
        if step == len(traffic) // 2:
            case.post(conns[0], *regions[conns[0]])
        if rng.random() < 0.08:
            case.read(rng.choice(conns), rng.randint(0, 3))
        noise = rng.getrandbits(96)
        case.data(kind, conn, packet.psn, packet.length, packet.last, noise)

    # resend what did not fit before the extension
    case.packets(model.KIND_WRITE, conns[0], resend)

    case.read_all(conns, (0, 1, 2))
    case.read(conns[0], model.REGISTER_SETTINGS)


def slot_free_race(case):
    path = os.path.join(REPOSITORY, "tests", "cases", "murphi_tracker_free_race.txt")
    first = 1000

    # open the connection of the Murphi counterexample
    case.open(5, first, 0, 0x0000_0020_0000_0000, 0x10_0000, idle=0)

    # replay its header spacing
    with open(path) as handle:
        for line in handle:
            fields = line.split("//")[0].split()
            if not fields:
                continue
            idle, conn, offset = (int(field) for field in fields)
            case.write(conn, first + offset, 256, idle=idle)

    case.read(5, model.REGISTER_OPEN, idle=12)
    case.read(5, model.REGISTER_CLOSE)


CASES = [
    ("in_order_writes", in_order_writes, 1),
    ("eight_plane_reorder", eight_plane_reorder, 2),
    ("psn_wrap", psn_wrap, 3),
    ("loss_retransmit", loss_retransmit, 4),
    ("duplicates", duplicates, 5),
    ("ahead_of_window", ahead_of_window, 6),
    ("region_post", region_post, 7),
    ("rerequest_distances", rerequest_distances, 8),
    ("config_registers", config_registers, 9),
    ("close_then_data", close_then_data, 10),
    ("back_to_back", back_to_back, 11),
    ("unknown_kinds", unknown_kinds, 12),
    ("threshold_coalescing", threshold_coalescing, 13),
    ("mixed_traffic", mixed_traffic, 14),
    ("slot_free_race", slot_free_race, 15),
]

IDLE = {"back_to_back": (0,)}


# expected results

def expect(case):
    engine = model.Engine()
    placements = []
    rerequests = []
    responses = []
    sacks = {}

    for _, header in case.entries:
        outcome = engine.accept(header)
        if outcome.placement is not None:
            placements.append(outcome.placement)
        if outcome.rerequest is not None:
            rerequests.append(outcome.rerequest)
        if outcome.ack is not None and outcome.ack & 0xF == model.ENTRY_SELECTIVE_ACK:
            sacks[(outcome.ack >> 4) & 0x7FF] = outcome.ack
        elif outcome.ack is not None:
            responses.append(outcome.ack)

    finals = [sacks[conn] for conn in sorted(sacks)]
    return placements, rerequests, responses, finals


def build(number):
    title, body, seed = CASES[number]
    case = Case(title, seed, IDLE.get(title, (0, 0, 0, 1, 2)))
    body(case)
    return case


def write_file(path, banner, lines):
    with open(path, "w") as handle:
        handle.write(f"// {banner}\n")
        for line in lines:
            handle.write(f"{line}\n")


def generate(directory):
    os.makedirs(directory, exist_ok=True)

    # remove old case files
    for name in os.listdir(directory):
        if CASE_FILE.match(name):
            os.remove(os.path.join(directory, name))

    for number in range(len(CASES)):
        case = build(number)
        placements, rerequests, responses, finals = expect(case)
        stem = os.path.join(directory, f"case_{number:02d}")
        banner = f"case_{number:02d} {case.title}: generated by model/make_cases.py, do not edit"

        # write the stimulus and the expectations
        counts = [len(case.entries), len(placements), len(rerequests), len(responses), len(finals)]
        write_file(stem + ".count", banner, [f"{count:x}" for count in counts])
        write_file(stem + ".hdr", banner, [f"{idle:x}{header:040x}" for idle, header in case.entries])
        write_file(stem + ".plc", banner, [f"{word:024x}" for word in placements])
        write_file(stem + ".rrq", banner, [f"{word:024x}" for word in rerequests])
        write_file(stem + ".cfg", banner, [f"{word:048x}" for word in responses])
        write_file(stem + ".sack", banner, [f"{word:048x}" for word in finals])
        print(f"case_{number:02d} {case.title:22s} headers {counts[0]:4d}  placements {counts[1]:4d}"
              f"  re-requests {counts[2]:3d}  responses {counts[3]:3d}  selective acks {counts[4]:2d}")

    write_file(os.path.join(directory, "index.hex"),
               "case numbers: generated by model/make_cases.py, do not edit",
               [f"{number:02x}" for number in range(len(CASES))])


if __name__ == "__main__":
    generate(sys.argv[1] if len(sys.argv) > 1 else DEFAULT_DIRECTORY)
