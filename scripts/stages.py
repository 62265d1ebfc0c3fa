"""Finds the latest layout of a level: its final files, else the newer of sign-off's copy and the highest stage."""

import glob
import os
import re

# the partition is laid out once, and both revisions of the top read that layout
LAYOUT_REVISION = {"lsq_bank": "a"}


def stage_key(path):
    match = re.match(r"(\d+(?:_\d+)*)_", os.path.basename(path))
    return tuple(int(part) for part in match.group(1).split("_")) if match else ()


def latest(build, level, revision, extension):
    """(path, stage name) of the newest file of that extension, or (None, None)."""
    folder = os.path.join(build, level, LAYOUT_REVISION.get(level, revision))
    final = os.path.join(folder, "final", "%s.%s" % (level, extension))
    if os.path.isfile(final):
        return final, "final"
    candidates = []
    staged = [path for path in glob.glob(os.path.join(folder, "*.%s" % extension)) if stage_key(path)]
    if staged:
        path = max(staged, key=stage_key)
        candidates.append((os.path.getmtime(path), path, os.path.basename(path)[:-len(extension) - 1]))
    # sign-off writes the final netlist of the layout that it read
    signed = os.path.join(build, "signoff", "%s-%s" % (level, revision), "layout", "final.%s" % extension)
    if os.path.isfile(signed):
        candidates.append((os.path.getmtime(signed), signed, "sign-off final"))
    if not candidates:
        return None, None
    _, path, stage = max(candidates)
    return path, stage
