#!/usr/bin/env python3
# ==============================================================================
# make_cases.py : writes the testbench input cases
# ==============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cuero_model as model
from cuero_model import Command, BlockStreams, encode_command

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SEED      = 0x4C5A


# ==============================================================================
# Job builder
# ==============================================================================

class JobBuilder:
    """Writes blocks command by command and keeps the plain output alongside."""

    def __init__(self):
        self.output = bytearray()
        self.blocks = []
        self.last_offset = 1
        self.delta = False

    def begin(self, delta=False, last=False, header=None):
        if header is None:
            header = (model.HEADER_DELTA if delta else 0) | (model.HEADER_LAST if last else 0)
        self.delta = bool(header & model.HEADER_DELTA)
        self.blocks.append([bytearray(), bytearray([header]), []])

    def command(self, literals=b"", match=0, offset=None, run_width=None, match_width=None):
        block = self.blocks[-1]
        for byte in literals:
            if self.delta:
                source = len(self.output) - self.last_offset
                block[0].append((byte - (self.output[source] if source >= 0 else 0)) & 0xFF)
            else:
                block[0].append(byte)
            self.output.append(byte)
        if offset is not None:
            block[2].append(offset)
            self.last_offset = offset
        if match:
            assert 0 < self.last_offset <= len(self.output), "match before its source"
            for _ in range(match):
                self.output.append(self.output[len(self.output) - self.last_offset])
        block[1] += encode_command(Command(len(literals), match, offset), run_width, match_width)

    def raw(self, literals=b"", commands=b"", offsets=()):
        block = self.blocks[-1]
        block[0] += literals
        block[1] += commands
        block[2] += list(offsets)

    def streams(self):
        return [BlockStreams(bytes(lit), bytes(cmd), list(ofs)) for lit, cmd, ofs in self.blocks]

    @property
    def position(self):
        return len(self.output)


def random_bytes(rng, count):
    return bytes(rng.randrange(256) for _ in range(count))


# ==============================================================================
# Case writer
# ==============================================================================

def hex_lines(beats, width):
    keep_digits = width // 4
    data_digits = width * 2
    return [f"{beat.last:01x}{beat.keep:0{keep_digits}x}{int.from_bytes(beat.data, 'little'):0{data_digits}x}"
            for beat in beats]


def write_case(name, blocks, expected, error=0, position=None, out_limit=0, empty_tail=False,
               junk=None, mutate=None, timed=False):
    """Packs, decodes and checks one case, then writes its files."""
    beats = model.pack_job(blocks, empty_tail, junk)
    if mutate:
        mutate(beats)
    result = model.decode_job(beats["lit"], beats["cmd"], beats["ofs"], out_limit)

    # check against the source data
    if position is None:
        position = len(expected)
    assert result.error == error, f"{name}: error {result.error} at {result.position}, expected {error}"
    assert result.position == (position if error else 0), f"{name}: position {result.position}, expected {position}"
    assert result.output == bytes(expected[:position]), f"{name}: output differs from the source data"
    if not error:
        assert len(result.output) == len(expected), f"{name}: output length"

    flags = 1 if all(block.fits_buffers() for block in blocks) else 0
    meta = [len(beats["lit"]), len(beats["cmd"]), len(beats["ofs"]), len(result.output),
            result.error, result.position if error else 0, out_limit, flags]

    # A timed case also gives the cycle count of the built chunks at one per cycle
    if timed:
        meta.append(model.planned_cycles(result))

    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)
    files = {
        "lit.hex":  hex_lines(beats["lit"], model.LIT_BEAT_BYTES),
        "cmd.hex":  hex_lines(beats["cmd"], model.CMD_BEAT_BYTES),
        "ofs.hex":  hex_lines(beats["ofs"], model.OFS_BEAT_BYTES),
        # an empty job still gets one line so that $readmemh has a word to read
        "out.hex":  [f"{byte:02x}" for byte in result.output] or ["00"],
        "meta.hex": [f"{word:08x}" for word in meta],
    }
    for file_name, lines in files.items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"{name:18s} lit {meta[0]:6d}  cmd {meta[1]:6d}  ofs {meta[2]:5d}  out {meta[3]:7d}  "
          f"error {meta[4]} at {meta[5]}  limit {out_limit}  serial {flags}"
          + (f"  cycles {meta[8]}" if timed else ""))
    return result


