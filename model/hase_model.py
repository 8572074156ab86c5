# ============================================================================
# hase_model.py : reference model of the lane data path
# ============================================================================

import argparse
import os
import sys

# ----------------------------------------------------------------------------
# Framing constants
# ----------------------------------------------------------------------------

SLOT_BITS = 64
SLOTS_PER_WORD = 3
WORD_BITS = SLOT_BITS * SLOTS_PER_WORD
SLOT_MASK = (1 << SLOT_BITS) - 1
WORD_MASK = (1 << WORD_BITS) - 1

INFO_BITS = 120
PARITY_BITS = 7
CODE_BITS = 128
INFO_MASK = (1 << INFO_BITS) - 1
PAIR_INFO_BITS = 2 * INFO_BITS
PAIR_SLOTS = 4

FRAME_WORDS = 340
FRAME_BLOCKS = 544
FRAME_PAIRS = 272
FRAME_SLOTS = 1088
LINE_WORDS = 363
PAD_WORD = LINE_WORDS - 1

MARKER_PERIOD = 1360
INTERLEAVE_DEPTH = 32

GENERATOR = 0b10001001
PAD_SLOT = 0x5A5AC3C3A5A53C3C

MARKERS = (
    0xC16821F43E97DE0B,
    0x9D718E8E628E7171,
    0x594BE8A6B4A71759,
    0xD57CBEA52A83415A,
)


def popcount(value):
    return bin(value).count("1")


def slot(word, index):
    return (word >> (SLOT_BITS * index)) & SLOT_MASK


def join_slots(slots):
    word = 0
    for index, value in enumerate(slots):
        word |= (value & SLOT_MASK) << (SLOT_BITS * index)
    return word


# ----------------------------------------------------------------------------
# (128,120) extended-Hamming code
# ----------------------------------------------------------------------------

def parity_by_division(info):
    remainder = (info & INFO_MASK) << PARITY_BITS
    for degree in range(INFO_BITS + PARITY_BITS - 1, PARITY_BITS - 1, -1):
        if (remainder >> degree) & 1:
            remainder ^= GENERATOR << (degree - PARITY_BITS)
    return remainder


def times_x(column):
    column <<= 1
    if column >> PARITY_BITS:
        column ^= GENERATOR
    return column


def build_check_matrix():
    # Column i of the cyclic code is x^(i+7) mod g(x), so each info column
    # is the previous one times x. Bit 7 of every column is the overall row.
    columns = []
    column = 1
    for _ in range(PARITY_BITS):
        column = times_x(column)
    for _ in range(INFO_BITS):
        columns.append(column | 0x80)
        column = times_x(column)
    for bit in range(PARITY_BITS):
        columns.append((1 << bit) | 0x80)
    columns.append(0x80)
    return tuple(columns)


CHECK_MATRIX = build_check_matrix()


def parity_by_matrix(info):
    parity = 0
    for bit in range(INFO_BITS):
        if (info >> bit) & 1:
            parity ^= CHECK_MATRIX[bit]
    return parity & 0x7F


def encode_block(info):
    info &= INFO_MASK
    parity = parity_by_division(info)
    assert parity == parity_by_matrix(info), "parity mismatch for %030X" % info
    codeword = info | (parity << INFO_BITS)
    codeword |= (popcount(codeword) & 1) << (CODE_BITS - 1)
    return codeword


def check_byte(info):
    return encode_block(info) >> INFO_BITS


def syndrome(codeword):
    value = 0
    for bit in range(CODE_BITS):
        if (codeword >> bit) & 1:
            value ^= CHECK_MATRIX[bit]
    return value


def decode_block(codeword):
    # Returns (info, status) with status "clean", "corrected" or "detected".
    value = syndrome(codeword)
    if value == 0:
        return codeword & INFO_MASK, "clean"
    if value & 0x80:
        if value in CHECK_MATRIX:
            codeword ^= 1 << CHECK_MATRIX.index(value)
            return codeword & INFO_MASK, "corrected"
    return codeword & INFO_MASK, "detected"


# ----------------------------------------------------------------------------
# Interleaver
# ----------------------------------------------------------------------------

def branch_delay(branch):
    return branch * INTERLEAVE_DEPTH


