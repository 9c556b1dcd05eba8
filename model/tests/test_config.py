import pytest

from numfor import packets
from numfor.arith import APSK16, IDLE, PSK8, QPSK
from numfor.carrier import Context
from numfor.device import TAG_DATA, TAG_HEADER, Demod


def data(*words):
    return [(TAG_DATA, word) for word in words]


def test_header_encoding():
    assert packets.header(0x1400, 16) == (TAG_HEADER, 0x00101400)
    assert packets.header(0x0200, 256) == (TAG_HEADER, 0x00000200)
    with pytest.raises(ValueError):
        packets.header(0, 0)
    beats = packets.packet(0x200, list(range(300)))
    assert beats[0] == (TAG_HEADER, 0x0200) and beats[257] == (TAG_HEADER, 0x002C0300)
    assert len(beats) == 302


def test_field_encoding():
    assert packets.plan_ctrl(6, 3) == 0x0305
    assert packets.plan_entry([1, 20, 34, 63], [QPSK, IDLE, PSK8, APSK16]) == 0xBF62D401
    assert packets.context_address(1, 5, 6, 1) == 0x1C5D
    assert packets.carrier_register(3, packets.LLR_SHIFT) == 0x2803
    assert packets.mu_value(4, 5) == 0x54 and packets.loop_value(0, 3) == 0x30
    codes = [1, 2, 3] + [0] * 13 + [3]
    assert packets.reference_words(codes)[:2] == [0b111001, 3]


def test_packet_decoding():
    demod = Demod(8)
    for tag, word in data(0x111) + [packets.header(0x200, 3)] + data(5, 6) + [packets.header(0x204, 1)] + data(7, 8):
        demod.beat(tag, word)
    assert demod.reference[:6] == [5, 6, None, None, 7, None]
    for tag, word in [packets.header(0x2FF, 2)] + data(9, 10):
        demod.beat(tag, word)
    assert demod.reference[255] == 9
    for tag, word in packets.packet(0x0001, [1]) + packets.packet(0x1004, [1]) + packets.packet(0x3000, [1]):
        demod.beat(tag, word)
    assert demod.plan_length == 1 and demod.carriers[0].registers.hdr_len == 0


def test_packet_of_256_beats():
    demod = Demod(8)
    beats = [packets.header(0x200, 256)] + data(*range(1, 258))
    assert beats[0][1] >> 16 == 0
    for tag, word in beats:
        demod.beat(tag, word)
    assert demod.reference == list(range(1, 257))
    assert demod.plan_length == 1


def test_carrier_registers():
    demod = Demod(8)
    for tag, word in packets.packet(packets.carrier_register(2, 0), [0xFFFFFFC0, 0x1F54, 0x130, 0xF7]):
        demod.beat(tag, word)
    registers = demod.carriers[2].registers
    assert (registers.hdr_len, registers.mu_ffe, registers.mu_dfe, registers.kp, registers.ki, registers.llr_shift) \
        == (0x40, 4, 5, 0, 3, 7)
    assert demod.carriers[1].registers.hdr_len == 0


def test_context_staging():
    demod = Demod(8)
    base = packets.context_address(0, 9, 2, 0)
    for tag, word in packets.packet(base, [0xAAAA]) + packets.packet(base + 2, [0xBBBB]) + \
            packets.packet(base + 1, [0x1234]):
        demod.beat(tag, word)
    assert demod.carriers[0].store[9][2] == (0x1234 << 32) | 0xBBBB
    assert demod.carriers[0].store[9][3] is None


def setup(demod, entries, length=None, restart=0):
    beats = []
    for ctx in range(4):
        beats += packets.packet(0x200 + 4 * ctx, [ctx + 1] * 4)
        for carrier in range(4):
            beats += packets.packet(packets.context_address(carrier, ctx, 0, 0),
                                    packets.context_halves(Context.initial(8).to_words()))
    beats += packets.packet(0x100, [packets.plan_entry(*entry) for entry in entries])
    beats += packets.packet(0, [packets.plan_ctrl(length or len(entries), restart)])
    for tag, word in beats:
        demod.beat(tag, word)


def test_plan_sequence_and_wrap():
    demod = Demod(8)
    entries = [([0] * 4, [QPSK] * 4), ([1] * 4, [PSK8] * 4), ([2] * 4, [APSK16] * 4)]
    setup(demod, entries, length=2)
    seen = []
    for _ in range(4):
        seen.append(demod.announced.entry)
        demod.dwell([[]] * 4)
    assert seen == [0, 1, 0, 1]


def test_plan_hold_and_release():
    demod = Demod(8)
    entries = [([k] * 4, [QPSK] * 4) for k in range(4)]
    setup(demod, entries)
    seen = []

    # every write below is taken in the window after a hop, so it is announced at once
    def hop(count=1):
        for _ in range(count):
            seen.append(demod.announced.entry)
            demod.dwell([[]] * 4, window=True)

    def write(word):
        for tag, value in packets.packet(0, [word]):
            demod.beat(tag, value)

    hop()
    write(packets.plan_ctrl(4, 2, hold=True))
    hop(3)
    # a release keeps the held entry announced and ignores its restart entry
    write(packets.plan_ctrl(4, 0))
    hop(3)
    write(packets.plan_ctrl(4, 3, hold=True))
    write(packets.plan_ctrl(4, 1, hold=True))
    hop(2)
    write(packets.plan_ctrl(1, 2))
    write(packets.plan_ctrl(1, 0))
    hop(2)
    assert seen == [0, 2, 2, 2, 2, 3, 0, 1, 1, 0, 0]

    # plan entries are read again for every held announcement
    write(packets.plan_ctrl(4, 3, hold=True))
    hop()
    for tag, value in packets.packet(0x103, [packets.plan_entry([5] * 4, [PSK8] * 4)]):
        demod.beat(tag, value)
    assert demod.announced.contexts == [3] * 4
    hop()
    assert demod.announced.contexts == [5] * 4 and demod.announced.modulations == [PSK8] * 4


def test_references_are_taken_at_announcement():
    demod = Demod(8)
    entries = [([0] * 4, [QPSK] * 4), ([1] * 4, [QPSK] * 4), ([1] * 4, [QPSK] * 4)]
    setup(demod, entries)
    assert demod.announced.references[0][:2] == [1, 0]
    demod.dwell([[]] * 4)
    assert demod.announced.references[0][0] == 2
    for tag, word in packets.packet(0x204, [3, 3, 3, 3]):
        demod.beat(tag, word)
    assert demod.announced.references[0][0] == 2
    demod.dwell([[]] * 4, window=True)
    assert demod.announced.references[0][0] == 3

    for tag, word in packets.packet(0x204, [1, 1, 1, 1]) + packets.packet(0, [packets.plan_ctrl(3, 2)]):
        demod.beat(tag, word)
    assert demod.announced.entry == 2 and demod.announced.references[0][0] == 1


def test_unwritten_state_is_refused():
    demod = Demod(8)
    with pytest.raises(ValueError):
        demod.dwell([[]] * 4)