# ==============================================================================
# Small cases
# ==============================================================================

def case_empty(rng):
    job = JobBuilder()
    job.begin(last=True)
    write_case("empty", job.streams(), job.output)


def case_lastempty(rng):
    job = JobBuilder()
    job.begin()
    job.command(random_bytes(rng, 37), 12, 20)
    job.command(random_bytes(rng, 3), 5)
    job.begin()
    job.command(random_bytes(rng, 9), 30, 45)
    job.begin(last=True)
    write_case("lastempty", job.streams(), job.output)


def case_lastheld(rng):
    """Two output lines, then a last block without commands. The bench holds
    that block's command beat back with out_tready low, so the job end meets
    both beats waiting in the output FIFO."""
    job = JobBuilder()
    job.begin()
    job.command(random_bytes(rng, 11), 16, 5)
    job.begin(last=True)
    assert job.position == 27 and bytes(job.blocks[1][1]) == bytes([model.HEADER_LAST])
    write_case("lastheld", job.streams(), job.output)


def case_outlimit(rng):
    job = JobBuilder()
    job.begin()
    job.command(random_bytes(rng, 40), 20, 17)
    job.command(random_bytes(rng, 5), 30, 44)
    job.begin(last=True)
    job.command(random_bytes(rng, 6), 50, 90)
    job.command(random_bytes(rng, 2), 25)
    streams = job.streams()
    write_case("outlimit_exact", streams, job.output, out_limit=len(job.output))
    limit = 160
    write_case("outlimit", streams, job.output, error=model.ERROR_OUTPUT_LIMIT, position=151, out_limit=limit)


def case_latency(rng):
    job = JobBuilder()
    job.begin()
    job.command(random_bytes(rng, 300))

    # lone far matches, each the only command of its block
    job.begin()
    job.command(b"", 8, 200)
    job.begin()
    job.command(b"", 12, 250)
    job.begin()
    job.command(b"", 5)
    job.begin()
    job.command(b"", 16, 300)
    job.begin(last=True)
    job.command(b"", 11, 96)
    ends = [(command.position + command.match) % 16 for command in
            model.decode_job(*model.pack_job(job.streams()).values()).commands[1:]]
    assert 0 in ends and any(ends), ends
    write_case("latency", job.streams(), job.output)


def case_near(rng):
    job = JobBuilder()
    job.begin()
    job.command(random_bytes(rng, 64))

    # replication at every offset below LANES and at LANES
    for offset in range(1, model.LANES + 1):
        job.command(random_bytes(rng, offset % 5), 33 + offset, offset)

    # both sides of the near boundary
    job.begin()
    for offset in (63, 64, 65, 80):
        job.command(random_bytes(rng, 3), 30, offset)
        job.command(b"", 17)
        job.command(random_bytes(rng, 1), 4)

    # matches right after the bytes that they read
    job.command(random_bytes(rng, 5), 5, 5)
    job.command(random_bytes(rng, 16), 16, 16)
    job.command(b"", 7, 100)
    job.command(b"", 9, 7)
    job.command(b"", 9, 9)
    job.command(b"", 3, 3)
    job.command(random_bytes(rng, 10))
    job.command(b"", 10, 10)
    job.command(b"", 40, 65)
    job.command(b"", 20, 64)
    job.begin(last=True)
    job.command(b"", 24, 66)
    job.command(random_bytes(rng, 2), 3, 2)
    job.command(b"", 16, 1)
    write_case("near", job.streams(), job.output)


