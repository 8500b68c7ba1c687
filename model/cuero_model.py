# ==============================================================================
# cuero_model.py : Cuero-LZD reference encoder, decoder and chunk rules
# ==============================================================================

from dataclasses import dataclass, field
import math

# ==============================================================================
# Format constants
# ==============================================================================

LANES              = 16
NEAR_DISTANCE      = 64
MAX_LENGTH         = 65535
MAX_OFFSET         = 65535
VARINT_BYTES       = 3
LIT_BEAT_BYTES     = 16
CMD_BEAT_BYTES     = 8
OFS_BEAT_BYTES     = 8
LIT_BUFFER_BYTES   = 2048
CMD_BUFFER_BYTES   = 2048
OFS_BUFFER_OFFSETS = 1024
PIPELINE_FILL      = 12
DECODE_QUEUE       = 2
PLANNED_FILL       = 11
OUT_LINE_BYTES     = 16

HEADER_DELTA    = 0x01
HEADER_LAST     = 0x02
HEADER_RESERVED = 0xFC

ERROR_NONE          = 0
ERROR_HEADER        = 1
ERROR_LITERAL_COUNT = 2
ERROR_OFFSET_COUNT  = 3
ERROR_OFFSET_RANGE  = 4
ERROR_TRUNCATED     = 5
ERROR_OUTPUT_LIMIT  = 6
ERROR_KEEP          = 7
ERROR_LENGTH        = 8

ERROR_NAMES = {
    ERROR_NONE:          "none",
    ERROR_HEADER:        "header",
    ERROR_LITERAL_COUNT: "literal count",
    ERROR_OFFSET_COUNT:  "offset count",
    ERROR_OFFSET_RANGE:  "offset range",
    ERROR_TRUNCATED:     "truncated command",
    ERROR_OUTPUT_LIMIT:  "output limit",
    ERROR_KEEP:          "keep",
    ERROR_LENGTH:        "length",
}


# ==============================================================================
# Command encoding
# ==============================================================================

@dataclass
class Command:
    run:    int
    match:  int
    offset: int | None = None


def encode_varint(value, width=None):
    """LEB128 of value; width forces a longer, non-minimal encoding."""
    encoded = bytearray()
    while True:
        byte = value & 0x7F
        value >>= 7
        more = value != 0 or (width is not None and len(encoded) + 1 < width)
        encoded.append(byte | (0x80 if more else 0))
        if not more:
            return bytes(encoded)


def encode_command(command, run_width=None, match_width=None):
    if command.match in (1, 2) or command.match > MAX_LENGTH or command.run > MAX_LENGTH:
        raise ValueError(f"length not encodable: {command}")
    run_field = min(command.run, 7)
    if command.match == 0:
        match_field = 0
    elif command.match <= 16:
        match_field = command.match - 2
    else:
        match_field = 15
    select = 0x80 if command.offset is not None else 0x00
    encoded = bytearray([select | (run_field << 4) | match_field])
    if run_field == 7:
        encoded += encode_varint(command.run - 7, run_width)
    if match_field == 15:
        encoded += encode_varint(command.match - 17, match_width)
    return bytes(encoded)


def offsets_to_bytes(offsets):
    return b"".join(offset.to_bytes(2, "little") for offset in offsets)


def bytes_to_offsets(payload):
    return [int.from_bytes(payload[i:i + 2], "little") for i in range(0, len(payload) - 1, 2)]


@dataclass
class BlockStreams:
    literals: bytes
    commands: bytes
    offsets:  list

    def fits_buffers(self):
        return (len(self.literals) <= LIT_BUFFER_BYTES
                and len(self.commands) <= CMD_BUFFER_BYTES
                and len(self.offsets) <= OFS_BUFFER_OFFSETS)


# ==============================================================================
# Beat packer
# ==============================================================================

@dataclass
class Beat:
    data: bytes
    keep: int
    last: int


