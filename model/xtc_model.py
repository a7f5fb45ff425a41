#!/usr/bin/env python3
# ============================================================================
# xtc_model.py : bit-exact reference model of the crosstalk network
# ============================================================================

import argparse
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
LINES         = 6
TONES         = 12
SLOTS         = 3
TAPS          = 4
SWAP_K        = 7
LATENCY       = 6
CAPTURE_WORDS = 256
OVERRUN_MAX   = 65535
ROUND_SHIFT   = 10
OUT_MIN       = -8192
OUT_MAX       = 8191
SLOT_OFF      = 15 << 26


# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def slot_fields(field):
    source = (field >> 26) & 0xF
    delay  = (field >> 24) & 0x3
    gain_i = signed(field >> 12, 12)
    gain_q = signed(field, 12)
    return source, delay, gain_i, gain_q


def make_slot(source, delay, gain_i, gain_q):
    return (source << 26) | (delay << 24) | ((gain_i & 0xFFF) << 12) | (gain_q & 0xFFF)


def set_slots(word_low, word_high, slots=SLOTS):
    halves = [word_low, word_low >> 32, word_high, word_high >> 32]
    return [half & 0x3FFFFFFF for half in halves[:slots]]


def set_words(fields, spare=(0, 0, 0, 0)):
    # spare fills bits 31:30 of each half, which the datapath ignores
    halves = [(fields[n] & 0x3FFFFFFF) | ((spare[n] & 3) << 30) for n in range(4)]
    return halves[0] | (halves[1] << 32), halves[2] | (halves[3] << 32)


def pack_dac(out_i, out_q):
    return ((out_i & 0x3FFF) << 14) | (out_q & 0x3FFF)


def unpack_dac(word):
    return signed(word >> 14, 14), signed(word, 14)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def round_half_even(total, shift=ROUND_SHIFT):
    result = total >> shift
    rest   = total & ((1 << shift) - 1)
    half   = 1 << (shift - 1)
    if rest > half or (rest == half and result & 1):
        result += 1
    return result


def saturate(value):
    return max(OUT_MIN, min(OUT_MAX, value))


def line_sums(line, slots, history):
    """Exact Q6.22 sums. history(d) gives 12 (i, q) tones presented d samples earlier."""
    now = history(0)
    if line < LINES:
        sum_i = (now[2 * line][0] + now[2 * line + 1][0]) << 11
        sum_q = (now[2 * line][1] + now[2 * line + 1][1]) << 11
    else:
        sum_i = 0
        sum_q = 0
    for field in slots:
        source, delay, gain_i, gain_q = slot_fields(field)
        if source >= TONES:
            continue
        tone_i, tone_q = history(delay)[source]
        sum_i += gain_i * tone_i - gain_q * tone_q
        sum_q += gain_i * tone_q + gain_q * tone_i
    return sum_i, sum_q


def line_sample(line, slots, history):
    sum_i, sum_q = line_sums(line, slots, history)
    out_i = saturate(round_half_even(sum_i))
    out_q = saturate(round_half_even(sum_q))
    return pack_dac(out_i, out_q)


