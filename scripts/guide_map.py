"""Track use of global-route guides in 2.85 um bins, one map a layer from M2 to M7.

    python guide_map.py GUIDES.tsv OUT.png DBU_PER_UM DIE_WIDTH_UM DIE_HEIGHT_UM

Each guide uses one track along its length in the layer's preferred direction. A bin's figure is
the guide length in it over the track length through it (bin size / pitch tracks, no derating).
Colour runs from blue (0) through green (0.5) to red (0.9 and more). It prints, for each layer,
the bins at 0.75 and 0.9 or more, over the die and in the spine's south third. Needs numpy.
"""
import struct
import sys
import zlib

import numpy as np

PITCH = {'M2': 0.036, 'M3': 0.036, 'M4': 0.048, 'M5': 0.048, 'M6': 0.064, 'M7': 0.064}
HORIZONTAL = {'M2': True, 'M3': False, 'M4': True, 'M5': False, 'M6': True, 'M7': False}
BIN = 2.85
# the spine's south third, from the floorplan: x between the bank columns, y up to a third
SPINE_X = (129.7, 229.8)
SOUTH_Y = 92.0


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b''.join(b'\x00' + rgb[height - 1 - row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as stream:
        stream.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(raw, 9))
                     + chunk(b'IEND', b''))


def main():
    guides, out, dbu, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), float(sys.argv[5])
    columns, rows = int(width / BIN) + 1, int(height / BIN) + 1
    use = {layer: np.zeros((rows, columns)) for layer in PITCH}
    lines = 0
    for number, line in enumerate(open(guides), 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f'{guides}:{number}: cannot read "{line.strip()}"')
        layer = fields[0]
        lines += 1
        if layer not in PITCH:
            continue
        x0, y0, x1, y1 = (int(value) / dbu for value in fields[1:])
        if HORIZONTAL[layer]:
            j = min(rows - 1, int((y0 + y1) / 2 / BIN))
            for i in range(int(x0 / BIN), min(columns - 1, int(max(x0, x1 - 1e-6) / BIN)) + 1):
                use[layer][j, i] += max(0.0, min(x1, (i + 1) * BIN) - max(x0, i * BIN))
        else:
            i = min(columns - 1, int((x0 + x1) / 2 / BIN))
            for j in range(int(y0 / BIN), min(rows - 1, int(max(y0, y1 - 1e-6) / BIN)) + 1):
                use[layer][j, i] += max(0.0, min(y1, (j + 1) * BIN) - max(y0, j * BIN))
    if lines == 0:
        sys.exit(f'{guides}: no guides')
    tiles = []
    for layer in PITCH:
        share = use[layer] / (BIN / PITCH[layer] * BIN)
        south = share[0:int(SOUTH_Y / BIN), int(SPINE_X[0] / BIN):int(SPINE_X[1] / BIN) + 1]
        print(f'{layer}: bins >= 0.75 {int((share >= 0.75).sum())}, >= 0.9 {int((share >= 0.9).sum())}, '
              f'max {share.max():.2f}; spine south third mean {south.mean():.2f}, '
              f'bins >= 0.75 {int((south >= 0.75).sum())}')
        value = np.clip(share, 0, 1)
        rgb = np.zeros((rows, columns, 3))
        rgb[..., 0] = 255 * np.clip((value - 0.4) / 0.5, 0, 1)
        rgb[..., 1] = 255 * np.clip(1 - abs(value - 0.5) * 2, 0, 1)
        rgb[..., 2] = 255 * np.clip((0.5 - value) / 0.5, 0, 1)
        tiles.append(np.repeat(np.repeat(rgb, 2, axis=0), 2, axis=1))
        tiles.append(np.full((rows * 2, 4, 3), 255.0))
    write_png(out, np.concatenate(tiles[:-1], axis=1))


if __name__ == '__main__':
    main()
