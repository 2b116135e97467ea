#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_timing.py : flat timing of both levels, all modes
# -----------------------------------------------------------------------------
import argparse
import concurrent.futures
import math
import os
import subprocess
import sys
import tempfile
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "flat_timing.tcl"
sys.path.insert(0, str(ROOT / "scripts"))
import rc_corner  # noqa: E402

# Exit status 1 is missed timing alone. Anything that keeps a session from a
# full result, a missing input, a crash, a time-out or a line not understood,
# gives 2.
PASS, FAIL, ERROR = 0, 1, 2


def pairs(values, what):
    """KEY=VALUE arguments as {key: [values]}."""
    found = {}
    for value in values or []:
        key, sign, rest = value.partition("=")
        if not sign or not key or not rest:
            print(f"flat-timing: ERROR, {what} needs KEY=FILE, got '{value}'")
            raise SystemExit(ERROR)
        found.setdefault(key, []).extend(rest.split())
    return found


# -----------------------------------------------------------------------------
# Netlist of a placed database
# -----------------------------------------------------------------------------
# Only cells without a signal pin (fill, decap) are left out, as in the
# sign-off's netlist, so the antenna diodes stay in.
WRITE_NETLIST = """
read_db {%s}
set empty {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1} }]
    if {![llength $signals]} {
      lappend empty [$master getName]
    }
  }
}
write_verilog -remove_cells $empty {%s}
"""


def write_netlist(database, netlist):
    if not database.is_file():
        print(f"flat-timing: ERROR, no database {database}")
        return ERROR
    netlist.parent.mkdir(parents=True, exist_ok=True)
    netlist.unlink(missing_ok=True)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=netlist.parent, delete=False) as script:
        script.write(WRITE_NETLIST % (database, netlist))
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
                             capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    if run.returncode or not netlist.is_file():
        sys.stdout.write(run.stdout + run.stderr)
        print(f"flat-timing: ERROR, no netlist written from {database}")
        return ERROR
    print(f"flat-timing: {netlist} written from {database}")
    return PASS


# -----------------------------------------------------------------------------
# One session
# -----------------------------------------------------------------------------
class Session:
    def __init__(self, mode, corner, folder, targets):
        self.mode, self.corner, self.folder = mode, corner, folder
        self.targets = targets
        self.status = ERROR
        self.problem = "not run"
        self.slack = {}
        self.crossing = {"setup": [], "hold": []}
        self.unconstrained = None
        self.endpoints = {}
        self.quiet = []
        self.notes = []
        self.paths = {}
        self.facts = {}
        self.seconds = 0.0

    @property
    def name(self):
        return f"{self.mode}/{self.corner}"

    def worst(self, check):
        return min(self.crossing[check], key=lambda row: row["slack"])

    # Slack is judged as the timer prints it, to the picosecond
    def reasons(self):
        found = []
        for check in ("setup", "hold"):
            target = self.targets[check]
            slack = self.slack[check]
            if slack["wns"] < target:
                count = f"{slack['failing']} endpoint{'' if slack['failing'] == 1 else 's'}"
                found.append(f"{check} {slack['wns']:.3f} ns, {count} under {target:.3f} ns")
            row = self.worst(check)
            if row["slack"] < target:
                found.append(f"crossing {check} {row['slack']:.3f} ns ({row['lane']} {row['way']}, {row['route']})")
        if self.unconstrained:
            found.append(f"{self.unconstrained} unconstrained endpoints")
        return found


def run_session(session, environment, timeout):
    session.folder.mkdir(parents=True, exist_ok=True)
    log = session.folder / "session.log"
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)]
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            run = subprocess.run(command, cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                 timeout=timeout)
            code = run.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            output.write(f"{error}\n")
            code = -1
    session.seconds = time.monotonic() - started
    if code is None:
        session.problem = f"timed out after {timeout} s"
        return session
    read_log(session, log.read_text(errors="replace"), code)
    return session


