# Kastelruth-RTE reference model self-test

import contextlib
import filecmp
import io
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import rte_model as model
from rte_model import KIND_WRITE, KIND_READ_RESPONSE, KIND_CONFIG_WRITE, KIND_CONFIG_READ

results = {"passed": 0, "failed": 0}


def matches(actual, expected):
    return actual == expected


def check(title, actual, expected):
    if matches(actual, expected):
        results["passed"] += 1
        print(f"ok    {title}")
        return
    results["failed"] += 1
    print(f"FAIL  {title}")
    print(f"      got      {show(actual)}")
    print(f"      expected {show(expected)}")


def show(value):
    if isinstance(value, tuple):
        return "(" + ", ".join(show(item) for item in value) + ")"
    if isinstance(value, int):
        return hex(value)
    return repr(value)


# Build the expected words with explicit shifts instead of the model's field
# tables, so that a wrong table in the model shows up here.

def placement(address, length, conn, tag):
    return address | length << 64 | conn << 77 | tag << 88


def selective_ack(conn, expected, highest, bitmap):
    return 1 | conn << 4 | expected << 15 | highest << 39 | bitmap << 63


def response(kind, conn, register, error, tag, word=0):
    return kind | conn << 4 | register << 15 | error << 18 | tag << 19 | word << 64


def rerequest(conn, expected, missing, highest):
    return 1 | conn << 4 | expected << 15 | missing << 39 | highest << 46


def sequence_word(expected, highest, acked, msn, rerequested, mtu, count, open_flag):
    return (expected | highest << 24 | acked << 48 | msn << 72 | rerequested << 96
            | mtu << 120 | count << 123 | open_flag << 127)


def write(engine, conn, psn, length, tag=0, last=False):
    return engine.accept(model.data_header(KIND_WRITE, conn, psn, length, tag, last))


def read_response(engine, conn, psn, length, tag=0):
    return engine.accept(model.data_header(KIND_READ_RESPONSE, conn, psn, length, tag))


def configure(engine, conn, register, value=0, mtu=0, tag=0, base=0, region_length=0):
    return engine.accept(model.config_header(KIND_CONFIG_WRITE, conn, register, value, mtu, tag,
                                             base, region_length))


def read(engine, conn, register, tag=0):
    return engine.accept(model.config_header(KIND_CONFIG_READ, conn, register, tag=tag))


def test_window():
    print("window, placement and selective acks")
    engine = model.Engine()
    base = 0x1000_0000

    # open at PSN 100, MTU 1024
    outcome = configure(engine, 5, 0, 100, 2, 0x11, base, 0x10_0000)
    check("open answered with a write response", outcome, (None, response(2, 5, 0, 0, 0x11), None))

    # first packet in order
    outcome = write(engine, 5, 100, 1024, 7)
    check("in-order write placed at base, not acked", outcome, (placement(base, 1024, 5, 7), None, None))

    # packet after a hole
    outcome = write(engine, 5, 102, 1024, 8)
    check("write after a hole placed at base + 2 MTU", outcome,
          (placement(base + 2048, 1024, 5, 8), None, None))

    # hole filled
    outcome = write(engine, 5, 101, 1000, 9)
    check("filling the last hole acks expected 103", outcome,
          (placement(base + 1024, 1000, 5, 9), selective_ack(5, 103, 103, 0), None))

    # sequence word
    outcome = read(engine, 5, 0, 0x22)
    word = sequence_word(103, 103, 103, 0, 99, 2, 0, 1)
    check("sequence word after three packets", outcome.ack, response(3, 5, 0, 0, 0x22, word))

    # old duplicate
    outcome = write(engine, 5, 101, 1000)
    check("old duplicate write is acked, not placed", outcome, (None, selective_ack(5, 103, 103, 0), None))

    # window edge
    outcome = write(engine, 5, 103 + 128, 1024)
    check("write at distance 128 dropped", (outcome, engine.drops), ((None, None, None), 1))
    outcome = write(engine, 5, 103 + 127, 1024, 3)
    check("write at distance 127 placed", outcome, (placement(base + 130 * 1024, 1024, 5, 3), None, None))
    outcome = read(engine, 5, 2)
    check("bitmap holds bit 230 mod 128", outcome.ack, response(3, 5, 2, 0, 0, 1 << 102))

    # duplicate in the window
    outcome = write(engine, 5, 230, 1024)
    check("in-window duplicate acked with the hole", outcome,
          (None, selective_ack(5, 103, 231, 1 << 102), None))

    # last flag
    outcome = write(engine, 5, 103, 1024, 4, last=True)
    check("last packet acked at once", outcome,
          (placement(base + 3 * 1024, 1024, 5, 4), selective_ack(5, 104, 231, 1 << 102), None))
    outcome = read(engine, 5, 0)
    word = sequence_word(104, 231, 104, 1, 99, 2, 0, 1)
    check("msn counts the last flag", outcome.ack, response(3, 5, 0, 0, 0, word))


