#!/usr/bin/env python3
import argparse
import math
import re
import sys
from contextlib import contextmanager
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from numfor import arith, packets
from numfor.carrier import Context
from numfor.channel import Channel, Source, random_payload, symbol_beat, transmit
from numfor.device import CARRIERS, TAG_DATA, Demod

ROOT = Path(__file__).resolve().parent.parent
CARRIER_RTL = ROOT / "rtl" / "carrier" / "carrier_demod.sv"
CASES = ROOT / "tests" / "cases"

QPSK, PSK8, APSK16, IDLE = arith.QPSK, arith.PSK8, arith.APSK16, arith.IDLE
SNR_DB = {QPSK: 14.0, PSK8: 19.0, APSK16: 23.0, IDLE: 14.0}
MU = packets.mu_value(4, 5)
LOOP = packets.loop_value(0, 3)
LLR_SHIFT = [6, 7, 6, 5]
PHASE_SPREAD = 0.8


@contextmanager
def floor_steps():
    mended = arith.step_shift
    arith.step_shift = lambda value, shift: value >> shift
    try:
        yield
    finally:
        arith.step_shift = mended


def rtl_ffe_taps():
    if CARRIER_RTL.exists():
        found = re.search(r"parameter\s+int\s+FFE_TAPS\s*=\s*(\d+)", CARRIER_RTL.read_text())
        if found:
            return int(found.group(1))
    return 8


