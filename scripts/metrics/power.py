#!/usr/bin/env python3
# ============================================================================
# power.py : idle and two-tile power as shares of full load
# ============================================================================
"""Simulate the routed netlist on the level's testbench, take its switching
activity in a window after reset and set-up, and compute standard-cell power
at TT for full load, idle and two tiles busy.

    power.py --level tile --simulator tools/activity_sim.sh --out DIR
    power.py --level cluster --simulator tools/activity_sim.sh --out DIR
    power.py --level cluster ... --cluster-results DIR --bench-root DIR

The tile's two-tile figure is built from its own runs, two tiles at full
load and six idle. The cluster's power is its top, read with the tiles left
empty, and each tile copy on its own activity with the tile's routed
netlist and parasitics. --json writes every part's internal, switching,
leakage and clock network power for each run, and --instances each leaf
cell's power. --cluster-results reads the top's routed files from another
folder than its build's, such as an ECO's, and --bench-root reads the bench
files from a patched copy of the sources. Exits 1 when a share is over its
limit, and 2 when a file, a window, a run or a report can't be read.
"""

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist                                                   # noqa: E402
import tile_paths                                                # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

IDLE_LIMIT_PCT = 15.0
TWO_TILES_LIMIT_PCT = 40.0
TILES = tile_paths.TILES

# Cluster windows in core cycles. The last configuration beat still has to
# reach every tile and start its program when rx takes it, so the window
# opens this long after it.
CLUSTER_SETTLE = 600
CLUSTER_IDLE_WINDOW = 1500
FABRIC_PERIOD_PS = 2000
CORE_PERIOD_PS = 1176

TILE_OP_END = 0x00
TILE_OP_CLKEN = 0x04
TILE_OP_IDLECHECK = 0x07
TILE_OP_RATE_BEGIN = 0x08
TILE_CLKEN_NODE = 1

CLUSTER_OP_BEAT = 1
CLUSTER_OP_IDLE = 2
CLUSTER_KIND_CONFIG = 1


class PowerError(Exception):
    pass


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
def tile_level(args):
    results = os.path.join(args.tile_build, "results", "asap7", "drp_tile", "base")
    return {
        "name": "tile",
        "top": "drp_tile",
        "design": "designs/drp_tile.json",
        "wrapper": "tile_window",
        "sdc": os.path.join(ROOT, "constraints", "drp_tile", "func.sdc"),
        "netlists": [os.path.join(results, "6_final.v")],
        "spef": os.path.join(results, "6_final.spef"),
        "builds": [args.tile_build],
        "tests": ["stress", "idle"],
    }


def cluster_level(args):
    tile = tile_level(args)
    results = args.cluster_results or os.path.join(args.cluster_build, "results", "asap7",
                                                   "drp_cluster", "base")
    return {
        "name": "cluster",
        "top": "drp_cluster",
        "design": "designs/drp_cluster.json",
        "wrapper": "cluster_window",
        "sdc": os.path.join(ROOT, "constraints", "drp_cluster", "func.sdc"),
        "netlists": [os.path.join(results, "6_final.v")] + tile["netlists"],
        "spef": os.path.join(results, "6_final.spef"),
        "tile_spef": tile["spef"],
        "builds": [args.cluster_build, args.tile_build],
        "tests": ["stress", "idle", "two_tiles"],
    }


def pieces(level, args):
    """Parts that are reported apart: the tile, or the cluster's top with
    the tiles left empty and each tile copy on its own activity."""
    sdc = os.path.join(ROOT, "constraints", "drp_tile", "func.sdc")
    if level["name"] == "tile":
        return [("tile", "drp_tile", level["netlists"], level["spef"], sdc, "")]
    stub = os.path.join(args.out, "sim", "drp_tile_empty.v")
    write_stub(level["netlists"][1], stub)
    found = [("top", "drp_cluster", [level["netlists"][0], stub], level["spef"], level["sdc"], "")]
    for number, path in enumerate(tile_paths.tile_paths(level["netlists"][0])):
        index = re.search(r"\[(\d+)\]", path)
        found.append((f"tile{index.group(1) if index else number}", "drp_tile",
                      level["netlists"][1:], level["tile_spef"], sdc, "/" + path))
    if len({part[0] for part in found}) != len(found):
        raise PowerError("two tiles take one name")
    return found