def pack_block(payload, width, empty_tail=False, junk=None):
    """Beats of one block on one stream: full beats, then a partial or empty last beat.
    empty_tail ends a payload of whole beats with an extra empty beat."""
    beats = []
    for start in range(0, len(payload), width):
        piece = payload[start:start + width]
        filler = bytes(junk.randrange(256) for _ in range(width - len(piece))) if junk else bytes(width - len(piece))
        beats.append(Beat(piece + filler, (1 << len(piece)) - 1, 0))
    if len(payload) % width == 0 and (empty_tail or not beats):
        filler = bytes(junk.randrange(256) for _ in range(width)) if junk else bytes(width)
        beats.append(Beat(filler, 0, 0))
    beats[-1].last = 1
    return beats


def pack_job(blocks, empty_tail=False, junk=None):
    """Beats of every stream of a job; empty_tail may be a bool or a per-block list."""
    streams = {"lit": [], "cmd": [], "ofs": []}
    for index, block in enumerate(blocks):
        tail = empty_tail[index] if isinstance(empty_tail, list) else empty_tail
        streams["lit"] += pack_block(block.literals, LIT_BEAT_BYTES, tail, junk)
        streams["cmd"] += pack_block(block.commands, CMD_BEAT_BYTES, tail, junk)
        streams["ofs"] += pack_block(offsets_to_bytes(block.offsets), OFS_BEAT_BYTES, tail, junk)
    return streams


def keep_is_legal(beat, width, offset_stream):
    keep = beat.keep
    if keep & (keep + 1):
        return False
    count = keep.bit_length()
    if count > width:
        return False
    if not beat.last and count != width:
        return False
    if offset_stream and count % 2:
        return False
    return True


def unpack_stream(beats, width, offset_stream=False):
    """Block payloads of one stream and the block index of its first keep error (or None)."""
    blocks = []
    current = bytearray()
    for beat in beats:
        if not keep_is_legal(beat, width, offset_stream):
            return blocks, len(blocks)
        current += beat.data[:beat.keep.bit_length()]
        if beat.last:
            blocks.append(bytes(current))
            current = bytearray()
    return blocks, None


# ==============================================================================
# Decoder
# ==============================================================================

@dataclass
class DecodedCommand:
    position:       int
    run:            int
    match:          int
    delta:          bool
    literal_offset: int
    match_offset:   int
    popped:         bool
    block:          int


@dataclass
class DecodeResult:
    output:   bytes
    error:    int
    position: int
    commands: list = field(default_factory=list)
    headers:  int = 0
    blocks:   int = 0


class JobError(Exception):
    def __init__(self, code):
        super().__init__(ERROR_NAMES[code])
        self.code = code


def read_varint(payload, index):
    """Value and next index; raises truncation or length errors in that priority."""
    value = 0
    for count in range(VARINT_BYTES):
        if index >= len(payload):
            raise JobError(ERROR_TRUNCATED)
        byte = payload[index]
        index += 1
        value |= (byte & 0x7F) << (7 * count)
        if not byte & 0x80:
            return value, index
    raise JobError(ERROR_LENGTH)


def parse_command(payload, index):
    """One command from a block's command bytes: (select, run, match, next index)."""
    byte = payload[index]
    index += 1
    select = byte >> 7
    run = (byte >> 4) & 7
    match = byte & 15
    if run == 7:
        extension, index = read_varint(payload, index)
        run = 7 + extension
    if match == 15:
        extension, index = read_varint(payload, index)
        match = 17 + extension
    elif match:
        match += 2
    if run > MAX_LENGTH or match > MAX_LENGTH:
        raise JobError(ERROR_LENGTH)
    return select, run, match, index


