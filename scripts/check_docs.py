#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# WORDS THE REPOSITORY NEVER USES
FORBIDDEN = [r"\bhelpers?\b", r"\bmilestones?\b", r"\bbriefs?\b", r"\.\./shared\b", r"\bshared folder\b",
             r"\bissue\s*#?\s*\d+", r"\bcontract\b", r"\bprotocol model\b"]


def main():
    failures = 0
    try:
        import docutils.core
        import docutils.utils
    except ImportError:
        sys.exit("check_docs: python3 docutils is not installed")

    # RESTRUCTUREDTEXT
    documents = sorted(ROOT.glob("doc/*.rst")) + sorted(ROOT.glob("*/README.rst"))
    if not documents:
        sys.exit("check_docs: no documents found")
    for path in documents:
        try:
            docutils.core.publish_doctree(path.read_text(), source_path=str(path),
                                          settings_overrides={"halt_level": 2, "report_level": 2})
        except docutils.utils.SystemMessage as message:
            print("check_docs: %s: %s" % (path.relative_to(ROOT), message))
            failures += 1

    # TRACKED FILES
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        if name == "scripts/check_docs.py":
            continue
        path = ROOT / name
        try:
            text = path.read_text()
        except (UnicodeDecodeError, OSError):
            continue
        for pattern in FORBIDDEN:
            for match in re.finditer(pattern, text, re.IGNORECASE):
                line = text.count("\n", 0, match.start()) + 1
                print("check_docs: %s:%d uses '%s'" % (name, line, match.group(0)))
                failures += 1

    print("check_docs: %d documents, %d files, %d failures" % (len(documents), len(files), failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
