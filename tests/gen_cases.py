#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py
# Writes the test cases from the reference model
# -----------------------------------------------------------------------------
"""Write every case folder under tests/cases from the reference model.

Usage: python3 tests/gen_cases.py [--width N] [--out DIR] [CASE ...]
"""
import argparse
import sys
import time
from pathlib import Path
from random import Random

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import fdxec_model as fm  # noqa: E402
from fdxec_model import (COS, EC, EG, EQ, QG, SIN, TONES, XH, ToneArithmetic,  # noqa: E402
                         ToneWords, compute_tone, pack_pair, phase_index)

NO_ANCHOR = 0xFFFFFFFF
MARGIN = 600
LEAD_IN = 32
FILE_WIDTHS = {"meta": 32, "rx": 46, "ref": 32, "cmd": 20, "eq": 58, "pe": 24, "apb": 80, "resets": 80}
SKID_DEPTH = 2

# saturation points that no legal input reaches (see the report of the saturation case)
UNREACHABLE = {("echo", "+"), ("echo", "-"), ("error", "+"), ("error", "-"),
               ("pilot_sum", "+"), ("pilot_sum", "-"), ("echo_gradient", "-")}
SATURATION_POINTS = ("slip_echo", "slip_tap", "echo", "residual", "phase_tap", "equalized",
                     "error", "pilot_sum", "echo_gradient", "error_phase", "tap_gradient",
                     "echo_sum", "tap_sum", "echo_update", "tap_update")


def config_word(mu_e, mu_w, delay):
    return (delay << 8) | (mu_w << 4) | mu_e


def command_word(phase, slip=0):
    return ((slip & 0xF) << 16) | (phase & 0xFFFF)


