#!/usr/bin/env python3
"""Free M6 tracks over the tile."""

import re
import sys

PITCH = 0.064
OFFSET = 0.016
HALF_WIDTH = 0.016
VIA_HALF = 0.04


def def_spans(path):
    """Return the die height and the M6 spans in y of a routed DEF, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    height = (die[3] - die[1]) / units
    spans = []
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (section, section), text, re.S).group(1)
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+)( \d+)?((?: (?:\+ \S+ \S+|\( [^)]*\)|[A-Za-z]\S*))*)", body):
            layer, width, rest = match.groups()
            half = float(width) / units / 2 if width else HALF_WIDTH
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
            vias = re.findall(r"\) ([A-Za-z]\S*)", rest)
            ys = []
            for _, y in points:
                ys.append(ys[-1] if y == "*" else float(y) / units)
            if layer == "M6" and ys:
                spans.append((min(ys) - half, max(ys) + half))
            for via in vias:
                if "M6" in via.upper() or "56" in via or "67" in via:
                    spans.append((ys[-1] - VIA_HALF, ys[-1] + VIA_HALF))
    return height, spans


def lef_spans(path):
    """Return the height and the M6 obstruction and pin spans of an abstract, in um."""
    height = None
    spans = []
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            height = float(words[3])
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer == "M6":
            spans.append((float(words[2]), float(words[4])))
    return height, spans


def main():
    path = sys.argv[1]
    share = float(sys.argv[2]) if len(sys.argv) > 2 else 1 / 3
    height, spans = def_spans(path) if path.endswith(".def") else lef_spans(path)
    tracks = int((height - OFFSET) / PITCH) + 1
    blocked = set()
    for low, high in spans:
        first = max(0, int((low - HALF_WIDTH - OFFSET) / PITCH))
        track = first
        while OFFSET + track * PITCH - HALF_WIDTH < high:
            if OFFSET + track * PITCH + HALF_WIDTH > low:
                blocked.add(track)
            track += 1
    free = tracks - len([track for track in blocked if track < tracks])
    fraction = free / tracks
    verdict = "ok" if fraction >= share else "FAIL"
    print("check: %s M6 tracks free across the tile in %s: %d of %d (%.1f%%)"
          % (verdict, path, free, tracks, 100 * fraction))
    return 0 if fraction >= share else 1


if __name__ == "__main__":
    sys.exit(main())