def test_threshold():
    print("coalescing threshold")
    engine = model.Engine()
    configure(engine, 16, 0, 0, 0, 0, 0, 0x10_0000)

    # eight writes after reset
    acks = [write(engine, 16, psn, 256).ack for psn in range(8)]
    check("eighth in-order write acked", acks, [None] * 7 + [selective_ack(16, 8, 8, 0)])

    # threshold 2 and reorder distance 5
    configure(engine, 0, 3, 2 | 5 << 4)
    acks = [write(engine, 16, psn, 256).ack for psn in range(8, 12)]
    check("threshold 2 acks every second write", acks,
          [None, selective_ack(16, 10, 10, 0), None, selective_ack(16, 12, 12, 0)])
    outcome = read(engine, 7, 3)
    check("settings read back", outcome.ack, response(3, 7, 3, 0, 0, 0 | 2 << 32 | 5 << 36))

    # threshold 0 acts as 1
    configure(engine, 0, 3, 0 | 16 << 4)
    outcome = write(engine, 16, 12, 256)
    check("threshold 0 acks every write", outcome.ack, selective_ack(16, 13, 13, 0))

    # read responses are never acked
    outcome = read_response(engine, 16, 13, 256)
    check("read response placed without an ack", outcome, (placement(13 * 256, 256, 16, 0), None, None))


def test_rerequest():
    print("read re-requests")
    engine = model.Engine()
    configure(engine, 9, 0, 0, 0, 0, 0, 0x10_0000)
    for psn in (0, 1):
        read_response(engine, 9, psn, 256)

    # gap of 16 is not enough, 17 is
    outcomes = [read_response(engine, 9, psn, 256) for psn in range(4, 18)]
    check("no re-request up to distance 16", [outcome.rerequest for outcome in outcomes], [None] * 14)
    outcome = read_response(engine, 9, 18, 256)
    check("distance 17 re-requests PSN 2, 2 missing", outcome.rerequest, rerequest(9, 2, 2, 19))
    outcome = read_response(engine, 9, 19, 256)
    check("same hole not asked again", outcome.rerequest, None)

    # the window moves and still has a hole
    outcome = read_response(engine, 9, 2, 256)
    check("new expected re-requested once", outcome.rerequest, rerequest(9, 3, 1, 20))
    outcome = read_response(engine, 9, 3, 256)
    check("hole closed, nothing asked", (outcome.rerequest, outcome.ack), (None, None))

    # whole window missing
    configure(engine, 10, 0, 50, 0, 0, 0, 0x10_0000)
    outcome = read_response(engine, 10, 50 + 127, 256)
    check("far edge asks for 127 packets", outcome.rerequest, rerequest(10, 50, 127, 50 + 128))


def test_region():
    print("receive region and posts")
    engine = model.Engine()
    base = 0x4000
    configure(engine, 6, 0, 20, 0, 0, base, 3 * 256 + 100)

    # end of the region
    outcome = write(engine, 6, 23, 101)
    check("packet one byte past the region dropped", (outcome, engine.drops), ((None, None, None), 1))
    outcome = write(engine, 6, 23, 100)
    check("packet that ends on the region end placed", outcome.placement, placement(base + 768, 100, 6, 0))
    outcome = write(engine, 6, 24, 1)
    check("packet past the end dropped", engine.drops, 2)

    # extend and refuse
    outcome = configure(engine, 6, 1, 20, 0, 1, base, 3 * 256)
    check("shorter region refused", outcome.ack, response(2, 6, 1, 1, 1))
    outcome = configure(engine, 6, 1, 20, 0, 2, base, 8 * 256)
    check("longer region with the same base accepted", outcome.ack, response(2, 6, 1, 0, 2))
    for psn in (20, 21, 23, 24, 25, 26, 27):
        write(engine, 6, psn, 256)
    outcome = configure(engine, 6, 1, 22, 0, 3, 0x8000, 256)
    check("next region refused while PSN 22 is missing", outcome.ack, response(2, 6, 1, 1, 3))
    outcome = configure(engine, 6, 1, 28, 0, 3, 0x8000, 256)
    check("next region refused at a later PSN", outcome.ack, response(2, 6, 1, 1, 3))
    write(engine, 6, 22, 256)
    outcome = configure(engine, 6, 1, 28, 0, 4, 0x8000, 256)
    check("next region accepted once every packet landed", outcome.ack, response(2, 6, 1, 0, 4))
    outcome = read(engine, 6, 1)
    check("message word of the new region", outcome.ack, response(3, 6, 1, 0, 0, 0x8000 | 256 << 64 | 28 << 96))
    outcome = write(engine, 6, 28, 256, 5)
    check("next packet placed at the new base", outcome.placement, placement(0x8000, 256, 6, 5))

    # post on a closed connection
    outcome = configure(engine, 12, 1, 0, 0, 6, 0, 0)
    check("post on a closed connection refused", outcome.ack, response(2, 12, 1, 1, 6))


