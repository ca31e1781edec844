#!/usr/bin/env python3
# Testbench checks against their bad inputs

import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run_case(case_dir, build_root):
    """Run one case; 1 when the bench fails as the case expects, 0 when it passes, 2 otherwise."""
    name = os.path.basename(os.path.normpath(case_dir))
    try:
        with open(os.path.join(case_dir, "case.toml"), "rb") as handle:
            case = tomllib.load(handle)
        patch = os.path.join(case_dir, case["patch"])
        run, failure = case["run"], case["failure"]
        with open(patch) as handle:
            patched = re.findall(r"^\+\+\+ b/(\S+)", handle.read(), re.MULTILINE)
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"bench selftest: {name}: cannot read the case: {error}")
        return 2
    if not patched:
        print(f"bench selftest: {name}: {patch} changes no file")
        return 2

    # patch copies of the sources
    build = os.path.join(build_root, name)
    shutil.rmtree(build, ignore_errors=True)
    for path in patched:
        os.makedirs(os.path.join(build, os.path.dirname(path)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, path), os.path.join(build, path))
    applied = subprocess.run(["patch", "-s", "-p1", "-d", build, "-i", os.path.abspath(patch)],
                             capture_output=True, text=True)
    if applied.returncode != 0:
        print(f"bench selftest: {name}: the patch does not apply: {applied.stdout}{applied.stderr}")
        return 2

    # run the bench on them
    print(f"bench selftest: {name}: {case.get('reason', '')}, run {run}")
    environment = dict(os.environ, BENCH_BUILD=os.path.join(build, "tb"),
                       BENCH_REPLACE=" ".join(os.path.join(build, path) for path in patched))
    bench = subprocess.run(["bash", "tb/run_bench.sh", run], cwd=ROOT, env=environment,
                           capture_output=True, text=True)
    print("\n".join("    " + line for line in bench.stdout.splitlines()))
    log = os.path.join(build, "tb", "logs", f"{run}.log")
    text = open(log).read() if os.path.exists(log) else ""
    if bench.returncode == 0:
        print(f"bench selftest: {name}: the bench passed on the bad input")
        return 0
    if bench.returncode != 1 or failure not in text:
        print(f"bench selftest: {name}: the bench failed without '{failure}' (exit {bench.returncode})")
        return 2
    print(f"bench selftest: {name}: failed with '{failure}'")
    return 1


def main():
    if len(sys.argv) < 2:
        print("usage: bench_selftest.py CASE_FOLDER...")
        return 2
    build_root = os.path.join(ROOT, "build", "selftest", "bench")
    statuses = [run_case(case_dir, build_root) for case_dir in sys.argv[1:]]
    if 0 in statuses:
        return 0
    if 2 in statuses:
        return 2
    return 1


if __name__ == "__main__":
    sys.exit(main())