class CaseBuilder:
    def __init__(self, ffe_taps, seed):
        self.ffe_taps = ffe_taps
        self.demod = Demod(ffe_taps)
        self.planner = Demod(ffe_taps)
        self.source = Source(seed)
        self.gap = 0
        self.config = []
        self.dwell_symbols = []
        self.dwell_beats = []
        self.symbols = [[] for _ in range(CARRIERS)]
        self.llrs = [[] for _ in range(CARRIERS)]
        self.channels = {}
        self.references = {}
        self.payloads = []

    # configuration

    def send(self, beats):
        for tag, data in beats:
            self.config.append((self.gap, tag, data))
            self.demod.beat(tag, data)
            self.planner.beat(tag, data)

    def write(self, address, words):
        self.send(packets.packet(address, list(words)))

    def new_references(self, ctx):
        codes = [self.source.integer(0, 3) for _ in range(64)]
        self.references[ctx] = codes
        return packets.reference_words(codes)

    def write_references(self, contexts):
        for ctx in contexts:
            self.write(packets.REFERENCE_BASE + 4 * ctx, self.new_references(ctx))

    def write_context(self, carrier, ctx, context=None):
        context = context or Context.initial(self.ffe_taps)
        halves = packets.context_halves(context.to_words())
        self.write(packets.context_address(carrier, ctx, 0, 0), halves)

    def write_registers(self, carrier, hdr_len, mu=MU, loop=LOOP, llr_shift=None):
        shift = LLR_SHIFT[carrier] if llr_shift is None else llr_shift
        self.write(packets.carrier_register(carrier, packets.HDR_LEN), [hdr_len, mu, loop, shift])

    def write_plan(self, entries, restart=0):
        words = [packets.plan_entry(contexts, modulations) for contexts, modulations in entries]
        self.write(packets.PLAN_BASE, words)
        self.write(packets.PLAN_CTRL, [packets.plan_ctrl(len(entries), restart)])

    def setup(self, entries, hdr_lens):
        """Standard gap-0 configuration: references, contexts, registers, plan, then PLAN_CTRL."""
        contexts = sorted({ctx for ctxs, _ in entries for ctx in ctxs})
        self.write_references(contexts)
        for carrier in range(CARRIERS):
            for ctx in sorted({ctxs[carrier] for ctxs, _ in entries}):
                self.write_context(carrier, ctx)
        for carrier in range(CARRIERS):
            self.write_registers(carrier, hdr_lens[carrier])
        self.write_plan(entries)

    # traffic

    def channel(self, carrier, ctx, modulation):
        key = (carrier, ctx)
        if key not in self.channels:
            self.channels[key] = Channel.random(self.source, SNR_DB[QPSK])
        channel = self.channels[key]
        return Channel(channel.echoes, channel.frequency, SNR_DB[modulation])

    def receiver_phase(self, carrier, ctx):
        # Start the channel near the phase that the context's NCO and main tap expect in the planner,
        # a second model whose LMS steps round toward minus infinity as when the cases were first
        # written. The symbol files then stay as they were, whatever the rounding of the receiver.
        context = self.planner.carriers[carrier].context(ctx)
        main = complex(*context.ffe[2 * (self.ffe_taps // 4) + 1])
        return 2 * math.pi * context.phase / 65536 - math.atan2(main.imag, main.real)

    def dwell(self, counts, spread=PHASE_SPREAD):
        announced = self.demod.announced
        symbols = []
        sent = []
        for carrier in range(CARRIERS):
            count = counts[carrier]
            modulation = announced.modulations[carrier]
            ctx = announced.contexts[carrier]
            if count == 0:
                symbols.append([])
                sent.append([])
                continue
            if modulation == IDLE:
                points = random_payload(self.source, QPSK, count)
                start = 0.0
                header = 0
                modulation = QPSK
            else:
                header = min(self.demod.carriers[carrier].registers.hdr_len, count)
                codes = announced.references[carrier] or []
                points = [arith.reference_point(code) for code in codes[:header]]
                points += random_payload(self.source, modulation, count - header)
                start = self.receiver_phase(carrier, ctx)
            phase = start + self.source.uniform(-spread, spread)
            received = transmit(self.source, self.channel(carrier, ctx, modulation), points, phase, modulation)
            symbols.append(received)
            sent.append(points[header:])

        results = self.demod.dwell(symbols)
        with floor_steps():
            self.planner.dwell(symbols)
        self.dwell_symbols.append([len(s) for s in symbols])
        self.dwell_beats.append([len(r.beats) for r in results])
        self.payloads.append([(sent[c], results[c]) for c in range(CARRIERS)])
        for carrier, result in enumerate(results):
            self.symbols[carrier].extend(symbol_beat(symbol) for symbol in symbols[carrier])
            for index, beat in enumerate(result.beats):
                first = int(index == 0)
                last = int(index == len(result.beats) - 1)
                self.llrs[carrier].append(beat | (first << 40) | (last << 41))
        self.gap += 1
        return results

    def decision_errors(self):
        errors = 0
        total = 0
        for dwell in self.payloads:
            for points, result in dwell:
                decisions = [record.decision for record in result.stream if record.stage == "payload"]
                errors += sum(1 for point, decision in zip(points, decisions) if point != decision)
                total += len(decisions)
        return errors, total

    # output

    def files(self):
        dwells = len(self.dwell_symbols)
        counts = [dwells, len(self.config)]
        counts += [len(beats) for beats in self.symbols]
        counts += [len(beats) for beats in self.llrs]
        files = {"counts.hex": [f"{value:08x}" for value in counts]}
        files["config.hex"] = [f"{(gap << 36) | (tag << 32) | data:011x}" for gap, tag, data in self.config]
        files["dwells.hex"] = [_lanes(row) for row in self.dwell_symbols]
        files["dwell_llr.hex"] = [_lanes(row) for row in self.dwell_beats]
        for carrier in range(CARRIERS):
            files[f"symbols_c{carrier}.hex"] = [f"{beat:08x}" for beat in self.symbols[carrier]]
            files[f"llr_c{carrier}.hex"] = [f"{beat:011x}" for beat in self.llrs[carrier]]
        return files


def _lanes(row):
    value = 0
    for carrier, count in enumerate(row):
        value |= count << (16 * carrier)
    return f"{value:016x}"


def modulation_cycle(dwell, carrier):
    return (dwell + carrier) % 3


# cases

def case_workload(ffe_taps):
    builder = CaseBuilder(ffe_taps, seed=101)
    hdr_lens = [64, 48, 32, 40]
    order = [0, 1, 2, 1, 0, 2]
    entries = []
    for dwell in range(6):
        contexts = [16 * carrier + order[dwell] for carrier in range(CARRIERS)]
        modulations = [modulation_cycle(dwell, carrier) for carrier in range(CARRIERS)]
        entries.append((contexts, modulations))
    builder.setup(entries, hdr_lens)
    for dwell in range(6):
        counts = [h + builder.source.integer(4 * h, 6 * h) for h in hdr_lens]
        builder.dwell(counts)
    return builder


def case_min_dwell(ffe_taps):
    builder = CaseBuilder(ffe_taps, seed=102)
    entries = []
    for dwell in range(3):
        contexts = [16 * carrier + 3 + dwell for carrier in range(CARRIERS)]
        modulations = [modulation_cycle(dwell, carrier) for carrier in range(CARRIERS)]
        entries.append((contexts, modulations))
    builder.setup(entries, [64] * CARRIERS)
    for dwell in range(3):
        builder.dwell([64 + 256] * CARRIERS)
    return builder


def case_short_dwell(ffe_taps):
    builder = CaseBuilder(ffe_taps, seed=103)
    payloads = [[100, 40, 256, 280], [60, 100, 300, 256], [120, 1, 256, 256], [100, 100, 270, 300]]
    entries = []
    for dwell in range(4):
        contexts = [16 * carrier + 6 + dwell % 2 for carrier in range(CARRIERS)]
        modulations = [modulation_cycle(dwell, carrier) for carrier in range(CARRIERS)]
        entries.append((contexts, modulations))
    builder.setup(entries, [64] * CARRIERS)
    for dwell in range(4):
        builder.dwell([64 + payloads[carrier][dwell] for carrier in range(CARRIERS)])
    return builder


def case_odd_payload(ffe_taps):
    builder = CaseBuilder(ffe_taps, seed=104)
    header = 32
    sizes = [
        [header + 33 + 2 * c for c in range(CARRIERS)],
        [header + 40 + 2 * c for c in range(CARRIERS)],
        [header + 1] * CARRIERS,
        [header + 2] * CARRIERS,
        [header] * CARRIERS,
        [20, 20, 31, 1],
        [51, 52, 53, 54],
        [2, 1, 2, 1],
        [1, 2, 3, 4],
    ]
    first_headerless = 6
    entries = []
    for dwell in range(len(sizes)):
        contexts = [16 * carrier + 8 for carrier in range(CARRIERS)]
        modulations = [modulation_cycle(dwell, carrier) for carrier in range(CARRIERS)]
        entries.append((contexts, modulations))
    builder.setup(entries, [header] * CARRIERS)
    for dwell, counts in enumerate(sizes):
        if dwell == first_headerless:
            for carrier in range(CARRIERS):
                builder.write(packets.carrier_register(carrier, packets.HDR_LEN), [0])
        # no header to acquire on, so the phase stays close to the trained estimate
        spread = 0.2 if dwell >= first_headerless else PHASE_SPREAD
        builder.dwell(counts, spread)
    return builder


def case_contexts(ffe_taps):
    builder = CaseBuilder(ffe_taps, seed=105)
    hdr_lens = [40, 32, 64, 48]
    plan = [
        [1, 1, 1, 1, 2, 1],
        [20, 21, 22, 20, 23, 22],
        [32, 33, 34, 35, 32, 33],
        [48, 49, 48, 50, 49, 51],
    ]
    idle_dwell = (1, 1)
    modulations = [
        [QPSK, PSK8, APSK16, QPSK, PSK8, APSK16],
        [PSK8, IDLE, QPSK, APSK16, QPSK, PSK8],
        [APSK16, QPSK, PSK8, QPSK, APSK16, QPSK],
        [QPSK, APSK16, PSK8, PSK8, QPSK, APSK16],
    ]
    entries = [([plan[c][d] for c in range(CARRIERS)], [modulations[c][d] for c in range(CARRIERS)])
               for d in range(6)]
    builder.setup(entries, hdr_lens)

    for dwell in range(6):
        if dwell == 2:
            # carrier 0 keeps context 1: new references reach dwell 3, new taps dwell 2
            builder.write_references([1])
            context = builder.planner.carriers[0].context(1)
            context.ffe = Context.initial(ffe_taps).ffe
            context.dfe = Context.initial(ffe_taps).dfe
            context.phase = (context.phase + 0x2000) % 65536
            builder.write_context(0, 1, context)
        if dwell == 3:
            # restart at entry 3: the write waits for dwell 3's hop, so dwell 4 takes entry 3 again
            # with carrier 3's new references
            builder.write_references([50])
            builder.write(packets.PLAN_CTRL, [packets.plan_ctrl(6, 3)])
        if dwell == 4:
            builder.write_registers(3, 56, llr_shift=6)
        counts = []
        for carrier in range(CARRIERS):
            h = builder.demod.carriers[carrier].registers.hdr_len
            if (carrier, dwell) == idle_dwell:
                counts.append(40)
            elif (carrier, dwell) == (2, 2):
                counts.append(0)
            else:
                counts.append(h + builder.source.integer(4 * h, 5 * h))
        builder.dwell(counts)
    return builder


def case_config(ffe_taps):
    builder = CaseBuilder(ffe_taps, seed=106)
    header = 32
    entries = []
    for dwell in range(2):
        contexts = [16 * carrier + 10 + dwell for carrier in range(CARRIERS)]
        modulations = [modulation_cycle(dwell, carrier) for carrier in range(CARRIERS)]
        entries.append((contexts, modulations))

    # stray data beat before any header
    builder.send([(TAG_DATA, 0x12345678)])

    # whole reference SRAM in one packet of 256 beats
    words = []
    for ctx in range(64):
        words += builder.new_references(ctx)
    builder.write(packets.REFERENCE_BASE, words)

    # context words as short packets with a replaced staging value
    for carrier in range(CARRIERS):
        for ctx in sorted({ctxs[carrier] for ctxs, _ in entries}):
            halves = packets.context_halves(Context.initial(ffe_taps).to_words())
            base = packets.context_address(carrier, ctx, 0, 0)
            builder.write(base, [0xDEADBEEF])
            for start in range(0, 16, 2):
                builder.write(base + start, halves[start:start + 2])

    # register packets closed early by the next header, and extra data beats
    for carrier in range(CARRIERS):
        address = packets.carrier_register(carrier, packets.HDR_LEN)
        builder.send([packets.header(address, 4), (TAG_DATA, header), (TAG_DATA, MU)])
        builder.send([packets.header(address + 2, 2), (TAG_DATA, LOOP), (TAG_DATA, LLR_SHIFT[carrier]),
                      (TAG_DATA, 0xFFFFFFFF)])

    # unmapped addresses
    builder.write(0x0001, [0xFFFFFFFF])
    builder.write(packets.carrier_register(1, 0x004), [0xFFFFFFFF, 0xFFFFFFFF])
    builder.write(0x3000, [0xFFFFFFFF])

    # plan entries one packet each, with a header that closes a packet before its data
    for index, (contexts, modulations) in enumerate(entries):
        builder.send([packets.header(packets.PLAN_BASE + index, 1)])
        builder.write(packets.PLAN_BASE + index, [packets.plan_entry(contexts, modulations)])
    # a second PLAN_CTRL write announces entry 0 again
    builder.write(packets.PLAN_CTRL, [packets.plan_ctrl(5, 1)])
    builder.write(packets.PLAN_CTRL, [packets.plan_ctrl(len(entries), 0)])

    for dwell in range(2):
        builder.dwell([header + 4 * header] * CARRIERS)
    return builder


def case_defaults(ffe_taps):
    builder = CaseBuilder(ffe_taps, seed=107)
    hdr_lens = [8, 12, 10, 16]
    # each carrier's contexts differ in bit 3 alone, the second with other taps and phase
    pairs = [(9, 1), (13, 5), (25, 17), (57, 49)]
    entries = []
    for dwell in range(2):
        contexts = [pairs[carrier][dwell] for carrier in range(CARRIERS)]
        modulations = [modulation_cycle(dwell, carrier) for carrier in range(CARRIERS)]
        entries.append((contexts, modulations))
    builder.write_references(sorted({ctx for pair in pairs for ctx in pair}))
    for carrier, (first, second) in enumerate(pairs):
        builder.write_context(carrier, first)
        context = Context.initial(ffe_taps)
        context.ffe[0] = (96, -48)
        context.dfe[1] = (-40, 24)
        context.phase = 0x1800 * (carrier + 1)
        builder.write_context(carrier, second, context)

    # MU is left at its reset value 0, a step shift of 0 for both the FFE and the DFE
    for carrier in range(CARRIERS):
        builder.write(packets.carrier_register(carrier, packets.HDR_LEN), [hdr_lens[carrier]])
        builder.write(packets.carrier_register(carrier, packets.LOOP), [LOOP, LLR_SHIFT[carrier]])

    # the plan lives at entries 64 and 65, so that the entry address has bit 6 set
    base = 64
    words = [packets.plan_entry(contexts, modulations) for contexts, modulations in entries]
    builder.write(packets.PLAN_BASE + base, words)
    builder.write(packets.PLAN_CTRL, [packets.plan_ctrl(base + len(entries), base)])

    for dwell in range(2):
        builder.dwell([h + builder.source.integer(4 * h, 5 * h) for h in hdr_lens])
    return builder


def case_gap(ffe_taps):
    builder = CaseBuilder(ffe_taps, seed=108)
    header = 32
    entries = []
    for dwell in range(4):
        contexts = [16 * carrier + 12 + dwell for carrier in range(CARRIERS)]
        modulations = [modulation_cycle(dwell, carrier) for carrier in range(CARRIERS)]
        entries.append((contexts, modulations))
    builder.setup(entries, [header] * CARRIERS)
    for dwell in range(4):
        builder.dwell([header + builder.source.integer(400, 440) for _ in range(CARRIERS)])
    return builder


class TrackBuilder(CaseBuilder):
    """Clean channels with white noise of fixed size, and the transmitted bit of every LLR field."""

    def __init__(self, ffe_taps, seed, noise, max_offset):
        super().__init__(ffe_taps, seed)
        self.noise = noise
        self.max_offset = max_offset
        self.bits = [[] for _ in range(CARRIERS)]

    def channel(self, carrier, ctx, modulation):
        key = (carrier, ctx)
        if key not in self.channels:
            offset = self.source.uniform(-self.max_offset, self.max_offset)
            self.channels[key] = Channel({0: 1.0}, offset / (2 * math.pi), 0.0, self.noise)
        return self.channels[key]

    def dwell(self, counts, spread=PHASE_SPREAD):
        modulations = list(self.demod.announced.modulations)
        results = super().dwell(counts, spread)
        for carrier, (points, result) in enumerate(self.payloads[-1]):
            if not result.beats:
                continue
            labels = {point: label for point, label in arith.CONSTELLATION[modulations[carrier]]}
            width = arith.BITS_PER_SYMBOL[modulations[carrier]]
            for start in range(0, len(points), 2):
                value = 0
                for slot, point in enumerate(points[start:start + 2]):
                    value |= (labels[point] | ((1 << width) - 1) << 8) << (4 * slot)
                self.bits[carrier].append(value)
        return results

    def bit_errors(self):
        """Counts fields whose LLR is 0 or has the wrong sign, and the fields that carry a bit."""
        errors = 0
        total = 0
        for carrier in range(CARRIERS):
            for beat, bits in zip(self.llrs[carrier], self.bits[carrier]):
                for field in range(8):
                    if not bits >> (8 + field) & 1:
                        continue
                    llr = _field(beat, field)
                    errors += llr == 0 or (llr < 0) != bool(bits >> field & 1)
                    total += 1
        return errors, total

    def files(self):
        files = super().files()
        for carrier in range(CARRIERS):
            files[f"bits_c{carrier}.hex"] = [f"{value:04x}" for value in self.bits[carrier]]
        return files


def _field(beat, field):
    value = (beat >> (5 * field)) & 0x1F
    return value - 32 if value & 0x10 else value


def case_lms_track(ffe_taps):
    builder = TrackBuilder(ffe_taps, seed=109, noise=2.0, max_offset=0.002)
    header = 64
    contexts = [16 * carrier + 1 for carrier in range(CARRIERS)]
    entries = [(contexts, [modulation_cycle(dwell, carrier) for carrier in range(CARRIERS)])
               for dwell in range(8)]
    builder.write_references(contexts)
    for carrier in range(CARRIERS):
        builder.write_context(carrier, contexts[carrier])
        builder.write_registers(carrier, header, mu=packets.mu_value(5, 5), loop=packets.loop_value(0, 2),
                                llr_shift=2)
    builder.write_plan(entries)

    # a dwell of 250 reference cycles holds about 490 symbols at 20 Msym/s after its guard gap
    for dwell in range(8):
        builder.dwell([builder.source.integer(486, 494) for _ in range(CARRIERS)])
    return builder


CASE_BUILDERS = {
    "workload": case_workload,
    "min_dwell": case_min_dwell,
    "short_dwell": case_short_dwell,
    "odd_payload": case_odd_payload,
    "contexts_next": case_contexts,
    "config": case_config,
    "defaults": case_defaults,
    "gap": case_gap,
    "lms_track": case_lms_track,
}

CASE_TEXT = {
    "workload": "All four carriers over six dwells, each carrier running QPSK, 8PSK and 16APSK twice on three "
                "contexts of its own, with headers of 64, 48, 32 and 40 symbols and payloads of four to six "
                "header lengths.",
    "min_dwell": "Three dwells on every carrier with a 64-symbol header and a payload of exactly 256 symbols.",
    "short_dwell": "Dwells whose payload is below four header lengths (down to one symbol) followed by "
                   "normal dwells. Every LLR is expected, because the switch waits for the backlog.",
    "odd_payload": "Odd and even payloads, payloads of one and two symbols, a header-only dwell, a dwell "
                   "shorter than its header, and dwells with ``HDR_LEN`` 0 written in a gap.",
    "contexts_next": "Carrier 0 keeps context 1 for three dwells, with new reference and context words written "
                "between them. Carrier 1 has an idle entry between two dwells and sends symbols in it, which "
                "are dropped. Carrier 2 sends no beat in one dwell. A ``PLAN_CTRL`` write in gap 3 (restart "
                "entry 3) waits for dwell 3's hop, so dwell 3 keeps entry 3 with the reference words fetched "
                "before the write, dwell 4 takes entry 3 again with carrier 3's new reference words, and "
                "dwell 5 takes entry 4. Carrier 3's registers change in gap 4.",
    "config": "Two short dwells whose gap-0 configuration contains a stray data beat, a 256-beat packet, "
              "context words in two-beat packets after a replaced staging value, packets closed early by "
              "a header, extra data beats, writes to unmapped addresses, and a ``PLAN_CTRL`` write (length 5, restart 1) replaced by the final one.",
    "defaults": "Two short dwells that leave ``MU`` at its reset value 0, on plan entries 64 and 65 "
                "(``PLAN_CTRL`` length 66, restart 64). Each carrier's two contexts differ in bit 3 alone and "
                "hold different taps and phase. The testbench plays it after core resets.",
    "gap": "Four long dwells on every carrier with a 32-symbol header and a payload of 400 to 440 symbols, "
           "each on a context of its own, so that a gap in one dwell leaves the next one clean.",
    "lms_track": "Eight dwells of 486 to 494 symbols on every carrier, each carrier keeping one context "
                 "throughout, so that its taps and loop state carry over from dwell to dwell. The "
                 "modulation cycles through QPSK, 8PSK and 16APSK by dwell and carrier. The channel has no "
                 "echo, a frequency offset of up to 0.002 rad a symbol and white noise of 2 LSB (standard "
                 "deviation of each sample component). Every carrier runs with ``HDR_LEN`` 64, ``MU`` 0x55, "
                 "``LOOP`` 0x20 and ``LLR_SHIFT`` 2. The model decides every payload bit right, and "
                 "``bits_c0.hex`` to ``bits_c3.hex`` hold the transmitted bits.",
}


def write_case(name, builder, directory):
    directory.mkdir(parents=True, exist_ok=True)
    for filename, lines in builder.files().items():
        (directory / filename).write_text("".join(line + "\n" for line in lines))


def readme(ffe_taps, summaries):
    lines = [
        "Test cases as generated",
        "=======================",
        "",
        "This file and every case folder listed below are generated by ``model/gen_cases.py`` from the",
        "reference model and are not edited by hand. ``README.rst`` is the locked note of the cases as",
        "first specified; where the two differ, this file describes the design. The folder ``contexts``",
        "holds the inputs of the announcement rule that ``contexts_next`` replaces (a ``PLAN_CTRL`` write",
        "now waits for the next hop); the model no longer generates it and the bench does not run it.",
        "The hex files carry no comment, so this note stands for them. The cases were",
        f"generated for ``FFE_TAPS`` = {ffe_taps}; run ``python3 model/gen_cases.py`` again after the",
        "parameter changes.",
        "",
        "Format",
        "------",
        "",
        "Each case folder holds plain hex text for ``$readmemh``, one value per line, without comments or",
        "address markers.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Content",
        "   * - ``counts.hex``",
        "     - Ten lines: dwells, configuration beats, symbol beats of carriers 0 to 3, LLR beats of",
        "       carriers 0 to 3",
        "   * - ``config.hex``",
        "     - One configuration beat a line: gap index in bits 43:36, tag (E or F) in 35:32, data in",
        "       31:0. Gap 0 is sent after reset before the first hop, gap g after every LLR beat of",
        "       dwell g-1 has been received",
        "   * - ``dwells.hex``",
        "     - One line a dwell, carrier c's symbol count in bits 16c+15:16c",
        "   * - ``dwell_llr.hex``",
        "     - One line a dwell, carrier c's LLR beat count in bits 16c+15:16c",
        "   * - ``symbols_c0.hex`` to ``symbols_c3.hex``",
        "     - Symbol beats of the carrier, every dwell in order. The last symbol of a dwell is sent",
        "       with tag 4+c",
        "   * - ``llr_c0.hex`` to ``llr_c3.hex``",
        "     - Expected LLR beats of the carrier: last-of-dwell flag in bit 41, first-of-dwell flag in",
        "       bit 40, ``llr_data`` in 39:0",
        "   * - ``bits_c0.hex`` to ``bits_c3.hex``",
        "     - Only in ``lms_track``. One line for each line of ``llr_c0.hex`` to ``llr_c3.hex``, in the",
        "       same order. Bit k (k = 0 to 7) holds the transmitted bit of LLR field k, which is",
        "       ``llr_data[5k+4:5k]``, so fields 0 to 3 are label bits 0 to 3 of the beat's first symbol",
        "       and fields 4 to 7 those of its second. Bit 8+k is 1 when field k carries a payload bit,",
        "       and 0 for bits that the modulation lacks and for an absent second symbol. A negative",
        "       LLR decides bit 1 and a positive one bit 0. An LLR of 0 decides neither and counts as a",
        "       bit error",
        "",
        "Dwell k starts at hop k+1 and uses plan entry k. Unless a case says otherwise the plan has one",
        "entry a dwell and ``PLAN_CTRL`` restarts it at entry 0.",
        "",
        "Signals",
        "-------",
        "",
        "Symbols are sent at two samples per symbol, the second sample halfway between two symbols, through",
        "a channel of echoes at half-symbol spacing, with a frequency offset of up to 0.2% of the symbol",
        "rate, a phase within 46 degrees (0.8 rad) of the context's estimate and white noise (QPSK 14 dB, 8PSK 19 dB,",
        "16APSK 23 dB). The constellation radius is 64 in sample units. Contexts start with the on-time",
        "feedforward tap at 1.0, other taps and the loop state 0. Every carrier runs with ``MU`` 0x54,",
        "``LOOP`` 0x30 and ``LLR_SHIFT`` 6, 7, 6 and 5 unless a case changes them.",
        "",
        "The context's estimate of the phase, and the loop state that ``contexts_next`` writes back, are",
        "taken from a second model whose LMS steps round toward minus infinity, as they did when the cases",
        "were first generated. The symbol and configuration files therefore do not depend on the rounding",
        "of the LMS steps. The expected LLRs come from the model as it stands.",
        "",
        "Cases",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Dwells",
        "     - Symbol beats",
        "     - LLR beats",
        "     - Content",
    ]
    for name, (dwells, symbols, beats) in summaries.items():
        lines += [
            f"   * - ``{name}``",
            f"     - {dwells}",
            f"     - {symbols}",
            f"     - {beats}",
            f"     - {CASE_TEXT[name]}",
        ]
    return "\n".join(lines) + "\n"


def generate(directory, ffe_taps, names=None):
    summaries = {}
    for name, build in CASE_BUILDERS.items():
        if names and name not in names:
            continue
        builder = build(ffe_taps)
        write_case(name, builder, directory / name)
        summaries[name] = (len(builder.dwell_symbols), sum(map(len, builder.symbols)), sum(map(len, builder.llrs)))
    if not names:
        (directory / "cases.rst").write_text(readme(ffe_taps, summaries))
    return summaries


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--ffe-taps", type=int, default=None, help="default: the carrier RTL's FFE_TAPS, else 8")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("cases", nargs="*", help="cases to write (default: all, with the README)")
    arguments = parser.parse_args()
    ffe_taps = arguments.ffe_taps or rtl_ffe_taps()
    if not 6 <= ffe_taps <= 12:
        parser.error("FFE_TAPS must be 6 to 12")
    for name, (dwells, symbols, beats) in generate(arguments.out, ffe_taps, arguments.cases).items():
        print(f"{name}: {dwells} dwells, {symbols} symbol beats, {beats} LLR beats")


if __name__ == "__main__":
    main()
