# -----------------------------------------------------------------------------
# test_fdxec_model.py
# Unit tests of the reference model
# -----------------------------------------------------------------------------
import pytest

import fdxec_model as fm
from fdxec_model import (EC, EG, EQ, QG, XH, FdxecModel, ModelError, ToneArithmetic,
                         common_phasor, fl, rnd, sat, slip_phasor)

WIDTHS = (16, 17, 18, 19)


# =============================================================================
# Stimulus helpers
# =============================================================================

def rx_word(received, first=False, last=False):
    return ((received[0] & 0x3FFFFF) | (received[1] & 0x3FFFFF) << 22
            | int(first) << 44 | int(last) << 45)


def ref_word(tone, reference, first=False, last=False):
    return ((reference[0] & 0x1FF) | (reference[1] & 0x1FF) << 9 | tone << 18
            | int(first) << 30 | int(last) << 31)


def command(phase=0, slip=0):
    return (slip & 0xF) << 16 | phase


def mem_write(model, field, tone, word):
    assert not model.apb_write(fm.REG_MEM_ADDR, field << 16 | tone)
    assert not model.apb_write(fm.REG_MEM_WDATA0, word & 0xFFFFFFFF)
    assert not model.apb_write(fm.REG_MEM_WDATA1, word >> 32)
    assert not model.apb_write(fm.REG_MEM_CMD, fm.MEM_WRITE)


def mem_fill(model, field, word):
    assert not model.apb_write(fm.REG_MEM_ADDR, field << 16)
    assert not model.apb_write(fm.REG_MEM_WDATA0, word & 0xFFFFFFFF)
    assert not model.apb_write(fm.REG_MEM_WDATA1, word >> 32)
    assert not model.apb_write(fm.REG_MEM_CMD, fm.MEM_FILL)


def mem_read(model, field, tone):
    assert not model.apb_write(fm.REG_MEM_ADDR, field << 16 | tone)
    assert not model.apb_write(fm.REG_MEM_CMD, fm.MEM_READ)
    low, error_low = model.apb_read(fm.REG_MEM_RDATA0)
    high, error_high = model.apb_read(fm.REG_MEM_RDATA1)
    assert not error_low and not error_high
    return high << 32 | low


def pair_word(pair, bits):
    return fm.pack_pair(pair, bits)


def prepared_model(width=18, tone_type=2, config=0x011, echo_sum=(0, 0), tap_sum=(0, 0)):
    model = FdxecModel(width)
    model.apb_write(fm.REG_CONFIG, config)
    mem_fill(model, XH, tone_type << 36)
    mem_fill(model, EC, 0)
    mem_fill(model, EQ, pair_word((1 << (width - 2), 0), width))
    mem_fill(model, EG, pair_word(echo_sum, 19))
    mem_fill(model, QG, pair_word(tap_sum, 19))
    return model


def run_symbol(model, tones=4, received=(4096, 0), reference=(16, 0), phase=0, slip=0):
    model.start_symbol(command(phase, slip))
    outputs = []
    for tone in range(tones):
        first, last = tone == 0, tone == tones - 1
        outputs.append(model.tone(rx_word(received, first, last),
                                  ref_word(tone, reference, first, last)))
    return outputs, model.end_symbol()


def output_fields(word):
    return {
        "z": (fm.sext(word, 20), fm.sext(word >> 20, 20)),
        "d": (fm.sext(word >> 40, 7), fm.sext(word >> 47, 7)),
        "type": word >> 54 & 7,
        "first": word >> 57 & 1,
    }


# =============================================================================
# Helpers
# =============================================================================

@pytest.mark.parametrize("value, shift, expected", [
    (3, 1, 2), (-3, 1, -2), (1, 1, 1), (-1, 1, -1),
    (5, 2, 1), (-5, 2, -1), (6, 2, 2), (-6, 2, -2), (7, 2, 2), (-7, 2, -2),
    (2, 2, 1), (-2, 2, -1), (1, 2, 0), (-1, 2, 0),
    (123, 0, 123), (-123, 0, -123),
    (2 ** 30 - 256, 12, 262144), (-(2 ** 30 - 2048), 12, -262144),
])
def test_rnd_ties_away_from_zero(value, shift, expected):
    assert rnd(value, shift) == expected


