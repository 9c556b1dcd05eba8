import pytest

from numfor import arith
from numfor.arith import PSK8, QPSK
from numfor.carrier import Carrier, Context, Registers, expand_losses, run_dwell
from numfor import packets

FROZEN_LOOP = packets.loop_value(15, 15)
FROZEN_TAPS = packets.mu_value(15, 15)


def flat_symbols(count, value=(40, 40)):
    return [(value, value)] * count


def payload(stream):
    return [record for record in stream if record.stage == "payload"]


def test_lms_delay_of_three_stream_symbols():
    registers = Registers(hdr_len=0, mu=packets.mu_value(0, 15), loop=FROZEN_LOOP, llr_shift=6)
    result = run_dwell(Context.initial(8), QPSK, flat_symbols(8), [], registers, 8)
    outputs = [record.y for record in result.stream]
    assert outputs[:3] == [(160, 160)] * 3
    # update of symbol 0 adds 80 to the real part of taps 0 to 5
    assert outputs[3] == (235, 235)


def test_lms_delay_counts_across_the_replay():
    registers = Registers(hdr_len=2, mu=packets.mu_value(0, 15), loop=FROZEN_LOOP, llr_shift=6)
    result = run_dwell(Context.initial(8), QPSK, flat_symbols(8), [0, 0], registers, 8)
    stages = [(record.stage, record.index) for record in result.stream]
    assert stages[:5] == [("header", 0), ("header", 1), ("replay", 0), ("replay", 1), ("payload", 2)]
    header, replay = result.stream[0], result.stream[2]
    assert replay.y == header.y
    assert result.stream[3].y != result.stream[1].y


def test_updates_committed_at_write_back():
    context = Context.initial(8)
    registers = Registers(hdr_len=0, mu=packets.mu_value(0, 15), loop=FROZEN_LOOP, llr_shift=6)
    run_dwell(context, QPSK, flat_symbols(1), [], registers, 8)
    assert context.ffe[5] == (1104, 0)
    assert context.ffe[4] == (80, 0)
    assert context.ffe[0] == (0, 0)


def test_replay_phase_set_back():
    context = Context.initial(8)
    context.phase = 1000
    context.freq = 25600
    registers = Registers(hdr_len=4, mu=FROZEN_TAPS, loop=FROZEN_LOOP, llr_shift=6)
    result = run_dwell(context, QPSK, flat_symbols(6), [0] * 4, registers, 8)
    phases = [record.phase for record in result.stream]
    assert phases == [1000, 1100, 1200, 1300, 1000, 1100, 1200, 1300, 1400, 1500]
    assert context.phase == 1600


def test_replay_phase_with_a_tracking_loop():
    context = Context.initial(8)
    context.freq = -30000
    registers = Registers(hdr_len=3, mu=FROZEN_TAPS, loop=packets.loop_value(0, 3), llr_shift=6)
    symbols = [((60, -20), (10, 5)), ((-44, 30), (0, 0)), ((50, 50), (3, 3)), ((20, 40), (1, 1))]
    result = run_dwell(context, QPSK, symbols, [0, 3, 1], registers, 8)
    phase = 0
    freq = -30000
    for record in result.stream[:3]:
        assert record.phase == phase
        phase, freq = arith.loop_update(phase, freq, record.phase_error, 0, 3)
    assert result.stream[3].phase == (phase - 3 * (freq >> 8)) % 65536


def test_history_cleared_at_each_pass():
    context = Context.initial(8)
    context.dfe = [(200, 0), (100, 0), (0, 0), (0, 0)]
    registers = Registers(hdr_len=3, mu=FROZEN_TAPS, loop=FROZEN_LOOP, llr_shift=6)
    result = run_dwell(context, QPSK, flat_symbols(5), [0, 1, 2], registers, 8)
    header, replay, first_payload = result.stream[0], result.stream[3], result.stream[6]
    assert header.q == header.z
    assert replay.q == replay.z
    assert first_payload.stage == "payload"
    # the payload continues the replay's history of references 2 and 1
    f = arith.feedback_sum(context.dfe, [(181, -181), (-181, 181), (181, 181), (0, 0)])
    assert f == (18, -18)
    assert first_payload.q == arith.subtract_feedback(first_payload.z, f)
    second = result.stream[7]
    f = arith.feedback_sum(context.dfe, [first_payload.decision, (181, -181), (-181, 181), (181, 181)])
    assert second.q == arith.subtract_feedback(second.z, f)
    assert f != (0, 0)


def test_expand_losses():
    a, b, c = "a", "b", "c"
    assert expand_losses([a, b, c], [1, 4]) == [a, None, b, c, None]
    assert expand_losses([], [0, 1]) == [None, None]
    with pytest.raises(ValueError):
        expand_losses([a], [2])