def case_delta(rng):
    job = JobBuilder()

    # delta sources before the job start read zero
    job.begin(delta=True)
    job.command(random_bytes(rng, 32))
    job.command(b"", 0, 300)
    job.command(random_bytes(rng, 64), 10, 20)

    # plain history up to position 10,000 with last offset 1,000
    job.begin()
    job.command(random_bytes(rng, 1200 - job.position))
    job.command(random_bytes(rng, 300), 10000 - 1500, 1000)
    assert job.position == 10000 and job.last_offset == 1000

    # new far offset on commands with a literal run
    job.begin(delta=True)
    job.command(random_bytes(rng, 3), 5, 5000)
    assert job.blocks[-1][1][1] == 0xB3
    job.command(random_bytes(rng, 9), 12, 7001)
    job.command(random_bytes(rng, 14), 3, 30)
    job.command(random_bytes(rng, 20), 8, 2500)
    job.command(b"", 0, 12)
    job.command(random_bytes(rng, 40), 6)
    job.command(random_bytes(rng, 33), 4, 3)
    job.command(random_bytes(rng, 17), 16, 64)
    job.command(random_bytes(rng, 21), 5, 65)
    job.command(random_bytes(rng, 19))

    # escapes at every extension length, minimal and not
    job.begin()
    for run in (7, 7 + 127, 7 + 128):
        job.command(random_bytes(rng, run), 4, 300)
    for match in (17, 17 + 127, 17 + 128, 17 + 16383, 17 + 16384):
        job.command(random_bytes(rng, 2), match, 1234)
    job.command(random_bytes(rng, 8), 17, 999, run_width=2, match_width=3)
    job.command(random_bytes(rng, 10), 18, None, run_width=3, match_width=2)

    # maximum run and match
    job.begin(delta=True, last=True)
    job.command(b"", 0, 4000)
    job.command(random_bytes(rng, model.MAX_LENGTH), model.MAX_LENGTH, model.MAX_OFFSET)
    assert len(job.blocks[-1][1]) == 1 + 1 + 7
    write_case("delta", job.streams(), job.output)


def case_bankhold(rng):
    job = JobBuilder()
    job.begin()
    job.command(random_bytes(rng, 2048))
    job.begin()
    job.command(random_bytes(rng, 2048))

    # every chunk reads a line in bank 0 and the next in bank 1
    job.begin()
    held_start = job.position
    for index in range(400):
        source = 256 * (index % 16) + 8
        job.command(b"", 16, job.position - source)
    held_end = job.position

    # far reads of the lines written meanwhile, newest first
    job.begin(last=True)
    for offset in (65, 80, 96, 128, 200, 256, 512, 1024):
        job.command(b"", 32, offset)
    job.command(b"", held_end - held_start, job.position - held_start)
    write_case("bankhold", job.streams(), job.output)


def case_history(rng):
    job = JobBuilder()

    # 80 KB of literal runs and matches at every distance wrap the history
    job.begin()
    job.command(random_bytes(rng, 256))
    while job.position < 80 * 1024:
        block = job.blocks[-1]
        if len(block[0]) > 1800 or len(block[1]) > 1900 or len(block[2]) > 1000:
            job.begin()
        if rng.random() < 0.3:
            offset = rng.randrange(1, 65)
        else:
            offset = rng.randrange(65, min(job.position, model.MAX_OFFSET) + 1)
        job.command(random_bytes(rng, rng.randrange(4, 96)), rng.randrange(3, 48), offset)
    wrapped = job.position

    # far matches at the largest offsets and at whole fractions of the
    # history, each long enough to read every bank, then short ones at every
    # alignment; offset 65 reads lines completed just before
    job.begin()
    for offset in (65535, 65534, 65520, 49152, 32768, 4096, 65):
        job.command(random_bytes(rng, rng.randrange(1, 6)), 300, offset)
        for length in range(3, 19):
            job.command(random_bytes(rng, rng.randrange(0, 4)), length)
    job.begin(last=True)
    for offset in (65, 4096, 32768, 49152, 65520, 65534, 65535):
        job.command(random_bytes(rng, 7), 17, offset)
        job.command(b"", 260)
    assert wrapped > 65536 + 8192
    write_case("history", job.streams(), job.output)


