from .device import TAG_DATA, TAG_HEADER

PLAN_CTRL = 0x0000
PLAN_BASE = 0x0100
REFERENCE_BASE = 0x0200

HDR_LEN = 0x000
MU = 0x001
LOOP = 0x002
LLR_SHIFT = 0x003


def header(address, count):
    if not 1 <= count <= 256:
        raise ValueError("packet of 1 to 256 data beats")
    return (TAG_HEADER, (address & 0xFFFF) | ((count & 0xFF) << 16))


def packet(address, words):
    beats = []
    for start in range(0, len(words), 256):
        chunk = words[start:start + 256]
        beats.append(header(address + start, len(chunk)))
        beats.extend((TAG_DATA, word & 0xFFFFFFFF) for word in chunk)
    return beats


def plan_ctrl(length, restart=0, hold=False):
    return ((length - 1) & 0xFF) | ((restart & 0xFF) << 8) | (int(hold) << 16)


def plan_entry(contexts, modulations):
    word = 0
    for c, (ctx, modulation) in enumerate(zip(contexts, modulations)):
        word |= ((ctx & 0x3F) | ((modulation & 3) << 6)) << (8 * c)
    return word


def reference_words(codes):
    codes = list(codes) + [0] * (64 - len(codes))
    words = []
    for w in range(4):
        word = 0
        for k in range(16):
            word |= (codes[16 * w + k] & 3) << (2 * k)
        words.append(word)
    return words


def carrier_register(carrier, offset):
    return 0x1000 + 0x800 * carrier + offset


def context_address(carrier, ctx, g, half):
    sram, word = divmod(g, 4)
    return 0x1400 + 0x800 * carrier + ((ctx << 4) | (sram << 3) | (word << 1) | half)


def context_halves(words):
    halves = []
    for word in words:
        halves.append(word & 0xFFFFFFFF)
        halves.append(word >> 32)
    return halves


def mu_value(ffe, dfe):
    return (ffe & 0xF) | ((dfe & 0xF) << 4)


def loop_value(kp, ki):
    return (kp & 0xF) | ((ki & 0xF) << 4)
