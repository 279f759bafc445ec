#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# generate.py : analog partition bench vectors from the model
# ---------------------------------------------------------------------------
import argparse
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))

from bfw_model import analog  # noqa: E402

# Requests use entries below SPARE_ENTRY, so the bench may load new data
# into the spare entries while beams are in flight.
SPARE_ENTRY = 240
LATENCY_REQUESTS = 1
THROUGHPUT_REQUESTS = 256
RANDOM_REQUESTS = 2000


def random_request(generator, beam_limit):
    return analog.encode_request(
        beam=generator.randrange(beam_limit),
        panel=generator.randrange(4),
        group=generator.randrange(4),
        gain=generator.randrange(16),
        offset=generator.randrange(64),
        reserved=generator.randrange(1 << 10),
    )


def write_hex(path, values, digits):
    with open(path, "w") as stream:
        for value in values:
            stream.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    directory = arguments.directory
    directory.mkdir(parents=True, exist_ok=True)

    codebook = [generator.getrandbits(384) for _ in range(analog.CODEBOOK_ENTRIES)]
    calibration = [generator.getrandbits(256) for _ in range(analog.CALIBRATION_ROWS)]

    # main stream
    count = LATENCY_REQUESTS + THROUGHPUT_REQUESTS + RANDOM_REQUESTS
    requests = [random_request(generator, SPARE_ENTRY) for _ in range(count)]
    beats = []
    for request in requests:
        beats.extend(analog.element_beats(request, codebook, calibration))

    # codebook entry rewritten under traffic
    entry_request = random_request(generator, SPARE_ENTRY)
    entry_index = analog.decode_request(entry_request)[0]
    new_entry = generator.getrandbits(384)
    new_codebook = list(codebook)
    new_codebook[entry_index] = new_entry

    # calibration row rewritten under traffic
    row_request = random_request(generator, SPARE_ENTRY)
    row_index = analog.request_rows(row_request)[generator.randrange(analog.BEATS)]
    new_row = generator.getrandbits(256)
    new_calibration = list(calibration)
    new_calibration[row_index] = new_row

    rewrite_beats = (
        analog.element_beats(entry_request, codebook, calibration)
        + analog.element_beats(entry_request, new_codebook, calibration)
        + analog.element_beats(row_request, codebook, calibration)
        + analog.element_beats(row_request, codebook, new_calibration)
    )

    write_hex(directory / "codebook.hex", codebook, 96)
    write_hex(directory / "calibration.hex", calibration, 64)
    write_hex(directory / "requests.hex", requests, 8)
    write_hex(directory / "expected.hex", beats, 40)
    write_hex(directory / "counts.hex", [LATENCY_REQUESTS, THROUGHPUT_REQUESTS, RANDOM_REQUESTS, SPARE_ENTRY], 8)
    write_hex(directory / "rewrite_words.hex", [entry_request, entry_index, row_request, row_index], 8)
    write_hex(directory / "rewrite_entry.hex", [new_entry], 96)
    write_hex(directory / "rewrite_row.hex", [new_row], 64)
    write_hex(directory / "rewrite_beats.hex", rewrite_beats, 40)


if __name__ == "__main__":
    main()
