#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

SCRIPT = "scripts/closure_report.tcl"
SESSION_LIMIT = 1800

# Columns of each session table; a table whose header differs fails the report.
COLUMNS = {
    "paths": ["rank", "slack", "start", "end", "launch_clock", "capture_clock", "launch_arrival",
              "capture_arrival", "group", "check", "end_kind", "constraint"],
    "groups": ["group", "slack", "start", "end"],
    "exceptions": ["exception", "file", "line", "command", "comment", "endpoints", "classes"],
    "violations": ["exception", "side", "start", "end", "clock", "end_kind"],
    "clocks": ["clock", "edge", "registers", "late_min", "late_max", "late_mean", "early_min", "early_max",
               "early_mean", "skew_late", "skew_early"],
    "trunk": ["instance", "cell", "x", "y", "pin", "late", "early"],
    "ports": ["clock", "ports", "register", "edge", "late", "early"],
    "slacks": ["side", "endpoints", "worst", "below_0", "below_0.1", "below_0.25", "below_0.5", "below_1"],
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_table(path, kind):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL missing session table {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows or rows[0] != COLUMNS[kind]:
        raise SystemExit(f"FAIL {path}: header not understood: {rows[0] if rows else 'empty'}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS[kind]):
            raise SystemExit(f"FAIL {path} line {number}: {len(row)} fields, {len(COLUMNS[kind])} wanted")
    return [dict(zip(COLUMNS[kind], row)) for row in rows[1:]]


def read_pairs(path):
    pairs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^(\S+) (.+)$", line.rstrip("\n"))
            if not match:
                raise SystemExit(f"FAIL {path} line {number} not understood")
            pairs.setdefault(match.group(1), []).append(match.group(2))
    return pairs


# SIGN-OFF REPORTS
def signoff_paths(path):
    """Paths of a sign-off report, in the order given, as (group, slack, start, end)."""
    if not os.path.isfile(path):
        fail(f"sign-off report missing: {path}")
        return []
    paths = []
    start = end = group = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint: "):
                start = line.split()[1]
            elif line.startswith("Endpoint: "):
                end = line.split()[1]
            elif line.startswith("Path Group: "):
                group = line.split(":", 1)[1].strip()
            else:
                match = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
                if match:
                    if None in (start, end, group):
                        fail(f"{path}: a slack line without its path header")
                        return []
                    paths.append((group, float(match.group(1)), start, end))
                    start = end = group = None
    if not paths:
        fail(f"{path}: no paths found")
    return paths


# A corner's parasitics must carry the capacitance unit of the sign-off's file for it.
def capacitance_unit(path):
    with open(path) as handle:
        for number, line in enumerate(handle):
            if line.startswith("*C_UNIT"):
                return line.split()[1:3]
            if number > 50:
                break
    return None


def check_scale(corner, spef, signoff):
    theirs = glob.glob(os.path.join(signoff, "parasitics", f"{corner}_*.spef"))
    if len(theirs) != 1:
        fail(f"no single {corner} extraction in {signoff}/parasitics to take the capacitance unit from")
        return
    ours, wanted = capacitance_unit(spef), capacitance_unit(theirs[0])
    if ours is None or wanted is None:
        fail(f"{corner}: no *C_UNIT line in {spef if ours is None else theirs[0]}")
    elif ours != wanted:
        fail(f"{corner}: capacitance unit {' '.join(ours)} in {spef}, the sign-off's is {' '.join(wanted)}")


def read_causes(path):
    causes = {}
    if not path:
        return causes
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows or rows[0] != ["mode", "corner", "check", "cause"]:
        raise SystemExit(f"FAIL {path}: header not understood")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 4:
            raise SystemExit(f"FAIL {path} line {number}: {len(row)} fields, 4 wanted")
        causes[tuple(row[:3])] = row[3]
    return causes


# SESSIONS
def run_session(session, arguments):
    folder = os.path.join(arguments.out, f"{session['mode']}_{session['corner']}")
    os.makedirs(folder, exist_ok=True)
    log = folder + ".log"
    environment = dict(os.environ)
    environment.update({
        "CLOSURE_BUILD": arguments.build,
        "CLOSURE_MODE": session["mode"],
        "CLOSURE_SDC": session["sdc"],
        "CLOSURE_CORNER": session["corner"],
        "CLOSURE_OUT": folder,
        "CLOSURE_FUNCTIONAL": "1" if session["mode"] in arguments.functional else "0",
        "CLOSURE_EXCEPTIONS": "1" if session["corner"] == arguments.exception_corner else "0",
        "CLOSURE_CLOCKS": "1" if session["mode"] == arguments.clock_mode else "0",
        "CLOSURE_SPEF": arguments.spef.get(session["corner"], ""),
        "CLOSURE_DEF": arguments.def_file,
        "CLOSURE_THREADS": "1",
    })
    command = shlex.split(arguments.run) + [SCRIPT]
    began = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_LIMIT).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return session, folder, log, status, time.time() - began


# Our tables name pins, the sign-off's reports name a register by its instance.
def same_path(ours, theirs):
    def register(name):
        return name.rsplit("/", 1)[0]
    return "same" if (register(ours["start"]), register(ours["end"])) == \
        (register(theirs[2]), register(theirs[3])) else "other"


def format_row(values, widths):
    return "  ".join(str(value).ljust(width) for value, width in zip(values, widths)).rstrip()


def table(lines, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)] if rows else \
        [len(item) for item in header]
    lines.append(format_row(header, widths))
    lines.append(format_row(["-" * width for width in widths], widths))
    for row in rows:
        lines.append(format_row(row, widths))
    lines.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder, with flow/ below it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="command that runs a timer script")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    parser.add_argument("--functional", nargs="*", default=["func", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, for another SDC")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE, for other parasitics")
    parser.add_argument("--clock-mode", default="func")
    parser.add_argument("--exception-corner", default="slow")
    parser.add_argument("--signoff", default="", help="a sign-off run's folder to compare with")
    parser.add_argument("--no-match", default="", help="log messages of a constraint that matches nothing")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--own-parasitics", action="store_true", help="the flow's extraction, even with --signoff")
    parser.add_argument("--def", dest="def_file", default="", help="layout to time, for another than flow/final")
    parser.add_argument("--tolerance", type=float, help="ns by which each corner's worst slack may differ "
                        "from the sign-off's")
    parser.add_argument("--causes", default="", help="table of mode, corner, check and the cause of a "
                        "difference over the tolerance")
    arguments = parser.parse_args()
    arguments.spef = dict(item.split("=", 1) for item in arguments.spef)

    # The sign-off's own extraction, one per corner, is used where the run left it, so
    # that the report times what the sign-off timed.
    if arguments.signoff and not arguments.own_parasitics:
        for corner in arguments.corners:
            found = glob.glob(os.path.join(arguments.signoff, "parasitics", f"{corner}_*.spef"))
            if len(found) != 1:
                fail(f"no single {corner} extraction in {arguments.signoff}/parasitics")
                return 1
            arguments.spef.setdefault(corner, found[0])
    if arguments.signoff:
        for corner in arguments.corners:
            if corner in arguments.spef:
                check_scale(corner, arguments.spef[corner], arguments.signoff)
    sdc = {mode: f"constraints/xpdr_{mode}.sdc" for mode in arguments.modes}
    sdc.update(dict(item.split("=", 1) for item in arguments.sdc))
    os.makedirs(arguments.out, exist_ok=True)

    # RUNS
    sessions = [{"mode": mode, "corner": corner, "sdc": sdc[mode]}
                for mode in arguments.modes for corner in arguments.corners]
    began = time.time()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for result in pool.map(lambda session: run_session(session, arguments), sessions):
            results.append(result)
    elapsed = time.time() - began

    folders = {}
    for session, folder, log, status, seconds in results:
        name = f"{session['mode']} {session['corner']}"
        with open(log) as handle:
            text = handle.read()
        if arguments.no_match and re.search(arguments.no_match, text):
            fail(f"{name}: a constraint matches nothing (see {log})")
        if status == 2:
            fail(f"same-clock {name}: an exception bounds or cuts a path inside one clock "
                 f"(see {folder}/violations.tsv)")
        elif status != 0:
            reason = re.findall(r"^CLOSURE-FAIL: .*$|^Error: .*$", text, re.M)
            fail(f"{name}: the session did not finish ({status}): {reason[-1] if reason else 'see ' + log}")
            continue
        print(f"{name}: {seconds:.0f} s")
        folders[(session["mode"], session["corner"])] = folder
    if len(folders) != len(sessions):
        write_failures(arguments.out)
        return 1

    lines = [f"Closure report of {os.path.abspath(arguments.build)}", ""]

    # SOURCES
    spefs = {}
    for (mode, corner), folder in folders.items():
        pairs = read_pairs(os.path.join(folder, "session.txt"))
        spefs.setdefault(corner, set()).update(pairs["spef"])
        if pairs["unannotated_drivers"] != ["0"]:
            fail(f"{mode} {corner}: {pairs['unannotated_drivers'][0]} drivers without parasitics")
        if mode == arguments.modes[0]:
            lines.append(f"{corner}: {', '.join(os.path.basename(item) for item in pairs['liberty'])}")
            lines.append(f"{corner}: {pairs['pad_side_drivers_without_parasitics'][0]} drivers on the "
                         f"nets between I/O cells and bond pads have no parasitics")
    lines.append("")
    for corner in arguments.corners:
        lines.append(f"parasitics at {corner}: {', '.join(sorted(spefs[corner]))}")
    if len({frozenset(item) for item in spefs.values()}) == 1:
        lines.append("One extraction serves every corner; nothing scales it to the corner's RC.")
    lines.append(f"{len(sessions)} sessions, {elapsed:.0f} s in all")
    lines.append("")

    # WORST PATHS
    paths_header = ["#", "slack", "start", "end", "launch", "capture", "launch at", "capture at", "group", "check"]
    signoff_rows = []
    overview = []
    overview_at = len(lines)
    for mode in arguments.modes:
        for min_max, corner, name in (("max", "slow", "setup"), ("min", "fast", "hold")):
            if (mode, corner) not in folders:
                continue
            rows = read_table(os.path.join(folders[(mode, corner)], f"paths_{min_max}.tsv"), "paths")
            if rows:
                overview.append([mode, name, corner, rows[0]["slack"], rows[0]["start"], rows[0]["end"],
                                 rows[0]["group"]])
            lines.append(f"{mode}: {name} at the {corner} corner, worst path and next endpoints")
            lines.append("Clock arrivals are from each clock's source edge, late at launch and early at "
                         "capture for setup, the reverse for hold; 'bound' marks a set_max_delay path, whose "
                         "slack leaves them out.")
            counts = read_table(os.path.join(folders[(mode, corner)], "slack_counts.tsv"), "slacks")
            counts = [row for row in counts if row["side"] == min_max]
            if len(counts) != 1:
                fail(f"{mode} {corner}: no {name} slack counts")
            else:
                lines.append(f"Endpoints by {name} slack: " + ", ".join(
                    f"{counts[0][key]} {key.replace('_', ' ')} ns" for key in COLUMNS["slacks"][3:])
                    + f", of {counts[0]['endpoints']}")
            table(lines, paths_header + ["constraint"], [
                [row["rank"], row["slack"], row["start"], row["end"], row["launch_clock"], row["capture_clock"],
                 row["launch_arrival"], row["capture_arrival"], row["group"], row["check"], row["constraint"]]
                for row in rows])
            if arguments.signoff:
                corner_folder = glob.glob(os.path.join(arguments.signoff, "timing", mode, f"{corner}_*"))
                if len(corner_folder) != 1:
                    fail(f"sign-off timing of {mode} at {corner}: {len(corner_folder)} folders")
                    continue
                theirs = signoff_paths(os.path.join(corner_folder[0], f"{name}.rpt"))
                groups = read_table(os.path.join(folders[(mode, corner)], f"groups_{min_max}.tsv"), "groups")
                if not theirs:
                    continue
                worst = min(theirs, key=lambda path: path[1])
                ours = rows[0]
                signoff_rows.append([mode, name, corner, ours["slack"], f"{worst[1]:.4f}",
                                     f"{float(ours['slack']) - worst[1]:+.4f}", ours["group"], worst[0],
                                     same_path(ours, worst)])
                for group in groups:
                    first = [path for path in theirs if path[0] == group["group"]]
                    if first:
                        signoff_rows.append(["", "", "", group["slack"], f"{first[0][1]:.4f}",
                                             f"{float(group['slack']) - first[0][1]:+.4f}", group["group"],
                                             group["group"], same_path(group, first[0])])

    summary_lines = ["Worst path of each mode"]
    table(summary_lines, ["mode", "check", "corner", "slack", "start", "end", "group"], overview)
    lines[overview_at:overview_at] = summary_lines

    if arguments.signoff:
        lines.append(f"Against the sign-off's reports in {arguments.signoff}/timing (ours minus theirs; "
                     "the first line of each is the worst over all groups, then group by group)")
        table(lines, ["mode", "check", "corner", "ours", "sign-off", "difference", "our group", "their group",
                      "path"], signoff_rows)
    else:
        lines.append("No sign-off run was given, so nothing was compared.")
        lines.append("")

    # EACH CORNER
    # Worst setup and hold of every mode at every corner, against the sign-off's figures
    # and the worst path of its report. A difference over the tolerance fails unless a
    # cause is named for it, and a cause named for a row that agrees fails too.
    causes = read_causes(arguments.causes)
    corner_rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            row = {"mode": mode, "corner": corner}
            for min_max, name in (("max", "setup"), ("min", "hold")):
                ours = read_table(os.path.join(folders[(mode, corner)], f"paths_{min_max}.tsv"), "paths")
                if not ours:
                    fail(f"{mode} {corner}: no {name} paths")
                    continue
                row[name] = float(ours[0]["slack"])
                row[f"{name}_end"] = ours[0]["end"]
                if arguments.signoff:
                    theirs = signoff_worst(arguments.signoff, mode, corner, name)
                    if theirs:
                        row[f"{name}_signoff"], row[f"{name}_signoff_end"] = theirs
            corner_rows.append(row)
    if corner_rows:
        corner_table(lines, corner_rows, arguments, causes)

    # EXCEPTIONS
    exception_corner = arguments.exception_corner
    total_covered = total_unique = total_timed = 0
    distinct = set()
    for mode in arguments.modes:
        folder = folders.get((mode, exception_corner))
        if not folder:
            continue
        rows = read_table(os.path.join(folder, "exceptions.tsv"), "exceptions")
        counts = read_pairs(os.path.join(folder, "endpoints.txt"))
        violations = read_table(os.path.join(folder, "violations.tsv"), "violations")
        lines.append(f"{mode}: exceptions and the endpoints whose paths they match, with every exception "
                     "removed; classes count endpoints as class launch>capture end-pin")
        table(lines, ["#", "where", "command", "endpoints", "classes"], [
            [row["exception"], f"{row['file']}:{row['line']}", row["command"], row["endpoints"],
             row["classes"].replace("; ", ", ")] for row in rows])
        for row in rows:
            distinct.add((row["file"], row["line"]))
            if row["endpoints"] != "-":
                total_covered += int(row["endpoints"])
        unique = int(counts["excepted_endpoints"][0])
        timed = int(counts["timed_endpoints"][0])
        total_unique += unique
        total_timed += timed
        lines.append(f"{mode}: {timed} timed endpoints, {unique} of them matched by some exception")
        previous = None
        for row in rows:
            comment = row["comment"] or "(no comment)"
            if comment != previous:
                lines.append(f"  {row['exception']}: {comment}")
            previous = comment
        lines.append("")
        if violations:
            rule = "fails" if mode in arguments.functional else "is reported only, outside functional modes"
            lines.append(f"{mode}: excepted paths inside one clock into a register data pin ({rule})")
            table(lines, COLUMNS["violations"], [[row[key] for key in COLUMNS["violations"]] for row in violations])
        else:
            lines.append(f"{mode}: no excepted path launches and captures on one clock at a register data pin")
            lines.append("")
    if exception_corner in arguments.corners:
        lines.append(f"All modes: {len(distinct)} distinct exception commands (case analysis included), "
                     f"{total_covered} endpoints summed over exceptions and modes, {total_unique} summed over "
                     f"modes counting each endpoint once a mode, of {total_timed} timed endpoints")
    if arguments.signoff and exception_corner in arguments.corners:
        report = os.path.join(arguments.signoff, "report.json")
        if not os.path.isfile(report):
            fail(f"sign-off figures missing: {report}")
        else:
            with open(report) as handle:
                figures = json.load(handle).get("figures", {})
            wanted = ["exceptions", "excepted_endpoints", "timed_endpoints"]
            if any(key not in figures for key in wanted):
                fail(f"{report}: figures {wanted} not all found")
            else:
                lines.append("Sign-off's figures: " + ", ".join(f"{key} {figures[key]}" for key in wanted))
    lines.append("")

    # CLOCKS
    for corner in arguments.corners:
        folder = folders.get((arguments.clock_mode, corner))
        if not folder:
            continue
        lines.append(f"Clock arrival at register clock pins, {arguments.clock_mode} mode, {corner} corner (ns); "
                     "skew is the spread of arrivals over a clock's registers")
        clocks = read_table(os.path.join(folder, "clocks.tsv"), "clocks")
        table(lines, COLUMNS["clocks"], [[row[key] for key in COLUMNS["clocks"]] for row in clocks])
        lines.append(f"clk trunk at the {corner} corner, in order of arrival")
        trunk = read_table(os.path.join(folder, "trunk.tsv"), "trunk")
        table(lines, COLUMNS["trunk"], [[row[key] for key in COLUMNS["trunk"]] for row in trunk])
        ports = read_table(os.path.join(folder, "port_registers.tsv"), "ports")
        groups = {}
        for row in ports:
            if row["clock"] != "dac_clk":
                groups.setdefault((row["clock"], row["ports"], row["edge"]), []).append(row)
        rows = []
        for (clock, names, edge), members in groups.items():
            late = [float(row["late"]) for row in members]
            early = [float(row["early"]) for row in members]
            mean = sum(late) / len(late)
            rows.append([clock, names, edge, len(members), f"{min(late):.4f}", f"{max(late):.4f}", f"{mean:.4f}",
                         f"{max(max(late) - mean, mean - min(late)):.4f}", f"{min(early):.4f}",
                         f"{max(early):.4f}"])
        lines.append(f"Port registers at the {corner} corner (ns)")
        table(lines, ["clock", "ports", "edge", "count", "late min", "late max", "late mean",
                      "farthest off mean", "early min", "early max"], rows)
        lines.append(f"Forwarded clock: adc_clk on its way to the dac_clk pad at the {corner} corner (ns)")
        table(lines, ["pin", "edge", "late", "early"],
              [[row["register"], row["edge"], row["late"], row["early"]] for row in ports if row["clock"] == "dac_clk"])

    if failures:
        lines.append("Failures:")
        lines.extend(f"FAIL {item}" for item in failures)
    else:
        passed = ["every session ran"]
        if arguments.exception_corner in arguments.corners:
            passed.append("no exception covers a same-clock register data path")
        if arguments.signoff and arguments.tolerance is not None:
            passed.append(f"every corner's worst slack is within {arguments.tolerance * 1000:.0f} ps of the "
                          "sign-off's or has its cause named")
        lines.append("PASS: " + " and ".join(passed))
    summary = os.path.join(arguments.out, "summary.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"closure: {summary}")
    return 1 if failures else 0


# The sign-off's worst slack of a mode and corner from report.json, and the endpoint of
# its report's worst path, which must give the same slack.
def signoff_worst(signoff, mode, corner, name):
    folder = glob.glob(os.path.join(signoff, "timing", mode, f"{corner}_*"))
    if len(folder) != 1:
        fail(f"sign-off timing of {mode} at {corner}: {len(folder)} folders")
        return None
    report = os.path.join(signoff, "report.json")
    if not os.path.isfile(report):
        fail(f"sign-off figures missing: {report}")
        return None
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    key = f"{name}_slack_{mode}_{os.path.basename(folder[0])}_ns"
    if key not in figures:
        fail(f"{report}: no figure {key}")
        return None
    paths = signoff_paths(os.path.join(folder[0], f"{name}.rpt"))
    if not paths:
        return None
    worst = min(paths, key=lambda path: path[1])
    if abs(worst[1] - figures[key]) > 0.0005:
        fail(f"{mode} {corner} {name}: the sign-off's report gives {worst[1]:.4f}, its figure {figures[key]:.4f}")
    return figures[key], worst[3]


def corner_table(lines, rows, arguments, causes):
    def register(name):
        return name.rsplit("/", 1)[0] if "/" in name else name

    named = set()
    explained = []
    table_rows = []
    tsv = [["mode", "corner", "setup", "setup_signoff", "setup_difference", "hold", "hold_signoff",
            "hold_difference", "setup_end", "setup_end_signoff", "hold_end", "hold_end_signoff", "cause"]]
    for row in rows:
        cells = [row["mode"], row["corner"]]
        ends = []
        notes = []
        for name in ("setup", "hold"):
            ours = row.get(name)
            theirs = row.get(f"{name}_signoff")
            difference = None if ours is None or theirs is None else ours - theirs
            cells += ["-" if ours is None else f"{ours:.4f}", "-" if theirs is None else f"{theirs:.4f}",
                      "-" if difference is None else f"{difference:+.4f}"]
            end = row.get(f"{name}_end", "-")
            their_end = row.get(f"{name}_signoff_end", "")
            ends.append(end if not their_end or register(end) == register(their_end)
                        else f"{end} (sign-off: {their_end})")
            key = (row["mode"], row["corner"], name)
            if arguments.tolerance is not None and difference is not None:
                if abs(difference) > arguments.tolerance:
                    if key in causes:
                        named.add(key)
                        notes.append(f"{name} {difference * 1000:+.1f} ps: {causes[key]}")
                    else:
                        fail(f"{' '.join(key)}: {difference * 1000:+.1f} ps against the sign-off, over "
                             f"{arguments.tolerance * 1000:.0f} ps with no cause named")
                        notes.append(f"{name} {difference * 1000:+.1f} ps: no cause named")
        table_rows.append(cells + ends)
        tsv.append(cells + [row.get("setup_end", "-"), row.get("setup_signoff_end", "-"),
                            row.get("hold_end", "-"), row.get("hold_signoff_end", "-"), "; ".join(notes)])
        explained += [f"{row['mode']} {row['corner']} {note}" for note in notes]
    for key in sorted(set(causes) - named):
        fail(f"{' '.join(key)}: a cause is named, but the row agrees within the tolerance or was not timed")

    source = "the sign-off's report.json and reports" if arguments.signoff else "no sign-off run"
    tolerance = "" if arguments.tolerance is None else f", tolerance {arguments.tolerance * 1000:.0f} ps"
    lines.append(f"Worst setup and hold at each corner (ns), each mode and corner in a session of its own, "
                 f"against {source}{tolerance}; an endpoint is shown once where both name the same register")
    table(lines, ["mode", "corner", "setup", "sign-off", "difference", "hold", "sign-off", "difference",
                  "setup endpoint", "hold endpoint"], table_rows)
    if explained:
        lines.append("Over the tolerance:")
        lines.extend(f"  {item}" for item in explained)
        lines.append("")
    with open(os.path.join(arguments.out, "corner_table.tsv"), "w") as handle:
        handle.write("\n".join("\t".join(row) for row in tsv) + "\n")


def write_failures(out):
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(f"FAIL {item}" for item in failures) + "\n")


if __name__ == "__main__":
    sys.exit(main())