def read_log(session, text, code):
    lines = text.splitlines()
    stray = [line for line in lines if line.strip() and not line.startswith("FLAT\t")]
    if code != 0 or stray:
        first = next((line for line in stray if line.startswith(("Error", "Warning"))), stray[0] if stray else "")
        session.problem = f"exit {code}" + (f", {first.strip()}" if first else "")
        return
    seen = set()
    try:
        for line in lines:
            if not line.strip():
                continue
            fields = line.split("\t")[1:]
            key, rest = fields[0], fields[1:]
            seen.add(key)
            if key == "slack":
                check, values = rest[0], dict(zip(rest[1::2], rest[2::2]))
                session.slack[check] = {"wns": float(values["wns"]), "tns": float(values["tns"]),
                                        "failing": int(values["failing"])}
            elif key == "crossing":
                check, lane, way = rest[:3]
                if rest[3:] == ["none"]:
                    session.quiet.append(f"{check} {lane} {way}")
                    continue
                rank, slack, route, start, end = rest[3:]
                session.crossing[check].append({"lane": lane, "way": way, "rank": int(rank), "slack": float(slack),
                                                "route": route, "start": start, "end": end})
            elif key == "unconstrained":
                session.unconstrained = int(rest[0])
            elif key == "endpoint":
                session.endpoints.setdefault(rest[0], []).append(rest[1])
            elif key == "worst":
                check, slack, route, start, end = rest
                session.paths[check] = {"slack": float(slack), "route": route, "start": start, "end": end}
            elif key == "note":
                session.notes.append(rest)
            elif key in ("design", "parasitics", "clocks", "end"):
                session.facts[key] = " ".join(rest)
            else:
                raise ValueError(f"unknown line '{line}'")
    except (ValueError, KeyError, IndexError) as error:
        session.problem = f"log not understood: {error}"
        return
    missing = {"design", "parasitics", "clocks", "slack", "worst", "unconstrained", "crossing", "end"} - seen
    if missing or set(session.slack) != {"setup", "hold"} or not all(session.crossing.values()):
        session.problem = f"log incomplete, no {', '.join(sorted(missing)) or 'slack or crossing path of both checks'}"
        return
    if any(not math.isfinite(session.slack[check][key]) for check in session.slack for key in ("wns", "tns")):
        session.problem = "slack not finite"
        return
    parasitics = session.facts["parasitics"].split()
    if parasitics[0] == "annotated":
        counts = dict(zip(parasitics[1::2], map(int, parasitics[2::2])))
        if counts["unannotated"] or counts["partial"]:
            session.problem = (f"parasitics incomplete, {counts['unannotated']} drivers unannotated, "
                               f"{counts['partial']} partly")
            return
        if counts["unloaded"]:
            session.notes.append(["unloaded", str(counts["unloaded"])])
    session.problem = ""
    session.status = FAIL if session.reasons() else PASS


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
def summary(sessions, arguments, elapsed):
    lines = ["Flat timing of uic_top with its lanes linked in", ""]
    lines.append(f"  top netlist    {arguments.top_netlist}")
    lines.append(f"  lane netlist   {arguments.lane_netlist}")
    for corner in arguments.corners:
        if arguments.no_spef:
            lines.append(f"  parasitics     {corner}: none, wires count as zero delay")
            continue
        for level, table in (("top", arguments.top_spef), ("lane", arguments.lane_spef)):
            path = table[corner][0]
            lines.append(f"  {level + ' SPEF':14} {corner}: {path} ({arguments.rc[path]} RC)")
    lines.append(f"  clocks         {'ideal' if arguments.ideal_clocks else 'propagated'}")
    lines.append(f"  targets        setup slack at least 0.000 ns, hold slack at least {arguments.hold_target:.3f} ns")
    design = next((session.facts["design"].split() for session in sessions if "design" in session.facts), None)
    if design:
        lines.append(f"  design         {design[0]} with {design[2].replace(',', ', ')}, {int(design[4]):,} cells")
    lines.append("")

    lines.append("Slack in ns. Setup includes recovery and clock gating checks, hold includes removal.")
    lines.append("Fail counts the endpoints under the check's target.")
    lines.append("Crossing is the worst path through a port of a lane instance.")
    lines.append("")
    head = (f"{'mode':8} {'corner':6} {'setup wns':>10} {'setup tns':>10} {'fail':>6} {'hold wns':>10} "
            f"{'hold tns':>10} {'fail':>6} {'unconstr':>8} {'cross su':>9} {'cross ho':>9} {'time s':>7}  result")
    lines.append(head)
    lines.append("-" * len(head))
    for session in sessions:
        if session.problem:
            lines.append(f"{session.mode:8} {session.corner:6} {'-':>10} {'-':>10} {'-':>6} {'-':>10} {'-':>10} "
                         f"{'-':>6} {'-':>8} {'-':>9} {'-':>9} {session.seconds:7.0f}  ERROR")
            continue
        setup, hold = session.slack["setup"], session.slack["hold"]
        lines.append(f"{session.mode:8} {session.corner:6} {setup['wns']:10.3f} {setup['tns']:10.3f} "
                     f"{setup['failing']:6d} {hold['wns']:10.3f} {hold['tns']:10.3f} {hold['failing']:6d} "
                     f"{session.unconstrained:8d} {session.worst('setup')['slack']:9.3f} "
                     f"{session.worst('hold')['slack']:9.3f} {session.seconds:7.0f}  "
                     f"{'PASS' if session.status == PASS else 'FAIL'}")
    lines.append("")

    if any(not session.problem for session in sessions):
        lines.append("Worst path of each check")
    for session in sessions:
        if session.problem:
            continue
        for check, path in session.paths.items():
            lines.append(f"{session.name:14} {check:5} {path['slack']:8.3f}  {path['route']:26} "
                         f"{path['start']} -> {path['end']}")
    lines.append("")

    lines.append("Findings")
    for session in sessions:
        if session.problem:
            lines.append(f"{session.name:14} ERROR  {session.problem}, see {session.folder / 'session.log'}")
            continue
        lines.append(f"{session.name:14} {'FAIL ' if session.status == FAIL else 'PASS '}  "
                     f"{'; '.join(session.reasons()) or 'slack within the targets, no unconstrained endpoint'}")
        for kind, text in (("unconstrained", "unconstrained"), ("clock_port", "left out, clock source"),
                           ("bounded", "left out, timed only by set_max_delay")):
            for name in session.endpoints.get(kind, []):
                lines.append(f"{'':14}        {text}: {name}")
        for item in session.quiet:
            lines.append(f"{'':14}        no path: {item}")
        for note in session.notes:
            if note[0] == "common_period":
                lines.append(f"{'':14}        {note[1]} and {note[2]} have no common period, every path between "
                             f"them is bounded by set_max_delay")
            elif note[0] == "unloaded":
                lines.append(f"{'':14}        {note[1]} drivers without a load have no parasitics (clkload cells)")
            else:
                lines.append(f"{'':14}        {' '.join(note)}")
    lines.append("")

    if any(not session.problem for session in sessions):
        lines.append("Worst paths across a lane boundary, by lane and direction")
    for session in sessions:
        if session.problem:
            continue
        for check in ("setup", "hold"):
            for row in session.crossing[check]:
                lines.append(f"{session.name:14} {check:5} {row['lane']:8} {row['way']:3} {row['slack']:8.3f}  "
                             f"{row['route']:26} {row['start']} -> {row['end']}")
        lines.append("")

    errors = [session for session in sessions if session.status == ERROR]
    failures = [session for session in sessions if session.status == FAIL]
    total = len(sessions)
    if errors:
        verdict = f"flat-timing: ERROR, {len(errors)} of {total} sessions did not run to the end"
    elif failures:
        verdict = f"flat-timing: FAIL, {len(failures)} of {total} sessions miss timing"
    else:
        verdict = f"flat-timing: PASS, {total} sessions met timing"
    lines.append(f"{verdict} ({elapsed:.0f} s)")
    return "\n".join(lines) + "\n", (ERROR if errors else FAIL if failures else PASS)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Flat timing of uic_top with its lanes, one OpenSTA session "
                                                 "for each mode and corner.")
    parser.add_argument("--netlist", nargs=2, metavar=("DATABASE", "NETLIST"),
                        help="only write the Verilog netlist of a database")
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--lane-netlist", type=Path)
    parser.add_argument("--top-module", default="uic_top")
    parser.add_argument("--lane-module", default="uic_lane")
    parser.add_argument("--sdc", action="append", help="MODE=FILE")
    parser.add_argument("--liberty", action="append", help="CORNER=FILE")
    parser.add_argument("--top-spef", action="append", help="CORNER=FILE")
    parser.add_argument("--lane-spef", action="append", help="CORNER=FILE")
    parser.add_argument("--no-spef", action="store_true", help="time without parasitics")
    parser.add_argument("--ideal-clocks", action="store_true", help="leave clocks ideal, for a layout without a tree")
    parser.add_argument("--hold-target", type=float, default=0.0, help="least hold slack in ns")
    parser.add_argument("--modes", default="func shift capture mbist")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--paths", type=int, default=1, help="paths listed for each lane, direction and check")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--out", type=Path, default=Path("build/flat"))
    arguments = parser.parse_args()

    if arguments.netlist:
        return write_netlist(Path(arguments.netlist[0]), Path(arguments.netlist[1]))

    started = time.monotonic()
    arguments.modes = arguments.modes.split()
    arguments.corners = arguments.corners.split()
    sdc = pairs(arguments.sdc, "--sdc")
    liberty = pairs(arguments.liberty, "--liberty")
    arguments.top_spef = pairs(arguments.top_spef, "--top-spef")
    arguments.lane_spef = pairs(arguments.lane_spef, "--lane-spef")

    # Inputs
    missing = []
    if not arguments.top_netlist or not arguments.lane_netlist:
        missing.append("--top-netlist and --lane-netlist")
    needed = [arguments.top_netlist, arguments.lane_netlist]
    for mode in arguments.modes:
        if mode not in sdc:
            missing.append(f"SDC of mode {mode}")
        needed += sdc.get(mode, [])
    for corner in arguments.corners:
        if corner not in liberty:
            missing.append(f"Liberty of corner {corner}")
        needed += liberty.get(corner, [])
        if not arguments.no_spef:
            for level, table in (("top", arguments.top_spef), ("lane", arguments.lane_spef)):
                if len(table.get(corner, [])) != 1:
                    missing.append(f"one {level} SPEF for corner {corner} (or --no-spef)")
                needed += table.get(corner, [])[:1]
    missing += [f"file {path}" for path in dict.fromkeys(needed) if path and not Path(path).is_file()]
    if missing:
        for item in missing:
            print(f"flat-timing: missing {item}")
        print("flat-timing: ERROR, inputs missing, no session run")
        return ERROR

    # RC corner of each SPEF, by its header
    arguments.rc = {}
    refused = []
    spef_corners = [] if arguments.no_spef else arguments.corners
    for corner in spef_corners:
        if corner not in rc_corner.RC_OF_CORNER:
            refused.append(f"no RC corner is known for the {corner} corner")
            continue
        for table in (arguments.top_spef, arguments.lane_spef):
            path = table[corner][0]
            try:
                arguments.rc[path] = rc_corner.require(path, corner)
            except (rc_corner.CornerError, OSError) as error:
                refused.append(str(error))
    if refused:
        for item in refused:
            print(f"flat-timing: ERROR, {item}")
        print("flat-timing: ERROR, parasitics without the RC of their corner, no session run")
        return ERROR

    # Sessions
    arguments.out = arguments.out.resolve()
    arguments.out.mkdir(parents=True, exist_ok=True)
    sessions = []
    work = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            session = Session(mode, corner, arguments.out / f"{mode}.{corner}",
                              {"setup": 0.0, "hold": arguments.hold_target})
            environment = dict(os.environ,
                               FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(session.folder),
                               FLAT_PATHS=str(arguments.paths), FLAT_HOLD_TARGET=f"{arguments.hold_target:.3f}",
                               FLAT_TOP_MODULE=arguments.top_module, FLAT_LANE_MODULE=arguments.lane_module,
                               FLAT_TOP_NETLIST=str(arguments.top_netlist.resolve()),
                               FLAT_LANE_NETLIST=str(arguments.lane_netlist.resolve()),
                               FLAT_SDC=" ".join(str(Path(file).resolve()) for file in sdc[mode]),
                               FLAT_LIBS=" ".join(str(Path(file).resolve()) for file in liberty[corner]),
                               FLAT_TOP_SPEF="" if arguments.no_spef else str(Path(arguments.top_spef[corner][0]).resolve()),
                               FLAT_LANE_SPEF="" if arguments.no_spef else str(Path(arguments.lane_spef[corner][0]).resolve()),
                               FLAT_IDEAL_CLOCKS="1" if arguments.ideal_clocks else "0")
            sessions.append(session)
            work.append((session, environment))

    jobs = max(1, min(arguments.jobs, len(sessions)))
    print(f"flat-timing: {len(sessions)} sessions, {jobs} at a time, in {arguments.out}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_session, session, environment, arguments.timeout) for session, environment in work]
        for future in concurrent.futures.as_completed(futures):
            session = future.result()
            state = "ERROR" if session.problem else ("PASS" if session.status == PASS else "FAIL")
            print(f"flat-timing: {session.name} {state} ({session.seconds:.0f} s)", flush=True)

    text, status = summary(sessions, arguments, time.monotonic() - started)
    (arguments.out / "summary.txt").write_text(text)
    sys.stdout.write("\n" + text)
    return status


if __name__ == "__main__":
    # An exception here must not pass for missed timing (status 1)
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(ERROR)
