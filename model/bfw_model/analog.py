# ---------------------------------------------------------------------------
# analog.py : element words of the analog weight partition
# ---------------------------------------------------------------------------

WORD_BITS = 32
PHASE_BITS = 6
GAIN_BITS = 4
ELEMENT_BITS = PHASE_BITS + GAIN_BITS

BEATS = 4
ELEMENTS_PER_BEAT = 16

CODEBOOK_ENTRIES = 256
CODEBOOK_WORDS = 12
CALIBRATION_ROWS = 64
CALIBRATION_WORDS = 8
CALIBRATION_FIELD_BITS = 16

CODEBOOK_WINDOW = 0x4000
CALIBRATION_WINDOW = 0x8000
CODEBOOK_WINDOW_STRIDE = 16
CALIBRATION_SELECT = 1 << 12


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# ---------------------------------------------------------------------------
# Beam requests
# ---------------------------------------------------------------------------

def decode_request(request_word):
    """Return (beam, panel, group, gain, offset) of a 32-bit beam request."""
    beam = field(request_word, 0, 8)
    panel = field(request_word, 8, 2)
    group = field(request_word, 10, 2)
    gain = field(request_word, 12, 4)
    offset = field(request_word, 16, 6)
    return beam, panel, group, gain, offset


def encode_request(beam, panel, group, gain, offset, reserved=0):
    return (
        (beam & 0xFF)
        | (panel & 0x3) << 8
        | (group & 0x3) << 10
        | (gain & 0xF) << 12
        | (offset & 0x3F) << 16
        | (reserved & 0x3FF) << 22
    )


def calibration_row_index(panel, group, beat):
    return panel * 16 + group * 4 + beat


def request_rows(request_word):
    """Calibration rows read by the four beats of a request."""
    _, panel, group, _, _ = decode_request(request_word)
    return [calibration_row_index(panel, group, beat) for beat in range(BEATS)]


# ---------------------------------------------------------------------------
# Element words
# ---------------------------------------------------------------------------

def element_word(phase, calibration, gain, offset):
    """One 10-bit element word from a codebook phase and a 16-bit calibration field."""
    calibration_phase = field(calibration, 0, PHASE_BITS)
    calibration_gain = field(calibration, PHASE_BITS, GAIN_BITS)
    out_phase = (phase + calibration_phase + offset) % (1 << PHASE_BITS)
    out_gain = (calibration_gain * gain + 8) >> 4
    return out_gain << PHASE_BITS | out_phase


def element_beats(request_word, codebook, calibration):
    """Return the four 160-bit element beats of one beam request.

    codebook is a list of 256 entries of 384 bits and calibration a list of
    64 rows of 256 bits. Beat t covers elements 16t to 16t+15.
    """
    beam, panel, group, gain, offset = decode_request(request_word)
    entry = codebook[beam]
    beats = []
    for beat in range(BEATS):
        row = calibration[calibration_row_index(panel, group, beat)]
        word = 0
        for element in range(ELEMENTS_PER_BEAT):
            k = ELEMENTS_PER_BEAT * beat + element
            phase = field(entry, PHASE_BITS * k, PHASE_BITS)
            calibration_field = field(row, CALIBRATION_FIELD_BITS * element, CALIBRATION_FIELD_BITS)
            value = element_word(phase, calibration_field, gain, offset)
            word |= value << (ELEMENT_BITS * element)
        beats.append(word)
    return beats


# ---------------------------------------------------------------------------
# Memory words
# ---------------------------------------------------------------------------

def split_words(value, count):
    """Split value into count 32-bit words, word 0 holding bits 31:0."""
    return [field(value, WORD_BITS * word, WORD_BITS) for word in range(count)]


def join_words(words):
    value = 0
    for index, word in enumerate(words):
        value |= (word & 0xFFFFFFFF) << (WORD_BITS * index)
    return value


def codebook_words(entry):
    return split_words(entry, CODEBOOK_WORDS)


def calibration_words(row):
    return split_words(row, CALIBRATION_WORDS)


def codebook_mem_address(entry, word):
    """Word address of a codebook word on the partition memory port."""
    return entry << 4 | word


def calibration_mem_address(row, word):
    """Word address of a calibration word on the partition memory port."""
    return CALIBRATION_SELECT | row << 3 | word


def codebook_axi_address(entry, word):
    """Byte address of a codebook word in the register map."""
    return CODEBOOK_WINDOW + 4 * (CODEBOOK_WINDOW_STRIDE * entry + word)


def calibration_axi_address(row, word):
    """Byte address of a calibration word in the register map."""
    return CALIBRATION_WINDOW + 4 * (CALIBRATION_WORDS * row + word)
