"""The ECO's patched copy must follow its patches exactly and fail on one that does not apply."""

import json
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "eco_source.py"

GOOD = """Change the gate

--- a/rtl/top.sv
+++ b/rtl/top.sv
@@ -1,3 +1,3 @@
 module top (input logic a, output logic y);
-  assign y = a;
+  assign y = !a;
 endmodule
"""

STALE = """A hunk written against another version

--- a/rtl/top.sv
+++ b/rtl/top.sv
@@ -1,3 +1,3 @@
 module top (input logic a, output logic y);
-  assign y = a & a;
+  assign y = !a;
 endmodule
"""


def run(folder, patch_text):
    (folder / "fix.patch").write_text(patch_text)
    return subprocess.run([sys.executable, str(SCRIPT), "--out", "copy", "--copy", "rtl", "--patch", "fix.patch",
                           "--design", "design.json", "--design-out", "copy.json",
                           "--bench-define", 'CASE_FOLDER="copy/tests/cases"'],
                          cwd=folder, capture_output=True, text=True)


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        (folder / "rtl").mkdir()
        (folder / "rtl" / "top.sv").write_text("module top (input logic a, output logic y);\n  assign y = a;\nendmodule\n")
        design = {"top": "top", "files": ["rtl/top.sv"], "bench": {"top": "tb", "files": ["tb/tb.sv"], "inc": ["tb"]},
                  "model": "model/top.py"}
        (folder / "design.json").write_text(json.dumps(design))

        good = run(folder, GOOD)
        copied = json.loads((folder / "copy.json").read_text()) if good.returncode == 0 else {}
        if good.returncode != 0 or "!a" not in (folder / "copy" / "rtl" / "top.sv").read_text():
            print(f"FAIL a good patch: {good.stdout}{good.stderr}")
            failures += 1
        elif copied["files"] != ["copy/rtl/top.sv"] or copied["bench"]["inc"] != ["copy/tb"] \
                or copied["model"] != "copy/model/top.py" \
                or copied["bench"].get("defines") != {"CASE_FOLDER": '"copy/tests/cases"'}:
            print(f"FAIL the copy's design file names {copied}")
            failures += 1
        elif "assign y = a;" not in (folder / "rtl" / "top.sv").read_text():
            print("FAIL the frozen source was changed")
            failures += 1
        else:
            print("ok: a good patch applies to the copy only")

        stale = run(folder, STALE)
        if stale.returncode == 0:
            print("FAIL a patch that does not apply was taken")
            failures += 1
        else:
            print(f"ok: a stale patch fails ({stale.stderr.strip().splitlines()[-1]})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
