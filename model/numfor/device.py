from dataclasses import dataclass

from . import arith
from .carrier import Carrier

TAG_HEADER = 14
TAG_DATA = 15
CARRIERS = 4


@dataclass
class Announcement:
    entry: int
    contexts: list
    modulations: list
    references: list


def plan_fields(word):
    contexts = [(word >> (8 * c)) & 0x3F for c in range(CARRIERS)]
    modulations = [(word >> (8 * c + 6)) & 3 for c in range(CARRIERS)]
    return contexts, modulations


def reference_codes(words):
    codes = []
    for word in words:
        codes.extend((word >> (2 * k)) & 3 for k in range(16))
    return codes


class Demod:
    """Numfor-DEMOD after a core reset, driven by configuration beats and dwells."""

    def __init__(self, ffe_taps):
        self.ffe_taps = ffe_taps
        self.carriers = [Carrier(ffe_taps) for _ in range(CARRIERS)]
        self.plan = [None] * 256
        self.reference = [None] * 256
        self.plan_length = 1
        self.hold = False
        self.window = True
        self.waiting = None
        self.packet_address = 0
        self.packet_left = 0
        self.dwells = 0
        self.announce(0)

    # configuration packets

    def beat(self, tag, data):
        if tag == TAG_HEADER:
            self.packet_address = data & 0xFFFF
            self.packet_left = (data >> 16) & 0xFF or 256
        elif tag == TAG_DATA and self.packet_left:
            self.write(self.packet_address, data)
            self.packet_address = (self.packet_address + 1) & 0xFFFF
            self.packet_left -= 1

    def write(self, address, data):
        if address == 0:
            hold = bool(data >> 16 & 1)
            self.plan_length = (data & 0xFF) + 1
            # a write with HOLD at 0 while HOLD is 1 keeps the announced dwell, or the waiting one
            if hold or not self.hold:
                self.restart((data >> 8) & 0xFF)
            self.hold = hold
        elif 0x100 <= address < 0x200:
            self.plan[address - 0x100] = data
        elif 0x200 <= address < 0x300:
            self.reference[address - 0x200] = data
        elif 0x1000 <= address < 0x3000:
            carrier = (address - 0x1000) >> 11
            self.carriers[carrier].write((address - 0x1000) & 0x7FF, data)

    # hops

    def announce(self, entry, word=None):
        if word is None:
            word = self.plan[entry]
        if word is None:
            self.announced = Announcement(entry, None, None, None)
            return
        contexts, modulations = plan_fields(word)
        references = []
        for ctx in contexts:
            words = self.reference[4 * ctx:4 * ctx + 4]
            references.append(None if None in words else reference_codes(words))
        self.announced = Announcement(entry, contexts, modulations, references)

    def restart(self, entry):
        # Outside the window the plan entry is read at once but its announcement waits for the
        # next hop, so the dwell already announced keeps that hop and the restart entry takes the
        # dwell after it. The partitions fetch the reference words once the announcement arrives.
        if self.window:
            self.announce(entry)
        else:
            self.waiting = (entry, self.plan[entry])

    def next_entry(self, entry):
        return entry + 1 if entry + 1 < self.plan_length else 0

    def dwell(self, symbols, lost=None, window=False):
        """Runs one dwell from its hop; symbols and lost are indexed by carrier.

        With window set, the beats that follow are taken in the hop's own cycle, until the window
        is closed again by setting window to False."""
        current = self.announced
        if current.contexts is None:
            raise ValueError(f"plan entry {current.entry} used before it was written")

        # a hop that finds a read waiting does not advance the plan
        if self.waiting is not None:
            self.announce(*self.waiting)
            self.waiting = None
        else:
            self.announce(current.entry if self.hold else self.next_entry(current.entry))
        self.window = window
        self.dwells += 1

        results = []
        for c, carrier in enumerate(self.carriers):
            references = current.references[c]
            if references is None and current.modulations[c] != arith.IDLE and carrier.registers.hdr_len:
                raise ValueError(f"reference words of context {current.contexts[c]} not written")
            results.append(carrier.dwell(current.contexts[c], current.modulations[c], symbols[c],
                                         references or [], lost[c] if lost else ()))
        return results