@pytest.mark.parametrize("value, bits, expected", [
    (524288, 20, 524287), (524287, 20, 524287), (-524288, 20, -524288),
    (-524289, 20, -524288), (0, 20, 0), (8388608, 24, 8388607),
    (-2097157, 22, -2097152), (262144, 19, 262143), (-262145, 19, -262144),
])
def test_sat_limits(value, bits, expected):
    assert sat(value, bits) == expected


@pytest.mark.parametrize("value, shift, expected", [
    (-1, 3, -1), (7, 3, 0), (8, 3, 1), (-8, 3, -1), (-9, 3, -2),
])
def test_floor_shift(value, shift, expected):
    assert fl(value, shift) == expected


def test_phase_table_points():
    assert common_phasor(0) == (32767, 0)
    assert common_phasor(0x4000) == (0, -32767)
    assert common_phasor(0x2000) == (23170, -23170)
    assert common_phasor(0x403F) == (0, -32767)


# =============================================================================
# Steps on hand-computed cases
# =============================================================================

@pytest.mark.parametrize("width", WIDTHS)
def test_unit_tap_gives_quarter(width):
    math = ToneArithmetic(width)
    unit = (1 << (width - 2), 0)
    assert math.equalize((1000, -2004), unit) == (250, -501)
    assert math.equalize((2, -2), unit) == (1, -1)
    assert math.equalize((6, -10), unit) == (2, -3)


@pytest.mark.parametrize("width", WIDTHS)
def test_zero_echo_coefficient_gives_received(width):
    math = ToneArithmetic(width)
    echo = math.echo((0, 0), (255, -256))
    assert echo == (0, 0)
    assert math.residual((-2097152, 2097151), echo) == (-2097152, 2097151)


def test_echo_scaling():
    math = ToneArithmetic(18)
    # h of 64 is a gain of 1 at W = 18
    assert math.echo((64, 0), (100, -37)) == (100, -37)
    assert math.echo((32, 32), (3, 0)) == (2, 2)


def test_slip_of_phase_zero():
    assert slip_phasor(0, 3, 1000) == (32767, 0)
    assert slip_phasor(5, 4, 16384) == (32767, 0)
    assert slip_phasor(7, 0, 1000) is None
    math = ToneArithmetic(18)
    echo_coef, tap = math.rotate_slip((100000, -3), (-50001, 7), (32767, 0))
    assert echo_coef == (99997, -3)
    assert tap == (-49999, 7)


def test_slip_phase_per_tone():
    # s = -1, STEP = 0x0400: (s * STEP) mod 2^16 = 0xFC00, tone 3 gives 0xF400
    assert slip_phasor(3, -1, 0x0400) == (fm.COS[0x3D0], fm.SIN[0x3D0])
    assert slip_phasor(1, 2, 0x2000) == (0, 32767)


def test_quarter_turn_common_phase():
    math = ToneArithmetic(18)
    phasor = common_phasor(0x4000)
    tap = math.phase_tap((65536, 0), phasor)
    assert tap == (0, -65534)
    assert math.equalize((4000, 0), tap) == (0, -1000)


def test_tap_first_rounding_is_part_of_result():
    math = ToneArithmetic(18)
    phasor = common_phasor(0x4000)
    assert math.equalize((4, 0), math.phase_tap((65536, 0), phasor)) == (0, -1)
    # rounding the unit tap first leaves 65534, so 2 / 4 rounds down to 0
    assert math.equalize((2, 0), math.phase_tap((65536, 0), phasor)) == (0, 0)
    assert math.equalize((0, 2), (65536, 0)) == (0, 1)


