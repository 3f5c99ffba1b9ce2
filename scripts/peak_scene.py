#!/usr/bin/env python3
import argparse
import random
import sys

RADIUS = 5
SIDE = 2 * RADIUS + 1
COUNT = SIDE * SIDE
VSHIFT = 14


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def reciprocal(v):
    position = v.bit_length() - 1
    mantissa = (v << (32 - position)) >> 17
    index = (mantissa >> 8) & 127
    y0 = (((1 << 25) // (257 + 2 * index)) + 1) >> 1
    error = ((1 << 32) - 1 - mantissa * y0) >> 15
    return position, (y0 * error) >> 16


def slope(covariance, position, y1):
    if position <= 10:
        shifted = saturate(covariance << (10 - position), 18)
    else:
        shifted = saturate(covariance >> (position - 10), 18)
    return saturate((shifted * y1) >> 16, 16)


def inside(region, x, y):
    return region is not None and region[0] <= x < region[0] + region[2] and region[1] <= y < region[1] + region[3]


def make_scene(width, height, seed, dark, flat):
    # white-noise texture: R and B over the whole range, G over its upper three quarters
    generator = random.Random(seed)
    scene = []
    for y in range(height):
        for x in range(width):
            red = generator.randrange(1024)
            green = generator.randrange(256, 1024)
            blue = generator.randrange(1024)
            if inside(dark, x, y):
                green = green >> 3
            if inside(flat, x, y):
                green = 700
            scene.append((red, green, blue))
    return scene


def box_sums(scene, width, height):
    # two-dimensional prefix sums of G, R, B, G*G, R*G and B*G
    terms = [lambda r, g, b: g, lambda r, g, b: r, lambda r, g, b: b,
             lambda r, g, b: g * g, lambda r, g, b: r * g, lambda r, g, b: b * g]
    tables = []
    for term in terms:
        table = [[0] * (width + 1) for _ in range(height + 1)]
        for y in range(height):
            running = 0
            for x in range(width):
                running += term(*scene[y * width + x])
                table[y + 1][x + 1] = table[y][x + 1] + running
        tables.append(table)

    def window(x, y):
        top, bottom, left, right = y - RADIUS, y + RADIUS + 1, x - RADIUS, x + RADIUS + 1
        return [t[bottom][right] - t[top][right] - t[bottom][left] + t[top][left] for t in tables]

    return window


def evaluate(scene, width, window, x, y, settings):
    sum_g, sum_r, sum_b, sum_gg, sum_rg, sum_bg = window(x, y)
    red, green, blue = scene[y * width + x]
    v0 = COUNT * sum_gg - sum_g * sum_g
    regulariser = min(settings.eps + settings.lowlight_gain * (sum_g >> 7), 65535)
    v = v0 + (regulariser << VSHIFT)
    cr = COUNT * sum_rg - sum_r * sum_g
    cb = COUNT * sum_bg - sum_b * sum_g
    mean_r, mean_g, mean_b = sum_r // COUNT, sum_g // COUNT, sum_b // COUNT
    if not (0 <= v0 < 1 << 32 and abs(cr) < 1 << 32 and abs(cb) < 1 << 32):
        raise ValueError(f"window bound broken at ({x}, {y})")

    bright = mean_g >= settings.bright_thr
    variance = v0 >= settings.var_thr << VSHIFT

    if v == 0:
        slope_r = slope_b = 0
    else:
        position, y1 = reciprocal(v)
        slope_r = slope(cr, position, y1)
        slope_b = slope(cb, position, y1)
    difference = green - mean_g
    predict_r = clamp(mean_r + ((slope_r * difference + 512) >> 10), 0, 1023)
    predict_b = clamp(mean_b + ((slope_b * difference + 512) >> 10), 0, 1023)
    chroma = abs(red - predict_r) >= settings.chroma_thr or abs(blue - predict_b) >= settings.chroma_thr
    return bright, variance, chroma


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=256)
    parser.add_argument("--height", type=int, default=48)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bright-thr", type=int, default=400)
    parser.add_argument("--var-thr", type=int, default=64)
    parser.add_argument("--chroma-thr", type=int, default=32)
    parser.add_argument("--eps", type=int, default=16)
    parser.add_argument("--lowlight-gain", type=int, default=0)
    parser.add_argument("--dark", type=int, nargs=4, metavar=("X", "Y", "W", "H"),
                        help="a region whose green is divided by eight, for a scene that must fail")
    parser.add_argument("--flat", type=int, nargs=4, metavar=("X", "Y", "W", "H"),
                        help="a region of constant green, for a scene that must fail")
    parser.add_argument("--hex", required=True, help="pixels for $readmemh, {R, G, B} in raster order")
    parser.add_argument("--counts", required=True, help="interior pixel counts for the testbench")
    settings = parser.parse_args()

    if not (16 <= settings.width <= 256 and 2 * SIDE <= settings.height <= 2047):
        sys.exit(f"peak_scene: FAIL, stripe {settings.width} x {settings.height} is out of range")

    width, height = settings.width, settings.height
    scene = make_scene(width, height, settings.seed, settings.dark, settings.flat)
    window = box_sums(scene, width, height)

    interior = bright = variance = both = qualify = 0
    failures = []
    try:
        for y in range(RADIUS, height - RADIUS):
            for x in range(RADIUS, width - RADIUS):
                is_bright, is_varied, is_coloured = evaluate(scene, width, window, x, y, settings)
                interior += 1
                bright += is_bright
                variance += is_varied
                if is_bright and is_varied:
                    both += 1
                    qualify += is_coloured
                else:
                    failures.append((x, y, is_bright, is_varied))
    except ValueError as error:
        sys.exit(f"peak_scene: FAIL, {error}")

    with open(settings.hex, "w") as stream:
        for red, green, blue in scene:
            stream.write(f"{(red << 20) | (green << 10) | blue:08x}\n")
    with open(settings.counts, "w") as stream:
        for name, value in (("width", width), ("height", height), ("seed", settings.seed),
                            ("interior", interior), ("bright", bright), ("variance", variance),
                            ("both", both), ("qualify", qualify)):
            stream.write(f"{name} {value}\n")

    print(f"peak_scene: {width} x {height}, seed {settings.seed}, {interior} interior pixels, "
          f"{bright} pass the brightness test, {variance} the variance test, {both} both, "
          f"{qualify} of them the chroma test too")
    if failures:
        for x, y, is_bright, is_varied in failures[:8]:
            tests = [name for name, passed in (("brightness", is_bright), ("variance", is_varied)) if not passed]
            print(f"peak_scene: pixel ({x}, {y}) fails the {' and '.join(tests)} test")
        print(f"peak_scene: FAIL, {len(failures)} of {interior} interior pixels fail")
        sys.exit(1)
    print(f"peak_scene: pass, {both} interior pixels qualify of {interior}")


if __name__ == "__main__":
    main()
