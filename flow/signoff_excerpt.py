#!/usr/bin/env python3
"""Short excerpt of a sign-off report (report.json) for review: the verdict, each check's status
and summary, and the items of the timing, IR, power, frozen and electrical checks.

usage: signoff_excerpt.py REPORT_JSON OUT_TXT
"""
import json
import os
import re
import sys

DETAIL = ("slack", "ir", "power", "frozen", "electrical", "mutants", "coverage", "drc", "levels")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report = json.load(open(sys.argv[1]))
    lines = [
        f"# excerpt of the sign-off report of {report['name']}, written by flow/signoff_excerpt.py",
        f"verdict: {report['verdict']}  release: {report['release']}  not run: {', '.join(report['not_run']) or 'none'}",
        "",
    ]
    checks = report["checks"]
    if not checks:
        sys.exit("signoff_excerpt: the report holds no checks")
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"{check['status'].upper():5} {name:12} {passed} of {len(items)} items passed")
        if name in DETAIL:
            for item in items:
                if name == "slack" and not item["name"].startswith(("setup/", "hold/")):
                    continue
                lines.append(f"      {item['status']:5} {item['name']}: {item.get('text', '')}")
        for note in check.get("notes", []):
            # a note that names a folder above the project's root, other than the build folder's
            # link, stays in the full report only
            if re.search(r"\.\./(?!build/)", note):
                note = "(left out here: it names a folder outside the project; see report.json)"
            lines.append(f"      note: {note}")
    text = "\n".join(lines) + "\n"
    # paths as seen from the project's root
    text = text.replace(os.path.realpath("build") + "/", "build/").replace(os.getcwd() + "/", "")
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