@pytest.mark.parametrize("tone_type, equalized, expected", [
    (0, (300000, -300000), (0, 0)),
    (1, (0, -1), (1, -1)),
    (1, (524287, -524288), (1, -1)),
    (2, (0, -1), (1, -1)),
    (2, (262144, -262145), (1, -1)),
    (3, (131071, 131072), (1, 3)),
    (3, (-131072, -131073), (-1, -3)),
    (3, (524287, -524288), (3, -3)),
    (4, (65536, 196608), (3, 7)),
    (4, (524287, -196609), (7, -7)),
    (4, (-262144, -262145), (-7, -7)),
    (5, (229376, 229375), (15, 13)),
    (5, (-524288, -32768), (-15, -1)),
    (6, (245760, -16385), (31, -3)),
    (6, (524287, -1), (31, -1)),
    (7, (253952, 253951), (63, 61)),
    (7, (-253953, -524288), (-63, -63)),
])
def test_slicer_levels(tone_type, equalized, expected):
    assert ToneArithmetic.slice(equalized, tone_type) == expected


@pytest.mark.parametrize("tone_type, equalized, expected", [
    (0, (300000, -300000), (0, 0)),
    (1, (1000, -1000), (130072, -130072)),
    (3, (131072, 0), (65536, 65536)),
    (7, (253951, -8191), (-4095, 4095)),
])
def test_error_levels(tone_type, equalized, expected):
    math = ToneArithmetic(18)
    decision = math.slice(equalized, tone_type)
    assert math.error(decision, equalized, tone_type) == expected


def test_pilot_error():
    assert ToneArithmetic.pilot_error((1024, 0), (1, 1)) == -4
    assert ToneArithmetic.pilot_error((-128, 640), (-1, 1)) == -2
    assert ToneArithmetic.pilot_error((0, 524287), (1, 1)) == 2048


def test_gradients_by_hand():
    math = ToneArithmetic(18)
    assert math.echo_gradient((4096, 0), (16, 0), 2) == (16, 0)
    assert math.echo_gradient((4096, 0), (0, 16), 2) == (0, -16)
    assert math.echo_gradient((4096, 0), (16, 0), 0) == (0, 0)
    assert math.tap_gradient((130048, 131072), (32767, 0), (4096, 0), 2) == (127, 128)
    assert math.tap_gradient((130048, 131072), (32767, 0), (4096, 0), 0) == (0, 0)


# =============================================================================
# Saturation points
# =============================================================================

def test_saturation_slip_rotation():
    math = ToneArithmetic(18)
    top = 131071
    echo_coef, tap = math.rotate_slip((top, top), (top, top), (23170, 23170))
    assert echo_coef == (0, 131071)
    assert tap == (131071, 0)
    echo_coef, tap = math.rotate_slip((-131072, -131072), (-131072, -131072), (23170, 23170))
    assert echo_coef == (0, -131072)
    assert tap == (-131072, 0)
    assert math.hits["slip_echo", "+"] == 1 and math.hits["slip_echo", "-"] == 1
    assert math.hits["slip_tap", "+"] == 1 and math.hits["slip_tap", "-"] == 1


@pytest.mark.parametrize("width", WIDTHS)
def test_echo_cannot_saturate(width):
    math = ToneArithmetic(width)
    low = -(1 << (width - 1))
    assert math.echo((low, low), (-256, 255)) == (1046528, 2048)
    assert math.echo((low, low), (-256, -256)) == (0, 1048576)
    assert not any(sign in "+-" for point, sign in math.hits)


def test_saturation_residual():
    math = ToneArithmetic(18)
    assert math.residual((2097151, -2097152), (-1, 1)) == (2097151, -2097152)
    assert math.hits["residual", "+"] == 1 and math.hits["residual", "-"] == 1


def test_saturation_phase_tap():
    math = ToneArithmetic(18)
    assert math.phase_tap((131071, 131071), common_phasor(0x2000)) == (131071, 0)
    assert math.phase_tap((131071, 131071), common_phasor(0xA000)) == (-131072, 0)


def test_saturation_equalized():
    math = ToneArithmetic(18)
    assert math.equalize((2097151, -2097152), (131071, 0)) == (524287, -524288)
    assert math.hits["equalized", "+"] == 1 and math.hits["equalized", "-"] == 1


def test_saturation_error_clamp():
    math = ToneArithmetic(18)
    # an inconsistent decision, only to reach the clamp
    assert math.error((1, -1), (-524288, 524287), 2) == (524287, -524288)
    # from a real decision the error stays inside 20 bits
    decision = math.slice((-524288, 524287), 2)
    assert math.error(decision, (-524288, 524287), 2) == (393216, -393215)


