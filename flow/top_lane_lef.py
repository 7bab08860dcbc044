"""Copy of the lane's abstract with its obstructions clipped to the outline.

The abstract blocks every layer from 42 nm outside the inner edge, where the
clock pin reaches out, so every wire to an inner-edge pin would cross an
obstruction. The lane has no metal there but that pin, which the copy keeps.
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())


def clip(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
    x1, x2 = max(x1, 0.0), min(x2, width)
    y1, y2 = max(y1, 0.0), min(y2, height)
    return "%sRECT %g %g %g %g ;" % (match.group(1), x1, y1, x2, y2)


start = text.index("\n  OBS")
end = text.index("\n  END", start)
obstructions = re.sub(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", clip, text[start:end])
open(target, "w").write(text[:start] + obstructions + text[end:])
