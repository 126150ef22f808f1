#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def digest(file):
    sha = hashlib.sha256()
    with open(file, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Manifest of a hand-off folder: every file, its size and sha256.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--out", required=True, help="the manifest, inside the folder")
    parser.add_argument("files", nargs="+", help="the files the set must hold")
    args = parser.parse_args()

    folder = Path(args.folder)
    out = Path(args.out)
    expected = {Path(name).resolve() for name in args.files}
    problems = []
    for name in sorted(expected):
        if name.parent != folder.resolve():
            problems.append(f"{name} lies outside {folder}")
        elif not name.is_file():
            problems.append(f"{name.name} is missing")
        elif name.stat().st_size == 0:
            problems.append(f"{name.name} is empty")
    present = {path.resolve() for path in folder.iterdir()} if folder.is_dir() else set()
    for stray in sorted(present - expected - {out.resolve()}):
        problems.append(f"{stray.name} is not part of the set")
    if problems:
        for problem in problems:
            print(f"ERROR: {problem}")
        print(f"FAIL: no manifest for {folder}")
        out.unlink(missing_ok=True)
        sys.exit(1)

    rows = []
    for name in sorted(expected, key=lambda path: path.name):
        rows.append((digest(name), name.stat().st_size, name.name))
    width = max(len(str(size)) for _, size, _ in rows)
    lines = [f"{sha}  {size:>{width}}  {name}" for sha, size, name in rows]
    out.write_text("\n".join(lines) + "\n")
    total = sum(size for _, size, _ in rows)
    print(f"{out}: {len(rows)} files, {total:,} bytes")


if __name__ == "__main__":
    main()