def test_saturation_pilot_sum():
    math = ToneArithmetic(18)
    assert math.pilot_sum(8388507, 2048) == 8388607
    assert math.pilot_sum(-8388603, -2048) == -8388608
    assert math.pilot_sum(100, -2048) == -1948


def test_saturation_echo_gradient():
    math = ToneArithmetic(18)
    assert math.echo_gradient((-2097152, -2097152), (-256, -256), 2) == (262143, 0)
    assert math.echo_gradient((2097151, -2097152), (-256, -256), 2) == (0, 262143)


def test_saturation_tap_gradient():
    math = ToneArithmetic(18)
    gradient = math.tap_gradient((-393215, -393215), common_phasor(0x2000), (-2097152, 0), 2)
    assert gradient == (0, 262143)
    assert math.hits["error_phase", "-"] == 1
    assert math.hits["tap_gradient", "+"] == 1


def test_saturation_sums_and_update():
    math = ToneArithmetic(18)
    assert math.gradient_sum("echo_sum", (262000, -262000), (1000, -1000), False) == (262143, -262144)
    assert math.gradient_sum("echo_sum", (262000, -262000), (1000, -1000), True) == (1000, -1000)
    assert math.update("echo_update", (131071, -131072), (262143, -262144), 0) == (131071, -131072)
    assert math.update("tap_update", (131000, -131000), (262143, -262144), 2) == (131071, -131072)
    assert math.update("tap_update", (100, -100), (5, -5), 1) == (103, -103)


# =============================================================================
# Symbols through the port model
# =============================================================================

def test_sums_restart_on_block_start_and_slip():
    model = prepared_model(echo_sum=(5, -7), tap_sum=(3, 4))
    run_symbol(model)
    assert fm.unpack_pair(mem_read(model, EG, 1), 19) == (16, 0)
    run_symbol(model)
    assert fm.unpack_pair(mem_read(model, EG, 1), 19) == (32, 0)
    run_symbol(model, slip=1)
    assert fm.unpack_pair(mem_read(model, EG, 1), 19) == (16, 0)
    run_symbol(model)
    assert fm.unpack_pair(mem_read(model, EG, 1), 19) == (32, 0)


@pytest.mark.parametrize("slip", [0, 1])
def test_tap_sums_restart_only_on_slip(slip):
    models = [prepared_model(), prepared_model()]
    for model, stored in zip(models, [(1000, -1000), (-77, 9)]):
        run_symbol(model)
        for tone in range(4):
            mem_write(model, QG, tone, pair_word(stored, 19))
        run_symbol(model, slip=slip)
    sums = [[mem_read(model, QG, tone) for tone in range(4)] for model in models]
    assert (sums[0] == sums[1]) == bool(slip)


def test_update_at_position_seven():
    model = prepared_model(config=0x011)
    for symbol in range(8):
        assert fm.unpack_pair(mem_read(model, EC, 2), 18) == (0, 0)
        assert fm.unpack_pair(mem_read(model, EQ, 2), 18) == (65536, 0)
        run_symbol(model)
    assert fm.unpack_pair(mem_read(model, EG, 2), 19) == (128, 0)
    assert fm.unpack_pair(mem_read(model, QG, 2), 19) == (1016, 1024)
    assert fm.unpack_pair(mem_read(model, EC, 2), 18) == (64, 0)
    assert fm.unpack_pair(mem_read(model, EQ, 2), 18) == (66044, 512)
    run_symbol(model)
    assert fm.unpack_pair(mem_read(model, EG, 2), 19) != (144, 0)


def test_slip_writes_rotated_coefficients():
    model = prepared_model()
    mem_write(model, EC, 0, pair_word((100000, -3), 18))
    run_symbol(model, slip=1)
    assert fm.unpack_pair(mem_read(model, EC, 0), 18) == (99997, -3)
    assert fm.unpack_pair(mem_read(model, EQ, 0), 18) == (65534, 0)
    run_symbol(model)
    assert fm.unpack_pair(mem_read(model, EQ, 0), 18) == (65534, 0)


