#!/usr/bin/env python3
"""Hand-off folder of both levels and its manifest"""

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path


def say(text):
    print(text, flush=True)


def level_files(build, level, corners, modes):
    """Source of each hand-off file of a level, by its name in the hand-off."""
    views = build / level / "views"
    files = {
        f"{level}.gds": build / level / "final.gds",
        f"{level}.lef": views / f"{level}.lef",
        f"{level}.v": views / f"{level}.v",
    }
    for mode in modes:
        files[f"{level}_{mode}.sdc"] = build / level / "handoff_sdc" / f"{level}_{mode}.sdc"
    for corner in corners:
        files[f"{level}_{corner}.lib"] = views / f"{level}_{corner}.lib"
        for mode in modes[1:]:
            files[f"{level}_{mode}_{corner}.lib"] = views / f"{level}_{mode}_{corner}.lib"
        files[f"{level}_{corner}.spef"] = views / f"{level}_{corner}.spef"
        files[f"{level}_{corner}.latency"] = views / f"{level}_{corner}.latency"
    return files


def collect(args):
    missing = []
    plan = {}
    for level in args.levels:
        for name, source in level_files(args.build, level, args.corners, args.modes).items():
            if not source.is_file() or source.stat().st_size == 0:
                missing.append(str(source))
            plan[args.output / level / name] = source
    if missing:
        say(f"handoff: {len(missing)} files missing or empty: {' '.join(missing[:6])}")
        return 1

    # Copy rather than link, so that a later build leaves the hand-off as it was
    if args.output.exists():
        shutil.rmtree(args.output)
    for target, source in plan.items():
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        say(f"handoff: {target.relative_to(args.output)} from {source}")
    say(f"handoff: {len(plan)} files in {args.output}")
    return 0


def manifest(args):
    files = sorted(path for path in args.output.rglob("*") if path.is_file() and path.name != "MANIFEST")
    if not files:
        say(f"handoff: nothing to list in {args.output}")
        return 1
    try:
        commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"], capture_output=True,
                                text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"
    lines = [f"# {args.title}, collected at commit {commit}",
             "# sha256, size in bytes, file"]
    for path in files:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path.stat().st_size:>12}  {path.relative_to(args.output)}")
    (args.output / "MANIFEST").write_text("\n".join(lines) + "\n")
    say(f"handoff: MANIFEST lists {len(files)} files, {sum(path.stat().st_size for path in files) / 1e6:.1f} MB")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    gather = commands.add_parser("collect", help="copy each level's views into the hand-off folder")
    gather.add_argument("--build", type=Path, required=True)
    gather.add_argument("--output", type=Path, required=True)
    gather.add_argument("--corners", nargs="+", required=True)
    gather.add_argument("--modes", nargs="+", required=True, help="the first names the functional mode")
    gather.add_argument("--levels", nargs="+", required=True)
    listing = commands.add_parser("manifest", help="list every file with its size and SHA-256")
    listing.add_argument("--output", type=Path, required=True)
    listing.add_argument("--title", default="MARACAS-ALB hand-off views", help="the manifest's first line")
    args = parser.parse_args()
    return collect(args) if args.command == "collect" else manifest(args)


if __name__ == "__main__":
    sys.exit(main())
