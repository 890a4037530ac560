import random

import pytest

from model import caseio, stream


def test_re_word_round_trip_with_extremes():
    generator = random.Random(1)
    cases = [[(-32768, 32767)] * 4, [(0, 0)] * 4, [(32767, -32768), (1, -1), (-1, 1), (0, 0)]]
    cases += [[(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
               for _ in range(4)] for _ in range(200)]
    for samples in cases:
        assert stream.unpack_re(stream.re_word(samples)) == samples


def test_re_word_layout_puts_antenna_q_above_i():
    word = stream.re_word([(1, 2), (3, 4), (5, 6), (-1, -2)])
    assert word & 0xFFFF == 1 and (word >> 16) & 0xFFFF == 2
    assert (word >> 96) & 0xFFFF == 0xFFFF and (word >> 112) & 0xFFFF == 0xFFFE


def test_re_word_rejects_samples_outside_int16():
    with pytest.raises(ValueError):
        stream.re_word([(32768, 0)] + [(0, 0)] * 3)


def test_re_array_packing_matches_word_packing():
    samples = [[(a * 100 - 7, -a) for a in range(4)], [(-32768, 32767)] * 4]
    words = stream.re_words(samples)
    assert words == [stream.re_word(row) for row in samples]
    assert stream.unpack_re_array(words).tolist() == [[list(s) for s in row] for row in samples]


def test_estimate_word_round_trip():
    low = [(1, -1), (2, -2), (3, -3), (4, -4)]
    high = [(-32768, 32767)] * 4
    assert stream.unpack_estimate(stream.estimate_word(low, high)) == (low, high)


def test_coef_word_round_trip():
    taps = [-32768, 32767, 16384, -1]
    assert stream.unpack_coef(stream.coef_word(taps)) == taps


def test_config_word_round_trip_and_type():
    word = stream.config_word(17, 256, 0xABC, 3, 0x48, 0x1234, 0xDEADBEEF, [250, 200, 100])
    assert stream.packet_type(word) == stream.CONFIG
    assert stream.parse_config(word) == {
        "alloc_first_rb": 17, "alloc_rb_count": 256, "serving_mask": 0xABC, "cdm_groups": 3,
        "threshold": 0x48, "leak": 0x1234, "noise_min": 0xDEADBEEF,
        "ds_threshold": [250, 200, 100]}
    assert (word >> 112) & 0xFF == 0


def test_coef_packet_layout_and_odd_count():
    packet = stream.coef_packet(5, [1, 2, 3])
    assert len(packet) == stream.coef_packet_length(3) == 3
    assert [tlast for _, tlast in packet] == [0, 0, 1]
    header = packet[0][0]
    assert stream.packet_type(header) == stream.COEF and header & 0x7F == 5 and (header >> 8) & 0xFF == 3
    assert packet[1][0] == 1 | (2 << 64) and packet[2][0] == 3


def test_block_packet_round_trip():
    symbol = [stream.re_word([(k, -k)] * 4) for k in range(36)]
    packet = stream.block_packet(200, 31, 272, 1, 1, 1, symbol, symbol)
    assert len(packet) == stream.block_packet_length(1, 1, 1) == 73
    assert packet[-1][1] == 1 and sum(tlast for _, tlast in packet) == 1
    assert stream.parse_block_header(packet[0][0]) == {
        "occasion": 200, "block_index": 31, "first_rb": 272, "nrb": 1, "lg": 1, "ug": 1}


def test_block_packet_rejects_wrong_symbol_length():
    with pytest.raises(ValueError):
        stream.block_packet(0, 0, 0, 2, 0, 1, [0] * 24, [0] * 36)


def test_output_header_round_trip():
    word = stream.output_header(7, 3, 100, 16, 1, 0, 90, 26, 0x003, 0x0C0, 1,
                                [0, 1, 7, 6], [0, 3, 2, 1], length_error=1, invalid_set=1)
    fields = stream.parse_header(word)
    assert fields["ports"] == [0, 1, 7, 6] and fields["sets"] == [0, 3, 2, 1]
    assert fields["count"] == 4 and fields["detected_mask"] == 0x0C0 and fields["overflow"] == 1
    assert fields["length_error"] == 1 and fields["type_error"] == 0
    assert fields["field_error"] == 0 and fields["invalid_set"] == 1
    assert fields["alloc_first_rb"] == 90 and fields["alloc_rb_count"] == 26
    assert word >> 148 == 0


def test_allocation_cut_into_16_rb_blocks_with_guards():
    blocks = stream.allocation_blocks(0, 273)
    assert len(blocks) == 18 and blocks[-1] == (272, 1, 1, 0)
    assert blocks[0] == (0, 16, 0, 1) and blocks[1] == (16, 16, 1, 1)
    assert stream.allocation_blocks(10, 1) == [(10, 1, 0, 0)]
    assert stream.guard_flags(10, 40, 26, 16) == (1, 1)


def test_with_sop_marks_first_word_after_tlast():
    words = [(1, 1), (2, 0), (3, 1), (4, 0)]
    assert [sop for _, _, sop in stream.with_sop(words)] == [1, 1, 0, 1]
    assert [sop for _, _, sop in stream.with_sop(words, in_packet=True)] == [0, 1, 0, 1]


def test_with_length_moves_tlast():
    packet = stream.config_packet(0, 1, 1, 1, 0, 0, 0, [0, 0, 0])
    assert stream.with_length(packet, 3) == [(packet[0][0], 0), (0, 0), (0, 1)]


def test_case_files_round_trip(tmp_path):
    inputs = [((1 << 128) - 1, 1), (0x1234, 0)]
    outputs = [((1 << 256) - 1, 0, True), (5, 1, False)]
    caseio.write_case(tmp_path / "demo", inputs, outputs, idle=[0, 255])
    read_inputs, read_outputs = caseio.read_case(tmp_path / "demo")
    assert read_inputs == [(0, (1 << 128) - 1, 1), (255, 0x1234, 0)]
    assert read_outputs == outputs
    lines = (tmp_path / "demo.in.hex").read_text().splitlines()
    assert lines[0] == "00000002" and all(len(line) == 35 for line in lines[1:])
    assert all(len(line) == 65 for line in (tmp_path / "demo.out.hex").read_text().splitlines()[1:])


@pytest.mark.parametrize("text", [
    "",
    "00000002\n" + "0" * 35 + "\n",
    "00000001\n" + "0" * 34 + "\n",
    "00000001\n" + "g" * 35 + "\n",
    "00000001\n" + "002" + "0" * 32 + "\n",
])
def test_case_reader_fails_on_bad_input_file(tmp_path, text):
    path = tmp_path / "bad.in.hex"
    path.write_text(text)
    with pytest.raises(caseio.CaseFormatError):
        caseio.read_inputs(path)
