#!/usr/bin/env python3
"""Patched copy of the design for an ECO"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--output", required=True, help="folder of the copy, below the project")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    output = Path(args.output)
    if output.exists():
        shutil.rmtree(output)
    output.mkdir(parents=True)

    # Copy every source and bench file
    files = list(design["files"]) + list(design["bench"]["files"])
    for name in files:
        target = output / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)
    print(f"eco_sources: copied {len(files)} files to {output}")

    # Apply the patches to the copy
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-N", "-F0", "-d", str(output),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            print(result.stderr.strip())
            sys.exit(f"eco_sources: FAIL, {patch} does not apply")
        print(f"eco_sources: applied {patch}")

    # Point the design at the copy
    design["files"] = [str(output / name) for name in design["files"]]
    design["bench"]["files"] = [str(output / name) for name in design["bench"]["files"]]
    (output / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_sources: wrote {output / 'design.json'}")


if __name__ == "__main__":
    main()
