#!/usr/bin/env python3
# ==============================================================================
# test_model.py : self-test of the Cuero-LZD reference model
# ==============================================================================

import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cuero_model as model
import cuero_workload
import make_cases
from cuero_model import Command, BlockStreams, encode_command


# ==============================================================================
# Helpers
# ==============================================================================

def decode(blocks, out_limit=0, empty_tail=False, junk=None):
    beats = model.pack_job(blocks, empty_tail, junk)
    return model.decode_job(beats["lit"], beats["cmd"], beats["ofs"], out_limit)


def sample_data(rng, size):
    """Random mixes of noise, text, runs and strided records."""
    data = bytearray()
    while len(data) < size:
        kind = rng.randrange(5)
        length = rng.randrange(1, 3000)
        if kind == 0:
            data += bytes(rng.randrange(256) for _ in range(length))
        elif kind == 1:
            data += bytes(rng.choice(b"etaoin shrdlu") for _ in range(length))
        elif kind == 2:
            data += bytes([rng.randrange(256)]) * length
        elif kind == 3:
            stride = rng.choice((4, 8, 12, 24))
            base = [rng.randrange(256) for _ in range(stride)]
            for index in range(length):
                data.append((base[index % stride] + index // stride * rng.choice((0, 1, 1, 2))) & 0xFF)
        elif data:
            start = rng.randrange(len(data))
            data += data[start:start + length]
    return bytes(data[:size])


def check_chunks(result, join_commands, chunks=None):
    """Every chunk obeys the rules at byte level: size, one far line pair, sources before the chunk."""
    sources = []
    for index, command in enumerate(result.commands):
        position = command.position
        for at in range(position, position + command.run):
            source = at - command.literal_offset if command.delta else None
            sources.append((index, "literal", source))
        for at in range(position + command.run, position + command.run + command.match):
            sources.append((index, "match", at - command.match_offset))
    if chunks is None:
        chunks = model.plan_chunks(result.commands, join_commands)
    assert sum(chunk.length for chunk in chunks) == len(sources)
    start = 0
    for chunk in chunks:
        members = sources[start:start + chunk.length]
        assert 1 <= chunk.length <= model.LANES
        commands = sorted({member[0] for member in members})
        assert commands == chunk.commands
        assert len(commands) == 1 or (join_commands and len(commands) == 2 and commands[1] == commands[0] + 1)
        far_lines = set()
        first_part = (members[0][0], members[0][1])
        for offset, (index, kind, source) in enumerate(members):
            at = start + offset
            if source is None:
                continue
            if at - source > model.NEAR_DISTANCE:
                far_lines.add(source // 16)
            if kind == "literal":
                assert source < start, "delta source inside its own chunk"
            elif (index, kind) != first_part:
                assert source < start, "joined match source inside its chunk"
        assert not far_lines or max(far_lines) - min(far_lines) <= 1, "two far sources in one chunk"
        start += chunk.length


# ==============================================================================
# Tests
# ==============================================================================

def test_varint_and_commands():
    for value in (0, 1, 127, 128, 16383, 16384, 2 ** 21 - 1):
        encoded = model.encode_varint(value)
        assert len(encoded) == (value.bit_length() + 6) // 7 or (value == 0 and len(encoded) == 1)
        assert model.read_varint(encoded, 0) == (value, len(encoded))
    assert model.encode_varint(0, 3) == bytes([0x80, 0x80, 0x00])
    assert encode_command(Command(3, 5, 5000)) == bytes([0xB3])
    assert encode_command(Command(0, 0, 7)) == bytes([0x80])
    assert encode_command(Command(6, 16)) == bytes([0x6E])
    assert len(encode_command(Command(65535, 65535, 1))) == 7
    for run in (0, 6, 7, 134, 135, 16390, 16391, 65535):
        for match in (0, 3, 16, 17, 144, 145, 16400, 16401, 65535):
            encoded = encode_command(Command(run, match, 1))
            select, parsed_run, parsed_match, end = model.parse_command(encoded, 0)
            assert (select, parsed_run, parsed_match, end) == (1, run, match, len(encoded))


def test_round_trip():
    rng = random.Random(7)
    for trial in range(24):
        data = sample_data(rng, rng.choice((0, 1, 17, 500, 4000, 30000, 90000)))
        job = model.encode(data, block_size=rng.choice((1024, 8192, 65536)),
                           allow_delta=trial % 3 != 0, fit_buffers=trial % 2 == 0)
        tail = [rng.random() < 0.5 for _ in job.blocks]
        result = decode(job.blocks, empty_tail=tail, junk=random.Random(trial))
        assert result.error == 0, (trial, result.error, result.position)
        assert result.output == data, f"round trip {trial} differs"
        if trial % 2 == 0:
            assert all(block.fits_buffers() for block in job.blocks)
        check_chunks(result, False)
        check_chunks(result, True)


def test_delta_semantics():
    literals = bytes([5, 1, 1, 1])
    block = BlockStreams(literals, bytes([0x03]) + encode_command(Command(4, 0)), [])
    assert decode([block]).output == bytes([5, 6, 7, 8])
    block = BlockStreams(literals, bytes([0x03, 0x80]) + encode_command(Command(4, 0)), [300])
    assert decode([block]).output == literals


def test_error_codes():
    header = bytes([0x00])
    last = bytes([0x02])
    prefix = BlockStreams(bytes(range(20)), header + encode_command(Command(20, 0)), [])
    cases = [
        (BlockStreams(b"", bytes([0x42]), []), model.ERROR_HEADER, 20),
        (BlockStreams(b"ab", last + encode_command(Command(3, 0)), []), model.ERROR_LITERAL_COUNT, 20),
        (BlockStreams(b"abcd", last + encode_command(Command(3, 0)), []), model.ERROR_LITERAL_COUNT, 23),
        (BlockStreams(b"", last + encode_command(Command(0, 4, 3)), []), model.ERROR_OFFSET_COUNT, 20),
        (BlockStreams(b"", last + encode_command(Command(0, 4, 3)), [3, 4]), model.ERROR_OFFSET_COUNT, 24),
        (BlockStreams(b"", last + encode_command(Command(0, 0, 0)), [0]), model.ERROR_OFFSET_RANGE, 20),
        (BlockStreams(b"x", last + encode_command(Command(1, 4, 22)), [22]), model.ERROR_OFFSET_RANGE, 20),
        (BlockStreams(b"", last + bytes([0x0F]), []), model.ERROR_TRUNCATED, 20),
        (BlockStreams(b"", b"", []), model.ERROR_TRUNCATED, 20),
        (BlockStreams(b"", last + bytes([0x0F, 0xFF, 0xFF, 0xFF]), []), model.ERROR_LENGTH, 20),
        (BlockStreams(b"", last + bytes([0x0F, 0xFF, 0xFF, 0x03]), []), model.ERROR_LENGTH, 20),
    ]
    for index, (block, code, position) in enumerate(cases):
        result = decode([prefix, block])
        assert (result.error, result.position) == (code, position), (index, result.error, result.position)
    overlong = BlockStreams(b"x", last + encode_command(Command(1, 4, 21)), [21])
    assert decode([prefix, overlong]).error == 0
    limited = BlockStreams(b"", last + encode_command(Command(0, 10, 5)), [5])
    assert decode([prefix, limited], out_limit=30).error == 0
    result = decode([prefix, limited], out_limit=29)
    assert (result.error, result.position) == (model.ERROR_OUTPUT_LIMIT, 20)

    # keep errors
    beats = model.pack_job([prefix, BlockStreams(b"xy", last + encode_command(Command(2, 0)), [])])
    beats["lit"][-1].keep = 0x0002
    result = model.decode_job(beats["lit"], beats["cmd"], beats["ofs"])
    assert (result.error, result.position) == (model.ERROR_KEEP, 20)


def test_generated_cases():
    with tempfile.TemporaryDirectory() as folder:
        make_cases.CASES_DIR = folder
        for name, builder in make_cases.CASES.items():
            if name != "workload":
                builder(random.Random(f"{make_cases.SEED}-{name}"))
        codes = set()
        for name in os.listdir(folder):
            with open(os.path.join(folder, name, "meta.hex")) as handle:
                codes.add(int(handle.read().split()[4], 16))
        assert codes == set(range(9)), codes


def test_built_join():
    # A run of 20 after a run of 20 joins only in the looser planner, because
    # the built one takes the next command's run whole or not at all
    runs = [model.DecodedCommand(0, 20, 0, False, 1, 1, False, 0),
            model.DecodedCommand(20, 20, 0, False, 1, 1, False, 0)]
    assert [chunk.length for chunk in model.plan_chunks(runs, True)] == [16, 16, 8]
    assert [chunk.length for chunk in model.plan_chunks_built(runs)] == [16, 4, 16, 4]

    # a near match joins the end of a run when its source lies before the chunk
    joined = [model.DecodedCommand(0, 40, 0, False, 1, 1, False, 0),
              model.DecodedCommand(40, 2, 5, False, 1, 20, True, 0)]
    chunks = model.plan_chunks_built(joined)
    assert [(chunk.length, chunk.commands) for chunk in chunks] == [(16, [0]), (16, [0]), (15, [0, 1])]


def test_workload_rate():
    corpus = cuero_workload.build_corpus()
    assert corpus == cuero_workload.build_corpus()
    job = model.encode(corpus, block_size=cuero_workload.BLOCK_SIZE)
    result = decode(job.blocks)
    assert result.error == 0 and result.output == corpus
    check_chunks(result, False)
    check_chunks(result, True)
    built = model.plan_chunks_built(result.commands)
    check_chunks(result, True, built)
    single, _ = model.estimate_cycles(result, False)
    joined, chunks = model.estimate_cycles(result, True)
    assert joined < single
    assert len(chunks) <= len(built) < len(model.plan_chunks(result.commands, False))
    print(f"workload {len(corpus)} bytes: {len(corpus) / single:.2f} bytes per cycle, "
          f"{len(corpus) / joined:.2f} with command joining")


def main():
    tests = [test_varint_and_commands, test_round_trip, test_delta_semantics, test_error_codes,
             test_generated_cases, test_built_join, test_workload_rate]
    for test in tests:
        test()
        print(f"pass {test.__name__}")


if __name__ == "__main__":
    main()
