#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys

WITHDRAWN = {"fakeram_256x128"}


def released_shapes(platform):
    lef_dir = platform / "lef"
    lib_dir = platform / "lib" / "NLDM"
    shapes = []
    for lef in sorted(lef_dir.glob("fake*.lef")):
        name = lef.stem
        lib = lib_dir / f"{name}.lib"
        if not lib.is_file():
            continue
        shapes.append((name, lef, lib))
    return shapes


def write_if_changed(path, text):
    if path.is_file() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    shapes = released_shapes(args.platform)
    kept = [shape for shape in shapes if shape[0] not in WITHDRAWN]
    dropped = sorted({shape[0] for shape in shapes} & WITHDRAWN)
    if not kept:
        sys.exit(f"no fakeram or fakeregfile views under {args.platform}")
    if not dropped:
        sys.exit("the withdrawn shape is not in the platform, so the release this flow expects is not installed")

    args.out.mkdir(parents=True, exist_ok=True)

    lefs = " \\\n  ".join(str(lef) for _, lef, _ in kept)
    libs = " \\\n  ".join(str(lib) for _, _, lib in kept)
    names = " ".join(name for name, _, _ in kept)
    make_text = (
        f"export MACRO_NAMES = {names}\n"
        f"export WITHDRAWN_MACROS = {' '.join(dropped)}\n"
        f"export ADDITIONAL_LEFS += \\\n  {lefs}\n"
        f"export ADDITIONAL_LIBS += \\\n  {libs}\n"
    )
    write_if_changed(args.out / "macros.mk", make_text)

    tcl_lines = [
        f"set macro_names {{{names}}}",
        f"set withdrawn_macros {{{' '.join(dropped)}}}",
        "set macro_lefs {",
        *[f"  {lef}" for _, lef, _ in kept],
        "}",
        "set macro_libs {",
        *[f"  {lib}" for _, _, lib in kept],
        "}",
    ]
    write_if_changed(args.out / "macros.tcl", "\n".join(tcl_lines) + "\n")

    digest = hashlib.sha256()
    for name, lef, lib in kept:
        digest.update(name.encode())
        digest.update(lef.read_bytes())
        digest.update(lib.read_bytes())
    write_if_changed(args.out / "macros.sha256", digest.hexdigest() + "\n")

    print(f"macro list: {len(kept)} shapes, withdrawn: {' '.join(dropped)}")


if __name__ == "__main__":
    main()
