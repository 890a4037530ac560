import numpy as np

from model import Cimbalom, channel, coefficients, stream
from model_scenarios import coefficient_packets, config, mask, power_for

ALLOC_FIRST = 30
ALLOC_COUNT = 40


def scene(seed=21, spread=0.4):
    ports = [channel.PortChannel(0, power_for(1000, 400.0), spread),
             channel.PortChannel(2, power_for(1000, 400.0), spread)]
    return channel.allocation_scene(ALLOC_FIRST, ALLOC_COUNT, ports, 400.0, seed)


def block(scene_value, index, occasion=0):
    first_rb, nrb, lg, ug = stream.allocation_blocks(ALLOC_FIRST, ALLOC_COUNT)[index]
    return stream.block_packet(occasion, index, first_rb, nrb, lg, ug, *scene_value.block(first_rb, nrb))


def started(load_coefficients=True, **settings):
    core = Cimbalom()
    if load_coefficients:
        core.feed(coefficient_packets())
    core.feed(config(ALLOC_FIRST, ALLOC_COUNT, mask([0, 2]), 1, **settings))
    return core


def headers(core):
    return [stream.parse_header(block.words[0][0]) for block in core.blocks]


def flags(header):
    return (header["length_error"], header["type_error"], header["field_error"])


def test_clean_stream_has_no_error_flags_and_packets_end_with_tlast():
    core = started()
    values = scene()
    for index in range(3):
        core.feed(block(values, index))
    assert [flags(h) for h in headers(core)] == [(0, 0, 0)] * 3
    words = core.outputs()
    lengths = [stream.output_packet_length(h["count"], h["nrb"]) for h in headers(core)]
    assert len(words) == sum(lengths)
    ends = np.cumsum(lengths) - 1
    assert [i for i, (_, tlast) in enumerate(words) if tlast] == list(ends)
    assert not core.drops


def test_block_before_config_is_dropped_as_field_error():
    core = Cimbalom()
    core.feed(coefficient_packets())
    values = scene()
    core.feed(block(values, 0))
    assert not core.blocks
    core.feed(config(ALLOC_FIRST, ALLOC_COUNT, mask([0, 2]), 1))
    core.feed(block(values, 1))
    assert [flags(h) for h in headers(core)] == [(0, 0, 1)]
    assert headers(core)[0]["block_index"] == 1


def test_early_tlast_drops_block_as_length_error_and_next_header_carries_it_once():
    core = started()
    values = scene()
    packet = block(values, 0)
    core.feed(stream.with_length(packet, len(packet) - 1))
    core.feed(block(values, 1))
    core.feed(block(values, 2))
    assert [h["block_index"] for h in headers(core)] == [1, 2]
    assert [flags(h) for h in headers(core)] == [(1, 0, 0), (0, 0, 0)]


def test_late_tlast_drops_block_as_length_error_up_to_its_tlast():
    core = started()
    values = scene()
    packet = block(values, 0)
    core.feed(stream.with_length(packet, len(packet) + 5, fill=packet[1][0]))
    core.feed(block(values, 1))
    assert [h["block_index"] for h in headers(core)] == [1]
    assert flags(headers(core)[0]) == (1, 0, 0)


def test_unknown_type_dropped_up_to_tlast_as_type_error():
    core = started()
    values = scene()
    for code in (0x5A, 0x00, 0xFF):
        core.feed([(stream.set_type(0, code), 0), (123, 0), (stream.set_type(0, stream.BLOCK), 1)])
    core.feed(block(values, 0))
    assert [flags(h) for h in headers(core)] == [(0, 1, 0)]
    assert [kind for kind, _, _ in core.drops] == ["type_error"] * 3


def test_dr12_guard_flags_disagreeing_with_allocation_dropped_as_field_error():
    core = started()
    values = scene()
    first_rb, nrb, lg, ug = stream.allocation_blocks(ALLOC_FIRST, ALLOC_COUNT)[1]
    assert (lg, ug) == (1, 1)
    symbols = values.block(first_rb, nrb, lg=0, ug=1)
    core.feed(stream.block_packet(0, 1, first_rb, nrb, 0, 1, *symbols))
    symbols = values.block(first_rb, nrb, lg=1, ug=0)
    core.feed(stream.block_packet(0, 1, first_rb, nrb, 1, 0, *symbols))
    assert not core.blocks
    assert [reason for _, _, reason in core.drops] == ["guard flags disagree with the allocation"] * 2
    core.feed(block(values, 2))
    assert [flags(h) for h in headers(core)] == [(0, 0, 1)]


def test_block_outside_allocation_and_bad_nrb_are_field_errors():
    core = started()
    words = [0] * 24
    core.feed(stream.block_packet(0, 0, ALLOC_FIRST - 1, 1, 0, 1, words, words))
    words = [0] * 36
    core.feed(stream.block_packet(0, 0, ALLOC_FIRST + ALLOC_COUNT - 1, 2, 1, 0, words, words))
    core.feed([(stream.block_header(0, 0, ALLOC_FIRST, 0, 0, 1), 0), (0, 1)])
    assert [kind for kind, _, _ in core.drops] == ["field_error"] * 3