def write_stub(tile_netlist, path):
    module = netlist.read([tile_netlist]).get("drp_tile")
    if module is None:
        raise PowerError(f"no module drp_tile in {tile_netlist}")
    lines = [f"module drp_tile ({', '.join(module.ports)});"]
    for port in module.ports:
        width = module.widths.get(port)
        bits = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {module.directions[port]}{bits} {port};")
    lines.append("endmodule")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_inputs(level):
    # A flow that is running has rewritten its .sum and not yet its .done
    for build in level["builds"]:
        done = os.path.join(build, "final.done")
        summed = os.path.join(build, "final.sum")
        if os.path.exists(summed) or os.path.exists(done):
            if not (os.path.exists(done) and os.path.exists(summed)):
                raise PowerError(f"{build}: the layout flow has not finished")
            with open(done) as first, open(summed) as second:
                if first.read() != second.read():
                    raise PowerError(f"{build}: the layout flow has not finished")
    for path in level["netlists"] + [level["spef"], level["sdc"], level.get("tile_spef", level["spef"])]:
        if not os.path.isfile(path):
            raise PowerError(f"can't read {path}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(path):
    return f"{path} sha256 {sha256(path)[:12]}"


def check_tile_run(level):
    """The top's flow stamps the tile's files that it read. A tile rerun
    since then would pair the top with another tile.

    The stamp holds the paths of the checkout that ran the flow, so each
    file is looked up below the tile build given here, which lets a copied
    build be read."""
    summed = os.path.join(level["builds"][0], "final.sum")
    if not os.path.exists(summed):
        return
    with open(summed) as handle:
        for line in handle:
            digest, _, stamped = line.strip().partition("  ")
            if "/drp_tile/" not in stamped:
                continue
            path = os.path.join(level["builds"][1], stamped.split("/drp_tile/", 1)[1])
            if not os.path.isfile(path) or sha256(path) != digest:
                raise PowerError(f"the top's layout read another run of {path}")


# ----------------------------------------------------------------------------
# Windows from the case files
# ----------------------------------------------------------------------------
def case_lines(path):
    if not os.path.isfile(path):
        raise PowerError(f"can't read {path}")
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9a-fA-F]+", line):
                raise PowerError(f"{path}: can't read line {line[:40]}")
            lines.append(int(line, 16))
    return lines


def tile_window(test):
    path = os.path.join(ROOT, "tests", "cases", "tile", f"{test}_stim.hex")
    entries = case_lines(path)
    ops = [(entry >> 120) & 0xFF for entry in entries]
    args = [(entry >> 64) & 0xFFFFFFFF for entry in entries]
    if test == "stress":
        # from the end of configuration to the last packet word taken
        if TILE_OP_RATE_BEGIN not in ops or TILE_OP_END not in ops:
            raise PowerError(f"{path}: no rate marker or end")
        return [f"+window_open={ops.index(TILE_OP_RATE_BEGIN)}",
                f"+window_close={ops.index(TILE_OP_END)}"]
    if test == "idle":
        # the idle check after clk_en is handed to the dispatch node
        for index, op in enumerate(ops):
            if op == TILE_OP_CLKEN and args[index] == TILE_CLKEN_NODE:
                if index + 1 < len(ops) and ops[index + 1] == TILE_OP_IDLECHECK:
                    return [f"+window_open={index + 1}", f"+window_close={index + 2}"]
        raise PowerError(f"{path}: no idle check behind clk_en from the node")
    raise PowerError(f"no window for the tile test {test}")