def interleave(host_words):
    # Slots whose input word precedes the release are zero.
    output = []
    for time in range(len(host_words)):
        slots = []
        for branch in range(SLOTS_PER_WORD):
            source = time - branch_delay(branch)
            slots.append(slot(host_words[source], branch) if source >= 0 else 0)
        output.append(join_slots(slots))
    return output


def deinterleave(interleaved_words):
    # Host word t is whole once branch 2 has delivered it, at output t+64.
    last = len(interleaved_words) - branch_delay(SLOTS_PER_WORD - 1)
    host_words = []
    for time in range(max(last, 0)):
        slots = []
        for branch in range(SLOTS_PER_WORD):
            slots.append(slot(interleaved_words[time + branch_delay(branch)], branch))
        host_words.append(join_slots(slots))
    return host_words


# ----------------------------------------------------------------------------
# Repacker, pairs and line frames
# ----------------------------------------------------------------------------

def words_to_stream(words, width):
    stream = 0
    for index, word in enumerate(words):
        stream |= word << (width * index)
    return stream


def repack(frame_words):
    assert len(frame_words) == FRAME_WORDS
    stream = words_to_stream(frame_words, WORD_BITS)
    blocks = []
    for block in range(FRAME_BLOCKS):
        blocks.append((stream >> (INFO_BITS * block)) & INFO_MASK)
    return blocks


def pair_slots(codeword0, codeword1):
    return [
        codeword0 & SLOT_MASK,
        codeword0 >> SLOT_BITS,
        codeword1 & SLOT_MASK,
        codeword1 >> SLOT_BITS,
    ]


def frame_slots(frame_words):
    blocks = repack(frame_words)
    slots = []
    for pair in range(FRAME_PAIRS):
        codeword0 = encode_block(blocks[2 * pair])
        codeword1 = encode_block(blocks[2 * pair + 1])
        slots.extend(pair_slots(codeword0, codeword1))
    return slots


def line_frame(slots):
    assert len(slots) == FRAME_SLOTS
    words = []
    for index in range(PAD_WORD):
        words.append(join_slots(slots[3 * index:3 * index + 3]))
    words.append(join_slots([slots[FRAME_SLOTS - 2], slots[FRAME_SLOTS - 1], PAD_SLOT]))
    return words


def encode_frame(frame_words):
    return line_frame(frame_slots(frame_words))


def decode_frame(frame_out):
    # Inverse of encode_frame, for checks. Returns (words, statuses).
    assert len(frame_out) == LINE_WORDS
    last = frame_out[PAD_WORD]
    assert slot(last, 2) == PAD_SLOT, "pad slot missing"
    slots = []
    for word in frame_out[:PAD_WORD]:
        slots.extend(slot(word, index) for index in range(SLOTS_PER_WORD))
    slots.extend([slot(last, 0), slot(last, 1)])
    stream = 0
    statuses = []
    for pair in range(FRAME_PAIRS):
        base = PAIR_SLOTS * pair
        codeword0 = slots[base] | (slots[base + 1] << SLOT_BITS)
        codeword1 = slots[base + 2] | (slots[base + 3] << SLOT_BITS)
        for index, codeword in enumerate((codeword0, codeword1)):
            info, status = decode_block(codeword)
            stream |= info << (INFO_BITS * (2 * pair + index))
            statuses.append(status)
    words = [(stream >> (WORD_BITS * index)) & WORD_MASK for index in range(FRAME_WORDS)]
    return words, statuses


