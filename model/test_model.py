import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import banksia_model as model
import gen_vectors

ADD = model.EQUATION_ADD
ONE = model.FACTOR_ONE
ZERO = model.FACTOR_ZERO


def blend(color_src, color_dst, color_equation, alpha_src=ONE, alpha_dst=ZERO, alpha_equation=ADD, mask=0xF):
    return gen_vectors.blend_register(color_src, color_dst, color_equation, alpha_src, alpha_dst, alpha_equation,
                                      mask)


def rgba(red, green, blue, alpha):
    return model.pack([red, green, blue, alpha])


def color(red, green, blue, alpha):
    return red | green << 16 | blue << 32 | alpha << 48


# conversion

@pytest.mark.parametrize("bits, expected", [
    (0x0000, 0),
    (0x3C00, 255),
    (0x3800, 128),
    (0x37FF, 127),
    (0x3801, 128),
    (0x3400, 64),
    (0x2000, 2),
    (0x1C04, 1),
    (0x3BFF, 255),
    (0x3C01, 255),
    (0x7BFF, 255),
    (0x7C00, 255),
    (0xFC00, 0),
    (0x7E00, 0),
    (0xFE00, 0),
    (0x7C01, 0),
    (0x8000, 0),
    (0xBC00, 0),
    (0x8001, 0),
    (0x0001, 0),
    (0x03FF, 0),
])
def test_fp16_to_unorm8(bits, expected):
    assert model.fp16_to_unorm8(bits) == expected


def test_convert_color_channel_order():
    assert model.convert_color(color(0x3C00, 0x0000, 0x3800, 0x7E00)) == rgba(255, 0, 128, 0)


# blend arithmetic, worked by hand from R(p) = min(255, floor((p + 127) / 255))

def test_round_divide():
    assert model.round_divide(127) == 0
    assert model.round_divide(128) == 1
    assert model.round_divide(255 * 255) == 255
    assert model.round_divide(300 * 255) == 255
    assert model.round_divide(-1) == 0


def test_source_over():
    state = blend(model.FACTOR_SRC_ALPHA, model.FACTOR_ONE_MINUS_SRC_ALPHA, ADD)
    source = rgba(200, 100, 50, 128)
    destination = rgba(10, 20, 30, 255)
    # red 200 x 128 + 10 x 127 = 26870, green 12800 + 2540 = 15340, blue 6400 + 3810 = 10210
    assert model.blend_sample(state, 0, source, destination) == rgba(105, 60, 40, 128)


def test_add_saturates():
    state = blend(ONE, ONE, ADD, ONE, ONE, ADD)
    assert model.blend_sample(state, 0, rgba(200, 0, 255, 100), rgba(100, 0, 1, 100)) == rgba(255, 0, 255, 200)


def test_subtract_clamps_at_zero():
    state = blend(ONE, ONE, model.EQUATION_SUBTRACT, ONE, ONE, model.EQUATION_REVERSE_SUBTRACT)
    assert model.blend_sample(state, 0, rgba(50, 200, 0, 10), rgba(100, 20, 0, 30)) == rgba(0, 180, 0, 20)


def test_min_max_ignore_factors():
    state = blend(model.FACTOR_SRC_ALPHA, model.FACTOR_SRC_ALPHA, model.EQUATION_MIN,
                  model.FACTOR_ZERO, model.FACTOR_ZERO, model.EQUATION_MAX)
    assert model.blend_sample(state, 0, rgba(100, 7, 0, 128), rgba(200, 3, 0, 64)) == rgba(100, 3, 0, 128)


def test_constant_factors():
    state = blend(model.FACTOR_CONST_COLOR, model.FACTOR_ONE_MINUS_CONST_ALPHA, ADD,
                  model.FACTOR_CONST_ALPHA, ZERO, ADD)
    constant = rgba(51, 0, 255, 102)
    # red 255 x 51 + 255 x 153 = 52020 -> 204, alpha 255 x 102 -> 102
    assert model.blend_sample(state, constant, rgba(255, 0, 0, 255), rgba(255, 0, 0, 0)) == rgba(204, 0, 0, 102)


def test_destination_factors():
    state = blend(model.FACTOR_DST_COLOR, model.FACTOR_ONE_MINUS_DST_ALPHA, ADD,
                  model.FACTOR_ONE_MINUS_DST_COLOR, model.FACTOR_DST_ALPHA, ADD)
    # red 100 x 50 + 50 x 55 = 7750 -> 30, alpha 255 x 55 + 200 x 200 = 54025 -> 212
    assert model.blend_sample(state, 0, rgba(100, 0, 0, 255), rgba(50, 0, 0, 200)) == rgba(30, 0, 0, 212)