def clamp(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


# =============================================================================
# Plant: echo path, upstream channel and noise
# =============================================================================

class Plant:
    """Makes received tones from the reference with integer arithmetic only."""

    def __init__(self, rng, width, delay, echo_coef, noise=300, gain_spread=800, angle_spread=6):
        self.rng = rng
        self.width = width
        self.delay = min(delay, 2)
        self.noise = noise
        spread = max(abs(echo_coef[0]), abs(echo_coef[1])) // 16 + 2
        self.echo = [(echo_coef[0] + rng.randint(-spread, spread),
                      echo_coef[1] + rng.randint(-spread, spread)) for tone in range(TONES)]
        self.gain = []
        for tone in range(TONES):
            magnitude = (1 << 14) + rng.randint(-gain_spread, gain_spread)
            angle = rng.randint(-angle_spread, angle_spread) % 1024
            self.gain.append((COS[angle] * magnitude >> 15, SIN[angle] * magnitude >> 15))
        self.history = [((0, 0), (0, 0)) for tone in range(TONES)]
        self.phase_error = 0

    def set_echo(self, tone, echo_coef):
        jitter = max(abs(echo_coef[0]), abs(echo_coef[1])) // 32 + 1
        self.echo[tone] = (echo_coef[0] + self.rng.randint(-jitter, jitter),
                           echo_coef[1] + self.rng.randint(-jitter, jitter))

    def set_tap(self, tone, tap):
        # the channel that this tap equalizes: 2^14 * unit / tap
        scale = 1 << (14 + self.width - 2)
        power = max(tap[0] ** 2 + tap[1] ** 2, 1)
        self.gain[tone] = (tap[0] * scale // power, -tap[1] * scale // power)

    def slip(self, slip, step, tones):
        # only the tones of the slip symbol have their stored coefficients rotated
        for tone in tones:
            phasor = fm.slip_phasor(tone, slip, step)
            echo = fm.cmul(self.echo[tone], phasor)
            gain = fm.cmul(self.gain[tone], phasor)
            self.echo[tone] = (echo[0] >> 15, echo[1] >> 15)
            self.gain[tone] = (gain[0] >> 15, gain[1] >> 15)

    def level(self, tone_type):
        if tone_type == fm.EXCLUDED:
            return (0, 0)
        bits = fm.AXIS_BITS[tone_type]
        unit = 1 << (18 - bits)
        top = (1 << bits) - 1
        return tuple((2 * self.rng.randrange(1 << bits) - top) * unit for axis in range(2))

    def received(self, tone, reference, phase, tone_type):
        previous, older = self.history[tone]
        delayed = (reference, previous, older)[self.delay]
        echo = fm.cmul(self.echo[tone], delayed)
        shift = self.width - 12
        level = self.level(tone_type)
        signal = fm.cmul((4 * level[0], 4 * level[1]), self.gain[tone])
        signal = (signal[0] >> 14, signal[1] >> 14)
        index = (phase_index(phase) + self.phase_error) % 1024
        signal = fm.cmul(signal, (COS[index], SIN[index]))
        noise = [sum(self.rng.randint(-self.noise, self.noise) for draw in range(3)) for axis in range(2)]
        self.history[tone] = (reference, previous)
        return (clamp((echo[0] >> shift) + (signal[0] >> 15) + noise[0], 22),
                clamp((echo[1] >> shift) + (signal[1] >> 15) + noise[1], 22))

    def reference(self):
        return (self.rng.randint(-256, 255), self.rng.randint(-256, 255))


# =============================================================================
# Case: streams, APB operations and files
# =============================================================================

class Case:
    def __init__(self, name, width, seed, lengths):
        self.name = name
        self.width = width
        self.rng = Random(seed)
        self.model = fm.FdxecModel(width)
        # Power-up is a core reset: the port drops the first symbol it sees.
        self.model.resync = fm.SEEK_FIRST
        self.lead = 0
        self.rx, self.ref, self.commands, self.eq, self.pe, self.apb = [], [], [], [], [], []
        self.symbol = 0
        self.taken = 0
        self.core_reset_at = None
        self.held_resets = []
        self.apb_reset_at = None
        self.rdata_known = True

        # tone plan of the whole case, for the distance rule of APB accesses in traffic
        self.lengths = list(lengths)
        self.starts = [0]
        self.stream = []
        for length in self.lengths:
            self.stream += list(range(length))
            self.starts.append(self.starts[-1] + length)

    @property
    def unit(self):
        return 1 << (self.width - 2)

    # -------------------------------------------------------------------------
    # APB operations
    # -------------------------------------------------------------------------

    def _record(self, address, data, write, compare, idle, error):
        self.apb.append(((self.symbol + self.lead) << 64) | (self.taken << 52) | (int(error) << 51)
                        | (int(idle) << 50) | (int(compare) << 49) | (int(write) << 48)
                        | (address << 32) | (data & 0xFFFFFFFF))

    def in_traffic(self):
        # the streams are held while the operations anchored at a core reset run
        if self.core_reset_at and (self.symbol + self.lead, self.taken) == self.core_reset_at[:2]:
            return False
        return self.taken > 0

    def far_from_traffic(self, tone):
        """True if no tone of the plan within MARGIN positions of the anchor is this tone."""
        if self.symbol >= len(self.lengths):
            return True
        anchor = self.starts[self.symbol] + self.taken
        window = self.stream[max(0, anchor - MARGIN):anchor + MARGIN]
        return tone not in window

    def write(self, address, data, idle=False):
        if self.held_resets and address in (fm.REG_CONFIG, fm.REG_SLIP_STEP):
            raise fm.ModelError(f"{self.name}: configuration written after a held reset")
        error = self.model.apb_write(address, data)
        self._record(address, data, True, False, idle, error)
        return error

    def read(self, address, compare=True, idle=False):
        data, error = self.model.apb_read(address)
        if address in (fm.REG_MEM_RDATA0, fm.REG_MEM_RDATA1) and not self.rdata_known:
            compare = False
        self._record(address, data, False, compare, idle, error)
        return data

    def set_register(self, address, value, idle):
        current, _ = self.model.apb_read(address)
        if current != value:
            self.write(address, value, idle)

    def set_word(self, word, idle):
        self.set_register(fm.REG_MEM_WDATA0, word & 0xFFFFFFFF, idle)
        self.set_register(fm.REG_MEM_WDATA1, word >> 32, idle)

    def mem_write(self, field, tone, word, idle=True):
        if self.in_traffic() and not self.far_from_traffic(tone):
            raise fm.ModelError(f"{self.name}: write of tone {tone} too near the traffic")
        self.set_register(fm.REG_MEM_ADDR, (field << 16) | tone, idle)
        self.set_word(word, idle)
        return self.write(fm.REG_MEM_CMD, fm.MEM_WRITE, idle)

    def mem_read(self, field, tone, compare=True, idle=True):
        if compare and self.in_traffic() and not self.far_from_traffic(tone):
            raise fm.ModelError(f"{self.name}: compared read of tone {tone} too near the traffic")
        self.set_register(fm.REG_MEM_ADDR, (field << 16) | tone, idle)
        self.write(fm.REG_MEM_CMD, fm.MEM_READ, idle)
        self.rdata_known = compare
        low = self.read(fm.REG_MEM_RDATA0, compare, idle)
        high = self.read(fm.REG_MEM_RDATA1, compare, idle)
        return (high << 32) | low

    def fill(self, field, word, idle=True):
        if self.in_traffic():
            raise fm.ModelError(f"{self.name}: fill during traffic")
        self.set_register(fm.REG_MEM_ADDR, field << 16, idle)
        self.set_word(word, idle)
        return self.write(fm.REG_MEM_CMD, fm.MEM_FILL, idle)

    def type_write(self, tone, tone_type, idle=True):
        if self.in_traffic() and not self.far_from_traffic(tone):
            raise fm.ModelError(f"{self.name}: type write of tone {tone} too near the traffic")
        self.set_register(fm.REG_MEM_ADDR, tone, idle)
        self.set_register(fm.REG_MEM_WDATA1, tone_type << 4, idle)
        return self.write(fm.REG_MEM_CMD, fm.MEM_TYPE, idle)

    def read_back(self, field, tone, idle=True):
        word = self.mem_read(field, tone, True, idle)
        assert word == self.model.read_word(field, tone)
        return word

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def core_reset(self):
        self.model.core_reset()
        self.core_reset_at = (self.symbol + self.lead, self.taken, len(self.eq), len(self.pe))

    def held_reset(self, offset):
        """Core reset with the streams held, the reference offset tones ahead of the receive side."""
        if abs(offset) > SKID_DEPTH:
            raise fm.ModelError(f"{self.name}: reference offset {offset} beyond the skid buffers")
        if self.taken == 0:
            raise fm.ModelError(f"{self.name}: held reset before the first tone of a symbol")
        # The model writes back every tone taken before the reset in full,
        # where the port loses the write-backs still in flight. Only the sums
        # and the history may differ, which the next symbol restarts or no
        # longer reads with the configuration cleared.
        position = (self.model.symbols_done - 1) % fm.BLOCK_SYMBOLS
        if position == fm.UPDATE_POSITION or self.commands[-1] >> 16 & 0xF:
            raise fm.ModelError(f"{self.name}: held reset in an update or slip symbol")
        self.model.core_reset()
        self.held_resets.append((self.symbol + self.lead, self.taken, len(self.eq), len(self.pe), offset))

    def apb_reset(self):
        self.model.apb_reset()
        self.rdata_known = False
        self.apb_reset_at = (self.symbol + self.lead, self.taken)

    def send_lead_in(self):
        """The symbol that the port drops after power-up, with its command."""
        command = command_word(self.rng.randrange(1 << 16))
        self.commands.append(command)
        self.model.start_symbol(command)
        for position in range(LEAD_IN):
            first, last = position == 0, position == LEAD_IN - 1
            received = [self.rng.randint(-(1 << 21), (1 << 21) - 1) for axis in range(2)]
            rx = ((received[0] & 0x3FFFFF) | (received[1] & 0x3FFFFF) << 22
                  | int(first) << 44 | int(last) << 45)
            ref = (self.rng.randrange(1 << 18) | position << 18 | int(first) << 30 | int(last) << 31)
            self.rx.append(rx)
            self.ref.append(ref)
            assert self.model.tone(rx, ref) is None
        assert self.model.end_symbol() is None
        self.lead = 1

    # -------------------------------------------------------------------------
    # Tone streams
    # -------------------------------------------------------------------------

    def send_symbol(self, plant, phase, slip=0, actions=None, overrides=None):
        """Send one planned symbol; actions[p] runs once p tones are taken."""
        if not self.lead:
            self.send_lead_in()
        length = self.lengths[self.symbol]
        actions = actions or {}
        overrides = overrides or {}
        assert 0 not in actions, "operations at tone 0 are issued before send_symbol"
        command = command_word(phase, slip)
        self.commands.append(command)
        self.model.start_symbol(command)
        step = self.model.core_slip_step
        tones = self.stream[self.starts[self.symbol]:self.starts[self.symbol + 1]]
        if slip:
            plant.slip(slip, step, tones)
        plant.phase_error = self.rng.randint(-3, 3)

        for position in range(length):
            if position in actions:
                actions[position]()
            tone = tones[position]
            first, last = position == 0, position == length - 1
            if tone in overrides:
                received, reference = overrides[tone]
                plant.history[tone] = (reference, plant.history[tone][0])
            else:
                reference = plant.reference()
                received = plant.received(tone, reference, phase, self.model.tone_type(tone))
            rx = ((received[0] & 0x3FFFFF) | (received[1] & 0x3FFFFF) << 22
                  | int(first) << 44 | int(last) << 45)
            ref = ((reference[0] & 0x1FF) | (reference[1] & 0x1FF) << 9 | tone << 18
                   | int(first) << 30 | int(last) << 31)
            self.rx.append(rx)
            self.ref.append(ref)
            output = self.model.tone(rx, ref)
            if output is not None:
                self.eq.append(output)
            self.taken = position + 1
        if length in actions:
            actions[length]()

        total = self.model.end_symbol()
        if total is not None:
            self.pe.append(total)
        self.symbol += 1
        self.taken = 0

    # -------------------------------------------------------------------------
    # Files
    # -------------------------------------------------------------------------

    def meta(self):
        core = self.core_reset_at or (NO_ANCHOR, 0, 0, 0)
        apb = self.apb_reset_at or (NO_ANCHOR, 0)
        return [len(self.rx), len(self.commands), len(self.eq), len(self.pe), len(self.apb),
                self.symbol + self.lead, self.width, core[0], core[1], core[2], core[3], apb[0], apb[1],
                len(self.held_resets)]

    def reset_words(self):
        return [(symbol << 64) | (tone << 52) | ((offset & 0xF) << 48) | (eq << 24) | pe
                for symbol, tone, eq, pe, offset in self.held_resets]

    def write_files(self, folder):
        assert self.symbol == len(self.lengths)
        assert self.model.pending_type is None, "type write never merged"
        folder.mkdir(parents=True, exist_ok=True)
        files = {"meta": self.meta(), "rx": self.rx, "ref": self.ref, "cmd": self.commands,
                 "eq": self.eq, "pe": self.pe, "apb": self.apb, "resets": self.reset_words()}
        sizes = {}
        for name, words in files.items():
            digits = (FILE_WIDTHS[name] + 3) // 4
            text = "".join(f"{word:0{digits}x}\n" for word in (words or [0]))
            (folder / f"{name}.hex").write_text(text)
            sizes[name] = len(text)
        return sizes


# =============================================================================
# Common setup
# =============================================================================

def mixed_types(rng, tones, pilot_every, excluded_edge=4):
    """Tone types other than the filled one: pilots, excluded edges, every QAM order."""
    plan = {}
    for tone in range(excluded_edge):
        plan[tone] = fm.EXCLUDED
        plan[tones - 1 - tone] = fm.EXCLUDED
    for tone in range(pilot_every // 2, tones - excluded_edge, pilot_every):
        plan[tone] = fm.PILOT
    free = [tone for tone in range(excluded_edge, tones - excluded_edge) if tone not in plan]
    for tone_type in range(0, 8):
        for tone in rng.sample(free, 3):
            plan[tone] = tone_type
            free.remove(tone)
    return plan


def setup(case, plant, config, slip_step, fill_type=5, echo_coef=(40, -24), tones=256,
          pilot_every=16, coef_tones=4):
    """Operations at symbol 0, tone 0: configuration, fills, word writes and read-backs."""
    width = case.width
    case.write(fm.REG_CONFIG, config, idle=True)
    case.write(fm.REG_SLIP_STEP, slip_step, idle=True)
    for address in (fm.REG_ID, fm.REG_CONFIG, fm.REG_SLIP_STEP, fm.REG_STATUS):
        case.read(address, idle=True)

    case.fill(XH, fill_type << 36)
    case.fill(EC, pack_pair(echo_coef, width))
    case.fill(EQ, pack_pair((case.unit, 0), width))
    case.fill(EG, 0)
    case.fill(QG, 0)

    # other tone types, half by word writes and half by type writes
    plan = mixed_types(case.rng, tones, pilot_every)
    for count, (tone, tone_type) in enumerate(sorted(plan.items(), key=lambda item: item[1])):
        if count % 2:
            case.type_write(tone, tone_type)
        else:
            case.mem_write(XH, tone, tone_type << 36)

    # other coefficients, with the plant to match
    chosen = case.rng.sample(range(8, tones - 8), coef_tones)
    for tone in chosen:
        echo = (case.rng.randint(-3000, 3000), case.rng.randint(-3000, 3000))
        angle = case.rng.randint(-40, 40) % 1024
        magnitude = case.unit + case.rng.randint(-case.unit // 10, case.unit // 10)
        tap = (COS[angle] * magnitude >> 15, SIN[angle] * magnitude >> 15)
        case.mem_write(EC, tone, pack_pair(echo, width))
        case.mem_write(EQ, tone, pack_pair(tap, width))
        plant.set_echo(tone, echo)
        plant.set_tap(tone, tap)

    # read-backs of both banks
    for field, tone in [(XH, min(plan)), (XH, max(plan)), (EC, chosen[0]), (EQ, chosen[1]),
                        (EG, 7), (QG, 10)]:
        case.read_back(field, tone)
    return plan


def final_read_back(case, tones):
    """Memory state after all traffic: a few words of every field, both banks."""
    for field in (XH, EC, EQ, EG, QG):
        for tone in tones:
            case.read_back(field, tone)


def phases(rng, count):
    return [(symbol * 0x10000 // count + rng.randint(0, 0x3FF)) & 0xFFFF for symbol in range(count)]


def run_plain(case, plant, phase_list, slips=None, actions=None):
    slips = slips or {}
    actions = actions or {}
    while case.symbol < len(case.lengths):
        symbol = case.symbol
        case.send_symbol(plant, phase_list[symbol], slips.get(symbol, 0), actions.get(symbol))


# =============================================================================
# Cases
# =============================================================================

def case_workload(width):
    count = 27
    case = Case("workload", width, 1001, [TONES] * count)
    plant = Plant(case.rng, width, delay=1, echo_coef=(900, -600), noise=250)
    setup(case, plant, config_word(12, 4, 1), 0x0123, fill_type=5, echo_coef=(900, -600),
          tones=TONES, pilot_every=128, coef_tones=6)
    phase_list = phases(case.rng, count)
    slips = {4: 1, 5: -2, 15: 3, 19: -1}

    def register_reads():
        for address in (fm.REG_ID, fm.REG_STATUS, fm.REG_CONFIG, fm.REG_SLIP_STEP, fm.REG_MEM_ADDR):
            case.read(address)

    def reads_both_banks(pairs):
        def action():
            for field, tone in pairs:
                case.mem_read(field, tone, compare=True, idle=False)
        return action

    def traffic_type_write():
        case.set_register(fm.REG_MEM_ADDR, 2001, False)
        case.set_register(fm.REG_MEM_WDATA1, 7 << 4, False)

    def traffic_type_command():
        case.type_write(2001, 7, idle=False)

    def unchecked_reads():
        for field, tone in [(EG, 1205), (QG, 1206)]:
            case.mem_read(field, tone, compare=False, idle=False)

    def config_change():
        case.write(fm.REG_CONFIG, config_word(11, 3, 1))

    actions = {
        2: {500: register_reads, 1000: reads_both_banks([(EC, 2500), (QG, 331)])},
        6: {1800: reads_both_banks([(XH, 3001), (EQ, 402)])},
        9: {300: traffic_type_write, 400: traffic_type_command, 2600: register_reads},
        12: {1000: config_change},
        15: {3000: reads_both_banks([(EG, 1000), (EG, 1001)])},
        20: {1200: unchecked_reads, 2400: reads_both_banks([(XH, 3500), (QG, 3501)])},
    }

    def gap_work(symbol):
        if symbol == 11:
            case.type_write(1500, 3)
            case.type_write(1501, 1)
            case.type_write(2750, 0)
        if symbol == 17:
            case.mem_write(EQ, 2222, pack_pair((case.unit - 900, 1500), width))
            plant.set_tap(2222, (case.unit - 900, 1500))
            case.type_write(2223, 6)
            case.write(fm.REG_SLIP_STEP, 0x0311, idle=True)
            case.read(fm.REG_SLIP_STEP, idle=True)

    while case.symbol < count:
        gap_work(case.symbol)
        symbol = case.symbol
        case.send_symbol(plant, phase_list[symbol], slips.get(symbol, 0), actions.get(symbol))
    final_read_back(case, [1500, 1501, 2001, 2222, 2223, 3838])
    return case


def case_eq_backpressure(width):
    lengths = [64, 200, 256, 96, 128, 256, 160, 256, 77, 256]
    case = Case("eq_backpressure", width, 2002, lengths)
    plant = Plant(case.rng, width, delay=2, echo_coef=(60, 35))
    setup(case, plant, config_word(9, 3, 2), 0x0080, fill_type=4, echo_coef=(60, 35))
    run_plain(case, plant, phases(case.rng, len(lengths)), slips={5: 2})
    final_read_back(case, [10, 11, 76, 255])
    return case


def case_stall_read(width):
    lengths = [128, 200, 160, 256, 96, 256, 128, 180, 256, 140]
    case = Case("stall_read", width, 3003, lengths)
    plant = Plant(case.rng, width, delay=1, echo_coef=(-50, 70))
    setup(case, plant, config_word(8, 2, 1), 0x0200, fill_type=6, echo_coef=(-50, 70))

    # words far from every tone in use, so that compared reads do not depend on timing
    for tone, word in [(1000, 0x12_3456_789A), (1001, 0x7E_DCBA_9876), (3838, 0x40_0000_0001),
                       (3839, 0x00_FFFF_FFFF)]:
        case.mem_write(QG, tone, word)
        case.mem_write(EC, tone, word ^ 0x7F_FFFF_FFFF)

    def reads(pairs):
        def action():
            for field, tone, compare in pairs:
                case.mem_read(field, tone, compare=compare, idle=False)
        return action

    actions = {}
    for symbol in range(len(lengths)):
        near = [(field, case.rng.randrange(lengths[symbol]), False) for field in (XH, EC, EQ, EG, QG)]
        far = [(QG, 1000 + symbol % 2, True), (EC, 3838 + (symbol + 1) % 2, True)]
        actions[symbol] = {lengths[symbol] // 3: reads(near[:3] + far[:1]),
                           2 * lengths[symbol] // 3: reads(near[3:] + far[1:])}
    run_plain(case, plant, phases(case.rng, len(lengths)), slips={3: 1, 7: -1}, actions=actions)
    final_read_back(case, [1000, 1001, 3838, 3839, 5, 150])
    return case


# Held core resets of the resynchronization part: (symbol of the part, receive
# tones taken of it, reference tones taken less receive tones taken). The
# first three land just after the receive side took tone 0 of a symbol, the
# other three just before.
RESYNC_RESETS = [(1, 1, -2), (6, 1, -1), (11, 2, -2), (15, TONES - 1, 2), (19, TONES, 1), (23, TONES, 2)]
RESYNC_SYMBOLS = 27


def case_reset_core(width):
    short = 14
    lengths = [128] * short + [TONES] * RESYNC_SYMBOLS
    case = Case("reset_core", width, 4004, lengths)
    plant = Plant(case.rng, width, delay=1, echo_coef=(80, -20))
    plan = setup(case, plant, config_word(10, 3, 1), 0x0101, fill_type=5, echo_coef=(80, -20), tones=128)
    phase_list = phases(case.rng, short)

    def early_read():
        case.read(fm.REG_ID)

    def reset_and_reload():
        case.core_reset()
        case.read(fm.REG_ID)
        case.read(fm.REG_CONFIG)
        case.fill(XH, 5 << 36, idle=False)
        case.fill(EC, pack_pair((80, -20), width), idle=False)
        case.fill(EQ, pack_pair((case.unit, 0), width), idle=False)
        case.fill(EG, 0, idle=False)
        case.fill(QG, 0, idle=False)
        case.read(fm.REG_STATUS)
        case.write(fm.REG_CONFIG, config_word(7, 2, 2))
        case.write(fm.REG_SLIP_STEP, 0x0222)
        case.read(fm.REG_STATUS)
        for tone, tone_type in sorted(plan.items())[:12]:
            case.type_write(tone, tone_type, idle=False)
        case.mem_write(EQ, 50, pack_pair((case.unit + 700, -300), width), idle=False)
        case.read_back(EQ, 50, idle=False)
        case.read_back(XH, sorted(plan)[0], idle=False)
        plant.delay = 2

    def held(offset):
        return lambda: case.held_reset(offset)

    actions = {1: {40: early_read}, 4: {70: reset_and_reload}}
    for symbol, tone, offset in RESYNC_RESETS:
        actions.setdefault(short + symbol, {})[tone] = held(offset)
    slips = {2: 1, 8: -3}
    while case.symbol < len(lengths):
        if case.symbol == short:
            phase_list += phases(case.rng, RESYNC_SYMBOLS)
        symbol = case.symbol
        case.send_symbol(plant, phase_list[symbol], slips.get(symbol, 0), actions.get(symbol))
    final_read_back(case, [0, 1, 50, 127])
    return case


def case_reset_apb(width):
    lengths = [128] * 10
    case = Case("reset_apb", width, 5005, lengths)
    plant = Plant(case.rng, width, delay=3, echo_coef=(-30, -90))
    setup(case, plant, config_word(6, 5, 3), 0x0333, fill_type=3, echo_coef=(-30, -90), tones=128)

    def before():
        case.set_register(fm.REG_MEM_ADDR, 0x20042, False)
        case.set_register(fm.REG_MEM_WDATA0, 0xCAFE_F00D, False)
        case.read(fm.REG_MEM_ADDR)

    def reset_and_read():
        case.apb_reset()
        for address in (fm.REG_ID, fm.REG_CONFIG, fm.REG_SLIP_STEP, fm.REG_STATUS, fm.REG_MEM_ADDR,
                        fm.REG_MEM_WDATA0, fm.REG_MEM_WDATA1):
            case.read(address)

    def rewrite():
        # both registers again, so the result does not depend on whether a write carries one or both
        case.write(fm.REG_CONFIG, config_word(6, 5, 3), idle=True)
        case.write(fm.REG_SLIP_STEP, 0x0333, idle=True)
        case.read(fm.REG_CONFIG, idle=True)
        case.read_back(EQ, 3)

    actions = {2: {30: before}, 5: {42: reset_and_read}}
    while case.symbol < len(lengths):
        if case.symbol == 7:
            rewrite()
        symbol = case.symbol
        case.send_symbol(plant, (symbol * 0x1999) & 0xFFFF, 2 if symbol == 6 else 0, actions.get(symbol))
    final_read_back(case, [2, 3, 64, 127])
    return case


def case_sideband(width):
    lengths = [64, 96, 128, 64, 200, 64, 128, 96, 256, 64, 128, 100]
    case = Case("sideband", width, 6006, lengths)
    plant = Plant(case.rng, width, delay=1, echo_coef=(25, 25))
    setup(case, plant, config_word(10, 4, 1), 0x0444, fill_type=2, echo_coef=(25, 25), pilot_every=8)
    phase_list = [0x0000, 0xFFFF, 0x4000, 0x8000, 0xC000, 0x2000, 0x6000, 0xA000, 0xE000, 0x1234, 0x8765, 0xFFC0]
    run_plain(case, plant, phase_list, slips={3: 1, 4: -1, 9: 5})
    final_read_back(case, [0, 1, 62, 63])
    return case


def case_slips(width):
    lengths = [128, 96, 128, 128, 64, 128, 96, 128, 128, 64, 128, 128]
    case = Case("slips", width, 7007, lengths)
    plant = Plant(case.rng, width, delay=1, echo_coef=(700, 300))
    setup(case, plant, config_word(11, 4, 1), 0x0400, fill_type=4, echo_coef=(700, 300), tones=128,
          coef_tones=8)
    slips = {2: 1, 3: -1, 7: 7, 10: -8, 11: 3}
    phase_list = phases(case.rng, len(lengths))
    while case.symbol < len(lengths):
        if case.symbol == 9:
            case.write(fm.REG_SLIP_STEP, 0x1357, idle=True)
        symbol = case.symbol
        case.send_symbol(plant, phase_list[symbol], slips.get(symbol, 0))
    final_read_back(case, [0, 1, 63, 127])
    return case


def case_pe_hold(width):
    lengths = [32, 40, 32, 48, 32, 36, 32, 64, 32, 33]
    case = Case("pe_hold", width, 8008, lengths)
    plant = Plant(case.rng, width, delay=2, echo_coef=(10, -10))
    setup(case, plant, config_word(9, 3, 2), 0x0010, fill_type=1, echo_coef=(10, -10), tones=64,
          pilot_every=4, coef_tones=2)
    case.type_write(5, 2)
    case.type_write(6, 7)
    phase_list = phases(case.rng, len(lengths))
    while case.symbol < len(lengths):
        plant.noise = 300 + 400 * (case.symbol % 3)
        case.send_symbol(plant, phase_list[case.symbol], 1 if case.symbol == 4 else 0)
    final_read_back(case, [0, 1, 31, 32])
    return case


def case_memory(width):
    lengths = [64, 64, 1024, 64, 64]
    case = Case("memory", width, 9009, lengths)
    plant = Plant(case.rng, width, delay=1, echo_coef=(44, 0))

    # register map before any configuration
    for address in (fm.REG_ID, fm.REG_CONFIG, fm.REG_SLIP_STEP, fm.REG_STATUS, fm.REG_MEM_ADDR,
                    fm.REG_MEM_WDATA0, fm.REG_MEM_WDATA1):
        case.read(address, idle=True)
    setup(case, plant, config_word(10, 4, 1), 0x0100, fill_type=5, echo_coef=(44, 0), tones=64)

    # two different values to one word of each bank
    for tone in (20, 21):
        case.mem_write(QG, tone, 0x00_0000_0001)
        case.mem_write(QG, tone, 0x00_0000_0002)
        case.read_back(QG, tone)
        case.mem_write(EC, tone, 0x55_5555_5555)
        case.mem_write(EC, tone, 0x2A_AAAA_AAAA)
        case.read_back(EC, tone)
    case.mem_write(EC, 20, pack_pair((44, 0), width))
    case.mem_write(EC, 21, pack_pair((44, 0), width))
    case.mem_write(QG, 20, 0)
    case.mem_write(QG, 21, 0)

    # register masks and read-only registers
    for address in (fm.REG_MEM_ADDR, fm.REG_MEM_WDATA0, fm.REG_MEM_WDATA1):
        case.write(address, 0xFFFFFFFF, idle=True)
        case.read(address, idle=True)
    for address in (fm.REG_ID, fm.REG_STATUS, fm.REG_MEM_RDATA0, fm.REG_MEM_RDATA1):
        case.write(address, 0x5A5A5A5A, idle=True)
    case.read(fm.REG_ID, idle=True)
    case.read(fm.REG_MEM_RDATA0, idle=True)

    # unmapped addresses
    for address in (0x028, 0x02C, 0x100, 0x800, 0xFFC):
        case.read(address, idle=True)
        case.write(address, 0x1, idle=True)

    # memory commands that end in error and change nothing
    case.write(fm.REG_MEM_WDATA0, 0x0BAD0BAD, idle=True)
    case.write(fm.REG_MEM_WDATA1, 0x3F, idle=True)
    for mem_addr, command in [(0x00000, 0), (0x00000, 5), (0x00000, 6), (0x00000, 7),
                              (0x50000, 1), (0x60000, 2), (0x70000, 3), (0x50010, 4),
                              (0x00F00, 1), (0x10FFF, 2), (0x20F00, 4), (0x40FFF, 1)]:
        case.write(fm.REG_MEM_ADDR, mem_addr, idle=True)
        assert case.write(fm.REG_MEM_CMD, command, idle=True)
    case.read(fm.REG_MEM_RDATA0, idle=True)
    case.read(fm.REG_MEM_RDATA1, idle=True)
    case.read_back(EC, 20)

    # a fill ignores the tone of MEM_ADDR
    case.write(fm.REG_MEM_ADDR, (EG << 16) | 0xFFF, idle=True)
    case.write(fm.REG_MEM_WDATA0, 0, idle=True)
    case.write(fm.REG_MEM_WDATA1, 0, idle=True)
    assert not case.write(fm.REG_MEM_CMD, fm.MEM_FILL, idle=True)
    case.read_back(EG, 3839)
    case.read(fm.REG_STATUS, idle=True)

    def traffic_type_write():
        case.type_write(900, 7, idle=False)

    def after_merge():
        case.read(fm.REG_STATUS)
        case.mem_read(XH, 100, compare=True, idle=False)

    def early_read():
        case.mem_read(XH, 900, compare=True, idle=False)

    actions = {2: {40: early_read, 120: traffic_type_write, 1000: after_merge}}
    phase_list = phases(case.rng, len(lengths))
    while case.symbol < len(lengths):
        if case.symbol == 3:
            case.read_back(XH, 900)
            case.type_write(901, 0)
            case.read_back(XH, 901)
        symbol = case.symbol
        case.send_symbol(plant, phase_list[symbol], 0, actions.get(symbol))
    final_read_back(case, [20, 21, 900, 901])
    return case


def case_random(width):
    rng = Random(0xF0EC)
    lengths = [rng.randint(32, 256) for symbol in range(18)]
    case = Case("random", width, rng.randrange(1 << 30), lengths)
    delay = rng.randint(0, 3)
    echo_coef = (rng.randint(-200, 200), rng.randint(-200, 200))
    plant = Plant(case.rng, width, delay=delay, echo_coef=echo_coef, noise=rng.randint(50, 900))
    setup(case, plant, config_word(rng.randint(1, 15), rng.randint(1, 15), delay), rng.randrange(1, 1 << 16),
          fill_type=rng.randint(1, 7), echo_coef=echo_coef, pilot_every=rng.choice([8, 16, 32]))

    def register_reads():
        for address in rng.sample([fm.REG_ID, fm.REG_CONFIG, fm.REG_SLIP_STEP, fm.REG_STATUS,
                                   fm.REG_MEM_ADDR, fm.REG_MEM_WDATA0], 2):
            case.read(address)

    def unchecked_read():
        case.mem_read(rng.randrange(5), rng.randrange(32), compare=False, idle=False)

    def far_read():
        case.mem_read(rng.randrange(5), rng.randrange(900, TONES), compare=True, idle=False)

    while case.symbol < len(lengths):
        symbol = case.symbol
        if symbol and rng.random() < 0.4:
            choice = rng.randrange(4)
            if choice == 0:
                case.write(fm.REG_CONFIG, config_word(rng.randint(1, 15), rng.randint(1, 15), delay), idle=True)
            elif choice == 1:
                case.write(fm.REG_SLIP_STEP, rng.randrange(1 << 16), idle=True)
            elif choice == 2:
                case.type_write(rng.randrange(256), rng.randint(0, 7))
            else:
                tone = rng.randrange(256)
                tap = (case.unit + rng.randint(-3000, 3000), rng.randint(-3000, 3000))
                case.mem_write(EQ, tone, pack_pair(tap, width))
                plant.set_tap(tone, tap)
        actions = {}
        for work in (register_reads, unchecked_read, far_read):
            if rng.random() < 0.5:
                actions[rng.randint(1, lengths[symbol] - 1)] = work
        slip = rng.choice([0, 0, 0, rng.randint(-8, 7)])
        case.send_symbol(plant, rng.randrange(1 << 16), slip, actions)
    final_read_back(case, [0, 1, 30, 31])
    return case


# =============================================================================
# Saturation case
# =============================================================================

class SaturationSearch:
    """Picks tone setups that reach saturation points not reached so far."""

    def __init__(self, case):
        self.case = case
        self.width = case.width
        self.reached = set()

    def extreme(self, bits, rng):
        top = (1 << (bits - 1)) - 1
        return rng.choice([top, -top - 1, top - rng.randrange(64), -top + rng.randrange(64),
                           0, rng.randint(-top, top)])

    def candidate(self, rng, tone):
        width = self.width
        pair = lambda bits: (self.extreme(bits, rng), self.extreme(bits, rng))
        words = ToneWords(
            history=(rng.randint(0, 7) << 36) | rng.randrange(1 << 36),
            echo_coef=pack_pair(pair(width) if rng.random() < 0.6 else (0, 0), width),
            tap=pack_pair(pair(width) if rng.random() < 0.7 else (self.case.unit, 0), width),
            echo_sum=pack_pair(pair(19), 19),
            tap_sum=pack_pair(pair(19), 19),
        )
        received = pair(22)
        reference = (rng.choice([-256, 255, rng.randint(-256, 255)]),
                     rng.choice([-256, 255, rng.randint(-256, 255)]))
        return words, received, reference

    def evaluate(self, operands, tone, words, received, reference):
        math = ToneArithmetic(self.width)
        compute_tone(math, operands, words, tone, received, reference, tone == 0)
        return {key for key in math.hits if key[0] in SATURATION_POINTS}

    def choose(self, operands, tones, rng, budget=3000):
        """Spend one budget of tries over the tones, one new setup per tone at most."""
        chosen = {}
        waiting = list(tones)
        for attempt in range(budget):
            if not waiting:
                break
            tone = waiting[attempt % len(waiting)]
            words, received, reference = self.candidate(rng, tone)
            new = self.evaluate(operands, tone, words, received, reference) - self.reached
            if new:
                self.reached |= new
                chosen[tone] = (words, received, reference)
                waiting.remove(tone)
        return chosen


def tap_first_cases(case, operands, tones, rng):
    """Received values near a decision boundary of 4096-QAM, where removing the
    phase after equalization instead of from the tap would slice differently."""
    width = case.width
    math = ToneArithmetic(width)
    phasor = fm.common_phasor(operands.phase)
    chosen = {}
    for tone in tones:
        tap = (case.unit + rng.randint(-4000, 4000), rng.randint(-4000, 4000))
        used = tap
        slip = fm.slip_phasor(tone, operands.slip, operands.step)
        if slip is not None:
            used = math.rotate_slip((0, 0), tap, slip)[1]
        corrected = math.phase_tap(used, phasor)
        power = corrected[0] ** 2 + corrected[1] ** 2
        boundary = (rng.randint(-31, 31) << 13, rng.randint(-31, 31) << 13)
        # R = Z * conj(wc) * 2^W / |wc|^2 puts Z on the boundary
        aim = fm.cmul(boundary, fm.conj(corrected))
        centre = (aim[0] * (1 << width) // power, aim[1] * (1 << width) // power)
        words = ToneWords(history=7 << 36, echo_coef=0, tap=pack_pair(tap, width), echo_sum=0, tap_sum=0)
        for offset in range(-40, 41):
            received = (clamp(centre[0] + offset, 22), clamp(centre[1] - offset, 22))
            tap_first = math.equalize(received, corrected)
            after = math.clamp_pair("after", fm.crnd(fm.cmul(math.equalize(received, used), phasor), 15), 20)
            if math.slice(tap_first, 7) != math.slice(after, 7):
                chosen[tone] = (words, received, (0, 0), math.slice(tap_first, 7))
                break
    return chosen


def case_saturation(width):
    lengths = [64] * 8 + [TONES, TONES]
    case = Case("saturation", width, 10010, lengths)
    plant = Plant(case.rng, width, delay=0, echo_coef=(0, 0), noise=200)
    setup(case, plant, config_word(1, 1, 0), 0x0400, fill_type=3, echo_coef=(0, 0), tones=64,
          pilot_every=16, coef_tones=2)
    search = SaturationSearch(case)
    slips = {1: 1, 4: -3, 7: 2}
    phase_list = [0x2000, 0xA000, 0x0000, 0x6000, 0xE000, 0x2010, 0x4000, 0xA040]
    tap_first_count = 0

    for symbol in range(8):
        operands = fm.SymbolOperands(
            phase=phase_list[symbol], slip=slips.get(symbol, 0), mu_e=1, mu_w=1, delay=0,
            step=case.model.core_slip_step, position=case.model.symbols_done % 8)
        special = search.choose(operands, range(symbol % 2, 64, 3), case.rng)
        rounding = tap_first_cases(case, operands, [tone for tone in range(2, 64, 9) if tone not in special],
                                   case.rng)
        tap_first_count += len(rounding)
        special.update({tone: found[:3] for tone, found in rounding.items()})
        for tone, (words, received, reference) in sorted(special.items()):
            for field, word in enumerate((words.history, words.echo_coef, words.tap,
                                          words.echo_sum, words.tap_sum)):
                if case.model.read_word(field, tone) != word:
                    case.mem_write(field, tone, word)
        overrides = {tone: (received, reference) for tone, (words, received, reference) in special.items()}
        case.send_symbol(plant, phase_list[symbol], slips.get(symbol, 0), overrides=overrides)
        for tone, found in rounding.items():
            output = case.eq[len(case.eq) - 64 + tone]
            assert (fm.sext(output >> 40, 7), fm.sext(output >> 47, 7)) == found[3]

    # full symbols of pilots at the largest pilot error, both signs
    case.fill(XH, fm.PILOT << 36)
    case.fill(EC, 0)
    case.fill(EQ, pack_pair(((1 << (width - 1)) - 1, 0), width))
    for sign in (1, -1):
        received = (0, 2097151 if sign > 0 else -2097152)
        overrides = {tone: (received, (0, 0)) for tone in range(TONES)}
        case.send_symbol(plant, 0, 0, overrides=overrides)
    final_read_back(case, [0, 1, 62, 63, 3839])

    hits = case.model.math.hits
    missing = [(point, sign) for point in SATURATION_POINTS for sign in "+-"
               if not hits[point, sign] and (point, sign) not in UNREACHABLE]
    case.report = {"tap-first rounding tones": tap_first_count,
                   "beyond": {f"{point}{sign}": hits[point, sign] for point in SATURATION_POINTS
                              for sign in "+-" if hits[point, sign]},
                   "at": {f"{point}{sign}": hits[point, sign] for point in SATURATION_POINTS
                          for sign in ("=+", "=-") if hits[point, sign]}}
    if missing:
        raise fm.ModelError(f"saturation points not reached: {missing}")
    return case


CASES = {
    "workload": case_workload,
    "eq_backpressure": case_eq_backpressure,
    "stall_read": case_stall_read,
    "reset_core": case_reset_core,
    "reset_apb": case_reset_apb,
    "sideband": case_sideband,
    "slips": case_slips,
    "pe_hold": case_pe_hold,
    "saturation": case_saturation,
    "memory": case_memory,
    "random": case_random,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--width", type=int, help="COEF_W (default: from the RTL package)")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*", metavar="CASE", help=", ".join(CASES))
    args = parser.parse_args()
    width = args.width or fm.coef_width(ROOT)
    names = args.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    for name in names:
        start = time.time()
        case = CASES[name](width)
        sizes = case.write_files(args.out / name)
        meta = case.meta()
        print(f"{name:16s} symbols {meta[5]:3d}  tones {meta[0]:6d}  eq {meta[2]:6d}  pe {meta[3]:3d}"
              f"  apb {meta[4]:4d}  {sum(sizes.values()) / 1e6:5.2f} MB  {time.time() - start:5.1f} s")
        for key, value in getattr(case, "report", {}).items():
            print(f"{'':16s} {key}: {value}")


if __name__ == "__main__":
    main()
