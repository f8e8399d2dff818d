# -----------------------------------------------------------------------------
# fdxec_model.py
# Bit-exact reference model of the receive port
# -----------------------------------------------------------------------------
import re
import warnings
from collections import Counter, deque
from dataclasses import dataclass
from pathlib import Path

from sincos_table import COS, SIN

# =============================================================================
# Sizes and codes
# =============================================================================

TONES = 3840
BANK_WORDS = 2048
WORD_MASK = (1 << 39) - 1
DEFAULT_COEF_W = 18

XH, EC, EQ, EG, QG = range(5)
FIELD_NAMES = ("XH", "EC", "EQ", "EG", "QG")

EXCLUDED, PILOT = 0, 1
AXIS_BITS = {1: 1, 2: 1, 3: 2, 4: 3, 5: 4, 6: 5, 7: 6}

SUM_BITS = 19
HISTORY_BITS = 9
UPDATE_POSITION = 7
BLOCK_SYMBOLS = 8
QUEUE_DEPTH = 2

ID_VALUE = 0x46445843
REG_ID = 0x000
REG_CONFIG = 0x004
REG_SLIP_STEP = 0x008
REG_STATUS = 0x00C
REG_MEM_ADDR = 0x010
REG_MEM_WDATA0 = 0x014
REG_MEM_WDATA1 = 0x018
REG_MEM_CMD = 0x01C
REG_MEM_RDATA0 = 0x020
REG_MEM_RDATA1 = 0x024

CONFIG_MASK = 0x3FF
SLIP_STEP_MASK = 0xFFFF
MEM_ADDR_MASK = 0x70FFF
MEM_WDATA1_MASK = 0x7F

MEM_READ, MEM_WRITE, MEM_FILL, MEM_TYPE = 1, 2, 3, 4


class ModelError(Exception):
    """Stimulus that the port does not define (a generator bug)."""


def coef_width(root=None):
    root = Path(root) if root else Path(__file__).resolve().parent.parent
    package = root / "rtl" / "fdxec_pkg.sv"
    if not package.exists():
        warnings.warn(f"{package} not found, COEF_W taken as {DEFAULT_COEF_W}")
        return DEFAULT_COEF_W
    match = re.search(r"^\s*localparam\s+int\s+COEF_W\s*=\s*(\d+)\s*;",
                      package.read_text(), re.MULTILINE)
    if not match:
        raise ModelError(f"no COEF_W line in {package}")
    return int(match.group(1))


# =============================================================================
# Integer helpers
# =============================================================================

def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rnd(x, s):
    if s == 0:
        return x
    half = 1 << (s - 1)
    if x >= 0:
        return (x + half) >> s
    return -((-x + half) >> s)


def sat(x, n):
    return max(-(1 << (n - 1)), min((1 << (n - 1)) - 1, x))


