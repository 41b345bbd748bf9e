# Kastelruth-RTE reference model

import collections


PSN_MODULUS = 1 << 24
WINDOW = 128
CONNECTIONS = 2048
DROP_MODULUS = 1 << 32
COUNT_LIMIT = 15

# header kinds
KIND_WRITE = 1
KIND_READ_RESPONSE = 2
KIND_CONFIG_WRITE = 3
KIND_CONFIG_READ = 4

# registers
REGISTER_OPEN = 0
REGISTER_POST = 1
REGISTER_CLOSE = 2
REGISTER_SETTINGS = 3

# link entry kinds
ENTRY_SELECTIVE_ACK = 1
ENTRY_WRITE_RESPONSE = 2
ENTRY_READ_RESPONSE = 3
ENTRY_REREQUEST = 1

# settings after reset
THRESHOLD_RESET = 8
REORDER_RESET = 16

# field layouts as high and low bit
DATA_FIELDS = {
    "kind": (3, 0),
    "conn": (14, 4),
    "psn": (38, 15),
    "plane": (41, 39),
    "last": (42, 42),
    "length": (55, 43),
    "tag": (63, 56),
}

CONFIG_FIELDS = {
    "kind": (3, 0),
    "conn": (14, 4),
    "value": (38, 15),
    "register": (41, 39),
    "mtu": (44, 42),
    "tag": (63, 56),
    "base": (127, 64),
    "region_length": (159, 128),
}

SEQUENCE_FIELDS = {
    "expected": (23, 0),
    "highest": (47, 24),
    "acked": (71, 48),
    "msn": (95, 72),
    "rerequested": (119, 96),
    "mtu": (122, 120),
    "count": (126, 123),
    "open": (127, 127),
}

MESSAGE_FIELDS = {
    "base": (63, 0),
    "region_length": (95, 64),
    "first": (119, 96),
}

SETTINGS_FIELDS = {
    "drops": (31, 0),
    "threshold": (35, 32),
    "reorder": (42, 36),
}

SELECTIVE_ACK_FIELDS = {
    "kind": (3, 0),
    "conn": (14, 4),
    "expected": (38, 15),
    "highest": (62, 39),
    "bitmap": (190, 63),
}

RESPONSE_FIELDS = {
    "kind": (3, 0),
    "conn": (14, 4),
    "register": (17, 15),
    "error": (18, 18),
    "tag": (26, 19),
    "word": (191, 64),
}

REREQUEST_FIELDS = {
    "kind": (3, 0),
    "conn": (14, 4),
    "expected": (38, 15),
    "missing": (45, 39),
    "highest": (69, 46),
}

PLACEMENT_FIELDS = {
    "address": (63, 0),
    "length": (76, 64),
    "conn": (87, 77),
    "tag": (95, 88),
}


Outcome = collections.namedtuple("Outcome", "placement ack rerequest")

NOTHING = Outcome(None, None, None)


def unpack(word, fields):
    return {name: (word >> low) & ((1 << (high - low + 1)) - 1)
            for name, (high, low) in fields.items()}


def pack(values, fields):
    word = 0
    for name, value in values.items():
        high, low = fields[name]
        width = high - low + 1
        if value < 0 or value >> width:
            raise ValueError(f"{name} = {value:#x} does not fit in {width} bits")
        word |= value << low
    return word


def distance(start, end):
    return (end - start) % PSN_MODULUS


def bit_of(psn):
    return 1 << (psn % WINDOW)


