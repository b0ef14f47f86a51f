import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import rra_ref as ref


# field arithmetic by shift and reduce
def mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x10:
            a ^= 0b10011
    return product


def power(exponent):
    value = 1
    for _ in range(exponent):
        value = mul(value, 2)
    return value


def bit_offset(position):
    return 32 + 4 * position if position < 2 else 4 * (position - 2)


def symbols(beat):
    return [(beat >> bit_offset(position)) & 0xF for position in range(10)]


def check_syndromes(beat):
    s0 = 0
    s1 = 0
    for position, symbol in enumerate(symbols(beat)):
        s0 ^= symbol
        s1 ^= mul(symbol, power(position))
    return s0, s1


def data_words():
    rng = random.Random(3)
    words = [0, 0xFFFFFFFF, 0x12345678, 0x80000001]
    words += [0xF << (4 * k) for k in range(8)]
    words += [rng.getrandbits(32) for _ in range(40)]
    return words


def test_field_matches_shift_and_reduce():
    assert power(15) == 1
    assert len({power(exponent) for exponent in range(15)}) == 15
    for a in range(16):
        for b in range(16):
            assert ref.gf_mul(a, b) == mul(a, b)


def test_encoder_gives_zero_syndromes():
    for word in data_words():
        beat = ref.encode(word)
        assert beat >> 40 == 0
        assert beat & 0xFFFFFFFF == word
        assert check_syndromes(beat) == (0, 0)


def test_every_single_symbol_error_is_corrected():
    for word in data_words()[:16]:
        beat = ref.encode(word)
        for position in range(10):
            for value in range(1, 16):
                result = ref.decode(beat ^ value << bit_offset(position))
                assert result.outcome == ref.CORRECTED
                assert result.position == position
                assert result.beat == beat


def test_double_symbol_errors_follow_the_rule():
    beat = ref.encode(0x5A3C96E1)
    detected = 0
    miscorrected = 0
    for first in range(10):
        for second in range(first + 1, 10):
            for value_first in range(1, 16):
                for value_second in range(1, 16):
                    received = beat ^ value_first << bit_offset(first) ^ value_second << bit_offset(second)
                    s0, s1 = check_syndromes(received)
                    located = [j for j in range(15) if s0 and mul(s0, power(j)) == s1]
                    result = ref.decode(received)

                    if not located or located[0] > 9:
                        assert result.outcome == ref.UNCORRECTABLE
                        assert result.beat == received
                        detected += 1
                        continue

                    assert result.outcome == ref.CORRECTED
                    assert located[0] not in (first, second)
                    assert check_syndromes(result.beat) == (0, 0)
                    assert result.beat == received ^ s0 << bit_offset(located[0])
                    miscorrected += 1
    assert detected + miscorrected == 45 * 225
    assert detected > 0 and miscorrected > 0


def test_clean_beat_passes():
    for word in data_words():
        result = ref.decode(ref.encode(word))
        assert result.outcome == ref.CLEAN


def crc_bit_serial(value, width=528):
    crc = 0xFFFF
    for index in reversed(range(width)):
        feedback = (crc >> 15 & 1) ^ (value >> index & 1)
        crc = crc << 1 & 0xFFFF
        if feedback:
            crc ^= 0xF053
    return crc


@pytest.mark.parametrize("vector", [
    0,
    1 << 527,
    1,
    (1 << 528) - 1,
    int("0123456789abcdef" * 8 + "fedcba9876543210" * 2 + "a5a5", 16),
], ids=["zeros", "bit 527", "bit 0", "ones", "pattern"])
def test_crc_matches_bit_serial_loop(vector):
    assert ref.crc16(vector) == crc_bit_serial(vector)


def test_flit_crc_field():
    rng = random.Random(5)
    for _ in range(20):
        response = ref.Response(rng.getrandbits(16), rng.getrandbits(4), rng.getrandbits(1), rng.getrandbits(512))
        for flit in (ref.data_flit(response), ref.header_flit([response])):
            assert flit >> 544 == 0
            assert flit >> 528 == crc_bit_serial(flit & ((1 << 528) - 1))