def decode_job(lit_beats, cmd_beats, ofs_beats, out_limit=0):
    """Output, error code and error position of one job, with the decoded command trace."""
    lit_blocks, lit_keep = unpack_stream(lit_beats, LIT_BEAT_BYTES)
    cmd_blocks, cmd_keep = unpack_stream(cmd_beats, CMD_BEAT_BYTES)
    ofs_blocks, ofs_keep = unpack_stream(ofs_beats, OFS_BEAT_BYTES, offset_stream=True)
    output = bytearray()
    result = DecodeResult(b"", ERROR_NONE, 0)
    last_offset = 1
    block = 0

    try:
        while True:

            # block start
            if block in (lit_keep, cmd_keep, ofs_keep):
                raise JobError(ERROR_KEEP)
            if block >= min(len(lit_blocks), len(cmd_blocks), len(ofs_blocks)):
                raise ValueError(f"streams end before block {block} without a last block")
            literals = lit_blocks[block]
            commands = cmd_blocks[block]
            offsets = bytes_to_offsets(ofs_blocks[block])
            if not commands:
                raise JobError(ERROR_TRUNCATED)
            header = commands[0]
            result.headers += 1
            if header & HEADER_RESERVED:
                raise JobError(ERROR_HEADER)
            delta = bool(header & HEADER_DELTA)
            literal_index = 0
            offset_index = 0
            index = 1

            # commands
            while index < len(commands):
                select, run, match, index = parse_command(commands, index)
                if select and offset_index >= len(offsets):
                    raise JobError(ERROR_OFFSET_COUNT)
                new_offset = offsets[offset_index] if select else last_offset
                position = len(output)
                if select and new_offset == 0:
                    raise JobError(ERROR_OFFSET_RANGE)
                if match and new_offset > position + run:
                    raise JobError(ERROR_OFFSET_RANGE)
                if literal_index + run > len(literals):
                    raise JobError(ERROR_LITERAL_COUNT)
                if out_limit and position + run + match > out_limit:
                    raise JobError(ERROR_OUTPUT_LIMIT)

                # literal run
                for byte in literals[literal_index:literal_index + run]:
                    if delta:
                        source = len(output) - last_offset
                        byte = (byte + (output[source] if source >= 0 else 0)) & 0xFF
                    output.append(byte)
                literal_index += run

                # match
                for _ in range(match):
                    output.append(output[len(output) - new_offset])

                result.commands.append(DecodedCommand(position, run, match, delta, last_offset,
                                                      new_offset, bool(select), block))
                offset_index += select
                last_offset = new_offset

            # block end
            if offset_index != len(offsets):
                raise JobError(ERROR_OFFSET_COUNT)
            if literal_index != len(literals):
                raise JobError(ERROR_LITERAL_COUNT)
            block += 1
            result.blocks = block
            if header & HEADER_LAST:
                break
    except JobError as error:
        result.error = error.code
        result.position = len(output)

    result.output = bytes(output)
    return result


# ==============================================================================
# Chunk rules
# ==============================================================================

@dataclass
class Part:
    command: int
    length:  int
    match:   bool
    delta:   bool
    offset:  int


@dataclass
class Chunk:
    length:   int
    commands: list
    far:      bool


def command_parts(index, command):
    parts = []
    if command.run:
        offset = command.literal_offset if command.delta else 0
        parts.append(Part(index, command.run, False, command.delta, offset))
    if command.match:
        parts.append(Part(index, command.match, True, False, command.match_offset))
    return parts


def is_far(offset):
    return offset > NEAR_DISTANCE


def plan_chunks(commands, join_commands=False):
    """Chunks of at most LANES bytes under the plan's rules; join_commands lets one chunk
    hold the end of one command and the start of the next."""
    chunks = []
    current = None
    current_far = None
    current_delta_limit = LANES

    for index, command in enumerate(commands):
        for part in command_parts(index, command):
            remaining = part.length
            while remaining:
                take = 0
                source_offset = part.offset if (part.match or part.delta) else 0
                far_offset = source_offset if is_far(source_offset) else None

                # extend the open chunk
                if current is not None:
                    used = current.length
                    same_command = current.commands[0] == index
                    next_command = join_commands and index - current.commands[0] == 1
                    far_fits = far_offset is None or current_far is None or current_far == far_offset
                    if (same_command or next_command) and far_fits:
                        limit = LANES - used
                        delta_limit = min(current_delta_limit, part.offset) if part.delta else current_delta_limit
                        limit = min(limit, delta_limit - used)
                        if part.match:
                            limit = min(limit, part.offset - used)
                        take = max(0, min(remaining, limit))
                    if take:
                        current.length += take
                        if index not in current.commands:
                            current.commands.append(index)
                        if far_offset is not None:
                            current_far = far_offset
                            current.far = True
                        if part.delta:
                            current_delta_limit = min(current_delta_limit, part.offset)
                    else:
                        chunks.append(current)
                        current = None

                # open a new chunk
                if current is None:
                    limit = min(LANES, part.offset) if part.delta else LANES
                    take = min(remaining, limit)
                    current = Chunk(take, [index], far_offset is not None)
                    current_far = far_offset
                    current_delta_limit = part.offset if part.delta else LANES

                remaining -= take

    if current is not None:
        chunks.append(current)
    return chunks


