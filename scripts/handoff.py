#!/usr/bin/env python3
# ==============================================================================
# handoff.py    Gather the hand-off set and write its manifest
# ==============================================================================

import argparse
import datetime
import hashlib
import json
import os
import pathlib
import shutil
import subprocess
import sys

LEVELS = ("fse_lane", "fse_top")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
RAILS = ("VDD", "VSS")


def arguments():
    parser = argparse.ArgumentParser(description="Gather the hand-off set of both levels.")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--lane-build", default="build/fse_lane")
    parser.add_argument("--top-build", default="build/eco")
    parser.add_argument("--lane-signoff", default="build/signoff/fse_lane")
    parser.add_argument("--top-signoff", default="build/signoff/fse_top_eco1")
    parser.add_argument("--ir-maps", required=True, help="folder of the maps that make ir-maps drew for this set")
    parser.add_argument("--bist", default="build/simchecks/bist", help="folder of the BIST run on the routed netlists")
    parser.add_argument("--spares", action="store_true", help="each level's spare-cell list belongs to the set")
    parser.add_argument("--extra", nargs=3, action="append", default=[], metavar=("LEVEL", "SOURCE", "RUN"),
                        help="a further file of the set, such as an ECO's report, named as its source")
    return parser.parse_args()


def checkpoints(build):
    """What the final database must be newer than: every other database of its build, and the final stamp where
    the flow writes one. The ECO names its stages its own way."""
    found = sorted(str(path) for path in pathlib.Path(build).glob("*.odb") if path.name != "final.odb")
    if os.path.exists(f"{build}/stamps/final"):
        found.append(f"{build}/stamps/final")
    return found


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head[:12] + ("+modified" if changed else "")


class Gathering:
    def __init__(self, out, revision):
        self.out = pathlib.Path(out)
        self.revision = revision
        self.rows = []
        self.faults = []

    def fail(self, text):
        print(f"FAIL handoff: {text}")
        self.faults.append(text)

    def take(self, level, source, name, run, newer_than=()):
        """Copy source to level/name unless it is missing or older than one of newer_than."""
        if not os.path.isfile(source):
            self.fail(f"{source} is missing")
            return
        for reference in newer_than:
            if not os.path.exists(reference):
                self.fail(f"{source} cannot be dated: {reference} is missing")
                return
            if os.path.getmtime(reference) > os.path.getmtime(source):
                self.fail(f"{source} is older than {reference}")
                return
        target = self.out / level / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        self.record(level, name, f"{source}; {run}")

    def record(self, level, name, origin):
        path = self.out / level / name
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        self.rows.append((level, f"{level}/{name}", path.stat().st_size, digest.hexdigest(), self.revision, origin))

    def write(self):
        lines = ["\t".join(("level", "file", "bytes", "sha256", "commit", "source and run"))]
        lines += ["\t".join(str(field) for field in row) for row in self.rows]
        (self.out / "manifest.tsv").write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------- levels
