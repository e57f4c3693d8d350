#!/usr/bin/env python3
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    try:
        import docutils.core
        import docutils.utils
    except ImportError:
        sys.exit("check_docs: python3 docutils is not installed")

    documents = sorted(ROOT.glob("doc/*.rst")) + sorted(ROOT.glob("*/README.rst"))
    if not documents:
        sys.exit("check_docs: no documents found")
    failures = 0
    for path in documents:
        try:
            docutils.core.publish_doctree(path.read_text(), source_path=str(path),
                                          settings_overrides={"halt_level": 2, "report_level": 2})
        except docutils.utils.SystemMessage as message:
            print("check_docs: %s: %s" % (path.relative_to(ROOT), message))
            failures += 1

    print("check_docs: %d documents, %d failures" % (len(documents), failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
