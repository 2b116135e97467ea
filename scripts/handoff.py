#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff.py : release views of the lane and the top
# -----------------------------------------------------------------------------
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rc_corner  # noqa: E402

LANE  = "uic_lane"
TOP   = "uic_top"
LANES = 4
MODES = ("func", "shift", "capture", "mbist")

# The parasitics are sign-off's own extraction of each RC corner, copied as
# LEVEL_rcmax.spef, LEVEL_rcmin.spef and LEVEL_rcnom.spef. The timing
# corners read them as rc_corner.RC_OF_CORNER says (slow max, fast min, typ
# nominal).
SIGNOFF  = Path("build/signoff")
RC_NAMES = {"max": "rcmax", "min": "rcmin", "nominal": "rcnom"}

ABSTRACT       = Path("build/uic_lane/abstract")
ABSTRACT_STAMP = Path("build/uic_top/stamps/lane_abstract")
ABSTRACT_VIEWS = ("uic_lane.lef",)
LIBERTY        = Path("build/uic_lane/views")
LIBERTY_STAMP  = LIBERTY / "views"
LIBERTY_VIEWS  = ("uic_lane_slow.lib", "uic_lane_typ.lib", "uic_lane_fast.lib")
FLOORPLAN_DB   = "build/uic_top/results/2_floorplan.odb"
PINS           = "uic_top_west_pins.csv"

MODEL_SETS = ("func_slow", "func_typ", "func_fast", "shift_slow", "shift_fast", "capture_slow", "capture_fast")

SESSION_LIMIT = 3600
STATUS_ERROR  = 2


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def final_file(level, key, source=None):
    """A file of the level's sign-off configuration, its [vars] filled in."""
    with open(source or f"signoff/{level}.toml", "rb") as file:
        config = tomllib.load(file)
    path = config["files"][key]
    for name, value in config.get("vars", {}).items():
        path = path.replace(f"${name}", value)
    return Path(path)


def require(path, what):
    if not Path(path).is_file():
        raise Failure(f"no {what} {path}")
    return Path(path)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def spef_name(level, corner):
    return f"{level}_{RC_NAMES[rc_corner.RC_OF_CORNER[corner]]}.spef"


# -----------------------------------------------------------------------------
# OpenROAD sessions
# -----------------------------------------------------------------------------
def openroad(name, logs, **settings):
    env = dict(os.environ, **{f"HANDOFF_{key.upper()}": str(value) for key, value in settings.items()})
    log = logs / f"{name}.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/handoff.tcl"]
    try:
        with open(log, "w") as file:
            run = subprocess.run(command, env=env, stdout=file, stderr=subprocess.STDOUT, timeout=SESSION_LIMIT)
    except subprocess.TimeoutExpired:
        raise Failure(f"{name}: time-out after {SESSION_LIMIT} s, see {log}") from None
    text = log.read_text(errors="replace")
    if run.returncode or "[ERROR" in text:
        raise Failure(f"{name}: OpenROAD ended with status {run.returncode}, see {log}")
    return text


def level_views(level, database, out, logs):
    settings = {"task": "views", "level": level, "db": database, "out": out}
    if level == TOP:
        settings["pins"] = out / PINS
    openroad(f"{level}_views", logs, **settings)
    wanted = [f"{level}.v", f"{level}_pg.v"] + ([PINS] if level == TOP else [])
    for name in wanted:
        if not (out / name).is_file() or not (out / name).stat().st_size:
            raise Failure(f"{level}: {name} not written, see {logs}/{level}_views.log")
    return wanted


def pins_only(database, out, logs):
    openroad("uic_top_pins", logs, task="pins", level=TOP, db=database, out=out, pins=out / PINS)
    require(out / PINS, "pin list")


def mode_constraints(mode, database, spef, tree, libraries, out, logs):
    """The mode's SDC written back resolved, then read alone and written again."""
    written = out / f"{TOP}_{mode}.sdc"
    openroad(f"sdc_{mode}", logs, task="sdc", level=TOP, db=database, out=out,
             spef_slow=spef["slow"] if spef else "", spef_fast=spef["fast"] if spef else "", tree=tree,
             sdc=f"constraints/{TOP}_{mode}.sdc", sdc_out=written,
             libs_slow=libraries["slow"], libs_fast=libraries["fast"])
    text = require(written, "constraints").read_text()
    for pattern in (r"^\s*source\s", r"mean_arrival|clock_arrival"):
        if re.search(pattern, text, re.M):
            raise Failure(f"{written} still refers to another file ({pattern})")

    reread = logs / f"{TOP}_{mode}.reread.sdc"
    openroad(f"sdc_{mode}_reread", logs, task="sdc", level=TOP, db=database, out=out, spef_slow="", spef_fast="",
             tree=0, sdc=written, sdc_out=reread, libs_slow=libraries["slow"], libs_fast=libraries["fast"])
    if require(reread, "constraints").read_text() != text:
        raise Failure(f"{written} read alone writes back differently, see {reread}")
    return [written.name]


# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The sign-off report holds the checksum of every input, so a run made on
# another database than the hand-off's is refused.
def signed_off(folder, level, database_sum):
    report = json.loads(require(folder / "report.json", f"{level} sign-off report").read_text())
    inputs = report.get("inputs") if isinstance(report, dict) else None
    if not isinstance(inputs, dict):
        raise Failure(f"{folder}/report.json lists no inputs")
    if database_sum not in inputs.values():
        raise Failure(f"{folder} was signed off on another database than the hand-off's "
                      f"(sha256 {database_sum[:12]})")


def parasitics(level, database_sum, out, folder=None):
    folder = Path(folder or SIGNOFF / level)
    signed_off(folder, level, database_sum)
    names = []
    sources = {}
    for corner, stem in rc_corner.CORNER_FILE.items():
        source = require(folder / "parasitics" / f"{stem}.spef", f"{level} {corner} SPEF")
        name = spef_name(level, corner)
        shutil.copyfile(source, out / name)
        wanted = rc_corner.RC_OF_CORNER[corner]
        try:
            found = rc_corner.rc_of(out / name)
        except rc_corner.CornerError as error:
            (out / name).unlink()
            raise Failure(str(error)) from None
        if found != wanted:
            (out / name).unlink()
            raise Failure(f"{source} holds {found} RC by its header, not the {wanted} RC of {name}")
        names.append(name)
        sources[f"{level} {RC_NAMES[wanted]} spef"] = {"file": str(source), "sha256": sha256(out / name)}
    return names, sources


