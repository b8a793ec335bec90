#!/usr/bin/env python3
import argparse
import os
import sys
import zlib

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from peony_s3d_model import (  # noqa: E402
    ADDR_COMFORT_FAR, ADDR_COMFORT_NEAR, ADDR_CONTROL, ADDR_DEFAULT_PLACE, ADDR_DEPTH, ADDR_FRAME_COUNT,
    ADDR_HEIGHT, ADDR_ID, ADDR_MARGIN, ADDR_PLACE_MARGIN, ADDR_REGION_CONTROL, ADDR_SMOOTHING, ADDR_STAGE,
    ADDR_SYNC_ERRORS, ADDR_THRESHOLD, BLOCKS, CONFIG_MASK, NODE_ID, REGIONS, WIDTH, PeonyS3DModel, best_candidate,
    palette_address, region_address, register_mask, sad_table,
)

MASK32 = np.uint64(0xFFFFFFFF)
PAD = 640
CANDIDATES = 48  # the RTL default

# RECORD KINDS
VIDEO_WAIT, VIDEO_POST, VIDEO_END = 1, 2, 15
DMA_WAIT, DMA_END = 4, 15
RING_WRITE, RING_READ, RING_IDLE, RING_WAIT, RING_POST = 0, 1, 2, 3, 4
RING_RESET, RING_DRAIN, RING_RAW, RING_TEST_MODE, RING_RAW_LAST, RING_PCLK, RING_END = 5, 6, 7, 8, 9, 10, 15
EXPECT_LINE, EXPECT_SKIP, EXPECT_END = 1, 2, 15

# Settling time after the last configuration or palette write before a
# barrier is posted, so that its handshake has reached the pclk side.
SETTLE = 20


# TEXTURES

def mix(seed, line, positions):
    """32-bit integer hash of (seed, line, position) for an array of positions."""
    value = (np.uint64(seed) * np.uint64(0x9E3779B1)
             + np.uint64(line + 7) * np.uint64(0x85EBCA77)
             + (np.asarray(positions, dtype=np.int64) + 100000).astype(np.uint64) * np.uint64(0xC2B2AE3D)) & MASK32
    value ^= value >> np.uint64(15)
    value = (value * np.uint64(0x2C1B3C6D)) & MASK32
    value ^= value >> np.uint64(12)
    value = (value * np.uint64(0x297A2D39)) & MASK32
    value ^= value >> np.uint64(15)
    return value.astype(np.int64)


_texture_rows = {}


def texture_row(seed, line):
    """Luma of a texture row on a half-pixel grid, index 2 * (x + PAD)."""
    key = (seed, line)
    if key not in _texture_rows:
        positions = np.arange(-PAD - 2, WIDTH + PAD + 3)
        noise = mix(seed, line, positions) & 255
        smooth = np.convolve(noise, [1, 2, 3, 2, 1], "valid")
        fine = np.empty(2 * len(smooth) - 1, dtype=np.int64)
        fine[0::2] = 2 * smooth
        fine[1::2] = smooth[:-1] + smooth[1:]
        _texture_rows[key] = np.clip(128 + ((fine - 2295) >> 3), 8, 247)
    return _texture_rows[key]


class Layer:
    """A textured surface at a disparity given in half pixels."""

    def __init__(self, seed, half_disparity, x0=-PAD, x1=WIDTH + PAD, y0=0, y1=4095):
        self.seed = seed
        self.half_disparity = half_disparity
        self.x0, self.x1, self.y0, self.y1 = x0, x1, y0, y1


class Scene:
    """Background and surfaces, painted far to near in each eye."""

    def __init__(self, layers):
        self.layers = sorted(layers, key=lambda layer: layer.half_disparity)

    def render(self, line):
        x = np.arange(WIDTH, dtype=np.int64)
        eyes = []
        for eye in range(2):
            luma = np.zeros(WIDTH, dtype=np.int64)
            blue = np.zeros(WIDTH, dtype=np.int64)
            red = np.zeros(WIDTH, dtype=np.int64)
            for layer in self.layers:
                if not layer.y0 <= line <= layer.y1:
                    continue
                grid = 2 * x + (layer.half_disparity if eye else 0)
                cover = (grid >= 2 * layer.x0) & (grid <= 2 * layer.x1)
                row = texture_row(layer.seed, line)
                value = row[grid[cover] + 2 * PAD]
                luma[cover] = value
                blue[cover] = (value * 3 + (grid[cover] >> 4) * 7 + layer.seed * 29) & 0x3FF
                red[cover] = mix(layer.seed + 1000, line, grid[cover] >> 1) & 0x3FF
            low = mix(eye + 77, line, x) & 3
            eyes.append((((luma << 2) | low) << 20) | (blue << 10) | red)
        return eyes[0], eyes[1]


def surface(seed, disparity, x0, x1, y0=0, y1=4095):
    return Layer(seed, int(round(2 * disparity)), x0, x1, y0, y1)


def background(seed, disparity):
    return Layer(seed, int(round(2 * disparity)))


# PLANES AND PALETTES

PALETTE_COLOURS = [(16, 128, 128), (235, 128, 128), (81, 90, 240), (145, 54, 34),
                   (41, 240, 110), (170, 166, 16), (106, 202, 222), (200, 30, 60)]
PALETTE_ALPHAS = [[0, 255, 128, 64, 200, 1, 254, 17],
                  [0, 255, 100, 40, 180, 3, 250, 30],
                  [0, 255, 160, 90, 220, 7, 240, 50],
                  [0, 250, 60, 20, 150, 11, 230, 70]]


def plane_indices(seed, line, entries=8, first=0):
    """Palette indices of one plane line, runs of two pixels."""
    x = np.arange(WIDTH)
    return first + mix(seed, line, x >> 1) % entries