def test_update_starts_from_rotated_coefficients():
    model = prepared_model()
    mem_write(model, EC, 0, pair_word((100000, -3), 18))
    for symbol in range(7):
        run_symbol(model, reference=(0, 0))
    assert fm.unpack_pair(mem_read(model, EC, 0), 18) == (100000, -3)
    run_symbol(model, reference=(0, 0), slip=1)
    assert fm.unpack_pair(mem_read(model, EC, 0), 18) == (99997, -3)


def test_history_shifts():
    model = prepared_model(config=0x211)
    run_symbol(model, reference=(5, -6))
    run_symbol(model, reference=(-7, 8))
    word = mem_read(model, XH, 3)
    assert word >> 36 == 2
    assert fm.unpack_pair(word >> 18, 9) == (-7, 8)
    assert fm.unpack_pair(word, 9) == (5, -6)


@pytest.mark.parametrize("config", [0x211, 0x311])
def test_delayed_reference_used_for_echo(config):
    model = prepared_model(config=config)
    mem_fill(model, EC, pair_word((64, 0), 18))
    first, _ = run_symbol(model, received=(4000, 0), reference=(100, 0))
    second, _ = run_symbol(model, received=(4000, 0), reference=(50, 0))
    third, _ = run_symbol(model, received=(4000, 0), reference=(20, 0))
    # d = 2: R = Y - X(n-2), history starts at zero
    assert output_fields(first[0])["z"] == output_fields(second[0])["z"] == (1000, 0)
    assert output_fields(third[0])["z"] == (975, 0)


def test_output_word_and_pilot_sum():
    model = prepared_model(tone_type=1)
    outputs, total = run_symbol(model)
    fields = output_fields(outputs[0])
    assert fields == {"z": (1024, 0), "d": (1, 1), "type": 1, "first": 1}
    assert output_fields(outputs[1])["first"] == 0
    assert total == 0xFFFFF0


def test_pilot_sum_only_from_pilots():
    model = prepared_model(tone_type=2)
    mem_write(model, XH, 3, 1 << 36)
    _, total = run_symbol(model)
    assert total == 0xFFFFFC


@pytest.mark.parametrize("received, tap, phase, expected", [
    # 2 / 4 on a rounded unit tap is 0, and 1 rotated afterwards would be -1
    ((2, 0), (65536, 0), 0x4000, (0, 0)),
    # the tap saturates at 45 degrees, so Z keeps 131071 / 2^18 of R
    ((400000, 0), (131071, 131071), 0x2000, (199998, 0)),
])
def test_tap_first_through_port(received, tap, phase, expected):
    model = prepared_model(tone_type=7)
    mem_fill(model, EQ, pair_word(tap, 18))
    outputs, _ = run_symbol(model, received=received, phase=phase)
    assert output_fields(outputs[0])["z"] == expected


def test_excluded_tone():
    model = prepared_model(tone_type=0, echo_sum=(9, 9), tap_sum=(9, 9))
    outputs, total = run_symbol(model)
    assert output_fields(outputs[0]) == {"z": (1024, 0), "d": (0, 0), "type": 0, "first": 1}
    assert total == 0
    assert mem_read(model, EG, 0) == 0 and mem_read(model, QG, 0) == 0


# =============================================================================
# Type write
# =============================================================================

def type_write(model, tone, tone_type):
    assert not model.apb_write(fm.REG_MEM_ADDR, tone)
    assert not model.apb_write(fm.REG_MEM_WDATA1, tone_type << 4)
    return model.apb_write(fm.REG_MEM_CMD, fm.MEM_TYPE)


def test_type_write_when_idle():
    model = prepared_model(config=0x211)
    run_symbol(model, reference=(5, -6))
    assert not type_write(model, 2, 7)
    word = mem_read(model, XH, 2)
    assert word >> 36 == 7
    assert fm.unpack_pair(word >> 18, 9) == (5, -6)
    outputs, _ = run_symbol(model)
    assert output_fields(outputs[2])["type"] == 7