def test_data_flit_layout():
    beats = [ref.encode(0x76543210 + beat) for beat in range(16)]
    response, _ = ref.decode_line(ref.Request(0x1234, 3, 0), beats)
    flit = ref.data_flit(response)
    assert flit & 0xFFFF == 2
    for beat in range(16):
        for k in range(8):
            assert (flit >> (16 + 32 * beat + 4 * k)) & 0xF == ((0x76543210 + beat) >> (4 * k)) & 0xF


def test_header_flit_layout():
    responses = [ref.Response(0xBEEF, 0xA, 1, 0), ref.Response(0x0001, 0x5, 0, 0), ref.Response(0x8000, 0xF, 1, 0)]
    flit = ref.header_flit(responses)
    assert flit & 0xF == 1
    assert (flit >> 4) & 0x3 == 2
    assert (flit >> 6) & 0x3FF == 0
    for index, response in enumerate(responses):
        header = (flit >> (16 + 128 * index)) & ((1 << 128) - 1)
        assert header & 1 == 1
        assert (header >> 1) & 0x7 == 0
        assert (header >> 4) & 1 == response.poison
        assert (header >> 5) & 0xF == response.ld_id
        assert (header >> 9) & 0xFFFF == response.tag
        assert header >> 25 == 0
    assert (flit >> (16 + 128 * 3)) & ((1 << 128) - 1) == 0


def test_interleave_rows():
    rng = random.Random(11)
    for ways in range(4):
        for granularity in range(8):
            for base in range(4):
                interleave = base << 5 | granularity << 2 | ways
                for _ in range(16):
                    line_address = rng.getrandbits(46)
                    byte_address = line_address << 6
                    b = 6 + granularity
                    if ways == 0:
                        expected = base
                    elif ways == 1:
                        expected = (base >> 1) << 1 | (byte_address >> b) & 1
                    else:
                        expected = (byte_address >> (b + 1) & 1) << 1 | (byte_address >> b) & 1
                    assert ref.subchannel(line_address, interleave) == expected


def test_default_interleave_is_four_ways_on_lines():
    assert [ref.subchannel(line) for line in range(8)] == [0, 1, 2, 3, 0, 1, 2, 3]


def test_request_header_fields():
    request = ref.Request(tag=0xCAFE, ld_id=0x9, address=(1 << 46) - 3, reserved=0x2AAAAAAA)
    header = ref.request_header(request)
    assert header & 0xFFFF == 0xCAFE
    assert (header >> 16) & 0xF == 0x9
    assert (header >> 20) & ((1 << 46) - 1) == (1 << 46) - 3
    assert header >> 66 == 0x2AAAAAAA
    assert ref.parse_header(header) == request


def packet(kind, node, register, data=0):
    return kind << 46 | node << 40 | register << 32 | data


def test_ring_reads_counters():
    node = ref.RegisterNode()
    node.count(corrected=58, poisoned=10)
    assert node.serve(packet(1, 5, 0x04, 0x1234)) == packet(3, 5, 0x04, 58)
    assert node.serve(packet(1, 5, 0x05)) == packet(3, 5, 0x05, 10)
    assert node.serve(packet(1, 5, 0x00)) == packet(3, 5, 0x00, 0x52524101)
    assert node.serve(packet(1, 5, 0x02)) == packet(3, 5, 0x02, 0x02)
    assert node.serve(packet(1, 5, 0x3F)) == packet(3, 5, 0x3F, 0)


def test_ring_passes_other_packets():
    node = ref.RegisterNode()
    for other in (packet(1, 4, 0x04), packet(3, 5, 0x04, 7), packet(0, 5, 0x04, 9), packet(2, 6, 0x01, 1)):
        assert node.serve(other) == other


def test_ring_writes():
    node = ref.RegisterNode()
    node.count(corrected=3)
    assert node.serve(packet(2, 5, 0x04, 0)) == packet(3, 5, 0x04, 3)
    assert node.serve(packet(2, 5, 0x01, 1)) == packet(3, 5, 0x01, 1)
    assert node.read(0x03) & 0x9 == 0x8
    node.settle()
    assert node.read(0x03) & 0xF == 0x7