def test_source_alpha_saturate():
    saturate = model.FACTOR_SRC_ALPHA_SATURATE
    state = blend(saturate, ZERO, ADD, saturate, ZERO, ADD)
    # factor min(200, 255 - 100) = 155 for color, 255 for alpha: 100 x 155 = 15500 -> 61
    assert model.blend_sample(state, 0, rgba(100, 255, 0, 200), rgba(0, 0, 0, 100)) == rgba(61, 155, 0, 200)


def test_reserved_codes():
    state = blend(model.FACTOR_RESERVED, ONE, 5, ONE, model.FACTOR_RESERVED, 7)
    assert model.blend_sample(state, 0, rgba(10, 20, 30, 40), rgba(1, 2, 3, 4)) == rgba(1, 2, 3, 40)


def test_write_mask_keeps_destination():
    state = blend(ONE, ZERO, ADD, ONE, ZERO, ADD, mask=0b1001)
    assert model.blend_sample(state, 0, rgba(10, 20, 30, 40), rgba(1, 2, 3, 4)) == rgba(10, 2, 3, 40)


def test_reset_state_passes_source():
    assert model.blend_sample(model.BLEND_RESET, 0, rgba(9, 8, 7, 6), rgba(1, 2, 3, 4)) == rgba(9, 8, 7, 6)


# words and tiles

def test_coverage_bit():
    assert model.coverage_bit(0, 0) == 0
    assert model.coverage_bit(0, 4) == 4
    assert model.coverage_bit(1, 3) == 11
    assert model.coverage_bit(1, 5) == 13


def red_clear_block():
    block = model.Block()
    block.write_register("clear_color", rgba(255, 0, 0, 255))
    block.command(model.COMMAND_APPLY)
    block.pixel(model.make_record(0, 0, 0, 0x0042))
    block.command(model.COMMAND_FAST_CLEAR)
    return block


def test_first_write_to_cleared_word_fills_uncovered_samples():
    block = red_clear_block()
    block.pixel(model.make_record(color(0, 0x3C00, 0, 0x3C00), 0x0001, 3, 0x0042))
    words = block.tile_words(0x0042)
    red = rgba(255, 0, 0, 255)
    assert words[6] == [rgba(0, 255, 0, 255)] + [red] * 7
    slot = block.slots[block.find(0x0042)]
    assert not slot.cleared[6]
    assert slot.cleared[7]
    assert slot.equal[6] == 0b10


def test_zero_coverage_keeps_word_cleared():
    block = red_clear_block()
    block.pixel(model.make_record(color(0, 0x3C00, 0, 0x3C00), 0x0000, 3, 0x0042))
    slot = block.slots[block.find(0x0042)]
    assert all(slot.cleared)


def test_clear_color_belongs_to_slot():
    block = red_clear_block()
    block.pixel(model.make_record(color(0, 0x3C00, 0, 0x3C00), 0xFFFF, 0, 0x0042))
    block.write_register("clear_color", rgba(0, 0, 255, 255))
    block.command(model.COMMAND_APPLY)
    red = rgba(255, 0, 0, 255)
    assert block.tile_words(0x0042)[5] == [red] * 8
    block.command(model.COMMAND_FLUSH)
    beats = block.evictions[-1]
    assert len(beats) == 32
    assert beats[5].data == [red] * 8 and beats[5].equal == 0b11
    assert block.tile_words(0x0042)[5] == [red] * 8


def test_cleared_tile_moves_as_one_beat():
    block = red_clear_block()
    block.command(model.COMMAND_FLUSH)
    beats = block.evictions[-1]
    assert beats == [model.Beat(0x0042, 0, [rgba(255, 0, 0, 255)] + [0] * 7, 0b11, True, True)]
    block.write_register("clear_color", 0)
    block.command(model.COMMAND_APPLY)
    block.pixel(model.make_record(0, 0, 0, 0x0042))
    slot = block.slots[block.find(0x0042)]
    assert all(slot.cleared) and slot.clear_color == rgba(255, 0, 0, 255) and not slot.dirty


def test_fast_clear_leaves_l2_tiles():
    block = model.Block()
    block.l2.preload_clear(0x0007, rgba(1, 2, 3, 4))
    block.write_register("clear_color", rgba(9, 9, 9, 9))
    block.command(model.COMMAND_APPLY)
    block.command(model.COMMAND_FAST_CLEAR)
    assert block.tile_words(0x0007)[0] == [rgba(1, 2, 3, 4)] * 8


def test_victims_in_round_robin_order():
    block = model.Block()
    for tile in range(5):
        block.pixel(model.make_record(color(0x3C00, 0, 0, 0x3C00), 0x0001, 0, tile))
    assert [slot.tile for slot in block.slots] == [4, 1, 2, 3]
    assert block.evictions[-1][0].tile == 0
    assert block.tile_words(0)[0][0] == rgba(255, 0, 0, 255)