def case_delta_start(rng):
    job = JobBuilder()
    job.begin(delta=True)
    job.command(random_bytes(rng, 40))

    # A run at offset 32 pops a far offset beyond the job start and the next
    # command's delta run uses it, so both runs may share a chunk whose
    # delta source lies wholly before the start. The offset is the position
    # plus one power of two plus 5, so that bit alone decides the zero bytes.
    # Then the same run as the first command of a chunk, after an offset-only
    # command.
    for bit in range(7, 16):
        job.command(b"", 48, 32)
        job.command(random_bytes(rng, 3), 0, job.position + (1 << bit) + 5)
        job.command(random_bytes(rng, 10))
        job.command(b"", 48, 32)
        job.command(b"", 0, job.position + (1 << bit) + 5)
        job.command(random_bytes(rng, 10))

    # Delta sources that cross the job start at positions around 8, 16 and
    # 32 KB, where the popped offset exceeds the position by 2 to 16 bytes
    for target in (8060, 16360, 32740):
        job.begin()
        job.command(b"", target - job.position, 32)
        job.begin(delta=True)
        for distance in (16, 11, 6, 2):
            job.command(b"", 48, 32)
            job.command(random_bytes(rng, 1), 0, job.position + distance)
            job.command(random_bytes(rng, 14))
            job.command(b"", 48, 32)
            job.command(b"", 0, job.position + distance)
            job.command(random_bytes(rng, min(16, distance + 3)), 5)
    job.begin(last=True)
    job.command(random_bytes(rng, 5), 20, 40)
    write_case("delta_start", job.streams(), job.output)


def case_joins(rng):
    job = JobBuilder()
    job.begin()
    job.command(random_bytes(rng, 1500))

    # Each pair follows a three-chunk match, so the decoder is ahead of the
    # planner. A delta run at a far offset that pops another far offset and
    # has no match may share its chunk with a following near match, but
    # never with a following delta run, whose far source differs.
    job.begin(delta=True)
    for pair in range(120):
        far = rng.randrange(100, 1400)
        job.command(b"", 48, far)
        job.command(random_bytes(rng, rng.randrange(1, 5)), 0, far + rng.randrange(1, 64))
        if pair % 3 == 0:
            job.command(random_bytes(rng, rng.randrange(1, 10)))
        else:
            job.command(b"", rng.randrange(3, 12), rng.randrange(16, 65))
    job.begin(last=True)
    job.command(random_bytes(rng, 16), 16, 700)
    write_case("joins", job.streams(), job.output, timed=True)


def case_peak(rng):
    job = JobBuilder()
    job.begin()
    job.command(random_bytes(rng, 64))

    # One full chunk per command: 16-byte near matches at new offsets, some
    # replicating, and 16-byte literal runs, every stream sent at full rate
    job.begin(last=True)
    for index in range(1800):
        if index % 4 == 3:
            job.command(random_bytes(rng, 16))
        else:
            job.command(b"", 16, rng.randrange(1, 65))
    write_case("peak", job.streams(), job.output, timed=True)


def case_drain(rng):
    job = JobBuilder()
    job.begin()
    job.command(random_bytes(rng, 64), 16, 16)

    # Seven-byte commands, both lengths escaped with three-byte varints, so
    # the decoder takes command bytes faster than one word per two cycles
    for block in range(4):
        job.begin(last=block == 3)
        for index in range(250):
            job.command(random_bytes(rng, 7), 17, rng.randrange(17, 65) if index % 5 == 0 else None,
                        run_width=3, match_width=3)
    write_case("drain", job.streams(), job.output)


def case_partial(rng):
    job = JobBuilder()
    job.begin()
    job.command(random_bytes(rng, 50))
    tails = [False]

    # every literal, command and offset remainder at a block end
    for residue in range(16):
        job.begin()
        job.command(random_bytes(rng, 16 * (1 + residue % 3) + residue), 4, 7 + residue)
        for index in range(residue % 4):
            job.command(b"", 3, 9 + index)
        while len(job.blocks[-1][1]) % 8 != residue % 8:
            job.command(b"", 3)
        tails.append(residue % 3 == 0)

    # no literals, no offsets, header alone
    job.begin()
    job.command(b"", 20)
    tails.append(False)
    job.begin()
    tails.append(True)
    job.begin(last=True)
    job.command(random_bytes(rng, 16), 16, 32)
    tails.append(False)
    blocks = job.streams()
    assert {len(block.literals) % 16 for block in blocks} == set(range(16))
    assert {len(block.commands) % 8 for block in blocks} == set(range(8))
    assert {len(block.offsets) % 4 for block in blocks} == set(range(4))
    write_case("partial", blocks, job.output, empty_tail=tails, junk=random.Random(SEED + 1))


