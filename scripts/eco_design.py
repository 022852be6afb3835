#!/usr/bin/env python3
"""Writes a copy of an ECO's design.json whose paths start at the project's root."""
import json
import sys

design_file, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_file))


def rooted(path):
    return f"{prefix}/{path}"


design["files"] = [rooted(path) for path in design["files"]]
design["bench"]["files"] = [rooted(path) for path in design["bench"]["files"]]
design["model"] = rooted(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
