"""Keeps the panel views that the top's stages were built against.

usage: top_views.py KEPT_DIR STAMP VIEW...

The stamp is touched, and the views copied into KEPT_DIR, only when a view
is new or differs from its kept copy beyond the sign-off's own tolerance
for rebuilt Liberty views, taken at its stricter end: every number within
0.5 (ps, fF) and within 1% of the larger value, every other word equal."""
import pathlib
import re
import shutil
import sys

NUMBER = re.compile(r"-?\d+\.\d*(?:[eE][-+]?\d+)?|-?\d+(?:[eE][-+]?\d+)?")


def tokens(text):
    return re.findall(r"-?\d+\.\d*(?:[eE][-+]?\d+)?|-?\d+(?:[eE][-+]?\d+)?|[^\s\d.-]+|[.-]", text)


def compare(new_text, kept_text):
    new_tokens = tokens(new_text)
    kept_tokens = tokens(kept_text)
    if len(new_tokens) != len(kept_tokens):
        return None, f"{len(new_tokens)} words against {len(kept_tokens)}"
    largest = 0.0
    for new, kept in zip(new_tokens, kept_tokens):
        if new == kept:
            continue
        if not (NUMBER.fullmatch(new) and NUMBER.fullmatch(kept)):
            return None, f"'{new}' against '{kept}'"
        difference = abs(float(new) - float(kept))
        limit = min(0.5, 0.01 * max(abs(float(new)), abs(float(kept))))
        if difference > limit:
            return None, f"{new} against {kept}"
        largest = max(largest, difference)
    return largest, ""


def main():
    kept_dir = pathlib.Path(sys.argv[1])
    stamp = pathlib.Path(sys.argv[2])
    views = [pathlib.Path(name) for name in sys.argv[3:]]
    if not views:
        sys.exit("no view given")
    changed = []
    for view in views:
        if not view.is_file():
            sys.exit(f"{view} is missing")
        kept = kept_dir / view.name
        if not kept.is_file():
            changed.append(f"{view.name}: no kept copy")
            continue
        largest, reason = compare(view.read_text(), kept.read_text())
        if largest is None:
            changed.append(f"{view.name}: {reason}")
        else:
            print(f"{view.name}: within tolerance, largest difference {largest:g}")
    if changed or not stamp.is_file():
        kept_dir.mkdir(parents=True, exist_ok=True)
        for view in views:
            shutil.copyfile(view, kept_dir / view.name)
        stamp.touch()
        for line in changed:
            print(f"{line}, so the top's stages are out of date")


main()
