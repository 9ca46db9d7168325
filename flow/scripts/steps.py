"""Summary of a make signoff run: each step's exit status and the sign-off verdicts."""
import json
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
failed = []
lines = []
for step in sys.argv[2:]:
    status_file = folder / step
    if not status_file.exists():
        status = "not run"
    else:
        text = status_file.read_text().strip()
        status = "passed" if text == "0" else f"failed (exit {text})"
    if status != "passed":
        failed.append(step)
    verdict = ""
    log = folder / f"{step}.log"
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("SIGNOFF "):
                verdict = line.strip()
    # a verdict line reads "SIGNOFF PASS <level>: ..." on a pass
    if verdict and not verdict.startswith("SIGNOFF PASS ") and step not in failed:
        failed.append(step)
    lines.append(f"{step:22s} {status:18s} {verdict}")

for level in ("pau_tile", "pau_top"):
    report = folder.parent / level / "report.json"
    if report.exists():
        data = json.loads(report.read_text())
        verdict = data.get("verdict", "no verdict")
    else:
        verdict = "missing"
    if verdict != "PASS":
        failed.append(f"{level} report")
    lines.append(f"{level} report: {verdict}")

summary = "\n".join(lines)
(folder / "summary.txt").write_text(summary + "\n")
print(summary)
if failed:
    print("failed: " + ", ".join(failed))
sys.exit(1 if failed else 0)
