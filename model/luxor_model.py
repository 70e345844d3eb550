"""Block-level model of Luxor-SNP: configuration, per-channel PAST state and re-orthonormalization."""

import past
import gram_schmidt

CHANNELS = 64
ELEMENTS = 16

BETA_RESET = 0xFD71
INTERVAL_RESET = 1024
ENABLE_RESET = 0xFFFF
INTERVAL_MIN = 16
INTERVAL_MAX = 1024

REG_BETA = 0x00
REG_INTERVAL = 0x01
REG_ENABLE = (0x02, 0x03, 0x04, 0x05)


class Channel:
    def __init__(self):
        self.state = past.initial_state()
        self.counter = None
        self.generation = None


class LuxorModel:
    """Follows the block snapshot by snapshot in input order.

    Configuration changes take effect from the next snapshot, which is how the bench uses
    them (input paused at a snapshot boundary until the core has the new values)."""

    def __init__(self):
        self.interval = None
        self.interval_generation = 0
        self.reorthonormalized = 0
        self.reset_ring()
        self.reset_core()

    # configuration
    def reset_ring(self):
        self.beta = BETA_RESET
        self.set_interval(INTERVAL_RESET)
        self.enable = [ENABLE_RESET] * 4

    # a change of value, not a write, is what makes every counter reload
    def set_interval(self, value):
        if self.interval != value:
            self.interval = value
            self.interval_generation += 1

    def write_register(self, address, value):
        if address == REG_BETA:
            self.beta = value & 0xFFFF
        elif address == REG_INTERVAL:
            self.set_interval(max(INTERVAL_MIN, min(INTERVAL_MAX, value & 0xFFFF)))
        elif address in REG_ENABLE:
            self.enable[address - REG_ENABLE[0]] = value & 0xFFFF

    def read_register(self, address):
        if address == REG_BETA:
            return self.beta
        if address == REG_INTERVAL:
            return self.interval
        if address in REG_ENABLE:
            return self.enable[address - REG_ENABLE[0]]
        raise ValueError(f"register {address:#x} is not configuration")

    def enabled(self, channel):
        return (self.enable[channel >> 4] >> (channel & 15)) & 1 == 1

    # channel state
    def reset_core(self):
        self.channels = [Channel() for _ in range(CHANNELS)]

    def bist(self):
        self.reset_core()

    def snapshot(self, channel, x):
        """x is 16 (I, Q) pairs in Q1.15; returns the residual in the same form."""
        if not self.enabled(channel):
            return [tuple(element) for element in x]

        entry = self.channels[channel]

        # first snapshot after reset, BIST or an interval change loads the stagger
        if entry.counter is None or entry.generation != self.interval_generation:
            entry.counter = (channel * self.interval) // CHANNELS
            entry.generation = self.interval_generation

        residual, entry.state = past.step(entry.state, x, self.beta)

        # the Gram-Schmidt unit replaces W after every interval-th enabled snapshot
        entry.counter += 1
        if entry.counter >= self.interval:
            entry.counter = 0
            entry.state['W'] = gram_schmidt.orthonormalize(entry.state['W'])
            self.reorthonormalized += 1
        return residual


def pack_beats(x):
    """Eight 64-bit beats; beat b holds element 2b in bits 31:0 and 2b+1 in bits 63:32."""
    beats = []
    for b in range(8):
        word = 0
        for half in range(2):
            i, q = x[2 * b + half]
            word |= (((q & 0xFFFF) << 16) | (i & 0xFFFF)) << (32 * half)
        beats.append(word)
    return beats


def unpack_beats(beats):
    def signed(value):
        return value - 0x10000 if value & 0x8000 else value

    x = []
    for word in beats:
        for half in range(2):
            element = (word >> (32 * half)) & 0xFFFFFFFF
            x.append((signed(element & 0xFFFF), signed(element >> 16)))
    return x