def test_core_reset_loses_dirty_tiles():
    block = model.Block()
    block.pixel(model.make_record(color(0x3C00, 0, 0, 0x3C00), 0x0001, 0, 0x0009))
    block.core_reset()
    assert block.tile_words(0x0009)[0][0] == 0
    assert block.applied_blend == model.BLEND_RESET


def test_commands_take_effect_in_cut_order():
    block = model.Block()
    half = color(0x3800, 0x3800, 0x3800, 0x3800)
    block.run([
        ("record", model.make_record(half, 0x0001, 0, 0x0001)),
        ("register", "blend", blend(ONE, ONE, ADD, ONE, ONE, ADD)),
        ("command", model.COMMAND_APPLY),
        ("record", model.make_record(half, 0x0001, 0, 0x0001)),
    ])
    assert block.tile_words(0x0001)[0][0] == rgba(255, 255, 255, 255)


def test_stray_fill_beats_are_dropped():
    receiver = model.FillReceiver()
    l2 = model.L2Slice()
    receiver.beat(l2.fill_beats(0x0005)[0])
    receiver.request(0x0003)
    beats = l2.fill_beats(0x0003)
    receiver.beat(beats[1])
    receiver.beat(beats[0])
    receiver.beat(beats[0])
    receiver.beat(model.clear_tile_beat(0x0003, 0))
    receiver.beat(l2.fill_beats(0x0004)[1])
    done = [receiver.beat(beat) for beat in beats[1:]]
    assert done == [False] * 30 + [True]
    assert receiver.dropped == 5
    assert [beat.beat for beat in receiver.taken] == list(range(32))


def test_dropped_count_saturates():
    receiver = model.FillReceiver()
    for _ in range(300):
        receiver.beat(model.clear_tile_beat(0x0001, 0))
    assert receiver.dropped == 255


# timing

def test_conflict_free_latency():
    assert model.schedule([(0, 1, 0)], lanes=8) == [(0, 3, 11)]
    assert model.schedule([(0, 1, 0)], lanes=4) == [(0, 3, 13)]


def test_issue_rate():
    stream = [(edge, 1, edge % 16) for edge in range(8)]
    issues = [issue for _, issue, _ in model.schedule(stream, lanes=8)]
    assert issues == [3, 5, 7, 9, 11, 13, 15, 17]
    issues = [issue for _, issue, _ in model.schedule(stream, lanes=4)]
    assert issues == [3, 7, 11, 15, 19, 23, 27, 31]


def test_same_address_spacing():
    assert model.same_address_spacing(8) == 7
    assert model.same_address_spacing(4) == 8
    assert model.scoreboard_entries(8) == 6
    assert model.scoreboard_entries(4) == 7
    assert model.schedule([(0, 1, 3), (1, 1, 3)], lanes=8) == [(0, 3, 11), (1, 10, 18)]
    assert model.schedule([(0, 1, 3), (1, 1, 3)], lanes=4) == [(0, 3, 13), (1, 11, 21)]
    assert model.schedule([(0, 1, 3), (1, 2, 3)], lanes=8) == [(0, 3, 11), (1, 5, 13)]


def test_records_one_cycle_apart():
    assert model.schedule([(0, 1, 0), (1, 1, 1)], lanes=4) == [(0, 3, 13), (1, 7, 17)]


def test_bypass_returns_credit():
    # every record at the issue rate takes the bypass, so no credit may be lost
    for lanes in (4, 8):
        spacing = 16 // lanes
        stream = [(spacing * index, 1, index % 16) for index in range(70)]
        for accepted, issue, last_write in model.schedule(stream, lanes=lanes):
            assert accepted % spacing == 0
            assert last_write - accepted == (13 if lanes == 4 else 11)


def test_full_queue_stops_port():
    stream = [(0, 1, index % 16) for index in range(100)]
    accepted = [edge for edge, _, _ in model.schedule(stream, lanes=4)]
    assert accepted[:88] == list(range(88))
    assert accepted[88:92] == [89, 93, 97, 101]


# vector file

def test_vector_file_is_current():
    with open(gen_vectors.OUTPUT) as handle:
        committed = handle.read()
    assert committed == gen_vectors.generate()


def test_vector_file_layout():
    cases = gen_vectors.build_cases()
    assert 200 <= len(cases) <= 4096
    assert cases == sorted(cases, key=lambda item: (item[0], item[1]))
    blends = [model.decode_blend(case[0]) for case in cases]
    for key in ("color_src", "color_dst", "alpha_src", "alpha_dst"):
        assert {state[key] for state in blends} == set(range(16))
    for key in ("color_equation", "alpha_equation"):
        assert {state[key] for state in blends} == set(range(8))
    assert {state["write_mask"] for state in blends} == set(range(16))