def cluster_window(test):
    path = os.path.join(ROOT, "tests", "cases", "cluster", f"{test}.script.hex")
    beats = 0
    config_beats = 0
    data_seen = False
    idle_after = 0
    starting = True
    kind = None
    for entry in case_lines(path):
        op = (entry >> 376) & 0xFF
        if op == CLUSTER_OP_BEAT:
            beats += 1
            if starting:
                kind = (entry >> 60) & 0xF
                data_seen = data_seen or kind != CLUSTER_KIND_CONFIG
                if kind == CLUSTER_KIND_CONFIG and data_seen:
                    raise PowerError(f"{path}: configuration after data")
            if kind == CLUSTER_KIND_CONFIG:
                config_beats = beats
            starting = bool((entry >> 288) & 1)
            idle_after = 0
        elif op == CLUSTER_OP_IDLE:
            idle_after += (entry >> 352) & 0xFFFFFF
    if config_beats == 0:
        raise PowerError(f"{path}: no configuration")
    if test == "stress":
        if beats == config_beats:
            raise PowerError(f"{path}: no packets behind the configuration")
        return [f"+window_beats={config_beats}", f"+window_settle={CLUSTER_SETTLE}",
                f"+window_close_beats={beats}"]
    needed = (CLUSTER_SETTLE + CLUSTER_IDLE_WINDOW) * CORE_PERIOD_PS
    if beats != config_beats or idle_after * FABRIC_PERIOD_PS < needed:
        raise PowerError(f"{path}: no idle time of {needed} ps behind the configuration")
    return [f"+window_beats={config_beats}", f"+window_settle={CLUSTER_SETTLE}",
            f"+window_cycles={CLUSTER_IDLE_WINDOW}"]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def model_files(flow_home):
    paths = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "verilog",
                                          "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(paths) != 5:
        raise PowerError(f"expected the kit's five RVT model files, found {len(paths)}")
    return paths