def plan_chunks_built(commands):
    """Chunks as the planner builds them (specification 6.2): a chunk joins the next command
    only with its whole literal run and, if that also fits, its whole match, and only when
    the conservative range test passes. Offset-only commands take no chunk. Output limits and
    literal arrival are left out."""
    pending = [index for index, command in enumerate(commands) if command.run or command.match]
    chunks = []
    position = 0
    slot = 0
    literal_left = None
    while slot < len(pending):
        index = pending[slot]
        command = commands[index]
        if literal_left is None:
            literal_left, match_left = command.run, command.match

        # rest of the head command
        literal_cap = min(LANES, command.literal_offset) if command.delta else LANES
        literal_part = min(literal_left, literal_cap)
        literal_far = command.delta and is_far(command.literal_offset) and literal_part > 0
        match_far = is_far(command.match_offset)
        match_reach = min(LANES, command.match_offset)
        match_joins = literal_left <= literal_cap and not (literal_far and match_far and match_left
                                                            and command.popped)
        limit = LANES if literal_part == 0 else max(match_reach, literal_part)
        if not match_joins:
            length = literal_part
        else:
            length = min(literal_part + match_left, limit)
        match_part = length - literal_part
        first_far = literal_far or (match_far and match_part > 0)
        literal_left -= literal_part
        match_left -= match_part
        members = [index]
        far = first_far
        done = literal_left == 0 and match_left == 0

        # next command, whole parts only
        if done and slot + 1 < len(pending) and pending[slot + 1] == index + 1:
            second = commands[index + 1]
            second_cap = min(LANES, second.literal_offset) if second.delta else LANES
            second_literal_far = second.delta and match_far and second.run > 0
            range_safe = second.match == 0 or position >= 1 << 16 or position >= second.match_offset
            literal_joins = (range_safe and second.run <= second_cap and length + second.run <= second_cap
                             and (not second_literal_far or not first_far or not literal_far
                                  or not command.popped))
            second_match_far = is_far(second.match_offset)
            match_fits = (not second_match_far or (not first_far and not second_literal_far)
                          or (not second.popped and not literal_far)
                          or (not second.popped and not command.popped))
            second_match_joins = (literal_joins and second.match > 0 and match_fits
                                  and length + second.run + second.match <= min(LANES, second.match_offset))
            if literal_joins and (second.run or second_match_joins):
                length += second.run
                far = far or second_literal_far
                members.append(index + 1)
                slot += 1
                literal_left, match_left = 0, second.match
                if second_match_joins:
                    length += second.match
                    far = far or second_match_far
                    match_left = 0
                done = match_left == 0

        chunks.append(Chunk(length, members, far))
        position += length
        if done:
            literal_left = None
            slot += 1
    return chunks


def planned_cycles(result):
    """Cycles from the first accepted beat to the out_tlast handshake when the planner issues
    one built chunk per cycle without a gap: the chunk count plus the pipeline fill of a
    lone far match, and one more when the last chunk leaves in two beats."""
    chunks = plan_chunks_built(result.commands)
    end = len(result.output)
    split = bool(chunks) and (end - chunks[-1].length) // OUT_LINE_BYTES != (end - 1) // OUT_LINE_BYTES
    return len(chunks) + PLANNED_FILL + int(split)