# ==============================================================================
# Error cases
# ==============================================================================

def error_prefix(rng):
    job = JobBuilder()
    job.begin()
    job.command(random_bytes(rng, 30), 10, 16)
    job.command(random_bytes(rng, 4), 6)
    return job


def case_errors(rng):
    # header
    job = error_prefix(rng)
    start = job.position
    job.begin(header=0x06)
    job.command(random_bytes(rng, 4))
    write_case("err_header", job.streams(), job.output, model.ERROR_HEADER, start)

    # literal count, too few and too many
    job = error_prefix(rng)
    job.begin(last=True)
    job.command(random_bytes(rng, 10))
    failing = job.position
    job.raw(literals=random_bytes(rng, 5), commands=encode_command(Command(10, 4)))
    write_case("err_literal_few", job.streams(), job.output, model.ERROR_LITERAL_COUNT, failing)

    job = error_prefix(rng)
    job.begin(last=True)
    job.command(random_bytes(rng, 10), 4)
    job.raw(literals=random_bytes(rng, 3))
    write_case("err_literal_many", job.streams(), job.output, model.ERROR_LITERAL_COUNT, job.position)

    # offset count, too few and too many
    job = error_prefix(rng)
    job.begin(last=True)
    job.command(random_bytes(rng, 2), 5, 11)
    failing = job.position
    job.raw(commands=encode_command(Command(0, 5, 0)))
    write_case("err_offset_few", job.streams(), job.output, model.ERROR_OFFSET_COUNT, failing)

    job = error_prefix(rng)
    job.begin(last=True)
    job.command(random_bytes(rng, 2), 5, 11)
    job.raw(offsets=[12])
    write_case("err_offset_many", job.streams(), job.output, model.ERROR_OFFSET_COUNT, job.position)

    # offset range: zero, and beyond the output position
    job = error_prefix(rng)
    job.begin(last=True)
    failing = job.position
    job.raw(literals=random_bytes(rng, 3), commands=encode_command(Command(3, 0, 0)), offsets=[0])
    write_case("err_offset_zero", job.streams(), job.output, model.ERROR_OFFSET_RANGE, failing)

    job = error_prefix(rng)
    job.begin(last=True)
    failing = job.position
    job.raw(literals=random_bytes(rng, 2),
            commands=encode_command(Command(2, 4, failing + 3)), offsets=[failing + 3])
    write_case("err_offset_far", job.streams(), job.output, model.ERROR_OFFSET_RANGE, failing)

    # truncated escape at the block end
    job = error_prefix(rng)
    job.begin(last=True)
    job.command(random_bytes(rng, 3), 4)
    failing = job.position
    job.raw(commands=bytes([0x0F, 0x85]))
    write_case("err_truncated", job.streams(), job.output, model.ERROR_TRUNCATED, failing)

    # length: four-byte extension, and a run beyond 65,535
    job = error_prefix(rng)
    job.begin(last=True)
    failing = job.position
    job.raw(literals=random_bytes(rng, 8), commands=bytes([0x70, 0x81, 0x80, 0x80, 0x00]))
    write_case("err_length_varint", job.streams(), job.output, model.ERROR_LENGTH, failing)

    job = error_prefix(rng)
    job.begin(last=True)
    failing = job.position
    job.raw(literals=random_bytes(rng, 8), commands=bytes([0x7F]) + model.encode_varint(65529) + bytes([0x00]))
    write_case("err_length_value", job.streams(), job.output, model.ERROR_LENGTH, failing)

    # keep: a non-contiguous tkeep on the first beat of block 1 of each stream
    for stream, keep in (("lit", 0x0F0F), ("cmd", 0x0D), ("ofs", 0x33)):
        job = error_prefix(rng)
        start = job.position
        job.begin(last=True)
        job.command(random_bytes(rng, 20), 8, 12)
        job.command(random_bytes(rng, 4), 4, 40)
        blocks = job.streams()

        def corrupt(beats, stream=stream, keep=keep):
            lines = beats[stream]
            first = next(index for index, beat in enumerate(lines) if beat.last) + 1
            lines[first].keep = keep
            del lines[first + 1:]

        write_case(f"err_keep_{stream}", blocks, job.output, model.ERROR_KEEP, start, mutate=corrupt)

    # keep: an odd number of offset bytes, and a partial beat without tlast
    job = error_prefix(rng)
    start = job.position
    job.begin(last=True)
    job.command(random_bytes(rng, 20), 8, 12)
    job.command(random_bytes(rng, 4), 4, 40)

    def odd_offsets(beats):
        beats["ofs"][-1].keep = 0x07

    write_case("err_keep_odd", job.streams(), job.output, model.ERROR_KEEP, start, mutate=odd_offsets)

    def early_partial(beats):
        lines = beats["lit"]
        first = next(index for index, beat in enumerate(lines) if beat.last) + 1
        lines[first].keep = 0x00FF
        del lines[first + 1:]

    write_case("err_keep_partial", job.streams(), job.output, model.ERROR_KEEP, start, mutate=early_partial)

    # length: a match varint longer than three bytes
    job = error_prefix(rng)
    job.begin(last=True)
    failing = job.position
    job.raw(commands=bytes([0x0F, 0x81, 0x80, 0x80, 0x00]))
    write_case("err_length_match", job.streams(), job.output, model.ERROR_LENGTH, failing)