def prepare(level, args):
    """Netlist copies on the RVT models, and the file list of the runs.

    The kit models its RVT cells only, and an LVT or SLVT cell does the same
    logic, so the simulation copies of the netlists name the RVT cell. Net
    and instance names stay as they are.
    """
    folder = os.path.join(args.out, "sim")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(ROOT, level["design"])) as handle:
        design = json.load(handle)
    bench = design["bench"]
    for test in level["tests"]:
        if f"+test={test}" not in bench["plusargs"]:
            raise PowerError(f"{level['design']} has no run +test={test}")
    files = [f"-v {path}" for path in model_files(args.flow_home)]
    for number, path in enumerate(level["netlists"]):
        copy = os.path.join(folder, f"netlist_{number}.v")
        with open(path) as source, open(copy, "w") as target:
            target.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", source.read()))
        files.append(copy)
    for path in bench["files"]:
        found = os.path.join(args.bench_root, path)
        if not os.path.isfile(found):
            raise PowerError(f"can't read {found}")
        print(f"read {describe(found)}")
        files.append(found)
    files.append(os.path.join(HERE, f"{level['wrapper']}.sv"))
    listing = os.path.join(folder, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return listing


def window_times(log):
    with open(log) as handle:
        text = handle.read()
    if "WINDOW ERROR" in text or "BENCH FAIL" in text:
        raise PowerError(f"{log}: the bench failed or the window was not found")
    opened = re.search(r"^WINDOW open ([0-9.]+)$", text, re.M)
    closed = re.search(r"^WINDOW close ([0-9.]+)$", text, re.M)
    if not opened or not closed:
        raise PowerError(f"{log}: the window did not open and close")
    return round(float(opened.group(1)) * 1000), round(float(closed.group(1)) * 1000)


def simulate(level, args, listing, parts, test):
    folder = os.path.join(args.out, test)
    os.makedirs(folder, exist_ok=True)
    plusargs = [f"+test={test}"] + (tile_window(test) if level["name"] == "tile"
                                     else cluster_window(test))
    wrapper = level["wrapper"]

    def run(log, start, saif):
        command = [args.simulator, listing, wrapper, log, start, saif,
                   f"{wrapper}.bench.dut"] + plusargs
        try:
            subprocess.run(command, cwd=ROOT, check=True, timeout=args.sim_timeout)
        except subprocess.TimeoutExpired:
            raise PowerError(f"{test}: simulation timed out, see {log}")
        except subprocess.CalledProcessError:
            raise PowerError(f"{test}: simulation failed, see {log}")
        return window_times(log)

    # A first run finds the window, a second records activity inside it.
    first = run(os.path.join(folder, "window.log"), "-", "-")
    nets = os.path.join(folder, "nets.saif")
    second = run(os.path.join(folder, "activity.log"), str(first[0]), nets)
    if second != first:
        raise PowerError(f"{test}: the two runs found different windows, {first} and {second}")
    with open(nets) as handle:
        head = handle.read(4096)
    duration = re.search(r"\(DURATION (\d+)\)", head)
    timescale = re.search(r"\(TIMESCALE 1 ps\)", head)
    if not duration or not timescale or int(duration.group(1)) != first[1] - first[0]:
        raise PowerError(f"{nets}: duration does not match the window {first}")

    pins = {}
    for name, top, netlists, _, _, suffix in parts:
        pins[name] = os.path.join(folder, f"pins_{name}.saif")
        command = [sys.executable, os.path.join(HERE, "saif_pins.py"), "--top", top,
                   "--scope", f"{wrapper}/bench/dut{suffix}"]
        for path in netlists:
            command += ["--netlist", path]
        command += [nets, pins[name]]
        with open(os.path.join(folder, f"pins_{name}.log"), "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise PowerError(f"{test}: pin activity of {name} not written, see {log.name}")
    cycles = (first[1] - first[0]) / CORE_PERIOD_PS
    print(f"{test}: window {first[0] / 1000:.3f} to {first[1] / 1000:.3f} ns, "
          f"{cycles:.0f} core cycles")
    return pins


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def report(level, args, part, saifs):
    name, top, netlists, spef, sdc, suffix = part
    runs = []
    for test in level["tests"]:
        runs += [test, saifs[test][name]]
    environment = dict(os.environ,
                       POWER_TOP=top, POWER_NETLISTS=" ".join(netlists),
                       POWER_SDC=sdc, POWER_SPEF=spef,
                       POWER_SCOPE=f"{level['wrapper']}/bench/dut{suffix}",
                       POWER_RUNS=" ".join(runs),
                       TILE_COMMON=os.path.join(ROOT, "flow", "common"),
                       FLOW_HOME=args.flow_home)
    # The drop analysis takes the cell powers of the tile and the top, and
    # of each tile copy only its total.
    if args.instances and name in ("tile", "top"):
        folder = os.path.join(args.out, "instances", name)
        os.makedirs(folder, exist_ok=True)
        environment["POWER_INSTANCES"] = folder
    log = os.path.join(args.out, f"power_{name}.log")
    command = [args.sta, "-no_init", "-exit", "-threads", "1",
               os.path.join(HERE, "power_report.tcl")]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.sta_timeout).returncode
        except subprocess.TimeoutExpired:
            raise PowerError(f"power report of {name} timed out, see {log}")
    if status != 0:
        raise PowerError(f"power report of {name} failed, see {log}")
    totals = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"^POWER (\w+) total ([-+0-9.eE]+) .* pins (\d+) unannotated (\d+)$", line)
            if match:
                totals[match.group(1)] = float(match.group(2))
                print(f"{name}: {line.rstrip()}")
                fields = line.split()[2:]
                args.groups[(name, match.group(1))] = {key: float(value) for key, value
                                                       in zip(fields[0::2], fields[1::2])}
    for test in level["tests"]:
        if totals.get(test, 0.0) <= 0.0:
            raise PowerError(f"{log}: no power of {test}")
    return totals


