import gen_cases
from numfor import arith, packets
from numfor.arith import QPSK
from numfor.carrier import Context, Registers, run_dwell
from numfor.channel import Channel, Source, random_payload, transmit


def wrong_bits(modulation, points, llrs):
    labels = {point: label for point, label in arith.CONSTELLATION[modulation]}
    return sum(llr == 0 or (llr < 0) != bool(labels[point] >> k & 1)
               for point, symbol in zip(points, llrs) for k, llr in enumerate(symbol))


def test_main_tap_holds_over_dwells():
    ffe_taps = gen_cases.rtl_ffe_taps()
    source = Source(7)
    registers = Registers(hdr_len=0, mu=packets.mu_value(8, 8), loop=packets.loop_value(15, 15), llr_shift=2)
    context = Context.initial(ffe_taps)
    start = list(context.ffe)
    errors = 0
    for _ in range(8):
        points = random_payload(source, QPSK, 400)
        symbols = transmit(source, Channel({0: 1.0}, 0.0, 0.0, noise=1.0), points, 0.0, QPSK)
        result = run_dwell(context, QPSK, symbols, [], registers, ffe_taps)
        errors += wrong_bits(QPSK, points, result.llrs)
    excursion = max(abs(tap[part] - first[part]) for tap, first in zip(context.ffe, start) for part in range(2))
    assert excursion <= 32
    assert errors == 0


def test_lms_track_without_bit_errors():
    builder = gen_cases.case_lms_track(gen_cases.rtl_ffe_taps())
    errors, total = builder.bit_errors()
    assert total > 40000
    assert errors == 0