def test_config_out_of_range_is_field_error_and_keeps_previous_config():
    core = started()
    for bad in ((0, 0, 1), (200, 74, 1), (273, 1, 1), (0, 10, 0)):
        core.feed(stream.config_packet(bad[0], bad[1], 1, bad[2], 0, 0, 0, [0, 0, 0]))
    core.feed(block(scene(), 0))
    assert [kind for kind, _, _ in core.drops] == ["field_error"] * 4
    header = headers(core)[0]
    assert (header["alloc_first_rb"], header["alloc_rb_count"]) == (ALLOC_FIRST, ALLOC_COUNT)
    assert flags(header) == (0, 0, 1)


def test_start_of_packet_inside_block_ends_it_as_length_error_and_takes_config():
    core = started()
    values = scene()
    packet = block(values, 0)
    core.feed(stream.without_tlast(packet[:100]))
    for word, tlast in config(ALLOC_FIRST, ALLOC_COUNT, mask([0]), 1):
        core.push(word, tlast, sop=1)
    core.fft_in_packet = False
    core.feed(block(values, 0))
    header = headers(core)[0]
    assert flags(header) == (1, 0, 0)
    assert header["serving_mask"] == mask([0])


def test_core_reset_mid_packet_then_tail_without_sop_gives_length_error():
    core = started()
    values = scene()
    packet = block(values, 0)
    core.feed(packet[:200])
    core.core_reset()
    core.feed(packet[200:])
    assert not core.blocks
    assert core.drops[-1][2] == "word outside a packet"
    core.feed(coefficient_packets())
    core.feed(config(ALLOC_FIRST, ALLOC_COUNT, mask([0, 2]), 1))
    core.feed(block(values, 1))
    assert [flags(h) for h in headers(core)] == [(1, 0, 0)]


def test_core_reset_restores_defaults_and_invalidates_sets():
    core = started()
    values = scene()
    core.core_reset()
    core.feed(block(values, 0))
    assert not core.blocks and core.drops[-1][2] == "BLOCK before CONFIG"
    core.feed(config(ALLOC_FIRST, ALLOC_COUNT, mask([0, 2]), 1))
    core.feed(block(values, 1))
    header = headers(core)[0]
    assert header["invalid_set"] == 1 and header["field_error"] == 1
    assert not any(care for _, _, care in core.outputs_with_care()[1:])


def test_fft_reset_mid_packet_drops_it_at_next_start_of_packet():
    core = started()
    values = scene()
    packet = block(values, 0)
    core.feed(packet[:50])
    core.fft_reset()
    core.feed(block(values, 1))
    assert [h["block_index"] for h in headers(core)] == [1]
    assert flags(headers(core)[0]) == (1, 0, 0)


def test_dr11_truncated_coef_marks_touched_sets_invalid():
    core = started(ds_threshold=[255, 0, 0])
    values = scene()
    core.feed(block(values, 0))
    assert headers(core)[0]["sets"] == [1, 1] and headers(core)[0]["invalid_set"] == 0

    set_one = stream.coef_packet(32, coefficients.coefficient_sets()[1])
    core.feed(stream.with_length(set_one, 5))
    core.feed(block(values, 1))
    header = headers(core)[1]
    assert header["sets"] == [1, 1]
    assert flags(header) == (1, 0, 0) and header["invalid_set"] == 1
    cares = [care for _, _, care in core.blocks[1].words]
    assert cares[0] and not any(cares[1:])

    core.feed(set_one)
    core.feed(block(values, 2))
    header = headers(core)[2]
    assert flags(header) == (0, 0, 0) and header["invalid_set"] == 0
    assert all(care for _, _, care in core.blocks[2].words)


def test_dr11_overlong_coef_marks_sets_invalid_and_leaves_other_sets_valid():
    core = started()
    words = coefficients.coefficient_sets()[2][:8]
    packet = stream.coef_packet(60, words)
    core.feed(stream.with_length(packet, len(packet) + 1))
    assert core.set_valid == [True, False, False, True]


def test_coef_range_beyond_memory_is_field_error_and_writes_nothing():
    core = started()
    before = list(core.coefficients)
    core.feed(stream.coef_packet(120, [1] * 9))
    core.feed(stream.coef_packet(0, [], count=0))
    assert [kind for kind, _, _ in core.drops] == ["field_error"] * 2
    assert core.coefficients == before and core.set_valid == [True] * 4


def test_care_covers_only_ports_with_invalid_set():
    core = started(load_coefficients=False, ds_threshold=[255, 0, 0])
    core.feed(stream.coef_packet(32, coefficients.coefficient_sets()[1]))
    ports = [channel.PortChannel(0, power_for(1000, 400.0), 0.4),
             channel.PortChannel(2, power_for(1000, 400.0), 0.0)]
    core.feed(block(channel.allocation_scene(ALLOC_FIRST, ALLOC_COUNT, ports, 400.0, 3), 0))
    header = headers(core)[0]
    assert header["sets"] == [1, 0] and header["invalid_set"] == 1
    for slot, chosen in enumerate(header["sets"]):
        cares = [care for _, _, care in core.blocks[0].words[1 + 96 * slot:1 + 96 * (slot + 1)]]
        assert all(cares) == (chosen == 1) and any(cares) == (chosen == 1)