def test_type_write_during_symbol_merges_at_write_back():
    model = prepared_model()
    model.start_symbol(command())
    model.tone(rx_word((4096, 0), first=True), ref_word(0, (16, 0), first=True))
    assert not type_write(model, 3, 1)
    assert model.pending_type == (3, 1)
    with pytest.raises(ModelError):
        model.apb_read(fm.REG_ID)
    outputs = [model.tone(rx_word((4096, 0), last=tone == 3), ref_word(tone, (16, 0), last=tone == 3))
               for tone in (1, 2, 3)]
    assert output_fields(outputs[2])["type"] == 2
    assert model.end_symbol() == 0
    assert model.pending_type is None
    assert mem_read(model, XH, 3) >> 36 == 1
    outputs, total = run_symbol(model)
    assert output_fields(outputs[3])["type"] == 1
    assert total == 0xFFFFFC


def test_type_write_to_passed_tone_waits_for_next_symbol():
    model = prepared_model()
    model.start_symbol(command())
    model.tone(rx_word((4096, 0), first=True), ref_word(0, (16, 0), first=True))
    model.tone(rx_word((4096, 0)), ref_word(1, (16, 0)))
    assert not type_write(model, 0, 4)
    model.tone(rx_word((4096, 0), last=True), ref_word(2, (16, 0), last=True))
    model.end_symbol()
    assert model.pending_type == (0, 4)
    outputs, _ = run_symbol(model)
    assert output_fields(outputs[0])["type"] == 2
    assert mem_read(model, XH, 0) >> 36 == 4


# =============================================================================
# Core reset and resynchronization
# =============================================================================

def test_resynchronization_after_core_reset():
    model = prepared_model(config=0x255)
    model.apb_write(fm.REG_SLIP_STEP, 0x100)
    for symbol in range(3):
        run_symbol(model)
    model.start_symbol(command(phase=0x1111))
    assert model.tone(rx_word((4096, 0), first=True), ref_word(0, (16, 0), first=True)) is not None
    model.core_reset()
    assert model.apb_read(fm.REG_STATUS) == (4, False)
    assert model.apb_read(fm.REG_CONFIG) == (0x255, False)
    assert model.core_config == 0 and model.core_slip_step == 0

    # rest of the interrupted symbol
    for tone in (1, 2, 3):
        assert model.tone(rx_word((4096, 0), last=tone == 3), ref_word(tone, (16, 0), last=tone == 3)) is None
    assert model.end_symbol() is None

    # the next symbol is dropped with its command
    outputs, total = run_symbol(model, phase=0x2222)
    assert outputs == [None] * 4 and total is None

    # then the port runs again from block position 0 with a cleared configuration
    outputs, total = run_symbol(model, phase=0x4000)
    assert output_fields(outputs[0])["z"] == (0, -1024)
    assert total == 0
    assert fm.unpack_pair(mem_read(model, EG, 0), 19) == (16, 0)
    assert model.operands is None and model.symbols_done == 1
    assert not model.apb_write(fm.REG_CONFIG, 0x255)
    assert model.apb_read(fm.REG_STATUS) == (0, False)


@pytest.mark.parametrize("address", [fm.REG_CONFIG, fm.REG_SLIP_STEP])
def test_cfg_lost_cleared_by_either_register(address):
    model = FdxecModel(18)
    assert model.apb_read(fm.REG_STATUS) == (4, False)
    model.apb_write(address, 1)
    assert model.apb_read(fm.REG_STATUS) == (0, False)
    model.core_reset()
    assert model.apb_read(fm.REG_STATUS) == (4, False)


def test_reset_drops_command_queued_before_first_tone():
    model = prepared_model()
    run_symbol(model)
    model.start_symbol(command(phase=0x1000))
    model.core_reset()
    assert not model.queue
    model.start_symbol(command(phase=0x2000))
    model.start_symbol(command(phase=0x3000))
    with pytest.raises(ModelError):
        model.start_symbol(command())


def test_reset_aborts_pending_type_write():
    model = prepared_model()
    model.start_symbol(command())
    model.tone(rx_word((4096, 0), first=True), ref_word(0, (16, 0), first=True))
    type_write(model, 3, 1)
    model.core_reset()
    assert model.pending_type is None
    assert model.apb_read(fm.REG_STATUS) == (6, False)


