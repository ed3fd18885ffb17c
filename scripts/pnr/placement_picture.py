#!/usr/bin/env python3
# Small PNG of a placement from nextpnr's --placed-svg, with the empty sites left out
import argparse
import os
import re
import subprocess
import sys
import tempfile

EMPTY_SITE = re.compile(r'<rect [^>]*fill="none"/>\n?')


def main():
    parser = argparse.ArgumentParser(description="Render a placed-svg file as a small PNG")
    parser.add_argument("--svg", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--limit-kb", type=int, default=200)
    arguments = parser.parse_args()

    with open(arguments.svg) as handle:
        text = handle.read()
    used = text.count('fill="#FF8080"')
    if used == 0:
        print(f"placement: FAIL, no placed cell in {arguments.svg}")
        return 1

    # The empty sites are most of the file and hide the used ones at this size,
    # so we drop them and draw each used site black, then shrink by averaging,
    # which turns the local fill into a shade of grey
    kept = EMPTY_SITE.sub("", text).replace('stroke="#FF3030" fill="#FF8080"', 'stroke="#000" stroke-width="14" fill="#000"')
    with tempfile.TemporaryDirectory() as work:
        svg = os.path.join(work, "used.svg")
        full = os.path.join(work, "full.png")
        with open(svg, "w") as handle:
            handle.write(kept)
        subprocess.run(["rsvg-convert", "-w", str(arguments.width * 4), "-b", "white", svg, "-o", full], check=True)
        subprocess.run(["convert", full, "-filter", "Box", "-resize", f"{arguments.width}x", "-colorspace", "Gray", "-normalize",
                        "-colors", "16", "-strip", "PNG8:" + arguments.png], check=True)

    size = os.path.getsize(arguments.png)
    if size > arguments.limit_kb * 1024:
        print(f"placement: FAIL, {arguments.png} is {size // 1024} KB, above {arguments.limit_kb} KB")
        return 1
    print(f"placement: {used} placed cells drawn in {arguments.png} ({size // 1024} KB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