def estimate_cycles(result, join_commands=False):
    """Cycles of the stall-free model: one chunk per cycle, one header or command decoded per
    cycle, DECODE_QUEUE decoded commands waiting for the planner, and the pipeline fill."""
    commands = result.commands
    chunks = plan_chunks(commands, join_commands)

    # planner items: chunks in order, and one cycle for a command with no byte
    chunks_by_first = {}
    for chunk in chunks:
        chunks_by_first.setdefault(chunk.commands[0], []).append(chunk)
    items = []
    first_item = {}
    for index in range(len(commands)):
        for chunk in chunks_by_first.get(index, []):
            for member in chunk.commands:
                first_item.setdefault(member, len(items))
            items.append(max(chunk.commands))
        if index not in first_item:
            first_item[index] = len(items)
            items.append(index)

    # decode slots, one per header and per command
    decode_time = [0] * len(commands)
    item_time = []

    def issue_through(limit):
        while len(item_time) <= limit:
            earliest = decode_time[items[len(item_time)]] + 1
            if item_time:
                earliest = max(earliest, item_time[-1] + 1)
            item_time.append(earliest)

    cycle = -1
    previous_block = None
    for index, command in enumerate(commands):
        if command.block != previous_block:
            cycle += 1
            previous_block = command.block
        cycle += 1
        if index >= DECODE_QUEUE:
            waiting = first_item[index - DECODE_QUEUE]
            issue_through(waiting)
            cycle = max(cycle, item_time[waiting])
        decode_time[index] = cycle
    if items:
        issue_through(len(items) - 1)
    finish = item_time[-1] + 1 if item_time else cycle + 1
    return finish + PIPELINE_FILL, chunks


# ==============================================================================
# Encoder
# ==============================================================================

HASH_BITS   = 16
CHAIN_DEPTH = 48
NICE_LENGTH = 1024
MIN_NEW     = 4
MIN_REPEAT  = 3


def match_length(data, source, target, limit):
    length = 0
    while length + 32 <= limit and data[source + length:source + length + 32] == data[target + length:target + length + 32]:
        length += 32
    while length < limit and data[source + length] == data[target + length]:
        length += 1
    return length


class MatchFinder:
    """Hash chains over 4-byte prefixes, window of MAX_OFFSET bytes."""

    def __init__(self, data):
        self.data = data
        self.head = [-1] * (1 << HASH_BITS)
        self.previous = [-1] * len(data)
        self.inserted = 0

    def hash_at(self, position):
        word = int.from_bytes(self.data[position:position + 4], "little")
        return ((word * 2654435761) & 0xFFFFFFFF) >> (32 - HASH_BITS)

    def insert_through(self, position):
        end = min(position, len(self.data) - 4)
        while self.inserted <= end:
            key = self.hash_at(self.inserted)
            self.previous[self.inserted] = self.head[key]
            self.head[key] = self.inserted
            self.inserted += 1

    def longest(self, position):
        data = self.data
        limit = min(MAX_LENGTH, len(data) - position)
        if limit < MIN_NEW:
            return 0, 0
        self.insert_through(position - 1)
        best_length, best_offset = 0, 0
        candidate = self.head[self.hash_at(position)]
        depth = CHAIN_DEPTH
        while candidate >= 0 and depth and position - candidate <= MAX_OFFSET:
            if data[candidate + best_length] == data[position + best_length]:
                length = match_length(data, candidate, position, limit)
                if length > best_length:
                    best_length, best_offset = length, position - candidate
                    if length >= NICE_LENGTH or length == limit:
                        break
            candidate = self.previous[candidate]
            depth -= 1
        return best_length, best_offset


def parse(data):
    """Greedy parse with one-step lazy evaluation and reuse of the last offset.
    Returns commands (run, match, offset value) with match 0 only for the final run."""
    finder = MatchFinder(data)
    commands = []
    last_offset = 1
    position = 0
    literal_start = 0

    def candidate(at, last):
        limit = min(MAX_LENGTH, len(data) - at)
        repeat = match_length(data, at - last, at, limit) if last <= at and limit >= MIN_REPEAT else 0
        length, offset = finder.longest(at)
        if repeat >= MIN_REPEAT and repeat + 1 >= length:
            return repeat, last, repeat + 1
        if length >= MIN_NEW:
            return length, offset, length
        return 0, 0, 0

    while position < len(data):
        length, offset, score = candidate(position, last_offset)
        if length and length < NICE_LENGTH and position + 1 < len(data):
            next_length, next_offset, next_score = candidate(position + 1, last_offset)
            if next_score > score + 1:
                position += 1
                continue
        if not length:
            position += 1
            continue
        run = position - literal_start
        while run > MAX_LENGTH:
            commands.append((MAX_LENGTH, 0, None))
            run -= MAX_LENGTH
        commands.append((run, length, offset))
        last_offset = offset
        position += length
        literal_start = position
        finder.insert_through(position - 1)

    run = len(data) - literal_start
    while run:
        piece = min(run, MAX_LENGTH)
        commands.append((piece, 0, None))
        run -= piece
    return commands


