#!/usr/bin/env python3
"""Copy the design's sources into a folder, apply one patch from eco/ there, and write the copy's design.json."""
import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys

COPIED = ("design.json", "rtl", "tb", "model", "doc", "tests/cases/vectors")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--output", required=True, help="folder of the copy, relative to the root")
    arguments = parser.parse_args()

    root = os.path.abspath(arguments.root)
    final = os.path.join(root, arguments.output)
    # The copy is built beside the folder and replaces it only when its content differs, so that two stages that
    # make it at once, or a stage that reads it meanwhile, never see a half-written copy.
    output = f"{final.rstrip('/')}.tmp{os.getpid()}"
    if os.path.exists(output):
        shutil.rmtree(output)
    for path in COPIED:
        source = os.path.join(root, path)
        target = os.path.join(output, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.isdir(source):
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)

    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", output,
                             "-i", os.path.join(root, arguments.patch)], capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        sys.exit(f"meco_source.py: {arguments.patch} does not apply to the sources")

    # The sign-off runs from the root, so the copy's design.json names the copy's files from there. The bench
    # reads its vectors from tests/cases/vectors under the root; the patch must leave them unchanged.
    for path in ("tests/cases/vectors",):
        for name in sorted(os.listdir(os.path.join(root, path))):
            with open(os.path.join(root, path, name), "rb") as original, \
                    open(os.path.join(output, path, name), "rb") as copied:
                if original.read() != copied.read():
                    sys.exit(f"meco_source.py: the patch changes {path}/{name}, which the bench reads from the root")
    design_path = os.path.join(output, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)
    prefix = arguments.output.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["spec"] = prefix + design["spec"]
    design["model"] = prefix + design["model"]
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    if os.path.isdir(final) and same_tree(output, final):
        shutil.rmtree(output)
        print(f"meco_source.py: {arguments.patch} applied; the copy in {arguments.output} is unchanged")
        return
    if os.path.exists(final):
        shutil.rmtree(final, ignore_errors=True)
    os.rename(output, final)
    print(f"meco_source.py: {arguments.patch} applied to a copy in {arguments.output}")


def same_tree(left, right):
    """True when both folders hold the same names and every file the same bytes."""
    comparison = filecmp.dircmp(left, right)
    if comparison.left_only or comparison.right_only or comparison.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(left, right, comparison.common_files, shallow=False)
    if mismatch or errors:
        return False
    return all(same_tree(os.path.join(left, name), os.path.join(right, name)) for name in comparison.common_dirs)


if __name__ == "__main__":
    main()
