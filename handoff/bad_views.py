#!/usr/bin/env python3
"""Bad inputs of the hand-off check: a model with one arc taken out, or a damaged abstract."""

import re
import sys


def drop_arc(text, pin, timing_type):
    start = text.index(f'pin("{pin}")')
    group = re.compile(r"\n\s*timing\(\) \{\n(?:(?!\n\s*timing\(\)).)*?timing_type : " + timing_type + r";", re.S)
    match = group.search(text, start)
    if not match:
        sys.exit(f"bad_views: no {timing_type} arc on {pin}")
    # The group ends where its braces close
    depth, index = 0, text.index("{", match.start())
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
        index += 1
    return text[:match.start()] + text[index + 1:]


def damage_abstract(text):
    # A ring input pin moved from M4 to M5, and M6 blocked over the west half only
    pin = re.search(r"(  PIN ring_in_valid\n.*?LAYER )M4( ;)", text, re.S)
    if not pin:
        sys.exit("bad_views: no ring_in_valid pin on M4")
    text = text[:pin.start()] + pin.group(1) + "M5" + pin.group(2) + text[pin.end():]
    obstruction = re.search(r"(    LAYER M6 ;\n\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)", text)
    if not obstruction:
        sys.exit("bad_views: no M6 obstruction")
    half = float(obstruction.group(4)) / 2
    return text[:obstruction.start()] + obstruction.group(1) + \
        f"{obstruction.group(2)} {obstruction.group(3)} {half:g} {obstruction.group(5)}" + text[obstruction.end():]


def main():
    kind, source, target = sys.argv[1:4]
    text = open(source).read()
    if kind == "lib":
        text = drop_arc(text, "page_valid", "setup_rising")
    elif kind == "lef":
        text = damage_abstract(text)
    else:
        sys.exit(f"bad_views: unknown kind {kind}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
