#!/usr/bin/env python3
"""Parse reStructuredText documents with docutils and fail on any warning or error."""
import sys

from docutils import nodes
from docutils.core import publish_doctree
from docutils.parsers.rst import Directive, directives
from docutils.utils import SystemMessage


# Sphinx's toctree is only an index, so it is taken as an empty directive
class Toctree(Directive):
    has_content = True
    option_spec = {"maxdepth": directives.unchanged, "caption": directives.unchanged}

    def run(self):
        return []


directives.register_directive("toctree", Toctree)

failed = []
for path in sys.argv[1:]:
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        publish_doctree(text, source_path=path,
                        settings_overrides={"halt_level": 2, "report_level": 2,
                                            "warning_stream": sys.stderr})
    except (SystemMessage, OSError) as error:
        failed.append(path)
        print(f"{path}: {str(error).strip().splitlines()[0]}")

if not sys.argv[1:]:
    sys.exit("check_docs: no documents given")
print(f"check_docs: {len(sys.argv) - 1 - len(failed)} of {len(sys.argv) - 1} documents parse")
sys.exit(1 if failed else 0)
