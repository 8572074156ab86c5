# ============================================================================
# test_model.py : checks of the reference model and its vectors
# ============================================================================

import filecmp
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
CASES = REPOSITORY / "tests" / "cases"
MODEL = REPOSITORY / "model" / "hase_model.py"
sys.path.insert(0, str(MODEL.parent))

import hase_model as model  # noqa: E402

VECTOR_NAMES = (
    "codeword_kat.txt",
    "frame_fec_in.hex",
    "frame_fec_out.hex",
    "stream_fec_in.hex",
    "stream_fec_out.hex",
    "stream_bypass_in.hex",
    "stream_bypass_out.hex",
)


# ----------------------------------------------------------------------------
# Frame arithmetic
# ----------------------------------------------------------------------------

def test_frame_arithmetic():
    assert model.FRAME_WORDS * model.WORD_BITS == model.FRAME_BLOCKS * model.INFO_BITS == 65280
    assert model.FRAME_SLOTS + 1 == model.LINE_WORDS * model.SLOTS_PER_WORD
    assert model.FRAME_PAIRS * model.PAIR_INFO_BITS == model.FRAME_WORDS * model.WORD_BITS
    assert model.FRAME_PAIRS * model.PAIR_SLOTS == model.FRAME_SLOTS
    assert model.FRAME_BLOCKS * model.CODE_BITS == model.FRAME_SLOTS * model.SLOT_BITS
    assert model.MARKER_PERIOD == 4 * model.FRAME_WORDS


# ----------------------------------------------------------------------------
# Inner code
# ----------------------------------------------------------------------------

def test_known_answers():
    assert model.check_byte(1) == 0x89
    assert model.check_byte(1 << 119) == 0xC4
    assert model.CHECK_MATRIX[119] & 0x7F == 0b1000100


def test_generator_is_primitive():
    column = 1
    seen = set()
    for _ in range(127):
        seen.add(column)
        column = model.times_x(column)
    assert column == 1
    assert len(seen) == 127


def test_division_agrees_with_matrix():
    generator = model.Xorshift64(0x1234567890ABCDEF)
    infos = [1 << bit for bit in range(model.INFO_BITS)]
    infos += [generator.bits(model.INFO_BITS) for _ in range(200)]
    for info in infos:
        assert model.parity_by_division(info) == model.parity_by_matrix(info)


def test_codewords_have_zero_syndrome_and_even_weight():
    for info in model.codeword_cases():
        codeword = model.encode_block(info)
        assert codeword & model.INFO_MASK == info
        assert model.syndrome(codeword) == 0
        assert model.popcount(codeword) % 2 == 0


def test_rotated_codewords_divide_by_generator():
    for info in model.codeword_cases():
        codeword = model.encode_block(info)
        rotated = 0
        for bit in range(127):
            if (codeword >> bit) & 1:
                rotated |= 1 << ((bit + 7) % 127)
        for degree in range(126, 6, -1):
            if (rotated >> degree) & 1:
                rotated ^= model.GENERATOR << (degree - 7)
        assert rotated == 0


def test_single_errors_have_distinct_syndromes():
    codeword = model.encode_block(0x0123456789ABCDEF0123456789ABCD)
    syndromes = set()
    for bit in range(model.CODE_BITS):
        value = model.syndrome(codeword ^ (1 << bit))
        assert value != 0
        assert value & 0x80
        syndromes.add(value)
        assert model.decode_block(codeword ^ (1 << bit)) == (codeword & model.INFO_MASK, "corrected")
    assert len(syndromes) == model.CODE_BITS


def test_double_errors_are_detected():
    codeword = model.encode_block(0xFEDCBA9876543210FEDCBA98765432)
    for first in range(model.CODE_BITS):
        for second in range(first + 1, model.CODE_BITS):
            received = codeword ^ (1 << first) ^ (1 << second)
            value = model.syndrome(received)
            assert value != 0
            assert not value & 0x80
            assert model.decode_block(received)[1] == "detected"