# ==============================================================================
# Keep error while every command waits for literals
# ==============================================================================

def case_keep_wait(rng):
    """One block sent stream after stream, literals last. The second stream
    carries an illegal tkeep two beats before its tlast, so it never ends
    the block, the literals are never presented and every command waits for
    them. Each command pops offset 1 and takes a literal run of 4."""
    for name, stream, commands in (("err_keep_wait_ofs", "ofs", 9), ("err_keep_wait_cmd", "cmd", 17)):
        job = JobBuilder()
        job.begin(last=True)
        for _ in range(commands):
            job.command(random_bytes(rng, 4), 0, 1)
        assert bytes(job.blocks[-1][1]) == bytes([model.HEADER_LAST]) + bytes([0xC0] * commands)

        def corrupt(beats, stream=stream):
            lines = beats[stream]
            assert len(lines) == 3 and lines[2].last
            lines.insert(1, model.Beat(bytes([1, 0] * 4) if stream == "ofs" else bytes([0xC0] * 8), 0x3C, 0))

        write_case(name, job.streams(), job.output, model.ERROR_KEEP, 0, mutate=corrupt)


# ==============================================================================
# Keep error in a later block than the one that waits
# ==============================================================================

def case_keep_later(rng):
    """Two blocks whose streams come whole, one after another, literals last.
    Block 1 has four commands 0xC0 (pop offset 1, literal run of 4) and block
    2, the last, twenty. One stream carries an illegal tkeep as block 2's
    second beat, so its block 1 is complete and every command of block 1
    waits for literals behind the stream's later beats. The error is block
    2's, at block 2's start."""
    for name, stream, keep in (("err_keep_later_ofs", "ofs", 0x3C), ("err_keep_later_cmd", "cmd", 0x06)):
        job = JobBuilder()
        job.begin()
        for _ in range(4):
            job.command(random_bytes(rng, 4), 0, 1)
        start = job.position
        job.begin(last=True)
        for _ in range(20):
            job.command(random_bytes(rng, 4), 0, 1)
        assert [bytes(block[1]) for block in job.blocks] == [bytes([0x00] + [0xC0] * 4),
                                                             bytes([model.HEADER_LAST] + [0xC0] * 20)]

        def corrupt(beats, stream=stream, keep=keep):
            lines = beats[stream]
            assert lines[0].last and not lines[1].last
            lines.insert(2, model.Beat(bytes([1, 0] * 4) if stream == "ofs" else bytes([0xC0] * 8), keep, 0))

        write_case(name, job.streams(), job.output, model.ERROR_KEEP, start, mutate=corrupt)


# ==============================================================================
# Long literal runs off a 16-byte boundary
# ==============================================================================

