#!/usr/bin/env python3
"""Layout picture"""

import argparse
import os
import subprocess
import sys
import tempfile


def tcl_word(text):
    return "{" + text + "}"


def view_commands(args, png_file):
    """Display settings, labels and the image, run inside the viewer's window"""
    commands = [
        "gui::set_display_controls {Tracks/*} visible false",
        "gui::set_display_controls {Misc/Instances/Names} visible false",
    ]
    if not args.power:
        commands += [
            "gui::set_display_controls {Nets/Power} visible false",
            "gui::set_display_controls {Nets/Ground} visible false",
        ]

    # Hide every layer above the top layer, cuts included
    if args.top_layer:
        commands += [
            "set hide 0",
            "set found 0",
            "foreach layer [[ord::get_db_tech] getLayers] {",
            "  if {$hide} {",
            "    gui::set_display_controls \"Layers/[$layer getName]\" visible false",
            "  }",
            f"  if {{[$layer getName] eq {tcl_word(args.top_layer)}}} {{",
            "    set hide 1",
            "    set found 1",
            "  }",
            "}",
            "if {!$found} {",
            f"  error \"no layer {args.top_layer} in the technology\"",
            "}",
        ]

    # Write each label at its instance's centre, sized to fit the instance's width
    commands += [
        "set block [ord::get_db_block]",
        "set die [$block getDieArea]",
        f"set pixels_per_dbu [expr {{{args.width} / double([$die dx])}}]",
    ]
    for label in args.label:
        label, _, color = label.partition("@")
        name, _, text = label.partition("=")
        text = text or name
        color = color or args.label_color
        commands += [
            f"set inst [$block findInst {tcl_word(name)}]",
            "if {$inst eq \"NULL\"} {",
            f"  error \"no instance {name} to label\"",
            "}",
            "set box [$inst getBBox]",
            f"set size [expr {{min(16, max(7, int(1.4 * [$box getDX] * $pixels_per_dbu / {len(text)})))}}]",
            "set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]",
            "set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]",
            f"add_label -position [list $x $y] -anchor center -color {color} -size $size "
            f"{tcl_word(text)}",
        ]

    area = f"-area {{{' '.join(str(value) for value in args.area)}}} " if args.area else ""
    commands.append(f"save_image {area}-width {args.width} {tcl_word(png_file)}")
    return commands


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF as a PNG picture.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files; default the flow's TECH_LEF, SC_LEFS and MACRO_LEFS")
    parser.add_argument("--top-layer",
                        help="hide every layer above this one, and the power nets, tracks and instance names")
    parser.add_argument("--label", action="append", default=[], metavar="INSTANCE[=TEXT][@COLOR]",
                        help="write TEXT (default the instance name) at the instance's centre")
    parser.add_argument("--label-color", default="black", help="colour of labels that name none")
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this window, in um")
    parser.add_argument("--power", action="store_true", help="draw the power and ground nets too")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        for name in ("TECH_LEF", "SC_LEFS", "MACRO_LEFS"):
            if name not in os.environ:
                sys.exit(f"layout_picture: {name} is not set and no --lef was given")
            lefs += os.environ[name].split()

    png_file = os.path.abspath(args.png_file)
    if os.path.exists(png_file):
        os.unlink(png_file)

    # Write a small drawing script for the open placer's viewer
    commands = [f"read_lef {tcl_word(lef)}" for lef in lefs]
    commands.append(f"read_def {tcl_word(os.path.abspath(args.def_file))}")
    view_script = None
    if args.top_layer or args.label or args.area or args.power:
        # Display controls act only inside the viewer's window, which
        # gui::show opens off screen and closes after the script.
        with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as view:
            view.write("\n".join(view_commands(args, png_file)) + "\n")
        view_script = view.name
        commands.append(f"gui::show {tcl_word('source ' + view_script)} false")
    else:
        commands += [
            "gui::set_display_controls {Misc/Instances/*} visible true",
            "gui::set_display_controls {Tracks/*} visible false",
            "gui::set_display_controls {Nets/Power} visible false",
            "gui::set_display_controls {Nets/Ground} visible false",
            f"save_image -width {args.width} {tcl_word(png_file)}",
        ]
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(commands) + "\n")

    print(f"layout_picture: drawing {args.def_file}")
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    result = subprocess.run(["openroad", "-no_init", "-exit", script.name],
                            env=environment, capture_output=True, text=True)
    os.unlink(script.name)
    if view_script:
        os.unlink(view_script)
    failed = "[ERROR" in result.stdout or "[ERROR" in result.stderr
    if result.returncode != 0 or failed or not os.path.exists(png_file):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("layout_picture: no picture was written")
    print(f"layout_picture: wrote {args.png_file}")


if __name__ == "__main__":
    main()
