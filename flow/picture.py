#!/usr/bin/env python3
# Layout picture of one level

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # Leave out the rails and lower straps, which would hide the cells at
    # this scale. The batch viewer takes no display settings, so they go
    # from a copy.
    lines = []
    in_special = False
    first_wire = False
    for line in Path(args.def_file).read_text().splitlines():
        if line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        if in_special and line.lstrip().startswith("- "):
            first_wire = True
        elif in_special and re.search(r"\b(M[1-6]|via[1-5]_\w*)\b", line):
            if line.rstrip().endswith(";"):
                lines.append("      ;")
            continue
        elif in_special and first_wire and line.lstrip().startswith(("NEW", "+ ROUTED")):
            # The first wire kept opens the net's routing.
            line = re.sub(r"^(\s*)(NEW|\+ ROUTED)", r"\1+ ROUTED", line)
            first_wire = False
        lines.append(line)
    work = Path(tempfile.mkdtemp(prefix="picture_"))
    (work / "layout.def").write_text("\n".join(lines) + "\n")

    script = [f"read_lef {Path(lef).resolve()}" for lef in args.lef]
    script += [f"read_def {work / 'layout.def'}", f"save_image -width {args.width} {Path(args.out).resolve()}"]
    (work / "picture.tcl").write_text("\n".join(script) + "\n")
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    print(f"picture: {args.def_file} into {args.out}")
    result = subprocess.run([args.openroad, "-no_init", "-exit", str(work / "picture.tcl")], env=environment,
                            capture_output=True, text=True, cwd=work)
    for path in work.iterdir():
        path.unlink()
    work.rmdir()
    if result.returncode != 0 or not Path(args.out).exists():
        print(result.stdout[-2000:])
        print(result.stderr[-2000:])
        print("picture: failed")
        return 1
    print(f"picture: wrote {args.out}, {Path(args.out).stat().st_size // 1024} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