def test_codeword_kat_file():
    rows = model.read_values(CASES / "codeword_kat.txt")
    assert len(rows) == model.INFO_BITS + 2 + 32
    assert rows[0] == [1, 0x89]
    assert rows[model.INFO_BITS - 1] == [1 << 119, 0xC4]
    assert rows[model.INFO_BITS] == [0, 0]
    assert rows[model.INFO_BITS + 1] == [model.INFO_MASK, 0xFF]
    for info, parity in rows:
        assert parity == model.encode_block(info) >> model.INFO_BITS


# ----------------------------------------------------------------------------
# Interleaver
# ----------------------------------------------------------------------------

def test_interleaver_delays():
    count = 200
    for branch in range(model.SLOTS_PER_WORD):
        for time in (0, 5, 100):
            host = [0] * count
            host[time] = model.WORD_MASK
            output = model.interleave(host)
            for index, word in enumerate(output):
                expected = model.SLOT_MASK if index == time + 32 * branch else 0
                assert model.slot(word, branch) == expected


def test_interleaver_zero_fill():
    host = [model.WORD_MASK] * 100
    output = model.interleave(host)
    for time, word in enumerate(output):
        assert model.slot(word, 0) == model.SLOT_MASK
        assert model.slot(word, 1) == (model.SLOT_MASK if time >= 32 else 0)
        assert model.slot(word, 2) == (model.SLOT_MASK if time >= 64 else 0)


def test_deinterleave_recovers_host_words():
    host = model.random_words(model.Xorshift64(99), 300)
    assert model.deinterleave(model.interleave(host)) == host[:300 - 64]


# ----------------------------------------------------------------------------
# Repacker, pairs and line frames
# ----------------------------------------------------------------------------

def test_repacker_bit_order():
    words = [0] * model.FRAME_WORDS
    words[0] = 1 | (1 << 130)
    words[1] = (1 << 40) | (1 << 48)
    words[339] = 1 << 191
    blocks = model.repack(words)
    assert blocks[0] == 1
    assert blocks[1] == (1 << 10) | (1 << 112)
    assert blocks[2] == 1
    assert blocks[543] == 1 << 119
    assert all(block == 0 for block in blocks[3:543])


def test_pair_slot_layout():
    words = [0] * model.FRAME_WORDS
    words[0] = 1 | (1 << 64) | (1 << 120)
    slots = model.frame_slots(words)
    codeword0 = model.encode_block(1 | (1 << 64))
    codeword1 = model.encode_block(1)
    assert slots[:4] == [codeword0 & model.SLOT_MASK, codeword0 >> 64, codeword1 & model.SLOT_MASK, codeword1 >> 64]
    assert len(slots) == model.FRAME_SLOTS


def test_pad_position():
    frame_in = model.random_words(model.Xorshift64(7), model.FRAME_WORDS)
    slots = model.frame_slots(frame_in)
    frame_out = model.line_frame(slots)
    assert len(frame_out) == model.LINE_WORDS
    for index, word in enumerate(frame_out[:model.PAD_WORD]):
        for position in range(3):
            assert model.slot(word, position) == slots[3 * index + position]
    last = frame_out[model.PAD_WORD]
    assert model.slot(last, 0) == slots[1086]
    assert model.slot(last, 1) == slots[1087]
    assert model.slot(last, 2) == 0x5A5AC3C3A5A53C3C


def test_frame_round_trip():
    frame_in = model.read_hex(CASES / "frame_fec_in.hex")
    frame_out = model.read_hex(CASES / "frame_fec_out.hex")
    assert len(frame_in) == model.FRAME_WORDS
    assert len(frame_out) == model.LINE_WORDS
    assert model.encode_frame(frame_in) == frame_out
    words, statuses = model.decode_frame(frame_out)
    assert words == frame_in
    assert set(statuses) == {"clean"}