# ----------------------------------------------------------------------------
# Set swap timing
# ----------------------------------------------------------------------------
class SwapTimer:
    """Strobe acceptance: spacing K, overrun count, strobes in reset ignored."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.last_accepted = None
        self.overrun       = 0
        self.active_index  = 0
        self.active_valid  = False

    def strobe(self, edge, in_reset=False):
        if in_reset:
            return False
        if self.last_accepted is not None and edge - self.last_accepted < SWAP_K:
            self.overrun = min(OVERRUN_MAX, self.overrun + 1)
            return False
        self.last_accepted = edge
        return True


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------
class Block:
    """Edge-by-edge model of xtc_top: tones in, DAC words out, sets, capture."""

    def __init__(self, slots=SLOTS):
        self.slots    = slots
        self.gain     = [[0] * 256 for _ in range(LINES)]
        self.timer    = SwapTimer()
        self.tones    = {}
        self.frames   = {}
        self.dac      = {}
        self.pending  = []
        self.active   = [[SLOT_OFF] * slots for _ in range(LINES)]
        self.edge     = -1

    def load(self, index):
        sets = []
        for line in range(LINES):
            low  = self.gain[line][2 * index]
            high = self.gain[line][2 * index + 1]
            sets.append(set_slots(low, high, self.slots))
        return sets

    def core_reset(self):
        self.timer.reset()
        self.pending = []
        self.active  = [[SLOT_OFF] * self.slots for _ in range(LINES)]

    def step(self, tones, strobe=False, index=0, frame=0):
        """Present one edge of inputs. Returns the six DAC words latched at it."""
        self.edge += 1
        edge = self.edge
        self.tones[edge]  = tones
        self.frames[edge] = frame

        if strobe and self.timer.strobe(edge):
            self.pending.append((edge + SWAP_K, index, self.load(index)))

        while self.pending and self.pending[0][0] <= edge:
            _, index, sets = self.pending.pop(0)
            self.active = sets
            self.timer.active_index = index
            self.timer.active_valid = True

        sample = edge
        history = lambda delay: self.tones.get(sample - delay, [(0, 0)] * TONES)
        words = [line_sample(line, self.active[line], history) for line in range(LINES)]
        self.dac[edge + LATENCY] = words
        return self.dac.get(edge, [None] * LINES)

    def capture(self, line, first_edge):
        """256 words of a line from the DAC word latched at first_edge on."""
        if line >= LINES:
            return [0] * CAPTURE_WORDS
        return [self.dac[first_edge + n][line] for n in range(CAPTURE_WORDS)]

    def frame_trigger(self, stream, armed_edge):
        """DAC edge of word 0 for a frame-marker trigger armed at armed_edge."""
        if stream >= TONES:
            return None
        for edge in sorted(self.frames):
            if edge >= armed_edge and (self.frames[edge] >> stream) & 1:
                return edge + LATENCY
        return None


# ----------------------------------------------------------------------------
# Self check
# ----------------------------------------------------------------------------
def self_check():
    zero = [(0, 0)] * TONES
    cases = []

    # rounding ties at bit 10
    for tone, expect in [(512, 0), (1536, 2), (-512, 0), (-1536, -2), (513, 1), (-513, -1)]:
        tones = list(zero)
        tones[5] = (tone, 0)
        word = line_sample(0, [make_slot(5, 0, 1, 0)], lambda d: tones)
        cases.append(("tie %d" % tone, unpack_dac(word)[0], expect))

    # saturation both signs
    full = [(2047, -2048)] * TONES
    slots = [make_slot(k, 0, 2047, 0) for k in range(4)]
    out_i, out_q = unpack_dac(line_sample(1, slots, lambda d: full))
    cases.append(("saturate high", out_i, OUT_MAX))
    cases.append(("saturate low", out_q, OUT_MIN))

    # source codes 12 to 15
    for source in range(12, 16):
        tones = [(300, -200)] * TONES
        word = line_sample(2, [make_slot(source, 0, -2048, 2047)], lambda d: tones)
        cases.append(("source %d" % source, word, pack_dac(1200, -800)))

    # delayed tap
    samples = {0: [(0, 0)] * TONES, 3: [(1024, 0)] + [(0, 0)] * 11}
    word = line_sample(3, [make_slot(0, 3, 1024, 0)], lambda d: samples.get(d, zero))
    cases.append(("delay 3", unpack_dac(word)[0], 1024))

    # strobe spacing
    timer = SwapTimer()
    accepted = [timer.strobe(edge) for edge in (0, 6, 7, 8, 14)]
    cases.append(("spacing", accepted, [True, False, True, False, True]))
    cases.append(("overrun", timer.overrun, 2))

    failed = 0
    for name, got, expect in cases:
        if got != expect:
            failed += 1
            print("FAIL %-14s got %s expected %s" % (name, got, expect))
    print("%d passed, %d failed" % (len(cases) - failed, failed))
    return failed == 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def parse_tone(text):
    stream, delay, tone_i, tone_q = (int(part, 0) for part in text.split(":"))
    return stream, delay, tone_i, tone_q


def main():
    parser = argparse.ArgumentParser(description="Amiens-XTC reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("check", help="run the built-in corner cases")
    sample = commands.add_parser("sample", help="one output sample of one line")
    sample.add_argument("--line", type=int, default=0)
    sample.add_argument("--slot", action="append", default=[],
                        help="30-bit slot field, e.g. 0x14000800")
    sample.add_argument("--tone", action="append", default=[],
                        help="stream:delay:i:q in signed Q1.11 integers")
    args = parser.parse_args()

    if args.command == "check":
        return 0 if self_check() else 1

    taps = [[(0, 0)] * TONES for _ in range(TAPS)]
    for text in args.tone:
        stream, delay, tone_i, tone_q = parse_tone(text)
        taps[delay][stream] = (tone_i, tone_q)
    slots = [int(text, 0) for text in args.slot]
    word = line_sample(args.line, slots, lambda delay: taps[delay])
    out_i, out_q = unpack_dac(word)
    print("dac 0x%07x i %d q %d" % (word, out_i, out_q))
    return 0


if __name__ == "__main__":
    sys.exit(main())