def test_erased_symbols():
    registers = Registers(hdr_len=0, mu=packets.mu_value(0, 0), loop=packets.loop_value(0, 3), llr_shift=6)
    symbols = [((40, 40), (40, 40)), ((40, 40), (40, 40))]
    result = run_dwell(Context.initial(8), PSK8, symbols, [], registers, 8, lost=[1])
    assert result.stream[1].y == (0, 0)
    window = [(0, 0)] * 4 + [(40, 40)] * 2 + [(0, 0)] * 2
    assert result.stream[2].y == arith.ffe_output(Context.initial(8).ffe, window)

    # neighbours reach the erased symbol through tap 3
    context = Context.initial(8)
    context.ffe[3] = (700, -300)
    result = run_dwell(context, PSK8, symbols, [], registers, 8, lost=[1])
    erased = result.stream[1]
    assert erased.erased and erased.q != (0, 0)
    assert arith.phase_error(erased.q, erased.decision) != 0
    assert erased.phase_error == 0
    assert result.llrs[1] == [0, 0, 0]
    assert arith.demap(PSK8, erased.q, 6) != [0, 0, 0]
    phase, freq = arith.loop_update(result.stream[0].phase, 0, result.stream[0].phase_error, 0, 3)
    assert erased.phase == phase
    assert result.stream[2].phase == arith.loop_update(phase, freq, 0, 0, 3)[0]

    untouched = Context.initial(8)
    untouched.freq = 512
    result = run_dwell(untouched, PSK8, [], [], registers, 8, lost=[0, 1, 2])
    assert untouched.ffe == Context.initial(8).ffe and untouched.dfe == Context.initial(8).dfe
    assert untouched.freq == 512 and untouched.phase == 6
    assert result.beats == [0, 0 | arith.ABSENT_SYMBOL << 20]


def test_gap_erases_the_rest_of_the_payload():
    registers = Registers(hdr_len=2, mu=packets.mu_value(4, 5), loop=packets.loop_value(0, 3), llr_shift=6)
    symbols = [((40, -30), (10, 5)), ((-44, 30), (0, 0)), ((50, 50), (3, 3))] * 4
    lossless = run_dwell(Context.initial(8), QPSK, symbols, [0, 3], registers, 8)
    context = Context.initial(8)
    result = run_dwell(context, QPSK, symbols[:5] + symbols[6:], [0, 3], registers, 8, lost=[5])
    records = payload(result.stream)
    assert [record.erased for record in records] == [False] * 3 + [True] * 7
    assert result.llrs[:1] == lossless.llrs[:1]
    assert result.llrs[3:] == [[0, 0]] * 7
    assert all(record.phase_error == 0 for record in records[3:])
    # the erased symbols after the loss keep their own samples, and the taps stay as before the gap
    samples = [sample for symbol in expand_losses(symbols[:5] + symbols[6:], [5])
               for sample in (symbol or [(0, 0), (0, 0)])]
    assert records[6].y == arith.ffe_output(context.ffe, arith.ffe_window(samples, 8, 8))
    assert records[4].decision == arith.slice_symbol(QPSK, records[4].q)[0]
    assert records[5].q == arith.subtract_feedback(records[5].z, arith.feedback_sum(
        context.dfe, [records[4].decision, records[3].decision, records[2].decision, records[1].decision]))


def test_gap_not_set_by_header_losses():
    registers = Registers(hdr_len=3, mu=packets.mu_value(4, 5), loop=packets.loop_value(0, 3), llr_shift=6)
    symbols = flat_symbols(9, (50, -40))
    result = run_dwell(Context.initial(8), QPSK, symbols, [0, 1, 2], registers, 8, lost=[1])
    assert [record.erased for record in result.stream] == [False, True, False] * 2 + [False] * 7
    assert all(llrs != [0, 0] for llrs in result.llrs)


@pytest.mark.parametrize("count, beats", [(1, 1), (2, 1), (3, 2), (4, 2), (7, 4)])
def test_llr_packing_of_odd_payloads(count, beats):
    registers = Registers(hdr_len=2, mu=FROZEN_TAPS, loop=FROZEN_LOOP, llr_shift=6)
    result = run_dwell(Context.initial(8), QPSK, flat_symbols(2 + count), [0, 0], registers, 8)
    assert len(result.llrs) == count
    assert len(result.beats) == beats
    assert result.llrs[0] == [15, 15]
    for index, beat in enumerate(result.beats):
        assert beat & 0xFFFFF == arith.pack_symbol(result.llrs[2 * index])
    if count % 2:
        assert result.beats[-1] >> 20 == arith.ABSENT_SYMBOL
    else:
        assert result.beats[-1] >> 20 == arith.pack_symbol(result.llrs[-1])


def test_header_only_and_short_dwells():
    registers = Registers(hdr_len=8, mu=FROZEN_TAPS, loop=FROZEN_LOOP, llr_shift=6)
    result = run_dwell(Context.initial(8), QPSK, flat_symbols(5), [0] * 8, registers, 8)
    assert result.beats == []
    assert [record.stage for record in result.stream] == ["header"] * 5 + ["replay"] * 5


def test_context_words():
    context = Context.initial(8)
    context.ffe[0] = (-1, 2)
    context.phase = 0x1234
    context.freq = -1
    words = context.to_words()
    assert words[0] & 0xFFFFFF == 0x2FFF
    assert (words[0] >> 48) == 0x1234
    assert (words[1] >> 48) == 0xFFFF
    assert (words[2] >> 48) == 0x00FF
    assert (words[2] >> 24) & 0xFFFFFF == 1024
    assert Context.from_words(words, 8) == context


def test_write_back_clears_unused_fields():
    carrier = Carrier(8)
    words = Context.initial(8).to_words()
    words[4] |= 0x123456 | (0xABC << 24)
    words[5] |= 0x777 << 24
    words[3] |= 0xBEEF << 48
    words[2] |= 0xAB << 56
    for g, word in enumerate(words):
        carrier.write(0x400 | (7 << 4) | ((g >> 2) << 3) | ((g & 3) << 1), word & 0xFFFFFFFF)
        carrier.write(0x400 | (7 << 4) | ((g >> 2) << 3) | ((g & 3) << 1) | 1, word >> 32)
    assert carrier.store[7] == words
    carrier.write(0x000, 4)
    carrier.dwell(7, QPSK, [], [0] * 4)
    assert carrier.store[7] == Context.initial(8).to_words()
