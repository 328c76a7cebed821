# Manifest of the large views
"""Usage: views_manifest.py --command COMMAND -o MANIFEST FILE...

Lists each file's name, size in bytes and SHA-256. The files must share one folder, which the
manifest names once."""

import argparse
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Manifest of the large views")
    parser.add_argument("--command", required=True, help="command named on the first line")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    files = [Path(name) for name in args.files]
    folders = {str(path.parent) for path in files}
    if len(folders) != 1:
        print(f"Manifest: the files lie in several folders: {', '.join(sorted(folders))}")
        return 1
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print(f"Manifest: missing {', '.join(missing)}")
        return 1

    # Hash each file
    width = max(len(path.name) for path in files)
    lines = [
        f"# Written by {args.command} (flow/views_manifest.py)",
        f"Folder: {folders.pop()}",
        "",
        f"{'File':<{width}}  {'Bytes':>11}  SHA-256",
    ]
    for path in files:
        print(f"Manifest: hashing {path}")
        lines.append(f"{path.name:<{width}}  {path.stat().st_size:>11}  {sha256(path)}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"Manifest: {len(files)} files in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