def line_words(host_words, bypass=False):
    # Host words are the aligned words of one lane counted from release, so
    # word 0 is a marker word and the first word of a frame. The inner-FEC
    # result covers whole frames only.
    interleaved = interleave(host_words)
    if bypass:
        return interleaved
    words = []
    for frame in range(len(interleaved) // FRAME_WORDS):
        start = frame * FRAME_WORDS
        words.extend(encode_frame(interleaved[start:start + FRAME_WORDS]))
    return words


# ----------------------------------------------------------------------------
# Pseudo-random source
# ----------------------------------------------------------------------------

class Xorshift64:
    def __init__(self, seed):
        assert seed != 0
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next(self):
        value = self.state
        value ^= (value << 13) & 0xFFFFFFFFFFFFFFFF
        value ^= value >> 7
        value ^= (value << 17) & 0xFFFFFFFFFFFFFFFF
        self.state = value
        return value

    def bits(self, width):
        value = 0
        for index in range((width + 63) // 64):
            value |= self.next() << (64 * index)
        return value & ((1 << width) - 1)

    def word(self):
        return join_slots([self.next() for _ in range(SLOTS_PER_WORD)])


SEEDS = {
    "codeword": 0x48530001C0DE0001,
    "frame": 0x48530001F7A30002,
    "stream_fec": 0x4853000151E30003,
    "stream_bypass": 0x48530001B7A50004,
}


def random_words(generator, count):
    return [generator.word() for _ in range(count)]


def release_stream(generator, count, lane=0):
    # First word after release carries the lane marker in slot 0.
    words = random_words(generator, count)
    words[0] = (words[0] & ~SLOT_MASK) | MARKERS[lane]
    return words


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

GENERATED = "generated by model/hase_model.py vectors tests/cases"
HEX_DIGITS = WORD_BITS // 4


def format_hex(words):
    lines = ["// " + GENERATED]
    lines.extend("%0*X" % (HEX_DIGITS, word) for word in words)
    return "\n".join(lines) + "\n"


def read_values(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if not text or text.startswith("#"):
                continue
            values.append([int(field, 16) for field in text.split()])
    return values


def read_hex(path):
    return [fields[0] for fields in read_values(path)]


def codeword_cases():
    generator = Xorshift64(SEEDS["codeword"])
    infos = [1 << bit for bit in range(INFO_BITS)]
    infos.append(0)
    infos.append(INFO_MASK)
    infos.extend(generator.bits(INFO_BITS) for _ in range(32))
    return infos


def format_codeword_kat(infos):
    lines = ["# " + GENERATED + " : INFO m[119:0] PARITY c[127:120]"]
    lines.extend("%030X %02X" % (info, check_byte(info)) for info in infos)
    return "\n".join(lines) + "\n"


def vector_files():
    files = {"codeword_kat.txt": format_codeword_kat(codeword_cases())}

    frame_in = random_words(Xorshift64(SEEDS["frame"]), FRAME_WORDS)
    files["frame_fec_in.hex"] = format_hex(frame_in)
    files["frame_fec_out.hex"] = format_hex(encode_frame(frame_in))

    stream_in = release_stream(Xorshift64(SEEDS["stream_fec"]), 3 * FRAME_WORDS)
    files["stream_fec_in.hex"] = format_hex(stream_in)
    files["stream_fec_out.hex"] = format_hex(line_words(stream_in))

    bypass_in = release_stream(Xorshift64(SEEDS["stream_bypass"]), FRAME_WORDS)
    files["stream_bypass_in.hex"] = format_hex(bypass_in)
    files["stream_bypass_out.hex"] = format_hex(line_words(bypass_in, bypass=True))
    return files


def write_vectors(directory):
    os.makedirs(directory, exist_ok=True)
    for name, text in vector_files().items():
        with open(os.path.join(directory, name), "w", newline="\n") as handle:
            handle.write(text)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare_values(expected, actual, limit=10):
    mismatches = []
    if len(expected) != len(actual):
        mismatches.append("length: expected %d entries, got %d" % (len(expected), len(actual)))
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            if len(mismatches) < limit:
                wanted = " ".join("%X" % field for field in want)
                seen = " ".join("%X" % field for field in got)
                mismatches.append("entry %d: expected %s, got %s" % (index, wanted, seen))
            else:
                mismatches.append("further mismatches not listed")
                break
    return mismatches


def compare_files(expected_path, actual_path):
    return compare_values(read_values(expected_path), read_values(actual_path))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(arguments):
    parser = argparse.ArgumentParser(prog="hase_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write the known-answer vectors")
    vectors.add_argument("directory")
    compare = commands.add_parser("compare", help="compare two vector files")
    compare.add_argument("expected")
    compare.add_argument("actual")
    options = parser.parse_args(arguments)

    if options.command == "vectors":
        write_vectors(options.directory)
        return 0

    mismatches = compare_files(options.expected, options.actual)
    for text in mismatches:
        print(text)
    print("MISMATCH" if mismatches else "MATCH")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
