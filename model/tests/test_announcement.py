import pytest

from numfor import packets
from numfor.arith import IDLE, QPSK
from numfor.device import Demod

EMPTY = [[]] * 4


def send(demod, address, words):
    for tag, data in packets.packet(address, words):
        demod.beat(tag, data)


def plan_ctrl(demod, length, restart=0, hold=False):
    send(demod, packets.PLAN_CTRL, [packets.plan_ctrl(length, restart, hold)])


def write_plan(demod, count=6):
    # entry k names context k on every carrier, so the announcement shows the entry it came from
    send(demod, packets.PLAN_BASE, [packets.plan_entry([k] * 4, [IDLE] * 4) for k in range(count)])


def configured(length=4):
    demod = Demod(8)
    write_plan(demod)
    plan_ctrl(demod, length)
    return demod


def hops(demod, count, window=False):
    contexts = []
    for _ in range(count):
        contexts.append(demod.announced.contexts[0])
        demod.dwell(EMPTY, window=window)
    return contexts


# before the first hop

def test_writes_before_first_hop_announce_at_once():
    demod = configured()
    plan_ctrl(demod, 4, 2)
    assert demod.announced.entry == 2
    plan_ctrl(demod, 4, 3, hold=True)
    assert demod.announced.entry == 3
    plan_ctrl(demod, 4, 1)
    assert demod.announced.entry == 3
    assert hops(demod, 3) == [3, 0, 1]

    # the first hop closed the start-up window
    plan_ctrl(demod, 4, 0)
    assert demod.announced.entry == 2
    assert hops(demod, 3) == [2, 0, 1]


def test_start_up_procedure():
    demod = Demod(8)
    assert demod.announced.entry == 0 and demod.announced.contexts is None

    # the reset announcement read the plan SRAM before the plan was written
    write_plan(demod)
    assert demod.announced.contexts is None
    plan_ctrl(demod, 4, 1)
    assert demod.announced.contexts == [1] * 4
    assert hops(demod, 2) == [1, 2]

    # the same writes after the first hop leave the next dwell as announced
    send(demod, packets.PLAN_BASE + 1, [packets.plan_entry([9] * 4, [IDLE] * 4)])
    plan_ctrl(demod, 4, 1)
    assert demod.announced.contexts == [3] * 4
    assert hops(demod, 2) == [3, 9]


def test_core_reset_reopens_window():
    demod = configured()
    hops(demod, 1)
    plan_ctrl(demod, 4, 3)
    assert demod.announced.entry == 1

    # a core reset drops the waiting write and restarts at entry 0 with the window open
    demod = configured()
    assert demod.announced.entry == 0
    plan_ctrl(demod, 4, 3)
    assert demod.announced.entry == 3
    assert hops(demod, 2) == [3, 0]
    plan_ctrl(demod, 4, 3)
    assert demod.announced.entry == 1
    assert hops(demod, 2) == [1, 3]


# after the first hop

def test_write_in_hop_window_takes_next_dwell():
    demod = configured()
    hops(demod, 2, window=True)
    assert demod.announced.entry == 2
    plan_ctrl(demod, 4, 0)
    plan_ctrl(demod, 4, 3)
    assert demod.announced.entry == 3

    # once the window closes, a write waits for the next hop
    demod.window = False
    plan_ctrl(demod, 4, 1)
    assert demod.announced.entry == 3
    assert hops(demod, 3) == [3, 1, 2]


def test_write_mid_dwell_waits_for_next_hop():
    demod = configured()
    assert hops(demod, 1) == [0]
    plan_ctrl(demod, 4, 3)
    assert demod.announced.entry == 1

    # the hop that finds the read waiting does not advance the plan
    assert hops(demod, 4) == [1, 3, 0, 1]


def test_write_either_side_of_a_hop():
    before = configured()
    hops(before, 1)
    plan_ctrl(before, 4, 3)
    assert hops(before, 1) == [1]

    after = configured()
    hops(after, 1)
    assert hops(after, 1, window=True) == [1]
    plan_ctrl(after, 4, 3)

    assert before.announced.entry == after.announced.entry == 3
    assert hops(before, 2) == hops(after, 2) == [3, 0]


def test_waiting_load_keeps_plan_word_read_at_the_write():
    demod = configured()
    hops(demod, 1)
    send(demod, packets.PLAN_BASE + 2, [packets.plan_entry([9] * 4, [QPSK] * 4)])
    plan_ctrl(demod, 4, 2)
    send(demod, packets.PLAN_BASE + 2, [packets.plan_entry([7] * 4, [QPSK] * 4)])
    send(demod, packets.REFERENCE_BASE + 4 * 9, [0x5555] * 4)
    send(demod, packets.PLAN_BASE + 1, [packets.plan_entry([8] * 4, [QPSK] * 4)])
    assert demod.announced.contexts == [1] * 4

    # the dwell prepared before the write keeps its entry; the waiting load holds the plan word
    # read at the write, and the reference words are fetched after it arrives
    assert hops(demod, 1) == [1]
    assert demod.announced.contexts == [9] * 4
    assert demod.announced.modulations == [QPSK] * 4
    assert demod.announced.references[0][:8] == [1] * 8


def test_second_write_replaces_waiting_write():
    demod = configured()
    hops(demod, 2)
    plan_ctrl(demod, 4, 3)
    plan_ctrl(demod, 3, 1)
    assert demod.announced.entry == 2
    assert hops(demod, 4) == [2, 1, 2, 0]


def test_hold_set_by_waiting_write():
    demod = configured()
    hops(demod, 1)
    plan_ctrl(demod, 4, 3, hold=True)
    assert demod.announced.entry == 1
    assert hops(demod, 4) == [1, 3, 3, 3]

    # a waiting write wins over the held entry at its hop
    plan_ctrl(demod, 4, 0, hold=True)
    assert demod.announced.entry == 3
    assert hops(demod, 3) == [3, 0, 0]


def test_release_keeps_waiting_entry():
    demod = configured()
    hops(demod, 1)
    plan_ctrl(demod, 4, 3, hold=True)
    plan_ctrl(demod, 4, 2)
    assert demod.announced.entry == 1
    assert hops(demod, 4) == [1, 3, 0, 1]


def test_release_with_no_write_waiting():
    demod = configured()
    hops(demod, 1)
    plan_ctrl(demod, 4, 2, hold=True)
    assert hops(demod, 3) == [1, 2, 2]

    # in the window or mid-dwell, a release starts no read and keeps the held entry
    demod.window = True
    plan_ctrl(demod, 4, 0)
    assert demod.announced.entry == 2
    assert hops(demod, 3) == [2, 3, 0]

    plan_ctrl(demod, 4, 3, hold=True)
    hops(demod, 2)
    plan_ctrl(demod, 2, 1)
    assert demod.announced.entry == 3
    assert hops(demod, 3) == [3, 0, 1]


@pytest.mark.parametrize("restart, entries", [(0, [2, 0, 0, 0]), (3, [2, 3, 0, 0])])
def test_plan_of_length_one(restart, entries):
    demod = configured()
    hops(demod, 2)
    plan_ctrl(demod, 1, restart)
    assert hops(demod, 4) == entries

    plan_ctrl(demod, 1, 4)
    assert hops(demod, 3) == [0, 4, 0]