# =============================================================================
# APB registers
# =============================================================================

def test_register_reset_values():
    model = FdxecModel(18)
    expected = {
        fm.REG_ID: 0x46445843, fm.REG_CONFIG: 0, fm.REG_SLIP_STEP: 0, fm.REG_STATUS: 4,
        fm.REG_MEM_ADDR: 0, fm.REG_MEM_WDATA0: 0, fm.REG_MEM_WDATA1: 0,
        fm.REG_MEM_RDATA0: 0, fm.REG_MEM_RDATA1: 0,
    }
    for address, value in expected.items():
        assert model.apb_read(address) == (value, False)


def test_register_masks():
    model = FdxecModel(18)
    for address, value in [(fm.REG_CONFIG, 0x3FF), (fm.REG_SLIP_STEP, 0xFFFF),
                           (fm.REG_MEM_ADDR, 0x70FFF), (fm.REG_MEM_WDATA0, 0xFFFFFFFF),
                           (fm.REG_MEM_WDATA1, 0x7F)]:
        assert not model.apb_write(address, 0xFFFFFFFF)
        assert model.apb_read(address) == (value, False)
    assert model.core_config == 0x3FF and model.core_slip_step == 0xFFFF


def test_apb_reset_keeps_core_copy():
    model = FdxecModel(18)
    model.apb_write(fm.REG_CONFIG, 0x123)
    model.apb_write(fm.REG_SLIP_STEP, 0x4567)
    model.apb_write(fm.REG_MEM_ADDR, 0x10005)
    model.apb_reset()
    for address in (fm.REG_CONFIG, fm.REG_SLIP_STEP, fm.REG_MEM_ADDR, fm.REG_STATUS):
        assert model.apb_read(address) == (0, False)
    assert model.core_config == 0x123 and model.core_slip_step == 0x4567


@pytest.mark.parametrize("address", [0x028, 0x02C, 0x100, 0xFFC, 0x002])
def test_unmapped_addresses(address):
    model = FdxecModel(18)
    assert model.apb_read(address) == (0, True)
    assert model.apb_write(address, 0x1234)


@pytest.mark.parametrize("address", [fm.REG_ID, fm.REG_STATUS, fm.REG_MEM_RDATA0, fm.REG_MEM_RDATA1])
def test_read_only_writes(address):
    model = FdxecModel(18)
    before = model.apb_read(address)
    assert model.apb_write(address, 0xFFFFFFFF)
    assert model.apb_read(address) == before


@pytest.mark.parametrize("mem_addr, cmd, error", [
    (0x00000, 0, True), (0x00000, 5, True), (0x00000, 6, True), (0x00000, 7, True),
    (0x50000, 1, True), (0x70000, 3, True), (0x50000, 4, True),
    (0x00F00, 1, True), (0x10FFF, 2, True), (0x00F00, 4, True),
    (0x10FFF, 3, False), (0x40EFF, 1, False), (0x00EFF, 4, False),
])
def test_memory_command_errors(mem_addr, cmd, error):
    model = FdxecModel(18)
    model.apb_write(fm.REG_MEM_ADDR, mem_addr)
    assert model.apb_write(fm.REG_MEM_CMD, cmd) == error


def test_failed_command_changes_nothing():
    model = FdxecModel(18)
    mem_write(model, EQ, 7, 0x12_3456_789A)
    assert mem_read(model, EQ, 7) == 0x12_3456_789A
    model.apb_write(fm.REG_MEM_ADDR, 0x50007)
    model.apb_write(fm.REG_MEM_WDATA0, 0)
    assert model.apb_write(fm.REG_MEM_CMD, 2)
    assert model.apb_write(fm.REG_MEM_CMD, 1)
    assert model.apb_read(fm.REG_MEM_RDATA0) == (0x3456789A, False)
    assert model.read_word(EQ, 7) == 0x12_3456_789A