def test_counters_saturate():
    node = ref.RegisterNode()
    node.count(corrected=0xFFFFFFF0, poisoned=0xFFFFFFFF)
    node.count(corrected=0x20, poisoned=1)
    assert node.read(0x04) == 0xFFFFFFFF
    assert node.read(0x05) == 0xFFFFFFFF


def test_change_decodes_a_waiting_header_again():
    old = 0x0E
    new = 0x49
    address = next(line for line in range(64) if ref.subchannel(line, old) != ref.subchannel(line, new))
    requests = [ref.Request(tag, 0, address) for tag in range(3)]
    bursts = [[ref.encode(0x1000 * tag + beat) for beat in range(16)] for tag in range(3)]
    node = ref.RegisterNode(interleave=old)

    # the write is answered with the value still in force
    assert node.serve(packet(2, 5, 0x02, new)) == packet(3, 5, 0x02, old)
    assert node.read(0x03) & 0x8 == 0x8

    # the first header had its slot before the change, the other two were still waiting
    outcome = ref.run(requests, bursts, node, changes={1: new})
    assert outcome.subchannels == [ref.subchannel(address, old)] + [ref.subchannel(address, new)] * 2
    assert [response.tag for response in outcome.responses] == [0, 1, 2]
    assert node.read(0x02) == new and node.read(0x03) & 0x8 == 0


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated")
    return [int(line, 16) for line in lines[1:]], [len(line) for line in lines[1:]]


def test_vectors_are_current(tmp_path):
    _, requests, _, bursts = gen_cases.build_stimulus()
    gen_cases.write_vectors(tmp_path, requests, bursts, ref.run(requests, bursts))
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == ["ref_beats.hex", "ref_count.hex", "ref_counters.hex", "ref_flits.hex",
                     "ref_requests.hex", "ref_responses.hex"]
    for name in names:
        assert (ROOT / "tests" / "cases" / name).read_text() == (tmp_path / name).read_text(), name


def test_vectors_are_consistent():
    cases_dir = ROOT / "tests" / "cases"
    (count,), _ = read_hex(cases_dir / "ref_count.hex")
    headers, header_widths = read_hex(cases_dir / "ref_requests.hex")
    beats, beat_widths = read_hex(cases_dir / "ref_beats.hex")
    flits, flit_widths = read_hex(cases_dir / "ref_flits.hex")
    responses, response_widths = read_hex(cases_dir / "ref_responses.hex")
    counters, counter_widths = read_hex(cases_dir / "ref_counters.hex")

    assert 0 < count <= 64
    assert len(headers) == len(flits) == len(responses) == count
    assert len(beats) == 16 * count
    assert set(header_widths) == {24} and set(beat_widths) == {10}
    assert set(flit_widths) == {136} and set(response_widths) == {6} and set(counter_widths) == {8}
    assert len({header & 0xFFFF for header in headers}) == count
    assert {(header >> 20) & 0x3 for header in headers} == {0, 1, 2, 3}

    # decode again with the test's own syndromes
    corrected = 0
    poisoned = 0
    for index in range(count):
        bad = False
        data = 0
        for beat_index, beat in enumerate(beats[16 * index:16 * index + 16]):
            s0, s1 = check_syndromes(beat)
            located = [j for j in range(15) if s0 and mul(s0, power(j)) == s1]
            if (s0, s1) != (0, 0):
                if located and located[0] <= 9:
                    beat ^= s0 << bit_offset(located[0])
                    corrected += 1
                else:
                    bad = True
            data |= (beat & 0xFFFFFFFF) << (32 * beat_index)
        poisoned += bad
        assert responses[index] == int(bad) << 20 | (headers[index] & 0xFFFFF)
        assert flits[index] & ((1 << 528) - 1) == data << 16 | 2
        assert flits[index] >> 528 == crc_bit_serial(flits[index] & ((1 << 528) - 1))
    assert counters == [corrected, poisoned]