def case_long_runs(rng):
    """A plain literal run of thousands of bytes that starts at a literal
    stream byte which is not a multiple of 16. The first command's literal
    run sets that byte, and its match at offset 1 ends on a 16-byte output
    line. Then a delta run at offset 13, whose 13-byte chunks read the
    literal stream at every alignment."""
    for name, lead, run in (("run_literal_1", 1, 3200), ("run_literal_9", 9, 1600), ("run_literal_43", 43, 1600)):
        job = JobBuilder()
        job.begin(last=True)
        job.command(random_bytes(rng, lead), 16 - lead % 16, 1)
        job.command(random_bytes(rng, run))
        if lead == 1:
            assert bytes(job.blocks[-1][1]) == bytes([0x02, 0x9D, 0x70, 0xF9, 0x18])
        write_case(name, job.streams(), job.output, timed=True)

    job = JobBuilder()
    job.begin(delta=True, last=True)
    job.command(b"", 0, 13)
    job.command(random_bytes(rng, 1300))
    write_case("run_delta_13", job.streams(), job.output, timed=True)


# ==============================================================================
# Block end reached ahead of the literals
# ==============================================================================

def case_ahead(rng):
    """Each first block leaves a literal or an offset over, and its last
    command waits for literals while the next block's first command could
    take the surplus. The bench sends both blocks' commands before the first
    block's tlast beats on the literal and offset streams."""

    # surplus literals in the last beat, which also holds the waiting run's end
    job = JobBuilder()
    job.begin()
    job.command(random_bytes(rng, 20), 10, 16)
    job.command(random_bytes(rng, 14))
    job.raw(literals=random_bytes(rng, 3))
    failing = job.position
    job.begin(last=True)
    job.command(random_bytes(rng, 3), 6)
    job.command(random_bytes(rng, 5), 8, 40)
    write_case("err_literal_ahead", job.streams(), job.output, model.ERROR_LITERAL_COUNT, failing)

    # surplus literals before an empty tlast beat, so no command waits
    job = JobBuilder()
    job.begin()
    job.command(random_bytes(rng, 20), 10, 16)
    job.command(random_bytes(rng, 9))
    job.raw(literals=random_bytes(rng, 3))
    failing = job.position
    job.begin(last=True)
    job.command(random_bytes(rng, 3), 6)
    job.command(random_bytes(rng, 5), 8, 40)
    write_case("err_literal_ahead_tail", job.streams(), job.output, model.ERROR_LITERAL_COUNT, failing,
               empty_tail=[True, False])

    # a surplus offset in a full beat before an empty tlast beat
    job = JobBuilder()
    job.begin()
    job.command(random_bytes(rng, 20), 10, 16)
    job.command(b"", 5, 24)
    job.command(b"", 4, 33)
    job.command(random_bytes(rng, 14))
    job.raw(offsets=[50])
    failing = job.position
    job.begin(last=True)
    job.command(b"", 6, 30)
    job.command(random_bytes(rng, 5), 8, 40)
    write_case("err_offset_ahead", job.streams(), job.output, model.ERROR_OFFSET_COUNT, failing,
               empty_tail=[True, False])


# ==============================================================================
# Surplus beyond a buffer
# ==============================================================================

def case_surplus(rng):
    """The last block's commands use 1,000 literals and pop 12 offsets. A
    surplus larger than the buffer keeps that stream's tlast out of the slice,
    and a small one lets it in; both end with the same code and position."""

    def surplus_job(literals, offsets):
        local = random.Random(f"{SEED}-surplus")
        job = error_prefix(local)
        job.begin(last=True)
        for index in range(10):
            job.command(random_bytes(local, 100), 20, 16 + index if index < 6 else None)
        for index in range(6):
            job.command(b"", 8, 40 + index)
        job.raw(literals=random_bytes(local, literals),
                offsets=[local.randrange(1, model.MAX_OFFSET + 1) for _ in range(offsets)])
        return job

    for name, literals, offsets, error in (
            ("err_literal_surplus",       4000, 0,    model.ERROR_LITERAL_COUNT),
            ("err_literal_surplus_small", 3,    0,    model.ERROR_LITERAL_COUNT),
            ("err_offset_surplus",        0,    1500, model.ERROR_OFFSET_COUNT),
            ("err_offset_surplus_small",  0,    1,    model.ERROR_OFFSET_COUNT)):
        job = surplus_job(literals, offsets)
        block = job.streams()[-1]
        assert len(block.literals) == 1000 + literals and len(block.offsets) == 12 + offsets
        write_case(name, job.streams(), job.output, error, job.position)


