#!/usr/bin/env python3
"""Layout picture"""

import argparse
import os
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF as a PNG picture.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files; default the flow's TECH_LEF, SC_LEFS and MACRO_LEFS")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        for name in ("TECH_LEF", "SC_LEFS", "MACRO_LEFS"):
            if name not in os.environ:
                sys.exit(f"layout_picture: {name} is not set and no --lef was given")
            lefs += os.environ[name].split()

    # Write a small drawing script for the open placer's viewer
    commands = [f"read_lef {{{lef}}}" for lef in lefs]
    commands += [
        f"read_def {{{os.path.abspath(args.def_file)}}}",
        "gui::set_display_controls {Misc/Instances/*} visible true",
        "gui::set_display_controls {Tracks/*} visible false",
        "gui::set_display_controls {Nets/Power} visible false",
        "gui::set_display_controls {Nets/Ground} visible false",
        f"save_image -width {args.width} {{{os.path.abspath(args.png_file)}}}",
    ]
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(commands) + "\n")

    print(f"layout_picture: drawing {args.def_file}")
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    result = subprocess.run(["openroad", "-no_init", "-exit", script.name],
                            env=environment, capture_output=True, text=True)
    os.unlink(script.name)
    if result.returncode != 0 or not os.path.exists(args.png_file):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("layout_picture: no picture was written")
    print(f"layout_picture: wrote {args.png_file}")


if __name__ == "__main__":
    main()
