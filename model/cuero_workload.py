#!/usr/bin/env python3
# ==============================================================================
# cuero_workload.py : game asset corpus, command mix and rate
# ==============================================================================

import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cuero_model as model

SEED       = 0x4C5A0110
BLOCK_SIZE = 8192


# ==============================================================================
# Asset generators
# ==============================================================================

def half(value):
    return struct.pack("<e", value)


def texture_bc1(rng, width, height):
    """BC1 blocks of a tiled ground texture: smooth endpoints, noisy indices."""
    data = bytearray()
    base = [rng.uniform(0.2, 0.6) for _ in range(3)]
    for block_y in range(height // 4):
        for block_x in range(width // 4):
            shade = 0.15 * math.sin(block_x * 0.31) * math.cos(block_y * 0.17) + rng.uniform(-0.03, 0.03)
            colors = []
            for spread in (0.08, -0.08):
                red = min(31, max(0, int((base[0] + shade + spread) * 31)))
                green = min(63, max(0, int((base[1] + shade + spread) * 63)))
                blue = min(31, max(0, int((base[2] + shade + spread) * 31)))
                colors.append((red << 11) | (green << 5) | blue)
            indices = 0
            for pixel in range(16):
                indices |= rng.choice((0, 0, 1, 2, 3, 2, 3, 1)) << (2 * pixel)
            data += struct.pack("<HHI", max(colors), min(colors), indices)
    return bytes(data)


def texture_bc7(rng, width, height):
    """BC7 mode 6 blocks: packed endpoints that drift, near-random index bits."""
    data = bytearray()
    endpoint = rng.getrandbits(56)
    for _ in range((width // 4) * (height // 4)):
        endpoint ^= rng.getrandbits(56) & 0x0303030303030303
        payload = (endpoint << 7) | 0x40
        payload |= rng.getrandbits(63) << 64
        data += payload.to_bytes(16, "little")
    return bytes(data)


def mesh_sphere(rng, rings, segments, radius):
    """Vertex table (position, normal, uv, tangent sign; stride 32) and triangle indices."""
    vertices = bytearray()
    for ring in range(rings + 1):
        theta = math.pi * ring / rings
        for segment in range(segments + 1):
            phi = 2 * math.pi * segment / segments
            wobble = 1.0 + 0.04 * math.sin(5 * phi) * math.sin(3 * theta) + rng.uniform(-0.004, 0.004)
            nx = math.sin(theta) * math.cos(phi)
            ny = math.cos(theta)
            nz = math.sin(theta) * math.sin(phi)
            vertices += struct.pack("<fff", radius * wobble * nx, radius * wobble * ny, radius * wobble * nz)
            vertices += struct.pack("<hhhh", int(nx * 32767), int(ny * 32767), int(nz * 32767), 0)
            vertices += struct.pack("<ff", segment / segments, ring / rings)
            vertices += struct.pack("<I", 0x7F7F7FFF)
    indices = bytearray()
    for ring in range(rings):
        for segment in range(segments):
            a = ring * (segments + 1) + segment
            b = a + segments + 1
            indices += struct.pack("<6H", a, b, a + 1, a + 1, b, b + 1)
    return bytes(vertices), bytes(indices)


def mesh_terrain(rng, size, spacing):
    """Terrain patch: position, packed normal, half-float uv, color; stride 24."""
    heights = [[0.0] * size for _ in range(size)]
    for octave, amplitude in ((0.11, 6.0), (0.37, 1.2), (1.3, 0.15)):
        shift_x, shift_z = rng.uniform(0, 10), rng.uniform(0, 10)
        for z in range(size):
            for x in range(size):
                heights[z][x] += amplitude * math.sin(x * octave + shift_x) * math.cos(z * octave * 0.8 + shift_z)
    vertices = bytearray()
    for z in range(size):
        for x in range(size):
            left = heights[z][max(x - 1, 0)]
            right = heights[z][min(x + 1, size - 1)]
            down = heights[max(z - 1, 0)][x]
            up = heights[min(z + 1, size - 1)][x]
            nx, ny, nz = left - right, 2 * spacing, down - up
            length = math.sqrt(nx * nx + ny * ny + nz * nz)
            vertices += struct.pack("<fff", x * spacing, heights[z][x], z * spacing)
            vertices += struct.pack("<bbbb", int(127 * nx / length), int(127 * ny / length), int(127 * nz / length), 0)
            vertices += half(x / (size - 1)) + half(z / (size - 1))
            grass = 160 + int(20 * math.sin(heights[z][x]))
            vertices += bytes((60, min(255, grass), 40, 255))
    indices = bytearray()
    for z in range(size - 1):
        for x in range(size - 1):
            a = z * size + x
            indices += struct.pack("<6H", a, a + size, a + 1, a + 1, a + size, a + size + 1)
    return bytes(vertices), bytes(indices)


def animation_clip(rng, bones, frames):
    """Quantized rotation tracks, one bone after another, 8 bytes per frame, plus root motion."""
    data = bytearray(struct.pack("<HHf", bones, frames, 1.0 / 30))
    for bone in range(bones):
        speed = rng.uniform(0.05, 0.3)
        axis = [rng.uniform(-1, 1) for _ in range(3)]
        norm = math.sqrt(sum(value * value for value in axis))
        axis = [value / norm for value in axis]
        amplitude = rng.uniform(0.02, 0.6)
        for frame in range(frames):
            angle = amplitude * math.sin(frame * speed + bone)
            sine = math.sin(angle / 2)
            quaternion = (axis[0] * sine, axis[1] * sine, axis[2] * sine, math.cos(angle / 2))
            data += struct.pack("<4h", *(int(value * 32767) for value in quaternion))
    for frame in range(frames):
        data += struct.pack("<fff", 0.0, 0.02 * math.sin(frame * 0.4), frame * 0.05)
    return bytes(data)


def entity_table(rng, count):
    """Level placement records of 48 bytes."""
    prefabs = [rng.getrandbits(32) for _ in range(12)]
    data = bytearray(struct.pack("<4sII", b"ENTS", 1, count))
    for index in range(count):
        kind = rng.choice((1, 1, 1, 2, 2, 3, 4, 7))
        flags = rng.choice((0x0001, 0x0001, 0x0003, 0x0011, 0x0101))
        x = round(rng.uniform(0, 96) * 4) / 4
        y = rng.choice((0.0, 0.0, 0.0, 2.0, 4.0, 6.5))
        z = round(rng.uniform(0, 48) * 4) / 4
        scale = rng.choice((1.0, 1.0, 1.0, 1.0, 0.5, 1.5, 2.0))
        rotation = rng.choice((0.0, 0.0, 90.0, 180.0, 270.0))
        parent = 0 if rng.random() < 0.8 else rng.randrange(1, index + 2)
        data += struct.pack("<IHHfffffII", 1000 + index, kind, flags, x, y, z, scale, rotation,
                            parent, rng.choice(prefabs))
        data += bytes(12)
    return bytes(data)


ITEM_WORDS = ("iron", "steel", "oak", "ember", "frost", "sword", "shield", "bow", "staff", "ring",
              "potion", "helm", "boots", "cloak", "great", "small", "ancient", "hunter", "royal")


def item_table(rng, count):
    """Item database records of 64 bytes with embedded names."""
    data = bytearray(struct.pack("<4sII", b"ITEM", 2, count))
    for index in range(count):
        name = "item_" + "_".join(rng.sample(ITEM_WORDS, rng.choice((2, 2, 3))))
        name = name.encode()[:31].ljust(32, b"\0")
        stats = [rng.choice((0, 0, 5, 10, 15, 20, 25, 50, 100)) for _ in range(8)]
        data += name + struct.pack("<IHH8HI", 0x1000 + index, rng.choice((1, 2, 3, 4)),
                                   rng.choice((0, 1, 1, 2, 5)), *stats, rng.randrange(10, 5000))
    return bytes(data)


VOCABULARY = {
    "en": ("the", "of", "and", "to", "a", "in", "is", "you", "that", "it", "for", "your", "on", "with",
           "press", "button", "to", "continue", "save", "game", "load", "level", "complete", "quest",
           "reward", "gold", "health", "magic", "enemy", "defeated", "item", "received", "find", "the",
           "key", "open", "door", "north", "village", "forest", "cave", "return", "to", "the", "king",
           "settings", "audio", "video", "controls", "language", "are", "sure", "quit", "yes", "no"),
    "fr": ("le", "la", "de", "et", "les", "des", "un", "une", "vous", "pour", "dans", "est", "votre",
           "appuyez", "sur", "bouton", "pour", "continuer", "sauvegarder", "partie", "charger", "niveau",
           "termine", "quete", "recompense", "or", "sante", "magie", "ennemi", "vaincu", "objet", "recu",
           "trouvez", "la", "cle", "ouvrir", "porte", "nord", "village", "foret", "grotte", "retournez",
           "aupres", "du", "roi", "parametres", "audio", "video", "commandes", "langue", "oui", "non"),
    "de": ("der", "die", "das", "und", "zu", "den", "ein", "eine", "ist", "Sie", "fur", "Ihre", "mit",
           "drucken", "Taste", "um", "fortzufahren", "Spiel", "speichern", "laden", "Level", "abgeschlossen",
           "Quest", "Belohnung", "Gold", "Gesundheit", "Magie", "Gegner", "besiegt", "Gegenstand", "erhalten",
           "finden", "Schlussel", "offnen", "Tur", "Norden", "Dorf", "Wald", "Hohle", "kehren", "zum",
           "Konig", "zuruck", "Einstellungen", "Audio", "Video", "Steuerung", "Sprache", "ja", "nein"),
    "es": ("el", "la", "de", "y", "que", "en", "los", "las", "un", "una", "es", "para", "con", "su",
           "pulsa", "el", "boton", "para", "continuar", "guardar", "partida", "cargar", "nivel",
           "completado", "mision", "recompensa", "oro", "salud", "magia", "enemigo", "derrotado", "objeto",
           "recibido", "encuentra", "llave", "abrir", "puerta", "norte", "aldea", "bosque", "cueva",
           "vuelve", "al", "rey", "ajustes", "audio", "video", "controles", "idioma", "si", "no"),
}


def string_table(rng, language, count, lengths):
    """Localized strings: id hash and offset per entry, then NUL-terminated UTF-8 text."""
    words = VOCABULARY[language]
    weights = [1.0 / (rank + 1) for rank in range(len(words))]
    texts = []
    for index in range(count):
        sentence = " ".join(rng.choices(words, weights, k=lengths[index]))
        sentence = sentence[0].upper() + sentence[1:]
        if index % 7 == 3:
            sentence += " {0}"
        elif index % 11 == 5:
            sentence = "%d " + sentence
        texts.append((sentence + ("." if index % 3 else "")).encode())
    header = bytearray(struct.pack("<4s2sHI", b"STRT", language.encode(), 0, count))
    offset = len(header) + 8 * count
    body = bytearray()
    for index, text in enumerate(texts):
        header += struct.pack("<II", (0x9E3779B1 * (index + 17)) & 0xFFFFFFFF, offset + len(body))
        body += text + b"\0"
    return bytes(header + body)


def tile_map(rng, width, height):
    """Side-view level: ground and decoration layers of 16-bit tiles, then an 8-bit collision layer."""
    surface = []
    level = height // 2
    for column in range(width):
        if rng.random() < 0.15:
            level = min(height - 4, max(height // 3, level + rng.choice((-2, -1, 1, 2))))
        surface.append(level)
    ground = [[0] * width for _ in range(height)]
    for column, top in enumerate(surface):
        for row in range(top, height):
            if row == top:
                ground[row][column] = rng.choice((0x0101, 0x0101, 0x0102, 0x0103))
            elif row < top + 3:
                ground[row][column] = 0x0110
            else:
                ground[row][column] = 0x0120 if rng.random() < 0.9 else 0x0121
    for _ in range(width // 12):
        row = rng.randrange(4, height // 3)
        start = rng.randrange(0, width - 8)
        for column in range(start, start + rng.randrange(3, 8)):
            ground[row][column] = 0x0201
    decoration = [[0] * width for _ in range(height)]
    for column, top in enumerate(surface):
        if rng.random() < 0.2 and top > 1:
            decoration[top - 1][column] = rng.choice((0x0301, 0x0302, 0x0310, 0x0311))
    data = bytearray(struct.pack("<4sHH", b"TMAP", width, height))
    for layer in (ground, decoration):
        for row in layer:
            data += struct.pack(f"<{width}H", *row)
    for row in ground:
        data += bytes(0 if tile == 0 else 2 if tile == 0x0201 else 1 for tile in row)
    return bytes(data)


# ==============================================================================
# Package
# ==============================================================================

def build_assets(rng):
    assets = []

    # textures
    assets.append(("textures/ground_grass.bc1", 1, texture_bc1(rng, 128, 96)))
    assets.append(("textures/ground_grass_mip1.bc1", 1, texture_bc1(rng, 64, 48)))
    assets.append(("textures/rock_albedo.bc1", 1, texture_bc1(rng, 128, 128)))
    assets.append(("textures/hero_face.bc7", 2, texture_bc7(rng, 64, 48)))
    assets.append(("textures/hero_armor.bc7", 2, texture_bc7(rng, 64, 64)))
    assets.append(("textures/ui_icons.bc7", 2, texture_bc7(rng, 48, 32)))

    # meshes
    vertices, indices = mesh_sphere(rng, 18, 20, 1.5)
    assets.append(("meshes/rock_03.vtx", 3, vertices))
    assets.append(("meshes/rock_03.idx", 4, indices))
    vertices, indices = mesh_terrain(rng, 17, 2.0)
    assets.append(("meshes/terrain_a2.vtx", 3, vertices))
    assets.append(("meshes/terrain_a2.idx", 4, indices))
    vertices, indices = mesh_sphere(rng, 10, 12, 1.5)
    assets.append(("meshes/rock_03_lod1.vtx", 3, vertices))
    assets.append(("meshes/rock_03_lod1.idx", 4, indices))

    # structured records
    assets.append(("levels/forest_02/entities.ent", 5, entity_table(rng, 260)))
    assets.append(("data/items.db", 6, item_table(rng, 90)))

    # localized text, the same string lengths in every language
    lengths = [rng.choice((1, 2, 2, 3, 4, 5, 6, 8, 10, 12)) for _ in range(150)]
    for language in ("en", "fr", "de", "es"):
        assets.append((f"text/strings_{language}.str", 7, string_table(rng, language, 150, lengths)))

    # tile maps
    assets.append(("levels/forest_02/tiles.tmap", 8, tile_map(rng, 80, 32)))
    assets.append(("levels/forest_03/tiles.tmap", 8, tile_map(rng, 64, 24)))

    # animation
    assets.append(("anims/hero_run.anim", 9, animation_clip(rng, 24, 32)))
    assets.append(("anims/hero_idle.anim", 9, animation_clip(rng, 24, 32)))
    return assets


def build_corpus(seed=SEED):
    """Package file: header, table of contents of 64-byte entries, 16-byte aligned assets."""
    rng = random.Random(seed)
    assets = build_assets(rng)
    table_size = 16 + 64 * len(assets)
    offset = (table_size + 15) & ~15
    table = bytearray(struct.pack("<4sIII", b"CPAK", 3, len(assets), table_size))
    body = bytearray()
    for name, kind, payload in assets:
        checksum = sum(payload) & 0xFFFFFFFF
        table += name.encode().ljust(48, b"\0") + struct.pack("<IIII", offset + len(body), len(payload), kind, checksum)
        body += payload + bytes(-len(payload) % 16)
    table += bytes(offset - len(table))
    return bytes(table + body)


def asset_shares(seed=SEED):
    groups = {1: "textures", 2: "textures", 3: "meshes", 4: "meshes", 5: "records", 6: "records",
              7: "text", 8: "tile maps", 9: "animation"}
    shares = {}
    for _, kind, payload in build_assets(random.Random(seed)):
        shares[groups[kind]] = shares.get(groups[kind], 0) + len(payload)
    return shares


# ==============================================================================
# Command mix and rate
# ==============================================================================

def histogram(values, edges):
    counts = [0] * len(edges)
    for value in values:
        for index in range(len(edges) - 1, -1, -1):
            if value >= edges[index]:
                counts[index] += 1
                break
    return counts


def bucket_names(edges):
    names = []
    for index, low in enumerate(edges):
        if index + 1 < len(edges):
            high = edges[index + 1] - 1
            names.append(f"{low}" if high == low else f"{low}-{high}")
        else:
            names.append(f"{low}+")
    return names


def describe(corpus, job, result):
    commands = result.commands
    total = len(corpus)
    runs = [command.run for command in commands]
    matches = [command.match for command in commands if command.match]
    with_match = [command for command in commands if command.match]
    new_offsets = sum(1 for command in commands if command.popped)
    near = sum(1 for command in with_match if command.match_offset <= model.NEAR_DISTANCE)
    literal_bytes = sum(runs)
    delta_bytes = sum(command.run for command in commands if command.delta)
    match_bytes = sum(matches)
    lines = []
    lines.append(f"corpus bytes            {total}")
    lines.append(f"blocks                  {len(job.blocks)} (delta {sum(1 for d in job.deltas if d)}, strides {[d for d in job.deltas if d]})")
    lines.append(f"commands                {len(commands)}")
    lines.append(f"bytes per command       {total / len(commands):.2f}")
    lines.append(f"literal bytes           {literal_bytes} ({100 * literal_bytes / total:.1f} %)")
    lines.append(f"match bytes             {match_bytes} ({100 * match_bytes / total:.1f} %)")
    lines.append(f"delta literal bytes     {delta_bytes} ({100 * delta_bytes / max(literal_bytes, 1):.1f} % of literals)")
    lines.append(f"commands with a match   {len(with_match)}")
    lines.append(f"new offsets popped      {new_offsets} ({100 * new_offsets / len(commands):.1f} % of commands)")
    lines.append(f"near matches (<= 64)    {near} ({100 * near / max(len(with_match), 1):.1f} % of matches)")
    lines.append(f"far matches (> 64)      {len(with_match) - near}")
    far_offsets = [command.match_offset for command in with_match if command.match_offset > model.NEAR_DISTANCE]
    lines.append(f"far offsets > 32 KB     {sum(1 for offset in far_offsets if offset > 32768)}")
    run_edges = [0, 1, 4, 8, 16, 64, 256]
    match_edges = [3, 5, 9, 17, 33, 65, 257]
    lines.append("literal run histogram   " + "  ".join(f"{name}:{count}" for name, count in
                                                    zip(bucket_names(run_edges), histogram(runs, run_edges))))
    lines.append("match length histogram  " + "  ".join(f"{name}:{count}" for name, count in
                                                    zip(bucket_names(match_edges), histogram(matches, match_edges))))
    for join in (False, True):
        cycles, chunks = model.estimate_cycles(result, join)
        label = "joined" if join else "single"
        lines.append(f"chunks ({label})         {len(chunks)}  ({len(chunks) / len(commands):.3f} per command, "
                     f"{sum(1 for chunk in chunks if len(chunk.commands) > 1)} spanning two commands)")
        lines.append(f"cycles ({label})         {cycles}")
        lines.append(f"bytes per cycle ({label}) {total / cycles:.2f}")
    return "\n".join(lines)


def main():
    corpus = build_corpus()
    job = model.encode(corpus, block_size=BLOCK_SIZE)
    beats = model.pack_job(job.blocks)
    result = model.decode_job(beats["lit"], beats["cmd"], beats["ofs"])
    assert result.error == 0 and result.output == corpus
    shares = asset_shares()
    print("asset shares            " + "  ".join(f"{name} {100 * size / len(corpus):.1f} %" for name, size in shares.items()))
    print(describe(corpus, job, result))


if __name__ == "__main__":
    main()