class Engine:

    def __init__(self):
        self.reset()

    def reset(self):
        self.sequence = [0] * CONNECTIONS
        self.message = [0] * CONNECTIONS
        self.bitmap = [0] * CONNECTIONS
        self.threshold = THRESHOLD_RESET
        self.reorder = REORDER_RESET
        self.drops = 0

    def run(self, headers):
        return [self.accept(header) for header in headers]

    def accept(self, header):
        kind = header & 0xF
        if kind in (KIND_WRITE, KIND_READ_RESPONSE):
            return self.data(header)
        if kind == KIND_CONFIG_WRITE:
            return self.config_write(header)
        if kind == KIND_CONFIG_READ:
            return self.config_read(header)
        self.drop()
        return NOTHING

    def drop(self):
        self.drops = (self.drops + 1) % DROP_MODULUS

    def store(self, conn, state, region, bitmap):
        self.sequence[conn] = pack(state, SEQUENCE_FIELDS)
        self.message[conn] = pack(region, MESSAGE_FIELDS)
        self.bitmap[conn] = bitmap

    def selective_ack(self, conn, state, bitmap):
        state["acked"] = state["expected"]
        return pack({
            "kind": ENTRY_SELECTIVE_ACK,
            "conn": conn,
            "expected": state["expected"],
            "highest": state["highest"],
            "bitmap": bitmap,
        }, SELECTIVE_ACK_FIELDS)

    def data(self, header):
        fields = unpack(header, DATA_FIELDS)
        conn = fields["conn"]
        psn = fields["psn"]
        write = fields["kind"] == KIND_WRITE
        state = unpack(self.sequence[conn], SEQUENCE_FIELDS)
        region = unpack(self.message[conn], MESSAGE_FIELDS)
        bitmap = self.bitmap[conn]

        # drop on a closed connection
        if not state["open"]:
            self.drop()
            return NOTHING

        # classify against the window
        behind = distance(psn, state["expected"])
        ahead = distance(state["expected"], psn)
        duplicate = 1 <= behind <= PSN_MODULUS // 2 or (ahead < WINDOW and bitmap & bit_of(psn))
        if duplicate and not write:
            return NOTHING
        # A duplicate's ack moves acked like any other ack but leaves count alone,
        # because count only measures packets that were received.
        if duplicate:
            ack = self.selective_ack(conn, state, bitmap)
            self.store(conn, state, region, bitmap)
            return Outcome(None, ack, None)
        if ahead >= WINDOW:
            self.drop()
            return NOTHING

        # check the region
        shift = 8 + state["mtu"]
        index = distance(region["first"], psn)
        offset = index << shift
        if offset + fields["length"] > region["region_length"]:
            self.drop()
            return NOTHING

        # set the bit and move the window
        hole_before = state["expected"] != state["highest"]
        bitmap |= bit_of(psn)
        if ahead + 1 > distance(state["expected"], state["highest"]):
            state["highest"] = (psn + 1) % PSN_MODULUS
        if psn == state["expected"]:
            while bitmap & bit_of(state["expected"]):
                bitmap &= ~bit_of(state["expected"])
                state["expected"] = (state["expected"] + 1) % PSN_MODULUS
        hole_after = state["expected"] != state["highest"]

        # count messages and writes
        if fields["last"]:
            state["msn"] = (state["msn"] + 1) % PSN_MODULUS
        if write:
            state["count"] = min(state["count"] + 1, COUNT_LIMIT)

        # issue the placement
        placement = pack({
            "address": (region["base"] + offset) % (1 << 64),
            "length": fields["length"],
            "conn": conn,
            "tag": fields["tag"],
        }, PLACEMENT_FIELDS)

        # acknowledge a write
        ack = None
        if write:
            threshold = max(self.threshold, 1)
            filled = hole_before and not hole_after
            if state["count"] >= threshold or fields["last"] or filled:
                state["count"] = 0
                ack = self.selective_ack(conn, state, bitmap)

        # re-request a hole in read responses
        rerequest = None
        gap = distance(state["expected"], state["highest"])
        if not write and hole_after and gap > self.reorder and state["rerequested"] != state["expected"]:
            state["rerequested"] = state["expected"]
            missing = 0
            while not bitmap & bit_of(state["expected"] + missing):
                missing += 1
            rerequest = pack({
                "kind": ENTRY_REREQUEST,
                "conn": conn,
                "expected": state["expected"],
                "missing": missing,
                "highest": state["highest"],
            }, REREQUEST_FIELDS)

        self.store(conn, state, region, bitmap)
        return Outcome(placement, ack, rerequest)

    def response(self, kind, fields, error, word=0):
        return pack({
            "kind": kind,
            "conn": fields["conn"],
            "register": fields["register"],
            "error": int(error),
            "tag": fields["tag"],
            "word": word,
        }, RESPONSE_FIELDS)

    def config_write(self, header):
        fields = unpack(header, CONFIG_FIELDS)
        conn = fields["conn"]
        register = fields["register"]
        value = fields["value"]
        state = unpack(self.sequence[conn], SEQUENCE_FIELDS)
        region = unpack(self.message[conn], MESSAGE_FIELDS)
        error = False

        # open
        if register == REGISTER_OPEN:
            state = {
                "expected": value,
                "highest": value,
                "acked": value,
                "msn": 0,
                "rerequested": (value - 1) % PSN_MODULUS,
                "mtu": fields["mtu"],
                "count": 0,
                "open": 1,
            }
            region = {"base": fields["base"], "region_length": fields["region_length"], "first": value}
            self.store(conn, state, region, 0)

        # post a region
        elif register == REGISTER_POST:
            extend = (fields["base"] == region["base"] and value == region["first"]
                      and fields["region_length"] >= region["region_length"])
            received = distance(region["first"], state["expected"]) << (8 + state["mtu"])
            following = value == state["expected"] and received >= region["region_length"]
            if state["open"] and (extend or following):
                region = {"base": fields["base"], "region_length": fields["region_length"], "first": value}
                self.message[conn] = pack(region, MESSAGE_FIELDS)
            else:
                error = True

        # close
        elif register == REGISTER_CLOSE:
            self.store(conn, unpack(0, SEQUENCE_FIELDS), unpack(0, MESSAGE_FIELDS), 0)

        # settings
        elif register == REGISTER_SETTINGS:
            self.threshold = value & 0xF
            self.reorder = (value >> 4) & 0x7F

        else:
            error = True

        return Outcome(None, self.response(ENTRY_WRITE_RESPONSE, fields, error), None)

    def config_read(self, header):
        fields = unpack(header, CONFIG_FIELDS)
        conn = fields["conn"]
        register = fields["register"]
        words = {
            REGISTER_OPEN: self.sequence[conn],
            REGISTER_POST: self.message[conn],
            REGISTER_CLOSE: self.bitmap[conn],
            REGISTER_SETTINGS: pack({
                "drops": self.drops,
                "threshold": self.threshold,
                "reorder": self.reorder,
            }, SETTINGS_FIELDS),
        }
        if register in words:
            return Outcome(None, self.response(ENTRY_READ_RESPONSE, fields, False, words[register]), None)
        return Outcome(None, self.response(ENTRY_READ_RESPONSE, fields, True), None)


# header builders

def data_header(kind, conn, psn, length, tag=0, last=False, plane=0, reserved=0):
    return pack({
        "kind": kind,
        "conn": conn,
        "psn": psn % PSN_MODULUS,
        "plane": plane,
        "last": int(last),
        "length": length,
        "tag": tag,
    }, DATA_FIELDS) | (reserved << 64)


def config_header(kind, conn, register, value=0, mtu=0, tag=0, base=0, region_length=0, reserved=0):
    return pack({
        "kind": kind,
        "conn": conn,
        "value": value % PSN_MODULUS,
        "register": register,
        "mtu": mtu,
        "tag": tag,
        "base": base,
        "region_length": region_length,
    }, CONFIG_FIELDS) | (reserved << 45)


def settings_value(threshold, reorder):
    return (threshold & 0xF) | (reorder & 0x7F) << 4
