#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

CHECKS = ["setup", "hold", "recovery", "removal", "output_setup", "output_hold", "pulse_width"]
IR_FILES = ["ir_report.txt", "ir_VDD.png", "ir_VSS.png", "clock_cells_VDD.tsv", "clock_cells_VSS.tsv"]


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--flow", required=True, help="the flow's build folder")
    parser.add_argument("--final", help="the final layout's folder as the sign-off configuration names it, "
                        "where the sign-off run also read another layout (an ECO's start)")
    parser.add_argument("--signoff", required=True, help="the folder of a whole sign-off run")
    parser.add_argument("--ir", required=True, help="the IR report's folder")
    parser.add_argument("--view-corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--timing-corners", nargs="+", required=True)
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=PATH",
                        help="a mode's constraints where they are not constraints/xpdr_MODE.sdc")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    sdcs = {mode: Path("constraints") / f"xpdr_{mode}.sdc" for mode in arguments.modes}
    for entry in arguments.sdc:
        mode, _, path = entry.partition("=")
        if mode not in sdcs or not path:
            fail(f"--sdc {entry}: not MODE=PATH for one of the modes")
        sdcs[mode] = Path(path)

    top = arguments.top
    flow = Path(arguments.flow)
    signoff = Path(arguments.signoff)
    ir = Path(arguments.ir)
    out = Path(arguments.out)

    # VIEWS
    # Destination in the hand-off folder and source, for every file taken as it is.
    views = {f"{top}.gds": flow / "final" / f"{top}.gds",
             f"{top}.lef": flow / "views" / f"{top}.lef",
             f"{top}.v": flow / "views" / f"{top}.v",
             f"{top}.spef": flow / "views" / f"{top}.spef",
             "test/scan_chains.txt": flow / "reports" / "scan_chains.txt"}
    for corner in arguments.view_corners:
        views[f"{top}_{corner}.lib"] = flow / "views" / f"{top}_{corner}.lib"
    for mode in arguments.modes:
        views[f"{top}_{mode}.sdc"] = flow / "views" / f"{top}_{mode}.sdc"
        for corner in arguments.timing_corners:
            for side in ("setup", "hold"):
                views[f"timing/{mode}/{corner}/{side}.rpt"] = signoff / "timing" / mode / corner / f"{side}.rpt"
    for name in IR_FILES:
        views[f"ir/{name}"] = ir / name
    missing = [str(source) for source in views.values() if not source.is_file() or source.stat().st_size == 0]
    if missing:
        fail(f"{len(missing)} views missing or empty: {' '.join(missing)}")

    # SIGN-OFF RUN
    # Its timing reports and drop files must be of this layout and these constraints.
    report_path = signoff / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
        inputs = report["inputs"]
        slack_items = report["checks"]["slack"]["items"]
        verdict = report["verdict"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_path}: unreadable ({error})")
    compared = {f"final/{top}.def": flow / "final" / f"{top}.def",
                f"final/{top}.gds": flow / "final" / f"{top}.gds"}
    for mode in arguments.modes:
        compared[str(sdcs[mode])] = sdcs[mode]
    for suffix, path in compared.items():
        if arguments.final and suffix.startswith("final/"):
            named = f"{arguments.final}/{suffix[len('final/'):]}"
            recorded = [value for key, value in inputs.items() if key == named]
        else:
            recorded = [value for key, value in inputs.items() if key.endswith(suffix)]
        if len(recorded) != 1:
            fail(f"{report_path} records {len(recorded)} inputs ending in {suffix}")
        if not path.is_file():
            fail(f"{path} is missing")
        if sha256(path) != recorded[0]:
            fail(f"{path} differs from the one the sign-off run read; run the sign-off again")

    # SLACK SUMMARY
    # One row per mode and corner from the sign-off's slack items, worst path last.
    slack = {}
    for item in slack_items:
        parts = item.get("name", "").split("/")
        match = re.match(r"(-?[0-9.]+(?:e-?[0-9]+)?) ns \(at least (-?[0-9.]+)\)(?:, (.*))?$", item.get("text", ""))
        if len(parts) != 3 or parts[0] not in CHECKS or not match:
            fail(f"slack item not understood: {item}")
        slack[tuple(parts)] = (float(match.group(1)), item.get("status"), match.group(3) or "")
    lines = [f"Slack items of the sign-off run in {signoff} (verdict {verdict}), in ns.", ""]
    lines.append(f"{'mode':<6} {'corner':<16}" + "".join(f" {check:>12}" for check in CHECKS))
    details = []
    for mode in arguments.modes:
        for corner in arguments.timing_corners:
            row = f"{mode:<6} {corner:<16}"
            for check in CHECKS:
                entry = slack.get((check, mode, corner))
                if entry is None and check in ("setup", "hold"):
                    fail(f"no {check} item for {mode} at {corner}")
                row += f" {'-':>12}" if entry is None else f" {entry[0]:>12.3f}"
                if entry is not None:
                    details.append(f"{check}/{mode}/{corner}: {entry[0]:.3f} ns, {entry[1]}, {entry[2]}")
            lines.append(row)
    lines += ["", "Worst path of each item:", ""] + details

    # COPY
    if out.exists():
        shutil.rmtree(out)
    for name, source in views.items():
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
    (out / "timing" / "summary.txt").write_text("\n".join(lines) + "\n")

    # MANIFEST
    files = sorted(path for path in out.rglob("*") if path.is_file())
    rows = [f"{sha256(path)}  {path.stat().st_size:>11}  {path.relative_to(out)}" for path in files]
    (out / "MANIFEST.txt").write_text("sha256  bytes  file\n" + "\n".join(rows) + "\n")
    print("\n".join(rows))
    print(f"handoff: {len(rows)} files in {out}")


if __name__ == "__main__":
    main()