def fl(x, s):
    return x >> s


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(b):
    return (b[0], -b[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def crnd(x, s):
    return (rnd(x[0], s), rnd(x[1], s))


def pack_pair(pair, bits):
    mask = (1 << bits) - 1
    return ((pair[1] & mask) << bits) | (pair[0] & mask)


def unpack_pair(word, bits):
    return (sext(word, bits), sext(word >> bits, bits))


def phase_index(phase):
    return (phase >> 6) & 0x3FF


def slip_phasor(tone, slip, step):
    if slip == 0:
        return None
    theta = (tone * ((slip * step) % 65536)) % 65536
    index = phase_index(theta)
    return (COS[index], SIN[index])


def common_phasor(phase):
    index = phase_index(phase)
    return (COS[index], -SIN[index])


# =============================================================================
# Tone arithmetic
# =============================================================================

class ToneArithmetic:
    """The steps of one tone at coefficient width W, in their order.

    hits counts every saturation by (point, "+" or "-"), and every value that
    lands exactly on a limit by (point, "=+" or "=-"), so that a generator can
    show which limits its vectors reach.
    """

    def __init__(self, width):
        if not 16 <= width <= 19:
            raise ModelError(f"COEF_W {width} outside 16 to 19")
        self.width = width
        self.hits = Counter()

    def clamp(self, point, value, bits):
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
        if value > high:
            self.hits[point, "+"] += 1
            return high
        if value < low:
            self.hits[point, "-"] += 1
            return low
        if value == high:
            self.hits[point, "=+"] += 1
        elif value == low:
            self.hits[point, "=-"] += 1
        return value

    def clamp_pair(self, point, pair, bits):
        return (self.clamp(point, pair[0], bits), self.clamp(point, pair[1], bits))

    # step 1
    def rotate_slip(self, echo_coef, tap, phasor):
        echo_coef = self.clamp_pair("slip_echo", crnd(cmul(echo_coef, phasor), 15), self.width)
        tap = self.clamp_pair("slip_tap", crnd(cmul(tap, conj(phasor)), 15), self.width)
        return echo_coef, tap

    # step 2
    def echo(self, echo_coef, reference):
        return self.clamp_pair("echo", crnd(cmul(echo_coef, reference), self.width - 12), 22)

    def residual(self, received, echo):
        return self.clamp_pair("residual", (received[0] - echo[0], received[1] - echo[1]), 22)

    # step 3
    def phase_tap(self, tap, phasor):
        return self.clamp_pair("phase_tap", crnd(cmul(tap, phasor), 15), self.width)

    # step 4
    def equalize(self, residual, tap):
        return self.clamp_pair("equalized", crnd(cmul(residual, tap), self.width), 20)

    # step 5
    @staticmethod
    def slice(equalized, tone_type):
        if tone_type == EXCLUDED:
            return (0, 0)
        bits = AXIS_BITS[tone_type]
        limit = (1 << bits) - 1
        return tuple(min(max(2 * fl(value, 19 - bits) + 1, -limit), limit)
                     for value in equalized)

    # step 6
    def error(self, decision, equalized, tone_type):
        if tone_type == EXCLUDED:
            return (0, 0)
        unit = 1 << (18 - AXIS_BITS[tone_type])
        return self.clamp_pair("error", (decision[0] * unit - equalized[0],
                                         decision[1] * unit - equalized[1]), 20)

    # step 7
    @staticmethod
    def pilot_error(equalized, decision):
        return rnd(equalized[1] * decision[0] - equalized[0] * decision[1], 8)

    def pilot_sum(self, total, pilot_error):
        return self.clamp("pilot_sum", total + pilot_error, 24)

    # step 8
    def echo_gradient(self, residual, reference, tone_type):
        if tone_type == EXCLUDED:
            return (0, 0)
        return self.clamp_pair("echo_gradient", crnd(cmul(residual, conj(reference)), 12), SUM_BITS)

    def tap_gradient(self, error, phasor, residual, tone_type):
        if tone_type == EXCLUDED:
            return (0, 0)
        rotated = self.clamp_pair("error_phase", crnd(cmul(error, conj(phasor)), 15), 20)
        return self.clamp_pair("tap_gradient", crnd(cmul(rotated, conj(residual)), 22), SUM_BITS)

    # step 9
    def gradient_sum(self, point, stored, gradient, restart):
        base = (0, 0) if restart else stored
        return self.clamp_pair(point, cadd(base, gradient), SUM_BITS)

    # step 10
    def update(self, point, coef, total, shift):
        return self.clamp_pair(point, cadd(coef, crnd(total, shift)), self.width)


# =============================================================================
# One tone
# =============================================================================

@dataclass
class SymbolOperands:
    phase: int
    slip: int
    mu_e: int
    mu_w: int
    delay: int
    step: int
    position: int


@dataclass
class ToneWords:
    history: int
    echo_coef: int
    tap: int
    echo_sum: int
    tap_sum: int


@dataclass
class ToneResult:
    output: int
    words: ToneWords
    coefs_written: bool
    pilot_error: int
    tone_type: int


def compute_tone(math, operands, words, tone, received, reference, first, new_type=None):
    """Run steps 1 to 12 on one tone and return its output and write-back."""
    width = math.width
    tone_type = words.history >> 36 & 7
    previous = unpack_pair(words.history >> 18, HISTORY_BITS)
    older = unpack_pair(words.history, HISTORY_BITS)
    echo_coef = unpack_pair(words.echo_coef, width)
    tap = unpack_pair(words.tap, width)

    # slip rotation
    phasor = slip_phasor(tone, operands.slip, operands.step)
    if phasor is not None:
        echo_coef, tap = math.rotate_slip(echo_coef, tap, phasor)

    # echo subtraction
    delayed = (reference, previous, older, older)[operands.delay]
    residual = math.residual(received, math.echo(echo_coef, delayed))

    # equalization, slicing and error
    phase = common_phasor(operands.phase)
    equalized = math.equalize(residual, math.phase_tap(tap, phase))
    decision = math.slice(equalized, tone_type)
    error = math.error(decision, equalized, tone_type)
    pilot_error = math.pilot_error(equalized, decision) if tone_type == PILOT else 0

    # gradient sums
    restart = operands.position == 0 or operands.slip != 0
    echo_sum = math.gradient_sum("echo_sum", unpack_pair(words.echo_sum, SUM_BITS),
                                 math.echo_gradient(residual, delayed, tone_type), restart)
    tap_sum = math.gradient_sum("tap_sum", unpack_pair(words.tap_sum, SUM_BITS),
                                math.tap_gradient(error, phase, residual, tone_type), restart)

    # coefficient update
    coefs_written = operands.position == UPDATE_POSITION or operands.slip != 0
    if operands.position == UPDATE_POSITION:
        echo_coef = math.update("echo_update", echo_coef, echo_sum, operands.mu_e)
        tap = math.update("tap_update", tap, tap_sum, operands.mu_w)

    # write-back words
    written_type = tone_type if new_type is None else new_type
    history = (written_type << 36) | (pack_pair(reference, HISTORY_BITS) << 18) | (words.history >> 18 & 0x3FFFF)
    new_words = ToneWords(
        history=history,
        echo_coef=pack_pair(echo_coef, width) if coefs_written else words.echo_coef,
        tap=pack_pair(tap, width) if coefs_written else words.tap,
        echo_sum=pack_pair(echo_sum, SUM_BITS),
        tap_sum=pack_pair(tap_sum, SUM_BITS),
    )

    # output word
    output = ((int(first) << 57) | (tone_type << 54)
              | ((decision[1] & 0x7F) << 47) | ((decision[0] & 0x7F) << 40)
              | ((equalized[1] & 0xFFFFF) << 20) | (equalized[0] & 0xFFFFF))
    return ToneResult(output, new_words, coefs_written, pilot_error, tone_type)


# =============================================================================
# Port model
# =============================================================================

NORMAL, SEEK_FIRST, DROP_SYMBOL = "normal", "seek_first", "drop_symbol"

# Drop counts of the two tone ports that still count as one symbol start
PAIR_SLACK = 16


def resync_after_reset(rx_firsts, ref_firsts):
    """Where each tone stream resumes after a core reset.

    rx_firsts and ref_firsts are the first flags of the tones that each port
    takes after the reset, in order. Each port drops tones up to its first
    flag and counts them. If the counts differ by more than PAIR_SLACK, the
    stream that dropped fewer tones drops that symbol too. The first symbol
    that both then hold is dropped at the join, unless the receive stream
    dropped the extra symbol. Returns the indices of the first tone that
    enters the pipeline in each stream.
    """
    def starts(flags):
        return [index for index, first in enumerate(flags) if first]

    rx_starts, ref_starts = starts(rx_firsts), starts(ref_firsts)
    rx_symbol = ref_symbol = 0
    skipped = False
    if rx_starts[0] + PAIR_SLACK < ref_starts[0]:
        rx_symbol, skipped = 1, True
    elif ref_starts[0] + PAIR_SLACK < rx_starts[0]:
        ref_symbol = 1
    if not skipped:
        rx_symbol, ref_symbol = rx_symbol + 1, ref_symbol + 1
    return rx_starts[rx_symbol], ref_starts[ref_symbol]


class FdxecModel:
    """Timing-free model of one receive port.

    The initial state is the one after a power-up reset of both domains, but
    with the resynchronization off, so that unit tests can send a symbol at
    once. The port itself treats power-up as a core reset (set resync to
    SEEK_FIRST to model that). core_reset() models a core reset alone, with
    its resynchronization.
    """

    def __init__(self, width=None, root=None):
        self.width = coef_width(root) if width is None else width
        self.math = ToneArithmetic(self.width)
        self.memory = [[[0] * BANK_WORDS for bank in range(2)] for field in range(5)]

        # core side
        self.core_config = 0
        self.core_slip_step = 0
        self.cfg_lost = True
        self.queue = deque()
        self.symbols_done = 0
        self.operands = None
        self.pilot_total = 0
        self.finished_sum = None
        self.pending_type = None
        self.resync = NORMAL

        # APB side
        self.apb_reset()

    # -------------------------------------------------------------------------
    # Memories
    # -------------------------------------------------------------------------

    def read_word(self, field, tone):
        return self.memory[field][tone & 1][tone >> 1 & 0x7FF]

    def write_word(self, field, tone, word):
        self.memory[field][tone & 1][tone >> 1 & 0x7FF] = word & WORD_MASK

    def fill(self, field, word):
        for bank in self.memory[field]:
            bank[:] = [word & WORD_MASK] * BANK_WORDS

    def tone_type(self, tone):
        return self.read_word(XH, tone) >> 36 & 7

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def apb_reset(self):
        self.config = 0
        self.slip_step = 0
        self.mem_addr = 0
        self.mem_wdata0 = 0
        self.mem_wdata1 = 0
        self.mem_rdata = 0
        self.last_aborted = False

    def core_reset(self):
        self.core_config = 0
        self.core_slip_step = 0
        self.cfg_lost = True
        self.queue.clear()
        self.symbols_done = 0
        self.operands = None
        self.pilot_total = 0
        self.finished_sum = None
        if self.pending_type is not None:
            self.pending_type = None
            self.last_aborted = True
        self.resync = SEEK_FIRST

    # -------------------------------------------------------------------------
    # APB
    # -------------------------------------------------------------------------

    def _check_idle_bus(self):
        if self.pending_type is not None:
            raise ModelError("APB access while a type write is still pending")

    def apb_write(self, address, data):
        """Write one register and return pslverr."""
        self._check_idle_bus()
        data &= 0xFFFFFFFF
        if address == REG_CONFIG:
            self.config = data & CONFIG_MASK
            self.core_config = self.config
            self.cfg_lost = False
            self.last_aborted = False
        elif address == REG_SLIP_STEP:
            self.slip_step = data & SLIP_STEP_MASK
            self.core_slip_step = self.slip_step
            self.cfg_lost = False
            self.last_aborted = False
        elif address == REG_MEM_ADDR:
            self.mem_addr = data & MEM_ADDR_MASK
        elif address == REG_MEM_WDATA0:
            self.mem_wdata0 = data
        elif address == REG_MEM_WDATA1:
            self.mem_wdata1 = data & MEM_WDATA1_MASK
        elif address == REG_MEM_CMD:
            return self._memory_command(data & 7)
        else:
            return True
        return False

    def apb_read(self, address):
        """Read one register and return (data, pslverr)."""
        self._check_idle_bus()
        values = {
            REG_ID: ID_VALUE,
            REG_CONFIG: self.config,
            REG_SLIP_STEP: self.slip_step,
            REG_STATUS: (int(self.cfg_lost) << 2) | (int(self.last_aborted) << 1),
            REG_MEM_ADDR: self.mem_addr,
            REG_MEM_WDATA0: self.mem_wdata0,
            REG_MEM_WDATA1: self.mem_wdata1,
            REG_MEM_CMD: 0,
            REG_MEM_RDATA0: self.mem_rdata & 0xFFFFFFFF,
            REG_MEM_RDATA1: self.mem_rdata >> 32,
        }
        if address not in values:
            return 0, True
        return values[address], False

    def _memory_command(self, command):
        field = self.mem_addr >> 16 & 7
        tone = self.mem_addr & 0xFFF
        word = (self.mem_wdata1 << 32) | self.mem_wdata0
        if command not in (MEM_READ, MEM_WRITE, MEM_FILL, MEM_TYPE) or field > 4:
            return True
        if command != MEM_FILL and tone >= TONES:
            return True

        if command == MEM_READ:
            self.mem_rdata = self.read_word(field, tone)
        elif command == MEM_WRITE:
            self.write_word(field, tone, word)
        elif command == MEM_FILL:
            self.fill(field, word)
        elif self.operands is None:
            # type write with no symbol in flight: done at once
            history = self.read_word(XH, tone) & ((1 << 36) - 1)
            self.write_word(XH, tone, (word >> 36 & 7) << 36 | history)
        else:
            # type write during a symbol: merged at the tone's next write-back
            self.pending_type = (tone, word >> 36 & 7)
        self.last_aborted = False
        return False

    # -------------------------------------------------------------------------
    # Tone streams
    # -------------------------------------------------------------------------

    def start_symbol(self, command):
        """Queue the sideband command of the next symbol."""
        if len(self.queue) >= QUEUE_DEPTH:
            raise ModelError("command queue full")
        self.queue.append(command & 0xFFFFF)

    def _open_symbol(self):
        if self.operands is not None:
            raise ModelError("first tone before the last tone of the previous symbol")
        if not self.queue:
            raise ModelError("first tone with no command queued")
        command = self.queue.popleft()
        self.operands = SymbolOperands(
            phase=command & 0xFFFF,
            slip=sext(command >> 16, 4),
            mu_e=self.core_config & 0xF,
            mu_w=self.core_config >> 4 & 0xF,
            delay=self.core_config >> 8 & 3,
            step=self.core_slip_step,
            position=self.symbols_done % BLOCK_SYMBOLS,
        )
        self.symbols_done += 1
        self.pilot_total = 0

    def tone(self, rx_word, ref_word):
        """Join one receive and reference tone; return eq_data or None if dropped."""
        rx_first = bool(rx_word >> 44 & 1)
        rx_last = bool(rx_word >> 45 & 1)
        ref_first = bool(ref_word >> 30 & 1)

        # resynchronization after a core reset
        if self.resync == SEEK_FIRST:
            if rx_first:
                self.queue.clear()
                self.resync = DROP_SYMBOL
            return None
        if self.resync == DROP_SYMBOL:
            if not rx_first:
                return None
            self.resync = NORMAL

        if rx_first != ref_first:
            raise ModelError("receive and reference first flags differ")
        if rx_first:
            self._open_symbol()
        elif self.operands is None:
            raise ModelError("tone outside a symbol")

        tone = ref_word >> 18 & 0xFFF
        if tone >= TONES:
            raise ModelError(f"tone index {tone} out of range")
        received = (sext(rx_word, 22), sext(rx_word >> 22, 22))
        reference = (sext(ref_word, HISTORY_BITS), sext(ref_word >> HISTORY_BITS, HISTORY_BITS))

        new_type = None
        if self.pending_type is not None and self.pending_type[0] == tone:
            new_type = self.pending_type[1]
            self.pending_type = None

        words = ToneWords(*(self.read_word(field, tone) for field in range(5)))
        result = compute_tone(self.math, self.operands, words, tone, received, reference,
                              rx_first, new_type)
        self._write_back(tone, result)
        if result.tone_type == PILOT:
            self.pilot_total = self.math.pilot_sum(self.pilot_total, result.pilot_error)

        if rx_last:
            self.finished_sum = self.pilot_total & 0xFFFFFF
            self.operands = None
        return result.output

    def _write_back(self, tone, result):
        self.write_word(XH, tone, result.words.history)
        self.write_word(EG, tone, result.words.echo_sum)
        self.write_word(QG, tone, result.words.tap_sum)
        if result.coefs_written:
            self.write_word(EC, tone, result.words.echo_coef)
            self.write_word(EQ, tone, result.words.tap)

    def end_symbol(self):
        """Return the pilot sum of the symbol just finished, or None if dropped."""
        if self.operands is not None:
            raise ModelError("symbol has no last tone")
        total = self.finished_sum
        self.finished_sum = None
        return total