def test_registers():
    print("registers, close and unknown kinds")
    engine = model.Engine()
    configure(engine, 100, 0, 7, 4, 0, 0x10_0000, 0x10_0000)

    # registers 4 to 7
    outcome = configure(engine, 100, 5, 1, 0, 0x33)
    check("write to register 5 answered with an error", outcome.ack, response(2, 100, 5, 1, 0x33))
    outcome = read(engine, 100, 6, 0x34)
    check("read of register 6 answered with an error", outcome.ack, response(3, 100, 6, 1, 0x34))

    # unknown kinds
    for kind in (0, 5, 15):
        outcome = engine.accept(kind | 100 << 4)
    check("unknown kinds dropped and counted", (outcome, engine.drops), ((None, None, None), 3))

    # close
    configure(engine, 100, 2)
    outcome = read(engine, 100, 0)
    check("closed connection reads zero", outcome.ack, response(3, 100, 0, 0, 0))
    outcome = write(engine, 100, 7, 4096)
    check("data of a closed connection dropped", (outcome, engine.drops), ((None, None, None), 4))
    outcome = read(engine, 1, 3)
    check("drop counter read back", outcome.ack, response(3, 1, 3, 0, 0, 4 | 8 << 32 | 16 << 36))


def test_wrap():
    print("PSN wrap")
    engine = model.Engine()
    top = 1 << 24
    configure(engine, 200, 0, top - 1, 0, 0, 0, 0x10_0000)

    # across zero
    write(engine, 200, top - 1, 256)
    outcome = write(engine, 200, 0, 256, last=True)
    check("expected wraps to 1", outcome, (placement(256, 256, 200, 0), selective_ack(200, 1, 1, 0), None))
    outcome = write(engine, 200, top - 1, 256)
    check("PSN before the wrap is an old duplicate", outcome, (None, selective_ack(200, 1, 1, 0), None))
    outcome = write(engine, 200, 1 - (1 << 23), 256)
    check("2^23 behind is still old", outcome.ack, selective_ack(200, 1, 1, 0))
    outcome = write(engine, 200, 1 - (1 << 23) - 1, 256)
    check("2^23 + 1 behind is ahead and dropped", (outcome, engine.drops), ((None, None, None), 1))


def test_invariants():
    print("invariants over the mixed case")
    engine = model.Engine()
    case = make_cases.build(len(make_cases.CASES) - 1)
    faults = []

    # every bitmap bit lies between expected and highest
    for _, header in case.entries:
        engine.accept(header)
        conn = (header >> 4) & 0x7FF
        state = model.unpack(engine.sequence[conn], model.SEQUENCE_FIELDS)
        gap = model.distance(state["expected"], state["highest"])
        allowed = 0
        for offset in range(1, gap):
            allowed |= model.bit_of(state["expected"] + offset)
        if engine.bitmap[conn] & ~allowed or gap > model.WINDOW:
            faults.append(conn)
    check("bitmap stays inside expected to highest", faults, [])


def test_bad_input():
    print("deliberately wrong expectations")
    engine = model.Engine()
    configure(engine, 3, 0, 0, 0, 0, 0x2000, 0x1000)
    outcome = write(engine, 3, 0, 256)
    good = placement(0x2000, 256, 3, 0)
    wrong = good ^ 1 << 80

    # a corrupted expectation must not match
    caught = not matches(outcome.placement, wrong)
    check("placement with a flipped connection bit is caught", caught, True)
    caught = not matches(outcome, (good, selective_ack(3, 1, 1, 0), None))
    check("a missing ack in the expectation is caught", caught, True)


def test_committed_cases():
    print("generated cases against tests/cases")
    committed = make_cases.DEFAULT_DIRECTORY
    with tempfile.TemporaryDirectory() as scratch:
        with contextlib.redirect_stdout(io.StringIO()):
            make_cases.generate(scratch)
        names = sorted(os.listdir(scratch))
        present = sorted(name for name in os.listdir(committed) if name in names) if os.path.isdir(committed) else []
        check("every generated file is present", present, names)
        stale = [name for name in os.listdir(committed)
                 if make_cases.CASE_FILE.match(name) and name not in names] if present else []
        check("no stale case files", stale, [])
        _, mismatch, errors = filecmp.cmpfiles(scratch, committed, names, shallow=False)
        check("committed files equal a fresh run", mismatch + errors, [])
    check("case count in range", 10 <= len(make_cases.CASES) <= 16, True)


for test in (test_window, test_threshold, test_rerequest, test_region, test_registers, test_wrap,
             test_invariants, test_bad_input, test_committed_cases):
    test()

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