def test_write_overwrites_and_banks():
    model = FdxecModel(18)
    mem_write(model, QG, 100, 0x7F_FFFF_FFFF)
    mem_write(model, QG, 100, 0x01_0000_0002)
    mem_write(model, QG, 101, 0x55_5555_5555)
    assert mem_read(model, QG, 100) == 0x01_0000_0002
    assert model.memory[QG][0][50] == 0x01_0000_0002
    assert model.memory[QG][1][50] == 0x55_5555_5555


def test_fill_covers_both_banks():
    model = FdxecModel(18)
    mem_fill(model, EG, 0x3_0000_0001)
    assert all(word == 0x3_0000_0001 for bank in model.memory[EG] for word in bank)
    assert mem_read(model, EG, 3839) == 0x3_0000_0001


def test_config_taken_at_first_tone():
    model = prepared_model(config=0x011)
    model.start_symbol(command())
    model.tone(rx_word((4096, 0), first=True), ref_word(0, (16, 0), first=True))
    model.apb_write(fm.REG_CONFIG, 0x2FF)
    assert model.operands.mu_e == 1 and model.operands.delay == 0
    model.tone(rx_word((4096, 0), last=True), ref_word(1, (16, 0), last=True))
    model.end_symbol()
    model.start_symbol(command())
    model.tone(rx_word((4096, 0), first=True), ref_word(0, (16, 0), first=True))
    assert model.operands.mu_e == 15 and model.operands.delay == 2


# =============================================================================
# Coefficient width
# =============================================================================

def test_coef_width_from_package(tmp_path):
    (tmp_path / "rtl").mkdir()
    package = tmp_path / "rtl" / "fdxec_pkg.sv"
    package.write_text("package fdxec_pkg;\n  localparam int COEF_W = 17;\nendpackage\n")
    assert fm.coef_width(tmp_path) == 17
    package.write_text("package fdxec_pkg;\nendpackage\n")
    with pytest.raises(ModelError):
        fm.coef_width(tmp_path)


def test_coef_width_default(tmp_path):
    with pytest.warns(UserWarning):
        assert fm.coef_width(tmp_path) == 18


@pytest.mark.parametrize("width", [15, 20])
def test_coef_width_range(width):
    with pytest.raises(ModelError):
        FdxecModel(width)


@pytest.mark.parametrize("width", WIDTHS)
def test_unit_tap_through_port(width):
    model = prepared_model(width=width)
    outputs, _ = run_symbol(model, received=(4096, -8192))
    assert output_fields(outputs[1])["z"] == (1024, -2048)


# =============================================================================
# Resynchronization of the two tone streams after a core reset
# =============================================================================

def stream_flags(length, symbols, start):
    """First flags of a stream of equal symbols, from tone position start on."""
    return [position % length == 0 for position in range(start, length * symbols)]


@pytest.mark.parametrize("length", [32, 128, 3840])
@pytest.mark.parametrize("rx_taken", range(0, 4))
@pytest.mark.parametrize("offset", range(-2, 3))
def test_resync_pairs_streams_whatever_the_phase(length, rx_taken, offset):
    # the reset lands once rx_taken tones of symbol 1 have been taken at rx_,
    # with the reference offset tones ahead of the receive stream
    rx_start = length + rx_taken
    ref_start = rx_start + offset
    rx_index, ref_index = fm.resync_after_reset(stream_flags(length, 6, rx_start),
                                                stream_flags(length, 6, ref_start))
    rx_symbol = (rx_start + rx_index) // length
    ref_symbol = (ref_start + ref_index) // length
    assert rx_symbol == ref_symbol
    # symbol 1 and, once its tone 0 was taken, symbol 2 are lost
    assert rx_symbol == (3 if rx_taken > 0 else 2)


def test_resync_without_the_count_rule_pairs_one_symbol_apart():
    # the reference's first flag comes one tone after the reset, the
    # receive's a whole symbol later: the counts tell them apart
    rx = stream_flags(3840, 4, 3841)
    ref = stream_flags(3840, 4, 3839)
    rx_index, ref_index = fm.resync_after_reset(rx, ref)
    assert (3841 + rx_index) // 3840 == (3839 + ref_index) // 3840 == 3
    assert rx.index(True) + 3841 == 2 * 3840
    assert ref.index(True) + 3839 == 3840