def write_json(path, level, args, parts, figures):
    """Every part's groups for each run, with the inputs they were read from."""
    found = {"level": level["name"], "corner": "typical", "tests": level["tests"],
             "inputs": {path: sha256(path)[:12] for path in level["netlists"]
                        + [level["spef"], level.get("tile_spef", level["spef"])]},
             "parts": {part[0]: {test: args.groups[(part[0], test)] for test in level["tests"]}
                       for part in parts},
             "figures": figures}
    with open(path, "w") as handle:
        json.dump(found, handle, indent=1, sort_keys=True)
        handle.write("\n")


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=("tile", "cluster"), required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile-build", default=os.path.join(ROOT, "build", "drp_tile"))
    parser.add_argument("--cluster-build", default=os.path.join(ROOT, "build", "drp_cluster"))
    parser.add_argument("--cluster-results", help="the top's routed files, if not in the build")
    parser.add_argument("--bench-root", default=ROOT, help="folder that the bench files are read from")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--sim-timeout", type=int, default=3600)
    parser.add_argument("--sta-timeout", type=int, default=7200)
    parser.add_argument("--json", help="write every part's power groups here")
    parser.add_argument("--instances", action="store_true",
                        help="write each leaf cell's power under OUT/instances")
    args = parser.parse_args()
    args.groups = {}
    args.out = os.path.abspath(args.out)
    args.simulator = os.path.abspath(args.simulator)
    args.bench_root = os.path.abspath(args.bench_root)

    level = tile_level(args) if args.level == "tile" else cluster_level(args)
    name = level["name"]
    try:
        check_inputs(level)
        if name == "cluster":
            check_tile_run(level)
        for path in level["netlists"] + [level["spef"], level.get("tile_spef")]:
            if path:
                print(f"read {describe(path)}")
        listing = prepare(level, args)
        parts = pieces(level, args)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            jobs = {test: pool.submit(simulate, level, args, listing, parts, test)
                    for test in level["tests"]}
            saifs = {test: job.result() for test, job in jobs.items()}
            jobs = [pool.submit(report, level, args, part, saifs) for part in parts]
            reports = [job.result() for job in jobs]
    except (OSError, netlist.NetlistError, PowerError) as error:
        print(f"power: {error}", file=sys.stderr)
        sys.exit(2)

    totals = {test: sum(found[test] for found in reports) for test in level["tests"]}
    if name == "cluster":
        for test in level["tests"]:
            tiles = sum(found[test] for found in reports[1:])
            print(f"FIGURE cluster_top_power_{test}_mw {1000 * reports[0][test]:.3f}")
            print(f"FIGURE cluster_tiles_power_{test}_mw {1000 * tiles:.3f}")
    full = totals["stress"]
    idle = totals["idle"]
    if name == "tile":
        two_tiles = (2 * full + (TILES - 2) * idle) / TILES
    else:
        two_tiles = totals["two_tiles"]
    idle_share = 100.0 * idle / full
    two_share = 100.0 * two_tiles / full

    figures = {f"{name}_power_stress_mw": round(1000 * full, 3),
               f"{name}_power_idle_mw": round(1000 * idle, 3),
               f"{name}_power_two_tiles_mw": round(1000 * two_tiles, 3),
               f"{name}_idle_share_pct": round(idle_share, 2),
               f"{name}_two_tiles_share_pct": round(two_share, 2)}
    print(f"FIGURE {name}_power_stress_mw {1000 * full:.3f}")
    print(f"FIGURE {name}_power_idle_mw {1000 * idle:.3f}")
    print(f"FIGURE {name}_power_two_tiles_mw {1000 * two_tiles:.3f}")
    print(f"FIGURE {name}_idle_share_pct {idle_share:.2f}")
    print(f"FIGURE {name}_two_tiles_share_pct {two_share:.2f}")
    if args.json:
        write_json(args.json, level, args, parts, figures)
    missed = False
    for figure, share, limit in (("idle_share_pct", idle_share, IDLE_LIMIT_PCT),
                                 ("two_tiles_share_pct", two_share, TWO_TILES_LIMIT_PCT)):
        if share > limit:
            print(f"MISS {name}_{figure} {share:.2f} above {limit:.0f}")
            missed = True
        else:
            print(f"PASS {name}_{figure} at most {limit:.0f}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