# ----------------------------------------------------------------------------
# Streams from release
# ----------------------------------------------------------------------------

def test_fec_stream():
    stream_in = model.read_hex(CASES / "stream_fec_in.hex")
    stream_out = model.read_hex(CASES / "stream_fec_out.hex")
    assert len(stream_in) == 3 * model.FRAME_WORDS
    assert len(stream_out) == 3 * model.LINE_WORDS
    assert model.slot(stream_in[0], 0) == model.MARKERS[0]
    assert model.line_words(stream_in) == stream_out
    assert model.slot(stream_out[0], 0) == model.MARKERS[0]

    interleaved = []
    for frame in range(3):
        start = frame * model.LINE_WORDS
        words, statuses = model.decode_frame(stream_out[start:start + model.LINE_WORDS])
        assert set(statuses) == {"clean"}
        interleaved.extend(words)
    assert model.slot(interleaved[0], 1) == 0
    assert model.slot(interleaved[63], 2) == 0
    assert model.deinterleave(interleaved) == stream_in[:len(stream_in) - 64]


def test_bypass_stream():
    stream_in = model.read_hex(CASES / "stream_bypass_in.hex")
    stream_out = model.read_hex(CASES / "stream_bypass_out.hex")
    assert len(stream_in) == len(stream_out) == model.FRAME_WORDS
    assert model.slot(stream_in[0], 0) == model.MARKERS[0]
    assert stream_out == model.line_words(stream_in, bypass=True)
    assert stream_out == model.interleave(stream_in)
    assert all(model.slot(word, 2) != model.PAD_SLOT for word in stream_out)


def test_partial_frame_is_not_emitted():
    host = model.random_words(model.Xorshift64(3), model.FRAME_WORDS + 100)
    assert len(model.line_words(host)) == model.LINE_WORDS


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def test_vectors_regenerate_identically(tmp_path):
    subprocess.run([sys.executable, str(MODEL), "vectors", str(tmp_path)], check=True)
    for name in VECTOR_NAMES:
        assert filecmp.cmp(CASES / name, tmp_path / name, shallow=False), name


def test_vector_headers():
    for name in VECTOR_NAMES:
        first = (CASES / name).read_text().splitlines()[0]
        if name.endswith(".hex"):
            assert first == "// generated by model/hase_model.py vectors tests/cases"
        else:
            assert first.startswith("# generated by model/hase_model.py vectors tests/cases")


def test_identical_files_compare_clean():
    for name in VECTOR_NAMES:
        assert model.compare_files(CASES / name, CASES / name) == []


@pytest.mark.parametrize("name", ["stream_fec_out.hex", "codeword_kat.txt"])
def test_corrupted_vector_is_reported(tmp_path, name):
    corrupted = tmp_path / name
    shutil.copy(CASES / name, corrupted)
    lines = corrupted.read_text().splitlines()
    target = 500 if name.endswith(".hex") else 40
    flipped = "1" if lines[target][-1] != "1" else "0"
    lines[target] = lines[target][:-1] + flipped
    corrupted.write_text("\n".join(lines) + "\n")

    mismatches = model.compare_files(CASES / name, corrupted)
    assert len(mismatches) == 1
    assert mismatches[0].startswith("entry %d: expected" % (target - 1))

    result = subprocess.run(
        [sys.executable, str(MODEL), "compare", str(CASES / name), str(corrupted)],
        capture_output=True,
        text=True,
    )
    assert result.returncode == 1
    assert "MISMATCH" in result.stdout


def test_truncated_vector_is_reported(tmp_path):
    truncated = tmp_path / "frame_fec_out.hex"
    lines = (CASES / "frame_fec_out.hex").read_text().splitlines()
    truncated.write_text("\n".join(lines[:-1]) + "\n")
    mismatches = model.compare_files(CASES / "frame_fec_out.hex", truncated)
    assert mismatches and mismatches[0].startswith("length")
