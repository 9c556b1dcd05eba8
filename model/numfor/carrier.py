from dataclasses import dataclass, field

from . import arith

CONTEXTS = 64
CONTEXT_WORDS = 8
TAP_SLOTS = 16
FFE_SLOTS = 12
DFE_TAPS = 4
LMS_DELAY = 3


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Context:
    ffe: list
    dfe: list
    phase: int = 0
    freq: int = 0

    @classmethod
    def initial(cls, ffe_taps):
        ffe = [(0, 0)] * ffe_taps
        ffe[2 * (ffe_taps // 4) + 1] = (1024, 0)
        return cls(ffe=ffe, dfe=[(0, 0)] * DFE_TAPS)

    @classmethod
    def from_words(cls, words, ffe_taps):
        taps = []
        loop = 0
        for g, word in enumerate(words):
            for half in range(2):
                tap = (word >> (24 * half)) & 0xFFFFFF
                taps.append((_signed(tap, 12), _signed(tap >> 12, 12)))
            loop |= ((word >> 48) & 0xFFFF) << (16 * g)
        return cls(ffe=taps[:ffe_taps], dfe=taps[FFE_SLOTS:],
                   phase=loop & 0xFFFF, freq=_signed(loop >> 16, 24))

    def to_words(self):
        taps = list(self.ffe) + [(0, 0)] * (FFE_SLOTS - len(self.ffe)) + list(self.dfe)
        loop = (self.phase & 0xFFFF) | ((self.freq & 0xFFFFFF) << 16)
        words = []
        for g in range(CONTEXT_WORDS):
            word = 0
            for half in range(2):
                tap_i, tap_q = taps[2 * g + half]
                word |= ((tap_i & 0xFFF) | ((tap_q & 0xFFF) << 12)) << (24 * half)
            word |= ((loop >> (16 * g)) & 0xFFFF) << 48
            words.append(word)
        return words


@dataclass
class Registers:
    hdr_len: int = 0
    mu: int = 0
    loop: int = 0
    llr_shift: int = 0

    @property
    def mu_ffe(self):
        return self.mu & 0xF

    @property
    def mu_dfe(self):
        return (self.mu >> 4) & 0xF

    @property
    def kp(self):
        return self.loop & 0xF

    @property
    def ki(self):
        return (self.loop >> 4) & 0xF


@dataclass
class StreamSymbol:
    stage: str
    index: int
    erased: bool
    y: tuple
    z: tuple
    q: tuple
    decision: tuple
    error: tuple
    phase: int
    phase_error: int
    llrs: list = None


@dataclass
class DwellResult:
    llrs: list
    beats: list
    stream: list = field(default_factory=list)


def expand_losses(symbols, lost):
    """Places received symbols around the lost positions; None marks an erased symbol."""
    total = len(symbols) + len(lost)
    lost = set(lost)
    if any(not 0 <= position < total for position in lost):
        raise ValueError("loss position outside the dwell")
    received = iter(symbols)
    return [None if n in lost else next(received) for n in range(total)]


def run_dwell(context, modulation, symbols, references, registers, ffe_taps, lost=()):
    """Processes one dwell in place on context and returns its LLRs and beats.

    symbols holds each received symbol as two (I, Q) samples, references the
    header's 2-bit reference codes, lost the dwell positions of lost symbols.
    """
    sequence = expand_losses(symbols, lost)
    total = len(sequence)
    header = min(registers.hdr_len, total)
    if len(references) < header:
        raise ValueError("missing reference symbols")

    samples = []
    for symbol in sequence:
        samples.extend(symbol if symbol is not None else [(0, 0), (0, 0)])

    stages = []
    if header > 0:
        stages.append(("header", range(header)))
        stages.append(("replay", range(header)))
    stages.append(("payload", range(header, total)))

    ffe = list(context.ffe)
    dfe = list(context.dfe)
    phase = context.phase
    freq = context.freq
    pending = []
    stream = []
    llrs = []
    position = 0
    gap = False

    for stage, indices in stages:
        if stage == "replay":
            phase = arith.replay_phase(phase, freq, header)
        if stage != "payload" or header == 0:
            history = [(0, 0)] * DFE_TAPS

        for n in indices:
            while pending and pending[0][0] <= position - LMS_DELAY:
                _, ffe_steps, dfe_steps = pending.pop(0)
                if ffe_steps is not None:
                    ffe = arith.apply_ffe_step(ffe, ffe_steps)
                if dfe_steps is not None:
                    dfe = arith.apply_dfe_step(dfe, dfe_steps)

            # from the first lost payload symbol on, the rest of the payload is erased
            lost_here = sequence[n] is None
            erased = lost_here or (stage == "payload" and gap)
            if stage == "payload" and lost_here:
                gap = True
            window = arith.ffe_window(samples, n, ffe_taps)
            y = arith.ffe_output(ffe, window)
            cos_value, sin_value = arith.phasor(phase)
            z = arith.derotate(y, cos_value, sin_value)
            f = arith.feedback_sum(dfe, history)
            q = arith.subtract_feedback(z, f)

            if stage == "payload":
                decision, _ = arith.slice_symbol(modulation, q)
            else:
                decision = arith.reference_point(references[n])
            error = (q[0] - decision[0], q[1] - decision[1])

            error_phase = 0 if erased else arith.phase_error(q, decision)
            record = StreamSymbol(stage, n, erased, y, z, q, decision, error, phase, error_phase)
            phase, freq = arith.loop_update(phase, freq, error_phase, registers.kp, registers.ki)

            if not erased:
                pending.append((position,
                                arith.ffe_step(error, cos_value, sin_value, window, registers.mu_ffe),
                                arith.dfe_step(error, history, registers.mu_dfe)))
            history = [decision] + history[:-1]

            if stage == "payload":
                if erased:
                    record.llrs = [0] * arith.BITS_PER_SYMBOL[modulation]
                else:
                    record.llrs = arith.demap(modulation, q, registers.llr_shift)
                llrs.append(record.llrs)
            stream.append(record)
            position += 1

    for _, ffe_steps, dfe_steps in pending:
        if ffe_steps is not None:
            ffe = arith.apply_ffe_step(ffe, ffe_steps)
        if dfe_steps is not None:
            dfe = arith.apply_dfe_step(dfe, dfe_steps)

    context.ffe = ffe
    context.dfe = dfe
    context.phase = phase
    context.freq = freq
    return DwellResult(llrs=llrs, beats=arith.pack_beats(llrs), stream=stream)


class Carrier:
    """One carrier partition: registers, the context store and the staging register."""

    def __init__(self, ffe_taps):
        self.ffe_taps = ffe_taps
        self.registers = Registers()
        self.store = [[None] * CONTEXT_WORDS for _ in range(CONTEXTS)]
        self.staged_low = 0

    def write(self, address, data):
        if address < 0x400:
            if address == 0:
                self.registers.hdr_len = data & 0x7F
            elif address == 1:
                self.registers.mu = data & 0xFF
            elif address == 2:
                self.registers.loop = data & 0xFF
            elif address == 3:
                self.registers.llr_shift = data & 0xF
            return
        offset = address - 0x400
        half = offset & 1
        word = (offset >> 1) & 3
        sram = (offset >> 3) & 1
        ctx = (offset >> 4) & 0x3F
        if half == 0:
            self.staged_low = data
        else:
            self.store[ctx][4 * sram + word] = (data << 32) | self.staged_low

    def context(self, ctx):
        words = self.store[ctx]
        if any(word is None for word in words):
            raise ValueError(f"context {ctx} used before it was written")
        return Context.from_words(words, self.ffe_taps)

    def dwell(self, ctx, modulation, symbols, references, lost=()):
        registers = Registers(**vars(self.registers))
        if modulation == arith.IDLE:
            return DwellResult(llrs=[], beats=[])
        context = self.context(ctx)
        result = run_dwell(context, modulation, symbols, references, registers, self.ffe_taps, lost)
        self.store[ctx] = context.to_words()
        return result
