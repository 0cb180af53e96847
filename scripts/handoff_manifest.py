#!/usr/bin/env python3
"""Manifest of the hand-off folder: every view with its size and hash, the commit, the layout runs and sign-off."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


class HandoffError(Exception):
    pass


def relative(path):
    """A path as the Makefile and the sign-off configurations write it, from the project's root."""
    return os.path.normpath(os.path.relpath(os.path.abspath(path), ROOT))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def written(path):
    moment = datetime.datetime.fromtimestamp(os.stat(path).st_mtime, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M:%S UTC")


def git(*arguments):
    run = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if run.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments)}: {run.stderr.strip()}")
    return run.stdout


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + (str(cell) if str(cell) else "\\"))
    return lines + [""]


def empty_cells(gds):
    """Cells of a GDS with no shape and no instance: abstracts that the merge let through."""
    try:
        import klayout.db
    except ImportError as error:
        raise HandoffError(f"can't read {gds} for empty cells: {error}")
    layout = klayout.db.Layout()
    layout.read(str(gds))
    empty = []
    for cell in layout.each_cell():
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes == 0 and cell.child_cells() == 0:
            empty.append(cell.name)
    return sorted(empty)


def estimate_reasons(views, typical_only):
    """Liberty views whose session read a typical-only macro view, directly or through another view.

    The session log beside each view (NAME.lib.log) is searched for the paths of the
    typical-only views and of the other Liberty views. A log that names no Liberty
    file at all can't tell what the session read, so it is an error.
    """
    liberty = [view for view in views if view["kind"] == "liberty"]
    texts = {}
    for view in liberty:
        log = Path(view["path"] + ".log")
        if not log.is_file():
            raise HandoffError(f"{view['source']}: no session log {log}, so what it rests on is unknown")
        texts[view["source"]] = log.read_text(errors="replace")
        if ".lib" not in texts[view["source"]]:
            raise HandoffError(f"{log} names no Liberty file, so what the view rests on is unknown")

    reasons = {view["source"]: set() for view in liberty}
    for view in liberty:
        for macro in typical_only:
            if macro in texts[view["source"]] or os.path.abspath(macro) in texts[view["source"]]:
                reasons[view["source"]].add(Path(macro).stem)
    changed = True
    while changed:
        changed = False
        for view in liberty:
            for other in liberty:
                if other is view or not reasons[other["source"]]:
                    continue
                names = (other["source"], other["path"], os.path.abspath(other["path"]))
                if any(name in texts[view["source"]] for name in names):
                    before = len(reasons[view["source"]])
                    reasons[view["source"]] |= reasons[other["source"]]
                    changed |= len(reasons[view["source"]]) != before
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="hand-off folder, already filled")
    parser.add_argument("--view", action="append", required=True, metavar="KIND:LEVEL:SOURCE",
                        help="a hand-off file: its kind, its level and the build file it was copied from")
    parser.add_argument("--signoff", action="append", required=True, metavar="TOML",
                        help="a level's sign-off configuration, whose [files] gds the hand-off must carry")
    parser.add_argument("--reports", default="build/signoff", help="folder of the sign-off reports, one per level")
    parser.add_argument("--stamp", nargs=2, action="append", default=[], metavar=("LEVEL", "STAMP"))
    parser.add_argument("--log", nargs=2, action="append", default=[], metavar=("LEVEL", "LOG"))
    parser.add_argument("--typical-only", action="append", default=[], metavar="LIB",
                        help="a macro's Liberty view that has one (typical) corner only")
    parser.add_argument("--allow-unjudged", action="store_true",
                        help="write the manifest, marked, when a file differs from what sign-off judged")
    parser.add_argument("--name", default="MANIFEST.rst")
    args = parser.parse_args()

    out = Path(args.out)
    manifest = out / args.name
    if manifest.exists():
        manifest.unlink()
    errors = []
    unjudged = []

    # Every view present, and the copy equal to its source
    entries = [entry.split(":", 2) for entry in args.view]
    if any(len(entry) != 3 for entry in entries):
        raise HandoffError("a --view is KIND:LEVEL:SOURCE")
    views = []
    for kind, level, source in entries:
        view = {"kind": kind, "level": level, "path": source, "source": relative(source), "file": out / Path(source).name,
                "notes": []}
        if not Path(source).is_file():
            errors.append(f"missing source {source}")
            continue
        if not view["file"].is_file():
            errors.append(f"missing hand-off file {view['file']}")
            continue
        view["sha256"] = sha256(view["file"])
        if sha256(source) != view["sha256"]:
            errors.append(f"{view['file']} differs from {source}")
        view["bytes"] = view["file"].stat().st_size
        views.append(view)
    listed = {view["file"].name for view in views} | {Path(source).name for _, _, source in entries}
    for path in sorted(out.iterdir()) if out.is_dir() else []:
        if path.name not in listed and path.name != args.name:
            errors.append(f"{path} is not a listed hand-off file")
    if errors:
        raise HandoffError("; ".join(errors))
    by_source = {view["source"]: view for view in views}

    # The GDS that each sign-off configuration names, and what its last report recorded
    signoff_rows = []
    for config_path in args.signoff:
        with open(config_path, "rb") as config_file:
            config = tomllib.load(config_file)
        name = config.get("name", Path(config_path).stem)
        gds = config.get("files", {}).get("gds")
        if not gds:
            raise HandoffError(f"{config_path} names no [files] gds")
        gds = relative(ROOT / gds)
        if gds not in by_source or by_source[gds]["kind"] != "gds":
            raise HandoffError(f"{config_path} judges {gds}, which is not the hand-off GDS of any level")
        view = by_source[gds]
        report_path = Path(args.reports) / name / "report.json"
        if not report_path.is_file():
            unjudged.append(f"{gds}: no sign-off report {report_path}")
            view["notes"].append(f"no sign-off report of {name} was found")
            signoff_rows.append([name, f"``{config_path}``", f"``{gds}``", "none", "-", "-"])
            continue
        report = json.loads(report_path.read_text())
        verdict = report.get("verdict", "unknown")
        if verdict != "PASS":
            view["notes"].append(f"sign-off of {name} ended {verdict}, so this level is not signed off")
        inputs = {relative(ROOT / source): digest for source, digest in report.get("inputs", {}).items()}
        recorded = inputs.get(gds)
        if recorded is None:
            judged = "not recorded; the manifest records the hash, and the sign-off command read the same path"
        elif recorded == view["sha256"]:
            judged = "equal to the hand-off GDS"
            view["notes"].append(f"the GDS that sign-off of {name} judged ({verdict})")
        else:
            judged = f"{recorded[:16]}, NOT the hand-off GDS"
            unjudged.append(f"{gds} is not the GDS that {report_path} judged")
            view["notes"].append(f"NOT the GDS that sign-off of {name} judged")
        signoff_rows.append([name, f"``{config_path}``", f"``{gds}``", f"``{report_path}`` ({written(report_path)})",
                             verdict, judged])

        # Any other hand-off file that this report hashed must be the same too
        for source, digest in inputs.items():
            other = by_source.get(source)
            if other is None or other is view:
                continue
            if digest == other["sha256"]:
                other["notes"].append(f"read by sign-off of {name}")
            else:
                unjudged.append(f"{source} differs from the file that {report_path} read")
                other["notes"].append(f"NOT the file that sign-off of {name} read")

    # Views that rest on typical-only macro views
    for source, macros in estimate_reasons(views, args.typical_only).items():
        if macros:
            by_source[source]["notes"].append("estimate: rests on the typical-only view of " + ", ".join(sorted(macros)))

    # Abstract cells left empty in the GDS
    for view in views:
        if view["kind"] == "gds":
            empty = [cell for cell in empty_cells(view["file"]) if cell != view["level"]]
            if empty:
                view["notes"].append("no layout inside " + ", ".join(empty) + " (abstract only)")

    # Layout runs
    run_rows = []
    for level, stamp in args.stamp:
        if not Path(stamp).is_file():
            raise HandoffError(f"missing layout stamp {stamp}")
        run_rows.append([level, f"``{relative(stamp)}``", Path(stamp).read_text().strip()[:16] + " (input hash)",
                         written(stamp)])
    for level, log in args.log:
        if not Path(log).is_file():
            raise HandoffError(f"missing layout log {log}")
        run_rows.append([level, f"``{relative(log)}``", sha256(log)[:16], written(log)])

    if unjudged and not args.allow_unjudged:
        raise HandoffError("; ".join(unjudged) + " (run sign-off again, or pass --allow-unjudged to mark it)")

    # Manifest
    head = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    title = "greenfinch-dpc hand-off"
    lines = [title, "=" * len(title), ""]
    lines.append(f"Written by ``scripts/handoff_manifest.py`` at commit ``{head}``, "
                 + (f"with {len(changes)} uncommitted changes in the tree (listed at the end)." if changes
                    else "with a clean tree."))
    lines.append("")
    if unjudged:
        lines += ["**Not the files that sign-off judged**:", ""] + [f"* {item}" for item in unjudged] + [""]

    lines += ["Sign-off", "--------", ""]
    lines += list_table(["level", "configuration", "GDS it reads", "last report", "verdict", "GDS hash in the report"],
                        signoff_rows)
    lines += ["Layout runs", "-----------", "",
              "The final stage's stamp holds the hash of its inputs, and the logs are those of the run that wrote "
              "the database, the DEF, the netlist, the SPEF and the GDS.", ""]
    lines += list_table(["level", "file", "sha256", "written"], run_rows)
    lines += ["Files", "-----", ""]
    rows = []
    for view in views:
        rows.append([f"``{view['file'].name}``", view["level"], view["kind"], f"{view['bytes']:,}",
                     f"``{view['sha256']}``", f"``{view['source']}``", "; ".join(view["notes"])])
    lines += list_table(["file", "level", "view", "bytes", "sha256", "copied from", "notes"], rows)
    if changes:
        lines += ["Uncommitted changes", "-------------------", "", "::", ""] + [f"    {line}" for line in changes] + [""]
    manifest.write_text("\n".join(lines))
    print(f"handoff_manifest: {len(views)} files in {manifest}" + (", marked NOT judged" if unjudged else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (HandoffError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        sys.exit(1)
