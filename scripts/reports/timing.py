#!/usr/bin/env python3
# ============================================================================
# timing.py : setup and hold of each level in both modes
# ============================================================================
"""Time the tile, the top on the tile's views and the flat cluster in func
and shift mode, one sta session for each level, mode and corner, and write
the figures, the worst paths of each clock group and the timing exceptions
of each mode as JSON.

    timing.py --tile-build build/drp_tile --cluster-build build/drp_cluster \\
              --out DIR --json timing.json --threads 3

--cluster-results reads the top's routed files from another folder than its
build's, such as an ECO's. Setup is taken at SS, hold at SS and FF. Exits 1
when a check has negative slack and 2 when an input, a session or a report
can't be read.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

LEVELS = ("tile", "top", "flat")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CORNER_TAGS = {"slow": "ss", "fast": "ff"}
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_clock_groups", "set_disable_timing", "set_case_analysis")


class TimingError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def constraint_file(args, design, mode):
    if design == "drp_cluster" and mode == "func" and args.cluster_func_sdc:
        return args.cluster_func_sdc
    return os.path.join(ROOT, "constraints", design, f"{mode}.sdc")


def sessions(args):
    tile = os.path.join(args.tile_build, "results", "asap7", "drp_tile", "base")
    top = args.cluster_results or os.path.join(args.cluster_build, "results", "asap7", "drp_cluster", "base")
    views = os.path.join(args.tile_build, "views")
    found = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                design = "drp_tile" if level == "tile" else "drp_cluster"
                session = {"level": level, "mode": mode, "corner": corner,
                           "name": f"{level}_{mode}_{CORNER_TAGS[corner]}",
                           "sdc": constraint_file(args, design, mode)}
                if level == "tile":
                    session.update(netlists=[os.path.join(tile, "6_final.v")],
                                   spef=os.path.join(tile, "6_final.spef"))
                elif level == "top":
                    session.update(netlists=[os.path.join(top, "6_final.v")],
                                   spef=os.path.join(top, "6_final.spef"),
                                   view=os.path.join(views, f"drp_tile_{CORNER_TAGS[corner]}.lib"))
                else:
                    session.update(netlists=[os.path.join(tile, "6_final.v"), os.path.join(top, "6_final.v")],
                                   spef=os.path.join(top, "6_final.spef"),
                                   tile_spef=os.path.join(tile, "6_final.spef"))
                found.append(session)
    return found


def inputs(session):
    return session["netlists"] + [session["sdc"], session["spef"]] + \
        [session[key] for key in ("view", "tile_spef") if key in session]


def run(args, session):
    folder = os.path.join(args.out, session["name"])
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, TIMING_LEVEL=session["level"], TIMING_MODE=session["mode"],
                       TIMING_CORNER=session["corner"], TIMING_SDC=session["sdc"],
                       TIMING_NETLISTS=" ".join(session["netlists"]), TIMING_SPEF=session["spef"],
                       TIMING_TILE_SPEF=session.get("tile_spef", ""), TIMING_VIEW=session.get("view", ""),
                       TIMING_OUT=folder, TIMING_LIBRARIES=os.path.join(ROOT, "flow", "common", "libraries.tcl"))
    log = os.path.join(folder, "session.log")
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "timing.tcl")]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=folder, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise TimingError(f"{session['name']} timed out after {args.timeout} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    if status != 0 or "TIMING FINISHED" not in text:
        raise TimingError(f"{session['name']} ended with status {status}, see {log}")
    return read_figures(os.path.join(folder, "figures.tsv"), session)


def read_figures(path, session):
    checks = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["session", session["level"], session["mode"], session["corner"]]:
        raise TimingError(f"{path}: not the figures of {session['name']}")
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[0] == "summary" and len(fields) == 5:
            checks[fields[1]] = {"wns_ns": float(fields[2]), "tns_ns": float(fields[3]),
                                 "violators": int(fields[4]), "groups": {}}
        elif fields[0] == "path" and len(fields) == 7 and fields[1] in checks:
            checks[fields[1]]["groups"].setdefault(fields[2], []).append(
                {"slack_ns": float(fields[4]), "from": fields[5], "to": fields[6]})
        else:
            raise TimingError(f"{path}: unparsed line {line}")
    wanted = ["setup", "hold"] if session["corner"] == "slow" else ["hold"]
    if sorted(checks) != sorted(wanted):
        raise TimingError(f"{path}: checks {sorted(checks)}, expected {wanted}")
    for check, found in checks.items():
        if not found["groups"]:
            raise TimingError(f"{path}: no path of {check}")
        worst = min(paths[0]["slack_ns"] for paths in found["groups"].values())
        if abs(worst - found["wns_ns"]) > 5e-4:
            raise TimingError(f"{path}: the worst path of {check} has {worst} ns, the WNS is {found['wns_ns']}")
    return checks


# ----------------------------------------------------------------------------
# Exceptions from the constraint files
# ----------------------------------------------------------------------------
def exceptions(path):
    """Each exception command with the comment above it as its reason."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    found = []
    comment = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped.startswith("#"):
            text = stripped.lstrip("#").strip()
            if text and not re.fullmatch(r"[-=]+", text):
                comment.append(text)
            elif re.fullmatch(r"[-=]+", text):
                comment = []
            continue
        command = stripped.split()[0] if stripped else ""
        if command in EXCEPTIONS:
            if not comment:
                raise TimingError(f"{path}:{number}: {command} has no comment that gives its reason")
            found.append({"line": number, "command": stripped, "reason": " ".join(comment)})
        if stripped:
            comment = []
    return found


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tile-build", default=os.path.join(ROOT, "build", "drp_tile"))
    parser.add_argument("--cluster-build", default=os.path.join(ROOT, "build", "drp_cluster"))
    parser.add_argument("--cluster-results", help="the top's routed files, if not in the build")
    parser.add_argument("--cluster-func-sdc", help="the top's functional constraints, if not the release's")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--only", help="run only the sessions whose names match this pattern")
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    try:
        chosen = [session for session in sessions(args)
                  if not args.only or re.search(args.only, session["name"])]
        if not chosen:
            raise TimingError(f"no session matches {args.only}")
        for session in chosen:
            for path in inputs(session):
                if not os.path.isfile(path):
                    raise TimingError(f"can't read {path}")
        constraints = {}
        for design in ("drp_tile", "drp_cluster"):
            for mode in MODES:
                path = constraint_file(args, design, mode)
                constraints[f"{design}/{mode}"] = exceptions(path)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            jobs = {session["name"]: pool.submit(run, args, session) for session in chosen}
            results = {name: job.result() for name, job in jobs.items()}
    except (OSError, ValueError, TimingError) as error:
        print(f"timing: {error}", file=sys.stderr)
        sys.exit(2)

    failed = False
    for session in chosen:
        for check, found in results[session["name"]].items():
            verdict = "met" if found["wns_ns"] >= 0 else "MISS"
            failed = failed or found["wns_ns"] < 0
            print(f"{session['name']} {check}: WNS {found['wns_ns']:+.4f} ns, TNS {found['tns_ns']:.4f} ns, "
                  f"{found['violators']} violating endpoints, {verdict}")
    found = {"sessions": [dict(session, checks=results[session["name"]]) for session in chosen],
             "exceptions": constraints}
    with open(args.json, "w") as handle:
        json.dump(found, handle, indent=1, sort_keys=True)
        handle.write("\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