def beats_of(indices):
    beats = []
    for word in range(WIDTH // 16):
        value = 0
        for i in range(16):
            value |= int(indices[16 * word + i]) << (8 * i)
        beats.append(value)
    return beats


# CASE BUILDER

class Case:
    def __init__(self, name):
        self.name = name
        self.model = PeonyS3DModel(CANDIDATES)
        self.video = []
        self.dma = []
        self.ring = []
        self.barriers = 0
        self.knobs = {"left": 0, "right": 0, "wb_left": 0, "wb_right": 0, "dma": 0, "seed": 1, "measure": 0,
                      "scan": 0}

    def barrier(self):
        self.barriers += 1
        return self.barriers

    # ring records

    def write(self, address, value):
        self.model.ring_write(address, value)
        self.ring.append(f"{(RING_WRITE << 36) | (address << 16) | (value & 0xFF):010x}")

    def read(self, address, mask=None):
        if mask is None:
            mask = read_mask(address)
        value = self.model.ring_read(address) & mask
        self.ring.append(f"{(RING_READ << 36) | (address << 16) | (value << 8) | mask:010x}")
        return value

    def raw_packet(self, packet):
        head = (packet[0] << 24) | (packet[1] << 16) | (packet[2] << 8) | packet[3]
        self.ring.append(f"{(RING_RAW << 36) | head:010x}")
        self.ring.append(f"{(RING_RAW_LAST << 36) | packet[4]:010x}")

    def ring_idle(self, cycles):
        self.ring.append(f"{(RING_IDLE << 36) | cycles:010x}")

    def ring_wait(self, barrier):
        self.ring.append(f"{(RING_WAIT << 36) | barrier:010x}")

    def ring_post(self, barrier=None):
        barrier = barrier or self.barrier()
        self.ring.append(f"{(RING_POST << 36) | barrier:010x}")
        return barrier

    def reset(self, pclk, ring, length=8, delay=0, ring_goes_on=0):
        if ring:
            self.model.ring_reset()
        if pclk:
            self.model.pclk_reset()
        flags = (ring_goes_on << 2) | (ring << 1) | pclk
        self.ring.append(f"{(RING_RESET << 36) | (length << 16) | (delay << 4) | flags:010x}")

    def drain(self):
        outputs = self.model.outputs[0]
        if any(item[0] == "skip" for item in outputs):
            raise ValueError("drain after a skip is not defined")
        beats = sum(len(item[1]) for item in outputs)
        self.ring.append(f"{(RING_DRAIN << 36) | beats:010x}")

    def test_mode(self, value):
        self.ring.append(f"{(RING_TEST_MODE << 36) | value:010x}")

    def pclk_period(self, picoseconds):
        """Run pclk at another period from here on, 0 for the run's own."""
        self.ring.append(f"{(RING_PCLK << 36) | picoseconds:010x}")

    # video and DMA records

    def video_wait(self, barrier):
        self.video.append(f"{(VIDEO_WAIT << 64) | barrier:017x}")

    def video_post(self, barrier=None):
        barrier = barrier or self.barrier()
        self.video.append(f"{(VIDEO_POST << 64) | barrier:017x}")
        return barrier

    def dma_wait(self, barrier):
        self.dma.append(f"{(DMA_WAIT << 128) | barrier:033x}")

    def pairs(self, left, right, flags, model=True):
        """Video pair records; model=False for pairs that a reset will cut off."""
        values = (np.asarray(flags, dtype=np.uint64) << np.uint64(60)) \
            | (np.asarray(left, dtype=np.uint64) << np.uint64(30)) | np.asarray(right, dtype=np.uint64)
        self.video.extend(f"{value:017x}" for value in values.tolist())
        if model:
            self.model.video_pairs(left, right, flags)

    def plane_line(self, plane, indices, model=True):
        beats = beats_of(indices)
        for number, data in enumerate(beats):
            last = number == len(beats) - 1
            kind = (2 if last else 0) + plane
            self.dma.append(f"{(kind << 128) | data:033x}")
            if model:
                self.model.dma_beat(plane, data, last)

    # configuration helpers

    def configure(self, values):
        """Write every register whose ring or pending copy differs."""
        for address, value in values.items():
            value &= CONFIG_MASK[address]
            if self.model.ring_registers[address] != value or self.model.pending[address] != value:
                self.write(address, value)

    def settle_and_post(self):
        self.ring_idle(SETTLE)
        return self.ring_post()

    def program_palettes(self, entries=range(8), colours=PALETTE_COLOURS, alphas=PALETTE_ALPHAS, first=0):
        for number, entry in enumerate(entries):
            colour = colours[number % len(colours)]
            for component in range(3):
                if self.model.stage[component] != colour[component]:
                    if number % 2:
                        self.write(ADDR_STAGE + component, colour[component])
                    else:
                        self.write(palette_address(0, first + entry, component), colour[component])
            for palette in range(4):
                self.write(palette_address(palette, first + entry, 3), alphas[palette][number % len(alphas[palette])])

    def read_status(self, regions=range(REGIONS)):
        for region in regions:
            self.read(ADDR_DEPTH + 2 * region)
            self.read(ADDR_DEPTH + 2 * region + 1)
        self.read(ADDR_SYNC_ERRORS)
        self.read(ADDR_FRAME_COUNT)

    # frames

    def frame_lines(self, scene, height, lines=None, sof=True):
        """Data and flags of a frame's lines as flat arrays."""
        lines = range(height) if lines is None else lines
        left_all, right_all, flags_all = [], [], []
        for line in lines:
            left, right = scene.render(line)
            flags = np.zeros(WIDTH, dtype=np.int64)
            flags[-1] = 0b0101
            if line == 0 and sof:
                flags[0] |= 0b1010
            left_all.append(left)
            right_all.append(right)
            flags_all.append(flags)
        return np.concatenate(left_all), np.concatenate(right_all), np.concatenate(flags_all)

    def send_planes(self, planes, height, seeds, lines=None, entries=8, first=0, model=True):
        """DMA lines of the enabled planes, line by line and plane 0 first."""
        lines = range(height) if lines is None else lines
        for line in lines:
            for plane in planes:
                self.plane_line(plane, plane_indices(seeds[plane], line, entries, first), model)

    def send_frame(self, scene, height, marks=None, flag_edits=None, model_pairs=None, lines=None):
        """Video of one frame; marks maps a pair index to records placed before it."""
        left, right, flags = self.frame_lines(scene, height, lines)
        if flag_edits:
            flag_edits(flags)
        marks = marks or {}
        model_pairs = len(left) if model_pairs is None else model_pairs
        cuts = sorted(set([0, len(left)] + [m for m in marks if 0 < m < len(left)] + [model_pairs]))
        for start, stop in zip(cuts[:-1], cuts[1:]):
            for action in marks.get(start, []):
                action()
            self.pairs(left[start:stop], right[start:stop], flags[start:stop], model=start < model_pairs)
        for action in marks.get(len(left), []):
            action()

    # output files

    def expect_records(self, eye):
        records = []
        beats = []
        for item in self.model.outputs[eye]:
            if item[0] == "skip":
                records.append(f"{EXPECT_SKIP << 48:013x}")
                beats.append(None)
                continue
            data, tags = item[1], item[2]
            values = (tags.astype(np.uint64) << np.uint64(30)) | data.astype(np.uint64)
            raw = values.astype("<u8").view(np.uint8).reshape(-1, 8)[:, :5].tobytes()
            crc = zlib.crc32(raw) & 0xFFFFFFFF
            records.append(f"{(EXPECT_LINE << 48) | (len(data) << 32) | crc:013x}")
            beats.append(values)
        records.append(f"{EXPECT_END << 48:013x}")
        return records, beats

    def knob_record(self):
        k = self.knobs
        value = (k["left"] | (k["right"] << 8) | (k["wb_left"] << 16) | (k["wb_right"] << 24)
                 | (k["dma"] << 32) | (k["seed"] << 48) | (k["measure"] << 64) | (k["scan"] << 65))
        return f"{value:032x}"

    def write_files(self, folder, debug_folder=None):
        os.makedirs(folder, exist_ok=True)
        files = {
            "video.hex": self.video + [f"{VIDEO_END << 64:017x}"],
            "dma.hex": self.dma + [f"{DMA_END << 128:033x}"],
            "ring.hex": self.ring + [f"{RING_END << 36:010x}"],
            "knobs.hex": [self.knob_record()],
        }
        debug = {}
        for eye, name in enumerate(("expect_l.hex", "expect_r.hex")):
            records, beats = self.expect_records(eye)
            files[name] = records
            lines = []
            for values in beats:
                if values is None:
                    lines.append(f"{EXPECT_SKIP << 48:013x}")
                else:
                    lines.extend(f"{value:013x}" for value in values.tolist())
            lines.append(f"{EXPECT_END << 48:013x}")
            debug[name] = lines
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        if debug_folder:
            os.makedirs(debug_folder, exist_ok=True)
            for name, lines in debug.items():
                with open(os.path.join(debug_folder, name), "w") as handle:
                    handle.write("\n".join(lines) + "\n")


def read_mask(address):
    """Bits that a read checks: the defined bits of single-byte registers with spare bits."""
    if address in (ADDR_CONTROL, ADDR_SMOOTHING) or ADDR_REGION_CONTROL <= address < ADDR_REGION_CONTROL + REGIONS:
        return register_mask(address)
    return 0xFF


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def boundary(case, number):
    """Results of boundary number (1 is the first after reset or start)."""
    return case.model.boundaries[number - 1]


def base_config(height, layout, planes, threshold=None, margin=None, smoothing=None, place_margin=None,
                comfort_near=None, comfort_far=None, default_place=(0, 0)):
    values = {
        ADDR_CONTROL: layout | (planes[0] << 1) | (planes[1] << 2),
        ADDR_HEIGHT: height & 0xFF,
        ADDR_HEIGHT + 1: height >> 8,
        ADDR_DEFAULT_PLACE: default_place[0] & 0xFF,
        ADDR_DEFAULT_PLACE + 1: default_place[1] & 0xFF,
    }
    if threshold is not None:
        values[ADDR_THRESHOLD] = threshold & 0xFF
        values[ADDR_THRESHOLD + 1] = threshold >> 8
    if margin is not None:
        values[ADDR_MARGIN] = margin & 0xFF
        values[ADDR_MARGIN + 1] = margin >> 8
    if smoothing is not None:
        values[ADDR_SMOOTHING] = smoothing
    if place_margin is not None:
        values[ADDR_PLACE_MARGIN] = place_margin & 0xFF
    if comfort_near is not None:
        values[ADDR_COMFORT_NEAR] = comfort_near & 0xFF
    if comfort_far is not None:
        values[ADDR_COMFORT_FAR] = comfort_far & 0xFF
    return values


def region_config(region, x0, x1, y0, y1, plane, enable=1):
    values = {}
    for field, value in enumerate((x0, x1, y0, y1)):
        values[region_address(region, field)] = value & 0xFF
        values[region_address(region, field) + 1] = value >> 8
    values[ADDR_REGION_CONTROL + region] = enable | (plane << 1)
    return values


def regions_config(regions):
    values = {}
    for region, (x0, x1, y0, y1, plane) in regions.items():
        values.update(region_config(region, x0, x1, y0, y1, plane))
    return values


def status_marks(case, pairs=64):
    """Video post a little into a frame, so that its boundary has happened."""
    barrier = case.barrier()
    return barrier, {pairs: [lambda: case.video_post(barrier)]}


# CASES

def case_workload():
    case = Case("workload")
    case.knobs["measure"] = 1
    height = 16
    regions = {
        0: (500, 1299, 2, 15, 0),
        1: (2600, 3599, 4, 13, 0),
        2: (1300, 2799, 8, 15, 1),
        3: (3200, 3839, 0, 15, 1),
        4: (0, 479, 0, 9, 0),
    }
    config = base_config(height, 1, (1, 1), place_margin=3, comfort_near=100, comfort_far=-30,
                         default_place=(-20, -14))
    config.update(regions_config(regions))
    case.configure(config)
    case.program_palettes()
    ready = case.settle_and_post()

    scenes = []
    for near, far in ((0, 0), (4, 3), (9, -4)):
        scenes.append(Scene([background(11, -26), surface(12, 30 + near, 550, 1250),
                             surface(13, 55 - near, 1500, 2500, 6, 15), surface(14, 17 + near, 2700, 3150),
                             surface(15, -12 + far, 3150, 3839), surface(16, 50 - near, 100, 400, 0, 9)]))
    seeds = (101, 102)
    case.dma_wait(ready)
    case.video_wait(ready)
    next_ready = None
    for number, scene in enumerate(scenes):
        case.send_planes((0, 1), height, seeds if number % 2 == 0 else (103, 104))
        if next_ready:
            case.video_wait(next_ready)
        barrier, marks = status_marks(case)
        case.send_frame(scene, height, marks)
        case.ring_wait(barrier)
        case.ring_idle(SETTLE)
        case.read_status()
        next_ready = case.ring_post()

    check(boundary(case, 2)["frame_results"][:5] == [30, 17, 55, -12, 50],
          f"workload frame 1 results {boundary(case, 2)['frame_results']}")
    check(boundary(case, 3)["frame_results"][:5] == [34, 21, 51, -9, 46],
          f"workload frame 2 results {boundary(case, 3)['frame_results']}")
    return case


def case_sbs_edges():
    case = Case("sbs_edges")
    height = 6
    regions = {
        0: (0, 639, 0, 5, 0),
        1: (3500, 4095, 0, 5, 0),
        2: (1200, 2200, 0, 5, 0),
        3: (1800, 2600, 1, 5, 0),
        4: (2700, 3300, 2, 5, 1),
        5: (100, 900, 0, 3, 1),
    }
    config = base_config(height, 0, (1, 1), place_margin=5, default_place=(7, -9))
    config.update(regions_config(regions))
    case.configure(config)
    case.program_palettes()
    ready = case.settle_and_post()
    scene = Scene([background(21, -20), surface(22, 24, 0, 700), surface(23, -14, 3450, 3839),
                   surface(24, 32, 1150, 1750), surface(25, 12, 1750, 2650), surface(26, 60, 2650, 3350),
                   surface(27, 35, 650, 850, 0, 3)])
    seeds = (201, 202)
    case.dma_wait(ready)
    case.video_wait(ready)

    case.send_planes((0, 1), height, seeds)
    barrier, marks = status_marks(case)
    case.send_frame(scene, height, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status(range(6))
    case.write(ADDR_PLACE_MARGIN, 1)
    second = case.settle_and_post()

    case.send_planes((0, 1), height, (203, 204))
    case.video_wait(second)
    barrier, marks = status_marks(case)
    case.send_frame(scene, height, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status(range(6))
    case.write(ADDR_CONTROL, 0)
    tail = case.settle_and_post()

    case.video_wait(tail)
    barrier, marks = status_marks(case)
    case.send_frame(scene, 1, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status(range(6))

    results = boundary(case, 2)["frame_results"]
    check(results[:6] == [24, -14, 32, 12, 60, 35], f"sbs_edges results {results}")
    return case


def case_overlap():
    case = Case("overlap")
    height = 8
    regions = {
        0: (0, 3839, 0, 7, 0),
        1: (2000, 2399, 2, 7, 1),
        2: (800, 1199, 3, 6, 0),
        3: (700, 1299, 2, 7, 0),
        4: (3000, 3599, 0, 7, 1),
        5: (3400, 3839, 4, 7, 1),
    }
    config = base_config(height, 1, (1, 1), place_margin=0, comfort_near=100, comfort_far=-100)
    config.update(regions_config(regions))
    case.configure(config)
    case.program_palettes()
    ready = case.settle_and_post()
    scene = Scene([background(31, -10), surface(32, 70, 100, 600), surface(33, 60, 2600, 3800),
                   surface(34, 20, 760, 1240), surface(35, 40, 1216, 1299), surface(36, 80, 3500, 3839, 3, 7)])
    case.knobs.update(left=8, right=5, seed=3)
    case.dma_wait(ready)
    case.video_wait(ready)
    for number in range(2):
        case.send_planes((0, 1), height, (301 + 2 * number, 302 + 2 * number))
        barrier, marks = status_marks(case)
        case.send_frame(scene, height, marks)
        case.ring_wait(barrier)
        case.ring_idle(SETTLE)
        case.read_status(range(6))
        if number == 1:
            case.write(ADDR_CONTROL, 1)
        ready = case.settle_and_post()
        case.video_wait(ready)
    barrier, marks = status_marks(case)
    case.send_frame(scene, 1, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status(range(6))

    for number in (2, 3):
        results = boundary(case, number)["frame_results"]
        check(results[:6] == [80, -10, 20, 40, 80, 80], f"overlap results {results}")
    return case


def case_abutting():
    case = Case("abutting")
    case.knobs["measure"] = 1
    height = 16
    edges = [0, 480, 960, 1448, 1920, 2390, 2880, 3360, 3840]
    regions = {0: (0, 3839, 0, 15, 0)}
    for region in range(1, 8):
        regions[region] = (edges[region], edges[region + 1] - 1, 0, 11, region % 2)
    config = base_config(height, 1, (1, 1), place_margin=0, comfort_near=100, comfort_far=-100,
                         default_place=(0, -18))
    config.update(regions_config(regions))
    case.configure(config)
    case.program_palettes()
    ready = case.settle_and_post()
    depths = [20, 10, -5, 33, 50, -20, 70, 5]
    layers = [background(41, -30), surface(42, depths[0], 100, 400, 0, 11)]
    for region in range(1, 8):
        inset = -8 if region in (4, 6) else 24
        layers.append(surface(42 + region, depths[region], edges[region] + inset, edges[region + 1] - inset, 0, 11))
    layers.append(surface(50, 45, 1000, 2800, 12, 15))
    scene = Scene(layers)
    case.dma_wait(ready)
    case.video_wait(ready)
    case.send_planes((0, 1), height, (401, 402))

    # The reader fills its lead from the next plane line before the last
    # pixels of a line are taken, so the cut-off frame needs one line more.
    case.send_planes((0, 1), height, (403, 404), lines=range(7))
    case.send_frame(scene, height)
    barrier, marks = status_marks(case)
    case.send_frame(scene, 6, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status()

    results = boundary(case, 2)["frame_results"]
    check(results == [70, 10, -5, 33, 50, -20, 70, 5], f"abutting results {results}")
    return case


def case_depth_steps():
    case = Case("depth_steps")
    height = 8
    regions = {
        0: (3664, 3839, 0, 7, 0),
        1: (1600, 2599, 0, 7, 0),
        2: (400, 1199, 0, 7, 1),
        3: (2800, 3599, 0, 7, 0),
    }
    config = base_config(height, 1, (1, 1), smoothing=2, place_margin=60, comfort_near=110, comfort_far=-60,
                         default_place=(22, -20))
    config.update(regions_config(regions))
    case.configure(config)
    case.program_palettes()
    ready = case.settle_and_post()
    before = Scene([background(51, 5), surface(52, 70, 1900, 2200), surface(53, 12.5, 350, 1250),
                    surface(54, 50, 2750, 3650), surface(55, 100, 3660, 3839)])
    after = Scene([background(61, -100), surface(63, 30, 350, 1250), surface(64, -50, 2750, 3650)])
    case.dma_wait(ready)
    case.video_wait(ready)
    for number, scene in enumerate((before, before, after)):
        case.send_planes((0, 1), height, (501 + number, 511 + number))
        barrier, marks = status_marks(case)
        case.send_frame(scene, height, marks)
        case.ring_wait(barrier)
        case.ring_idle(SETTLE)
        case.read_status((0, 1, 2, 3))
        if number == 2:
            case.write(ADDR_CONTROL, 1)
        ready = case.settle_and_post()
        case.video_wait(ready)
    barrier, marks = status_marks(case)
    case.send_frame(after, 1, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status((0, 1, 2, 3))

    first, second, third = (boundary(case, n) for n in (2, 3, 4))
    check(first["frame_results"][1] == 5, f"depth_steps frame 1 region 1 {first['frame_results']}")
    check(second["frame_results"][1] == 70, f"depth_steps probe did not find the object {second['frame_results']}")
    check(second["depth"][1] == 70 and second["place"][1] == 110, f"depth_steps near step {second}")
    check(first["frame_results"][2] in (12, 13), f"depth_steps half-pixel region {first['frame_results']}")
    check(third["frame_results"][1] == -100 and third["depth"][1] == 28, f"depth_steps scene cut {third}")
    check(third["frame_results"][2] == 30 and third["depth"][2] == 30, f"depth_steps near step region 2 {third}")
    check(third["frame_results"][3] == -50 and third["depth"][3] == 25, f"depth_steps far step region 3 {third}")
    log = [entry for entry in case.model.line_log if 1 in entry["windows"]]
    probes = [entry["windows"][1] for entry in log if entry["line"] == 7]
    check(probes[:2] == [5, 29], f"depth_steps probe windows {probes}")
    cut = [entry["windows"][1] for entry in log[-6:-1]]
    check(cut == [-19, 29, 77, 80, -128], f"depth_steps lost-region steps {cut}")

    # The last block of the second frame, on its probe line, is nearer than
    # anything that region 0 finds in the third, so a result carried over
    # the boundary would show in DEPTH(0).
    last = [entry["blocks"][239] for entry in case.model.line_log if entry["line"] == 7 and 239 in entry["blocks"]]
    check(last[1][0] == 0 and last[1][1] == 100 and last[1][4], f"depth_steps last block {last}")
    check(third["frame_results"][0] == -100 and third["depth"][0] == 50, f"depth_steps far step region 0 {third}")
    return case


def case_stalls():
    case = Case("stalls")
    case.knobs.update(left=30, right=25, wb_left=35, wb_right=20, dma=40, seed=6)
    height = 4
    regions = {0: (0, 1919, 0, 3, 0), 1: (1600, 3839, 1, 3, 1)}
    config = base_config(height, 0, (1, 1), place_margin=4)
    config.update(regions_config(regions))
    case.configure(config)
    case.program_palettes()
    ready = case.settle_and_post()
    scene = Scene([background(71, -15), surface(72, 20, 500, 1400), surface(73, -6, 2100, 3000)])
    case.dma_wait(ready)
    case.video_wait(ready)
    for number in range(2):
        case.send_planes((0, 1), height, (601 + number, 611 + number))
        barrier, marks = status_marks(case)
        case.send_frame(scene, height, marks)
        case.ring_wait(barrier)
        case.ring_idle(SETTLE)
        case.read_status((0, 1))
        ready = case.ring_post()
        case.video_wait(ready)
    check(boundary(case, 2)["frame_results"][:2] == [20, -6], f"stalls results {boundary(case, 2)}")
    return case


def case_late_dma():
    case = Case("late_dma")
    height = 6
    regions = {0: (600, 2599, 0, 5, 0), 1: (2000, 3839, 0, 5, 1)}
    config = base_config(height, 1, (1, 1), place_margin=6, default_place=(26, -11))
    config.update(regions_config(regions))
    case.configure(config)
    case.program_palettes()
    ready = case.settle_and_post()
    scene = Scene([background(81, -45), surface(82, 28, 800, 1800), surface(83, 45, 2300, 3400)])
    case.dma_wait(ready)
    case.video_wait(ready)
    for number in range(2):
        seeds = (701 + number, 711 + number)
        case.send_planes((0, 1), height, seeds, lines=[0])
        marks = {}
        for line in range(height - 1):
            barrier = case.barrier()
            marks[line * WIDTH + 2400] = [lambda b=barrier: case.video_post(b)]
            case.dma_wait(barrier)
            case.send_planes((0, 1), height, seeds, lines=[line + 1])
        last = case.barrier()
        marks[height * WIDTH] = [lambda: case.video_post(last)]
        status, _ = status_marks(case)
        marks[64] = [lambda: case.video_post(status)]
        case.send_frame(scene, height, marks)
        case.ring_wait(status)
        case.ring_idle(SETTLE)
        case.read_status((0, 1))
        if number == 0:
            case.ring_wait(last)
            case.drain()
            case.dma_wait(case.ring_post())
    check(boundary(case, 2)["frame_results"][:2] == [45, 45], f"late_dma results {boundary(case, 2)}")
    return case


def case_ring_traffic():
    case = Case("ring_traffic")
    case.knobs.update(left=5, right=10, wb_left=5, wb_right=5, seed=8)
    height = 6
    regions = {0: (300, 1500, 0, 5, 0), 1: (2200, 3300, 0, 5, 1)}
    config = base_config(height, 0, (1, 0), place_margin=3)
    config.update(regions_config(regions))
    for region in range(2, REGIONS):
        config.update(region_config(region, *spare_rectangle(region), plane=region % 2, enable=0))
    case.read(ADDR_ID)
    case.read(0x000E)
    case.read(ADDR_HEIGHT)
    case.read(ADDR_HEIGHT + 1)
    case.read(ADDR_THRESHOLD + 1)
    case.read(ADDR_COMFORT_FAR)
    case.configure(config)
    case.program_palettes()
    case.read(ADDR_CONTROL)
    case.read(ADDR_STAGE)
    ready = case.settle_and_post()
    scene = Scene([background(91, -20), surface(92, 26, 500, 1300), surface(93, -12, 2400, 3200)])

    def errors_first(flags):
        flags[100] |= 0b0101
        flags[3 * WIDTH + 50] |= 0b1010
        flags[2 * WIDTH - 1] &= ~0b0001
        flags[4 * WIDTH + 1000:4 * WIDTH + 1300] |= 0b0001

    def errors_second(flags):
        flags[5 * WIDTH + 7] |= 0b0010
        flags[5 * WIDTH + 9] |= 0b0100
        flags[6 * WIDTH - 1] &= ~0b0100

    case.video_wait(ready)
    junk = np.arange(40, dtype=np.int64) * 12345 & 0x3FFFFFFF
    junk_flags = np.array([0b0101, 0b0010, 0b0001, 0] * 10, dtype=np.int64)
    case.pairs(junk, junk ^ 0x155, junk_flags)
    case.dma_wait(ready)
    case.send_planes((0,), height, (801, 802))
    barrier, marks = status_marks(case)
    case.send_frame(scene, height, marks, flag_edits=errors_first)

    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status((0, 1))
    for entry in range(100, 104):
        for component in range(3):
            case.write(palette_address(entry % 4, entry, component), (entry * 37 + component * 91) & 0xFF)
        for palette in range(4):
            case.write(palette_address(palette, entry, 3), (entry * 53 + palette * 71) & 0xFF)
    case.raw_packet([0x21, 0x80, 0x00, 0x01, 0x07])
    case.raw_packet([NODE_ID, 0x81, 0x00, 0x01, 0x06])
    case.read(ADDR_CONTROL)
    case.write(ADDR_CONTROL, 0b111)
    case.read(ADDR_CONTROL)
    case.write(ADDR_DEFAULT_PLACE, 0x05)
    case.write(ADDR_DEFAULT_PLACE + 1, 0xFB)
    case.write(ADDR_SMOOTHING, 1)
    case.read(ADDR_SMOOTHING)
    case.write(ADDR_ID, 0x11)
    case.read(ADDR_ID)
    case.write(ADDR_FRAME_COUNT, 0x22)
    case.read(ADDR_FRAME_COUNT)
    case.write(ADDR_DEPTH, 0x33)
    case.read(ADDR_DEPTH)
    case.read(palette_address(0, 100, 0))
    case.read(ADDR_STAGE + 2)
    second = case.settle_and_post()

    for line in range(height):
        for plane in (0, 1):
            indices = plane_indices(803 + plane, line, 4, 100) if plane else plane_indices(803, line)
            case.plane_line(plane, indices)
    case.video_wait(second)
    barrier, marks = status_marks(case)
    cleared = case.barrier()

    def clear_errors():
        case.ring_wait(barrier)
        case.ring_idle(SETTLE)
        case.read_status((0, 1))
        for region in range(REGIONS):
            for field in range(4):
                case.read(region_address(region, field))
                case.read(region_address(region, field) + 1)
            case.read(ADDR_REGION_CONTROL + region)
        case.write(ADDR_SYNC_ERRORS, 0)
        case.read(ADDR_SYNC_ERRORS)
        case.ring_idle(SETTLE)
        case.ring_post(cleared)
        case.video_wait(cleared)

    marks[5 * WIDTH] = [clear_errors]
    case.send_frame(scene, height, marks, flag_edits=errors_second)
    case.write(ADDR_CONTROL, 1)
    tail = case.settle_and_post()

    case.video_wait(tail)
    barrier, marks = status_marks(case)
    case.send_frame(scene, 1, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status((0, 1))

    check(boundary(case, 2)["sync_errors"] == 255, f"ring_traffic saturation {boundary(case, 2)}")
    check(boundary(case, 3)["sync_errors"] == 3, f"ring_traffic cleared count {boundary(case, 3)}")
    return case


def case_test_mode():
    case = Case("test_mode")
    case.knobs["scan"] = 1
    height = 6
    case.test_mode(1)
    case.reset(pclk=1, ring=1)
    config = base_config(height, 0, (0, 0), place_margin=-7)
    config.update(region_config(0, 0, 3839, 0, 5, 0, enable=0))
    case.configure(config)
    ready = case.settle_and_post()
    scene = Scene([background(111, 10), surface(112, 30, 1000, 2000)])
    case.video_wait(ready)
    barrier, marks = status_marks(case)
    case.send_frame(scene, height, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status((0,))
    tail = case.ring_post()
    case.video_wait(tail)
    barrier, marks = status_marks(case)
    case.send_frame(scene, 1, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status((0,))
    case.read(ADDR_CONTROL)
    check(boundary(case, 2)["place"][0] == -7, "test_mode placement")
    return case


def case_reset_pclk(long_reset=False):
    case = Case("reset_pclk_long" if long_reset else "reset_pclk")
    regions = {0: (400, 1999, 0, 5, 0), 1: (2400, 3839, 0, 5, 1)}
    config = base_config(4, 1, (1, 1), place_margin=8)
    config.update(regions_config(regions))
    case.configure(config)
    case.program_palettes()
    ready = case.settle_and_post()
    scene = Scene([background(121, 9), surface(122, 33, 600, 1700), surface(123, 52, 2380, 3839)])
    case.dma_wait(ready)
    case.video_wait(ready)

    case.send_planes((0, 1), 4, (901, 902))
    barrier, marks = status_marks(case)
    case.send_frame(scene, 4, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status((0, 1))
    second = case.ring_post()

    case.send_planes((0, 1), 4, (903, 904), lines=range(3))
    case.send_planes((0, 1), 4, (903, 904), lines=[3], model=False)
    case.video_wait(second)
    mid = case.barrier()
    case.send_frame(scene, 4, {2 * WIDTH + 300: [lambda: case.video_post(mid)]}, model_pairs=2 * WIDTH + 300)
    case.ring_wait(mid)
    case.reset(pclk=1, ring=0)
    after = case.ring_post()
    case.video_wait(after)
    case.dma_wait(after)
    junk = (np.arange(24, dtype=np.int64) * 7919) & 0x3FFFFFFF
    case.pairs(junk, junk, np.zeros(24, dtype=np.int64))
    case.read(ADDR_CONTROL)
    case.read(ADDR_HEIGHT)
    case.read(region_address(1, 0))
    config[ADDR_HEIGHT] = 5
    config[ADDR_PLACE_MARGIN] = 0xFE
    for address, value in config.items():
        case.write(address, value)
    ready = case.settle_and_post()

    case.video_wait(ready)
    case.send_planes((0, 1), 5, (905, 906))
    barrier, marks = status_marks(case)
    case.send_frame(scene, 5, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status((0, 1))
    case.write(ADDR_CONTROL, 1)
    tail = case.settle_and_post()
    case.video_wait(tail)
    barrier, marks = status_marks(case)
    case.send_frame(scene, 1, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status((0, 1))

    check(boundary(case, 3)["frame_count"] == 1 and boundary(case, 3)["place"][0] == -2,
          f"reset_pclk after reset {boundary(case, 3)}")
    check(boundary(case, 4)["frame_results"][:2] == [33, 52], f"reset_pclk results {boundary(case, 4)}")
    if not long_reset:
        return case

    # LONG RESET WITH A WRITE IN FLIGHT
    # prst_n stays low for 400 cycles while the ring writes CONTROL and then
    # reads ID, so the parser has moved on long before the pclk side takes
    # the held write. Every later write is refused until that handshake
    # ends, and the bench sends it again.
    case.reset(pclk=1, ring=0, length=400, ring_goes_on=1)
    case.write(ADDR_CONTROL, 1)
    case.read(ADDR_ID)
    case.configure(base_config(4, 1, (0, 0)))
    ready = case.settle_and_post()
    case.video_wait(ready)
    case.send_frame(scene, 4)
    barrier, marks = status_marks(case)
    case.send_frame(scene, 1, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read(ADDR_CONTROL)
    case.read(ADDR_FRAME_COUNT)
    check(boundary(case, 6)["frame_count"] == 2, f"reset_pclk_long after the long reset {boundary(case, 6)}")
    return case


def case_reset_ring(cut=False):
    case = Case("reset_ring_cut" if cut else "reset_ring")
    regions = {0: (500, 2500, 0, 3, 0)}
    config = base_config(4, 1, (1, 0), place_margin=10, default_place=(-4, 0))
    config.update(regions_config(regions))
    case.configure(config)
    case.program_palettes(range(8))
    ready = case.settle_and_post()
    scene = Scene([background(131, -5), surface(132, 18, 700, 2300)])
    case.dma_wait(ready)
    case.video_wait(ready)

    case.send_planes((0,), 4, (1001, 0))
    barrier, marks = status_marks(case)
    frame_two = case.barrier()
    marks[WIDTH * 4] = [lambda: case.video_wait(frame_two)]
    case.send_frame(scene, 4, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status((0,))
    case.read(ADDR_CONTROL)
    case.ring_idle(SETTLE)
    if cut:
        # Palette 0 entry 1 is written again with its own value, and the
        # ring reset cuts that handshake. pclk runs at 36 ns, so the pclk
        # side takes the held word only after the reset has cleared the
        # staging registers. Applied or lost, the entry stays the same.
        case.pclk_period(36000)
        for component in range(3):
            case.write(ADDR_STAGE + component, PALETTE_COLOURS[1][component])
        case.write(palette_address(0, 1, 3), PALETTE_ALPHAS[0][1])
    case.reset(pclk=0, ring=1)
    if cut:
        case.pclk_period(0)
    case.read(ADDR_CONTROL)
    case.read(ADDR_DEPTH + 1)
    case.read(ADDR_FRAME_COUNT)
    case.read(ADDR_HEIGHT)
    case.read(ADDR_STAGE)
    case.raw_packet([0x44, 0x00, 0x00, 0x00, 0x5A])
    case.configure(config)
    case.read(ADDR_CONTROL)
    case.ring_idle(SETTLE)
    case.ring_post(frame_two)

    case.send_planes((0,), 4, (1002, 0), lines=range(2))
    case.send_planes((0,), 4, (1002, 0), lines=range(2, 4), model=False)
    barrier, marks = status_marks(case)
    mid = case.barrier()
    marks[WIDTH + 500] = [lambda: case.video_post(mid)]
    case.send_frame(scene, 4, marks, model_pairs=WIDTH + 500)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status((0,))
    case.ring_wait(mid)
    case.reset(pclk=1, ring=1)
    case.read(ADDR_ID)
    case.read(ADDR_CONTROL)
    case.configure(config)
    ready = case.settle_and_post()

    case.dma_wait(ready)
    case.video_wait(ready)
    case.send_planes((0,), 4, (1003, 0))
    barrier, marks = status_marks(case)
    case.send_frame(scene, 4, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status((0,))
    case.write(ADDR_CONTROL, 1)
    tail = case.settle_and_post()
    case.video_wait(tail)
    barrier, marks = status_marks(case)
    case.send_frame(scene, 1, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status((0,))

    check(boundary(case, 2)["frame_results"][0] == 18, f"reset_ring frame 1 {boundary(case, 2)}")
    check(boundary(case, 4)["frame_results"][0] == 18 and boundary(case, 4)["frame_count"] == 2,
          f"reset_ring after both resets {boundary(case, 4)}")
    return case


def case_reset_cdc():
    case = Case("reset_cdc")
    offsets = range(0, 14)

    # CONFIGURATION WRITE AGAINST EACH RESET
    for domain in ("pclk", "ring"):
        for offset in offsets:
            value = 3 + offset % 5
            case.write(ADDR_SMOOTHING, value)
            case.ring_idle(offset)
            case.reset(pclk=int(domain == "pclk"), ring=int(domain == "ring"), delay=offset * 4 % 11)
            case.read(ADDR_SMOOTHING)
            case.ring_idle(SETTLE)

    # STATUS TRANSFER AGAINST EACH RESET
    sweep = base_config(4, 1, (1, 0), place_margin=offset_margin(0))
    scene = Scene([background(141, 12), surface(142, 27, 900, 2900)])
    for domain in ("pclk", "ring"):
        for offset in offsets:
            sweep[ADDR_PLACE_MARGIN] = offset_margin(offset)
            case.configure(sweep)
            ready = case.settle_and_post()
            case.video_wait(ready)
            start = case.barrier()
            case.video_post(start)
            left, right, flags = case.frame_lines(scene, 4, lines=[0])
            case.pairs(left[:8], right[:8], flags[:8])
            case.ring_wait(start)
            case.ring_idle(offset)
            if domain == "ring":
                case.reset(pclk=0, ring=1)
                case.ring_idle(SETTLE)
                case.reset(pclk=1, ring=0)
            else:
                case.reset(pclk=1, ring=0, delay=offset * 4 % 11)

    # CLEAN FRAME AFTERWARDS
    # It is also the estimator corner: region 0 spans the frame, and each
    # other region holds one block whose verdict shows in its DEPTH.
    scene = Scene([background(141, -40), surface(142, 27, 2000, 2900), surface(143, 15, 2950, 3150),
                   surface(144, 21, 3200, 3800), surface(145, 4, 80, 1950)])
    margin, blocks = corner_blocks(scene)
    config = base_config(4, 1, (0, 0), place_margin=1, smoothing=2, threshold=1, margin=margin)
    config.update(region_config(0, 0, 3839, 0, 3, 0))
    for region, (line, block, _) in enumerate(blocks, start=1):
        config.update(region_config(region, 16 * block, 16 * block + 15, line, line, 0))
    case.configure(config)
    for address, value in config.items():
        if address in (ADDR_SMOOTHING, ADDR_CONTROL, ADDR_PLACE_MARGIN):
            case.write(address, value)
    ready = case.settle_and_post()
    case.video_wait(ready)
    barrier, marks = status_marks(case)
    case.send_frame(scene, 4, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status((0,))
    tail = case.ring_post()
    case.video_wait(tail)
    barrier, marks = status_marks(case)
    case.send_frame(scene, 1, marks)
    case.ring_wait(barrier)
    case.ring_idle(SETTLE)
    case.read_status()
    case.read(ADDR_SMOOTHING)
    results = case.model.boundaries[-1]["frame_results"]
    check(boundary(case, len(case.model.boundaries))["frame_count"] == 2, "reset_cdc frame count")
    check(results[0] == 27, f"reset_cdc result {case.model.boundaries[-1]}")
    check(results[1:] == [disparity for _, _, disparity in blocks], f"reset_cdc corner blocks {results} {blocks}")
    return case


# ESTIMATOR CORNER
# With THRESHOLD at 1 only an exact match is reliable, and MARGIN is set to
# the runner-up cost of one block, so that a block's verdict turns on every
# column of its sums. A region that owns one block on one line keeps the
# window start it had after reset.

CORNER_WINDOW = -CANDIDATES // 2
CORNER_RUNNER_LANE = 26   # runner-up lane of the block that sets MARGIN


def luma_rows(scene, lines):
    rows = {}
    for line in lines:
        left, right = scene.render(line)
        rows[line] = ((left >> 22) & 0xFF, (right >> 22) & 0xFF)
    return rows


def column_sums(rows, line, block, disparity):
    """Column sums of one candidate over a block, in the order that a lane adds them."""
    sums = []
    for column in range(16):
        x = 16 * block + column
        total = 0
        for row in (line - 2, line - 1, line):
            right = int(rows[row][1][x - disparity]) if 0 <= x - disparity < WIDTH else 0
            total += abs(int(rows[row][0][x]) - right)
        sums.append(total)
    return sums


def sum_losing_bit(sums, bit):
    """A lane's block sum when one bit of its running sum is lost before each column is added."""
    total = 0
    for number, value in enumerate(sums):
        total = (0 if number == 0 else total & ~(1 << bit)) + value
    return total


def corner_blocks(scene):
    """MARGIN and up to seven (line, block, disparity) exact blocks for the corner frame.

    The first block has its runner-up at lane CORNER_RUNNER_LANE with an odd
    cost, which becomes MARGIN, so that losing the cost's lowest bit makes the
    block unreliable. Next come blocks whose runner-up is the last
    lane, with MARGIN below that cost but above the same sum with bit 3 of
    the running sum lost. The rest match exactly where bit 1 of column 2 of
    the row held in memory 0 is clear, so that this bit sticking at 1 in the
    held left word breaks the match.
    """
    rows = luma_rows(scene, range(4))
    setting, last_lane, held_bit = [], [], []
    for line in (2, 3):
        table = sad_table([rows[r][0] for r in (line - 2, line - 1, line)],
                          [rows[r][1] for r in (line - 2, line - 1, line)])
        memory_zero = [r for r in (line - 2, line - 1, line) if r % 3 == 0][0]
        for block in range(BLOCKS):
            costs = table[block, CORNER_WINDOW + 128:CORNER_WINDOW + 128 + CANDIDATES]
            best, best_sad, runner_up = best_candidate(costs, CORNER_WINDOW)
            if best_sad != 0:
                continue
            lane = best - CORNER_WINDOW
            runners = [k for k in range(CANDIDATES) if abs(k - lane) >= 2 and costs[k] == runner_up]
            entry = (line, block, best, int(runner_up))
            if CORNER_RUNNER_LANE in runners and runner_up % 2:
                setting.append(entry)
            if lane == CANDIDATES - 3 and runners == [CANDIDATES - 1]:
                lost = sum_losing_bit(column_sums(rows, line, block, CORNER_WINDOW + CANDIDATES - 1), 3)
                last_lane.append(entry + (lost,))
            if not (rows[memory_zero][0][16 * block + 2] >> 1) & 1:
                held_bit.append(entry)
    for first in setting:
        margin = first[3]
        chosen = [first] + [entry for entry in last_lane if entry[4] < margin <= entry[3]][:2]
        if len(chosen) > 1:
            break
    else:
        raise AssertionError("corner frame: no block pair sets MARGIN")
    taken = [entry[:2] for entry in chosen]
    spread = [entry for entry in held_bit if entry[3] >= margin and entry[:2] not in taken]
    chosen += spread[::max(1, len(spread) // 4)][:7 - len(chosen)]
    return margin, [(line, block, disparity) for line, block, disparity, *_ in chosen]


def spare_rectangle(region):
    """Coordinates of a disabled region, different in each byte from region to region."""
    return tuple((0x2A7 * region + 0x391 * field + 0x15) & 0xFFF for field in range(4))


def offset_margin(offset):
    return (offset * 3 - 20) & 0xFF


CASES = {
    "workload": case_workload,
    "sbs_edges": case_sbs_edges,
    "overlap": case_overlap,
    "abutting": case_abutting,
    "depth_steps": case_depth_steps,
    "stalls": case_stalls,
    "late_dma": case_late_dma,
    "ring_traffic": case_ring_traffic,
    "test_mode": case_test_mode,
    "reset_pclk": case_reset_pclk,
    "reset_pclk_long": lambda: case_reset_pclk(long_reset=True),
    "reset_ring": case_reset_ring,
    "reset_ring_cut": lambda: case_reset_ring(cut=True),
    "reset_cdc": case_reset_cdc,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to make (all by default)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--beats", default=None, help="folder for per-beat expected files")
    args = parser.parse_args()
    for name in args.names or CASES:
        case = CASES[name]()
        debug = os.path.join(args.beats, name) if args.beats else None
        case.write_files(os.path.join(args.out, name), debug)
        print(f"{name}: {len(case.video)} video, {len(case.dma)} dma, {len(case.ring)} ring records, "
              f"{len(case.model.boundaries)} boundaries")


if __name__ == "__main__":
    main()