# ==============================================================================
# Consecutive jobs
# ==============================================================================

def case_early(rng):
    """Two jobs whose streams the bench sends back to back, so that the second
    job's first blocks can enter while the first job still runs."""
    job = JobBuilder()
    job.begin()
    job.command(random_bytes(rng, 120), 30, 40)
    job.command(random_bytes(rng, 9), 12, 7)
    job.begin(last=True)
    job.command(random_bytes(rng, 60), 100, 150)
    job.command(random_bytes(rng, 5), 20)
    write_case("early_a", job.streams(), job.output)

    # Delta literals whose source lies before the job start read zero, so a
    # last offset or history kept from the first job would show
    job = JobBuilder()
    job.begin(delta=True)
    job.command(random_bytes(rng, 24))
    job.command(b"", 0, 200)
    job.command(random_bytes(rng, 40), 16, 20)
    job.begin()
    job.command(random_bytes(rng, 80), 50, 90)
    job.begin(last=True)
    job.command(random_bytes(rng, 33), 40, 100)
    write_case("early_b", job.streams(), job.output)


def case_keep_first(rng):
    """Successors of early_a whose second beat of block 0 on one stream has an
    illegal tkeep. The first beat already lets the first commands decode, but
    the keep error must come at block 0's header, at position 0 and with no
    byte out."""
    job = JobBuilder()
    job.begin()
    job.command(random_bytes(rng, 6), 10, 3)
    job.command(random_bytes(rng, 5), 8, 7)
    job.command(random_bytes(rng, 6), 12, 16)
    job.command(random_bytes(rng, 4), 9, 30)
    job.command(random_bytes(rng, 6), 5, 11)
    job.command(random_bytes(rng, 3), 14, 45)
    job.command(random_bytes(rng, 6), 7)
    job.command(random_bytes(rng, 2), 16, 60)
    job.command(random_bytes(rng, 5), 4, 33)
    job.begin(last=True)
    job.command(random_bytes(rng, 20), 12, 40)
    job.command(random_bytes(rng, 3), 6)
    blocks = job.streams()

    # Three beats of literals, two of commands and two of offsets
    assert [len(blocks[0].literals), len(blocks[0].commands), len(blocks[0].offsets)] == [43, 10, 8]

    # A partial literal beat without tlast, a gap in the command keep, and an
    # odd offset byte count on the offsets' tlast beat
    for stream, keep in (("lit", 0x00FF), ("cmd", 0x0D), ("ofs", 0x07)):

        def corrupt(beats, stream=stream, keep=keep):
            lines = beats[stream]
            assert not lines[0].last
            lines[1].keep = keep
            del lines[2:]

        write_case(f"err_keep_first_{stream}", blocks, job.output, model.ERROR_KEEP, 0, mutate=corrupt)


# ==============================================================================
# Workload
# ==============================================================================

def case_workload(rng):
    import cuero_workload
    corpus = cuero_workload.build_corpus()
    job = model.encode(corpus, block_size=cuero_workload.BLOCK_SIZE)
    write_case("workload", job.blocks, corpus)


CASES = {
    "empty":       case_empty,
    "lastempty":   case_lastempty,
    "lastheld":    case_lastheld,
    "outlimit":    case_outlimit,
    "latency":     case_latency,
    "near":        case_near,
    "delta":       case_delta,
    "bankhold":    case_bankhold,
    "history":     case_history,
    "delta_start": case_delta_start,
    "joins":       case_joins,
    "peak":        case_peak,
    "drain":       case_drain,
    "partial":     case_partial,
    "errors":      case_errors,
    "ahead":       case_ahead,
    "surplus":     case_surplus,
    "early":       case_early,
    "keep_first":  case_keep_first,
    "keep_wait":   case_keep_wait,
    "keep_later":  case_keep_later,
    "long_runs":   case_long_runs,
    "workload":    case_workload,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench input cases.")
    parser.add_argument("groups", nargs="*", default=list(CASES), help="case groups to write")
    arguments = parser.parse_args()
    for group in arguments.groups:
        CASES[group](random.Random(f"{SEED}-{group}"))


if __name__ == "__main__":
    main()