def gather_level(gathering, level, build, signoff, spares):
    database = f"{build}/final.odb"
    stage = f"stage final of {build}, {stamp(database)}" if os.path.exists(database) else "stage final"
    earlier = checkpoints(build)
    if os.path.exists(database) and not earlier:
        gathering.fail(f"{database} cannot be dated: {build} holds no other database")
    gathering.take(level, database, f"{level}.odb", stage, earlier)
    gathering.take(level, f"{build}/final.def", f"{level}.def", stage, [database])
    gathering.take(level, f"{build}/final.gds", f"{level}.gds", "GDS merge of the final database", [database])
    gathering.take(level, f"{build}/views/{level}.lef", f"{level}.lef", "abstract of the final database", [database])
    for corner in CORNERS:
        gathering.take(level, f"{build}/views/{level}_{corner}.lib", f"{level}_{corner}.lib",
                       f"timing view at the {corner} corner, one corner a session", [database])

    report = f"{signoff}/report.json"
    if os.path.exists(report):
        verdict = json.load(open(report)).get("verdict", "none")
        run = f"sign-off run {signoff}, {stamp(report)}, verdict {verdict}"
    else:
        gathering.fail(f"{report} is missing")
        run = f"sign-off run {signoff}"
    for corner, name in CORNERS.items():
        gathering.take(level, f"{signoff}/parasitics/{name}.spef", f"{level}_{corner}.spef", run, [f"{build}/final.def"])

    # written by make handoff just before
    netlist = gathering.out / level / f"{level}.v"
    if netlist.is_file():
        gathering.record(level, f"{level}.v", f"written from {database} without fill cells, {stamp(netlist)}")
    else:
        gathering.fail(f"no netlist of {level} written from {database}")
    for mode in MODES:
        for corner in CORNERS:
            name = f"{level}.{mode}.{corner}.sdc"
            if (gathering.out / level / name).is_file():
                gathering.record(level, name, f"generated from constraints/{level}.{mode}.sdc with the clock arrivals of {run}")
            else:
                gathering.fail(f"no SDC {name} generated from {signoff}")

    # written by make handoff just before, from the routed netlist and final DEF
    if spares:
        listing = gathering.out / level / f"{level}_spares.tsv"
        if listing.is_file() and os.path.getmtime(listing) >= os.path.getmtime(f"{build}/final.def"):
            gathering.record(level, listing.name, f"spare cells of {build}/final.v and final.def, {stamp(listing)}")
        else:
            gathering.fail(f"no spare-cell list of {level} written from {build}")
    return run


# ------------------------------------------------------------------- project
def gather_project(gathering, args, runs):
    for level, build, signoff, short in (("fse_lane", args.lane_build, args.lane_signoff, "lane"),
                                          ("fse_top", args.top_build, args.top_signoff, "top")):
        for rail in RAILS:
            csv = f"{signoff}/ir/{rail}.voltage.csv"
            gathering.take("project", csv, f"ir_{short}_{rail}.voltage.csv", runs[level], [f"{build}/final.def"])
            picture = f"{args.ir_maps}/ir_{short}_{rail}.png"
            gathering.take("project", picture, f"ir_{short}_{rail}.png", f"make ir-maps from {csv}, {stamp(picture) if os.path.exists(picture) else ''}", [csv])

    # The BIST run counts only when it passed and is newer than both routed netlists.
    netlists = [f"{args.lane_build}/final.v", f"{args.top_build}/final.v"]
    for start in ("random", "all-ones"):
        log = f"{args.bist}/run_{start}.log"
        if os.path.isfile(log):
            last = [line for line in open(log, errors="replace").read().splitlines() if line and not line.startswith("- ")]
            if not last or last[-1] != "BENCH PASS":
                gathering.fail(f"{log} does not end in BENCH PASS")
                continue
        run = f"make bist-netlist, {start} start, {stamp(log) if os.path.exists(log) else ''}"
        gathering.take("project", log, f"bist_netlist_{start}.log", run, netlists)


def main():
    args = arguments()
    gathering = Gathering(args.out, commit())
    runs = {}
    for level, build, signoff in (("fse_lane", args.lane_build, args.lane_signoff),
                                  ("fse_top", args.top_build, args.top_signoff)):
        runs[level] = gather_level(gathering, level, build, signoff, args.spares)
    gather_project(gathering, args, runs)
    # A level's ECO reports come before its final DEF, which must be the newer.
    for level, source, run in args.extra:
        build = args.lane_build if level == "fse_lane" else args.top_build
        layout = f"{build}/final.def"
        if level in LEVELS and os.path.exists(source) and os.path.exists(layout) \
                and os.path.getmtime(layout) < os.path.getmtime(source):
            gathering.fail(f"{layout} is older than its ECO report {source}")
            continue
        gathering.take(level, source, os.path.basename(source), run)
    gathering.write()

    counts = {level: sum(1 for row in gathering.rows if row[0] == level) for level in LEVELS + ("project",)}
    print(f"hand-off: {len(gathering.rows)} files in {args.out} ({', '.join(f'{level} {count}' for level, count in counts.items())}), "
          f"listed in {args.out}/manifest.tsv")
    if gathering.faults:
        print(f"hand-off: {len(gathering.faults)} inputs missing, stale or failed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