def signoff_spef(level, database_sum, folder):
    """Sign-off's SPEF of the slow and fast corners, read in place."""
    signed_off(folder, level, database_sum)
    found = {}
    for corner in ("slow", "fast"):
        source = require(folder / "parasitics" / f"{rc_corner.CORNER_FILE[corner]}.spef", f"{level} {corner} SPEF")
        try:
            rc_corner.require(source, corner)
        except rc_corner.CornerError as error:
            raise Failure(str(error)) from None
        found[corner] = source
    return found


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
def cell_signature(layout, cell):
    """Bounding box, own shapes per layer and child instances of a cell."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[f"{info.layer}/{info.datatype}"] = count
    children = {}
    for inst in cell.each_inst():
        name = layout.cell(inst.cell_index).name
        children[name] = children.get(name, 0) + inst.size()
    box = cell.dbbox()
    return {"box": [round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)],
            "shapes": shapes, "children": children}


def lane_layout(lane_gds):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(lane_gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [LANE]:
        raise Failure(f"{lane_gds} has top cells {tops}, not {LANE} alone")
    return layout


def top_layout(top_gds, lane_gds, out):
    """The top's GDS with the lane's cells, merged here if the flow left them out."""
    import klayout.db as kdb

    lane = lane_layout(lane_gds)
    reference = cell_signature(lane, lane.cell(LANE))

    layout = kdb.Layout()
    layout.read(str(top_gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise Failure(f"{top_gds} has top cells {tops}, not {TOP} alone")
    placed = sum(inst.size() for inst in layout.cell(TOP).each_inst()
                 if layout.cell(inst.cell_index).name == LANE)
    if placed != LANES:
        raise Failure(f"{top_gds} places {placed} {LANE} cells, not {LANES}")

    held = layout.cell(LANE)
    if cell_signature(layout, held) == reference:
        shutil.copyfile(top_gds, out / f"{TOP}.gds")
        return f"{top_gds} holds the lane's cells of {lane_gds}, copied"

    # Cells of the lane's GDS replace those of the same name, which also
    # replaces the kit's cells by the lane's identical copies of them.
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
    layout.read(str(lane_gds), options)
    if cell_signature(layout, layout.cell(LANE)) != reference:
        raise Failure(f"{LANE} in the merged top differs from {lane_gds}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise Failure(f"the merged top has top cells {tops}")
    layout.write(str(out / f"{TOP}.gds"))
    return f"{top_gds} lacked the lane's cells of {lane_gds}, merged with KLayout"


def layouts(lane_gds, top_gds, lane_database, top_database, out):
    for gds, database in ((lane_gds, lane_database), (top_gds, top_database)):
        if gds and require(gds, "GDS").stat().st_mtime < Path(database).stat().st_mtime:
            raise Failure(f"{gds} is older than its database {database}")
    lane_layout(lane_gds)
    shutil.copyfile(lane_gds, out / f"{LANE}.gds")
    names = [f"{LANE}.gds"]
    if top_gds:
        print(f"handoff: {top_layout(top_gds, lane_gds, out)}")
        names.append(f"{TOP}.gds")
    return names


# -----------------------------------------------------------------------------
# Lane abstract and Liberty
# -----------------------------------------------------------------------------
# The abstract is the top flow's, and the Liberty views are the hand-off's
# own (make lane-views). Each stamp holds the checksum of the lane database
# that its views were written from. A .sha file changes only with its
# inputs, so every view must be newer than it.
def lane_views(folder, stamp_base, names, target, lane_database, lane_sum, out):
    inputs = require(stamp_base.with_suffix(".inputs"), "lane view stamp")
    stamp = require(stamp_base.with_suffix(".sha"), "lane view stamp")
    sums = [line.split()[0] for line in inputs.read_text().splitlines() if line.strip()]
    if lane_sum not in sums:
        raise Failure(f"the lane views in {folder} were not written from {lane_database} (make {target})")
    for name in names:
        view = require(folder / name, "lane view")
        if view.stat().st_mtime < stamp.stat().st_mtime:
            raise Failure(f"{view} is older than its stamp {stamp} (make {target})")
        shutil.copyfile(view, out / name)
    return list(names)


def abstract(lane_database, lane_sum, out):
    return (lane_views(ABSTRACT, ABSTRACT_STAMP, ABSTRACT_VIEWS, "lane-abstract", lane_database, lane_sum, out)
            + lane_views(LIBERTY, LIBERTY_STAMP, LIBERTY_VIEWS, "lane-views", lane_database, lane_sum, out))


# -----------------------------------------------------------------------------
# Top abstract and timing models
# -----------------------------------------------------------------------------
# Both are written by the make targets of scripts/abstract.mk and
# scripts/model.mk, into the log folder, and copied out once complete.
def make(name, logs, *words):
    log = logs / f"{name}.log"
    command = ["make", "--no-print-directory", *words]
    try:
        with open(log, "w") as file:
            run = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=SESSION_LIMIT)
    except subprocess.TimeoutExpired:
        raise Failure(f"{name}: time-out after {SESSION_LIMIT} s, see {log}") from None
    if run.returncode:
        raise Failure(f"{name}: make ended with status {run.returncode}, see {log}")


def top_abstract(database, stage, out, logs, layout=None, config=None):
    work = logs / "abstract"
    extra = ([f"ABSTRACT_GDS={layout}"] if layout else []) + ([f"ABSTRACT_CONFIG={config}"] if config else [])
    make("uic_top_abstract", logs, "top-abstract", f"ABSTRACT_STAGE={stage}", f"ABSTRACT_DB={database}",
         f"ABSTRACT_OUT={work}", *extra)
    shutil.copyfile(require(work / f"{TOP}.lef", "top abstract"), out / f"{TOP}.lef")
    return [f"{TOP}.lef"]


# A metal-only ECO keeps the abstract of the release that it was made on,
# since the chip has been wired to that abstract
def abstract_unchanged(reference, out, logs):
    log = logs / "abstract_compare.log"
    command = [sys.executable, "scripts/abstract_compare.py", str(require(reference, "reference abstract")),
               str(out / f"{TOP}.lef")]
    with open(log, "w") as file:
        run = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT)
    verdict = log.read_text(errors="replace").strip().splitlines()[-1:] or [""]
    if run.returncode:
        raise Failure(f"the top's abstract differs from {reference} or could not be compared "
                      f"(status {run.returncode}), see {log}")
    return {"reference": str(reference), "sha256": sha256(reference), "unchanged": True,
            "result": verdict[0].removeprefix("abstract-compare: ")}


def top_model(name, database, spef, out, logs):
    mode, corner = name.split("_")
    work = logs / "models"
    work.mkdir(exist_ok=True)
    lib = work / f"{TOP}_{name}.lib"
    make(f"uic_top_{name}_model", logs, "top-model", f"MODEL_MODE={mode}", f"MODEL_CORNER={corner}",
         f"MODEL_DB={database}", f"MODEL_SPEF={spef}", f"MODEL_SDC={out / f'{TOP}_{mode}.sdc'}",
         f"MODEL_LIB={lib}")
    shutil.copyfile(require(lib, "top model"), out / lib.name)
    return [lib.name]


# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def manifest(out, stage, sources, views, left_out, release=None):
    modified = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    record = {
        "design": TOP,
        **(release or {}),
        "commit": git("rev-parse", "HEAD").strip(),
        "tree": "dirty" if modified else "clean",
        "modified": modified,
        "stage": stage,
        "rc_corners": {corner: RC_NAMES[rc] for corner, rc in rc_corner.RC_OF_CORNER.items()},
        "sources": sources,
        "views": [{"file": name, "bytes": (out / name).stat().st_size, "sha256": sha256(out / name)}
                  for name in sorted(views)],
        "not_built": left_out,
    }
    (out / "manifest.json").write_text(json.dumps(record, indent=1) + "\n")

    # Every file of the folder but the manifest must be listed, and the logs
    # are its only subfolder
    listed = [view["file"] for view in record["views"]]
    present = sorted(path.name for path in out.iterdir() if path.is_file() and path.name != "manifest.json")
    folders = sorted(path.name + "/" for path in out.iterdir() if path.is_dir() and path != out / "logs")
    if listed != present or folders:
        unlisted = sorted(set(present) - set(listed)) + folders
        missing = sorted(set(listed) - set(present))
        twice = sorted({name for name in listed if listed.count(name) > 1})
        raise Failure(f"the manifest of {out} differs from the folder, unlisted {unlisted}, "
                      f"missing {missing}, listed twice {twice}")
    return record


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=("final", "floorplan"), default="final",
                        help="floorplan reads the top's floorplan database, for work before the final one")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", choices=("pins", "constraints"),
                        help="constraints writes the resolved SDC of every mode alone")
    parser.add_argument("--lane-odb")
    parser.add_argument("--top-odb")
    parser.add_argument("--lane-gds")
    parser.add_argument("--top-gds")
    parser.add_argument("--libs-slow", default="", help="Liberty of the top's slow corner, lane included")
    parser.add_argument("--libs-fast", default="")
    parser.add_argument("--top-config", default=f"signoff/{TOP}.toml",
                        help="the top's sign-off configuration, for its final files, sign-off folder and taps")
    parser.add_argument("--top-signoff", type=Path, help="sign-off folder of the top, by default its configuration's")
    parser.add_argument("--lane-signoff", type=Path, help="sign-off folder of the lane, by default build/signoff/uic_lane")
    parser.add_argument("--release", help="release name, for the manifest")
    parser.add_argument("--eco", help="name of the ECO that the release was made by")
    parser.add_argument("--eco-file", action="append", default=[], help="script or patch of the ECO")
    parser.add_argument("--eco-source", help="patched copy that the top was laid out again from, for an ECO "
                                             "made as a new run of the top rather than on the base database")
    parser.add_argument("--base-release", help="release whose final top database the ECO was made on, or for a "
                                               "new run, whose outline, pins and abstract it keeps")
    parser.add_argument("--base-odb", help="that database")
    parser.add_argument("--abstract-reference", type=Path, help="abstract of the base release, to be kept")
    args = parser.parse_args()
    os.chdir(Path(__file__).resolve().parent.parent)

    final = args.stage == "final"
    default_config = args.top_config == f"signoff/{TOP}.toml"
    lane_database = Path(args.lane_odb or final_file(LANE, "odb"))
    top_database = Path(args.top_odb or (final_file(TOP, "odb", args.top_config) if final else FLOORPLAN_DB))
    lane_gds = Path(args.lane_gds or final_file(LANE, "gds"))
    top_gds = Path(args.top_gds) if args.top_gds else (final_file(TOP, "gds", args.top_config) if final else None)
    top_signoff = args.top_signoff or SIGNOFF / Path(args.top_config).stem
    logs = args.out / "logs"

    try:
        require(top_database, "top database")
        if args.only == "pins":
            logs.mkdir(parents=True, exist_ok=True)
            pins_only(top_database, args.out, logs)
            return 0
        release = {"release": args.release} if args.release else {}
        if args.eco_source and not args.eco:
            raise Failure("--eco-source belongs to an ECO's hand-off, which --eco names")
        if args.eco:
            if not (args.release and args.base_release and args.base_odb and args.abstract_reference
                    and args.eco_file):
                raise Failure("an ECO's hand-off names its release, base release and database, "
                              "the base release's abstract and the ECO's files")
            release = {"release": args.release,
                       "eco": {"name": args.eco,
                               "base": {"release": args.base_release, "file": args.base_odb,
                                        "sha256": sha256(require(args.base_odb, "base database"))},
                               "files": [{"file": name, "sha256": sha256(require(name, "ECO file"))}
                                         for name in args.eco_file]}}
            if args.eco_source:
                if not Path(args.eco_source).is_dir():
                    raise Failure(f"no patched copy {args.eco_source}")
                release["eco"]["run"] = {"kind": "new run of the top from the patched copy",
                                         "source": args.eco_source}

        require(lane_database, "lane database")
        libraries = {"slow": args.libs_slow.split(), "fast": args.libs_fast.split()}
        for corner, files in libraries.items():
            if not files:
                raise Failure(f"no Liberty for the {corner} corner")
            for file in files:
                require(file, f"{corner} Liberty")
        libraries = {corner: " ".join(files) for corner, files in libraries.items()}

        if args.only == "constraints":
            logs.mkdir(parents=True, exist_ok=True)
            spef = signoff_spef(TOP, sha256(top_database), top_signoff) if final else None
            with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
                jobs = [pool.submit(mode_constraints, mode, top_database, spef, int(final), libraries,
                                    args.out, logs)
                        for mode in MODES]
                written = [name for job in jobs for name in job.result()]
            for corner, path in (spef or {}).items():
                print(f"handoff: {corner} parasitics {path}")
            print(f"handoff: {' '.join(written)} in {args.out} from {top_database}")
            return 0

        if args.out.exists():
            shutil.rmtree(args.out)
        logs.mkdir(parents=True)
        sources = {}
        for label, path in (("uic_lane odb", lane_database), ("uic_top odb", top_database),
                            ("uic_lane gds", lane_gds), ("uic_top gds", top_gds)):
            if path:
                sources[label] = {"file": str(path), "sha256": sha256(require(path, label))}
        left_out = []
        if not final:
            left_out = [{"view": f"{TOP}.gds", "reason": f"no GDS at the {args.stage} stage"}]
            left_out += [{"view": spef_name(TOP, corner), "reason": f"no routing at the {args.stage} stage"}
                         for corner in rc_corner.CORNER_FILE]
            left_out += [{"view": f"{TOP}_{name}.lib", "reason": f"no routing at the {args.stage} stage"}
                         for name in MODEL_SETS]

        views = abstract(lane_database, sources["uic_lane odb"]["sha256"], args.out)
        for level in (LANE, TOP) if final else (LANE,):
            names, spef_sources = parasitics(level, sources[f"{level} odb"]["sha256"], args.out,
                                             top_signoff if level == TOP else args.lane_signoff)
            views += names
            sources.update(spef_sources)
        top_spef = {corner: args.out / spef_name(TOP, corner) for corner in rc_corner.CORNER_FILE} if final else None
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            first = [pool.submit(level_views, LANE, lane_database, args.out, logs),
                     pool.submit(level_views, TOP, top_database, args.out, logs)]
            for job in first:
                views += job.result()
            second = [pool.submit(layouts, lane_gds, top_gds, lane_database, top_database, args.out),
                      pool.submit(top_abstract, top_database, args.stage, args.out, logs,
                                  *(() if default_config else (top_gds, args.top_config)))]
            second += [pool.submit(mode_constraints, mode, top_database, top_spef, int(final), libraries,
                                   args.out, logs)
                       for mode in MODES]
            for job in second:
                views += job.result()
            if args.abstract_reference:
                kept = abstract_unchanged(args.abstract_reference, args.out, logs)
                if "eco" in release:
                    release["eco"]["abstract"] = kept
                else:
                    release["abstract"] = kept
            if final:
                third = [pool.submit(top_model, name, top_database, top_spef[name.split("_")[1]], args.out, logs)
                         for name in MODEL_SETS]
                for job in third:
                    views += job.result()
        record = manifest(args.out, args.stage, sources, views, left_out, release)
    except (Failure, OSError, subprocess.CalledProcessError, KeyError, ValueError) as error:
        print(f"handoff: ERROR, {error}")
        return STATUS_ERROR

    for view in record["views"]:
        print(f"{view['file']:32s} {view['bytes']:12d}  {view['sha256']}")
    for item in left_out:
        print(f"{item['view']:32s} not built, {item['reason']}")
    if "eco" in record:
        eco = record["eco"]
        made = (f"a new run of the top from {eco['run']['source']}, kept to release {eco['base']['release']}'s pins"
                if "run" in eco else f"on release {eco['base']['release']}")
        print(f"handoff: release {record['release']}, {eco['name']} {made}, "
              f"abstract unchanged ({eco['abstract']['result']})")
    print(f"handoff: {len(views)} views in {args.out} from commit {record['commit'][:12]} "
          f"({record['tree']} tree), stage {args.stage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