def byte_entropy_bits(values):
    if not values:
        return 0.0
    counts = [0] * 256
    for value in values:
        counts[value] += 1
    total = len(values)
    return -sum(count * math.log2(count / total) for count in counts if count)


DELTA_STRIDES  = (2, 4, 6, 8, 12, 16, 20, 24, 28, 32, 36, 40, 48, 64)
DELTA_GAIN     = 0.85
DELTA_RELOAD   = 8


@dataclass
class EncodedJob:
    blocks:  list
    output:  bytes
    parsed:  list
    deltas:  list


def group_commands(parsed, block_size, fit_buffers):
    """Split the parsed commands into blocks of about block_size output bytes; fit_buffers also
    keeps every block within the stream buffers."""
    groups = []
    current = []
    produced = 0
    literals = 0

    # a command takes at most 8 command bytes and 2 offsets with a delta reload
    command_limit = min(CMD_BUFFER_BYTES - 1, 2 * OFS_BUFFER_OFFSETS) // 8
    pieces = []
    for run, match, offset in parsed:
        while fit_buffers and run > LIT_BUFFER_BYTES // 2:
            pieces.append((LIT_BUFFER_BYTES // 2, 0, None))
            run -= LIT_BUFFER_BYTES // 2
        pieces.append((run, match, offset))

    for run, match, offset in pieces:
        if fit_buffers and current and (literals + run > LIT_BUFFER_BYTES or len(current) >= command_limit):
            groups.append(current)
            current, produced, literals = [], 0, 0
        current.append((run, match, offset))
        produced += run + match
        literals += run
        if produced >= block_size:
            groups.append(current)
            current, produced, literals = [], 0, 0
    if current:
        groups.append(current)
    return groups


def emit_block(data, start, group, last_offset, delta_stride, last):
    """Streams of one block; delta_stride None for plain literals. Returns streams, end, last offset."""
    literal_bytes = bytearray()
    command_bytes = bytearray([(HEADER_DELTA if delta_stride else 0) | (HEADER_LAST if last else 0)])
    offsets = []
    position = start
    for run, match, offset in group:
        if delta_stride and run >= DELTA_RELOAD and last_offset != delta_stride:
            command_bytes += encode_command(Command(0, 0, delta_stride))
            offsets.append(delta_stride)
            last_offset = delta_stride
        for at in range(position, position + run):
            byte = data[at]
            if delta_stride:
                source = at - last_offset
                byte = (byte - (data[source] if source >= 0 else 0)) & 0xFF
            literal_bytes.append(byte)
        popped = None
        if offset is not None and offset != last_offset:
            popped = offset
            offsets.append(offset)
            last_offset = offset
        command_bytes += encode_command(Command(run, match, popped))
        position += run + match
    return BlockStreams(bytes(literal_bytes), bytes(command_bytes), offsets), position, last_offset


def choose_delta(data, start, group):
    """Stride of a delta block, or None when plain literals are cheaper by entropy."""
    positions = []
    position = start
    for run, match, _ in group:
        positions.extend(range(position, position + run))
        position += run + match
    if len(positions) < 256:
        return None
    plain = byte_entropy_bits([data[at] for at in positions])
    best_stride, best_bits = None, plain * DELTA_GAIN
    for stride in DELTA_STRIDES:
        values = [(data[at] - (data[at - stride] if at >= stride else 0)) & 0xFF for at in positions]
        bits = byte_entropy_bits(values)
        if bits < best_bits:
            best_stride, best_bits = stride, bits
    return best_stride


def encode(data, block_size=8192, allow_delta=True, fit_buffers=False):
    """Blocks of the three streams for data, with the last block marked."""
    data = bytes(data)
    parsed = parse(data)
    groups = group_commands(parsed, block_size, fit_buffers)
    if not groups:
        groups = [[]]
    blocks = []
    deltas = []
    position = 0
    last_offset = 1
    for index, group in enumerate(groups):
        stride = choose_delta(data, position, group) if allow_delta else None
        block, position, last_offset = emit_block(data, position, group, last_offset, stride,
                                                  index == len(groups) - 1)
        blocks.append(block)
        deltas.append(stride)
    return EncodedJob(blocks, data, parsed, deltas)
