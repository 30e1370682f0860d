"""Copy the frozen RTL and the bench into an ECO folder, apply the ECO's patches there and write its design.json."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def targets(patch):
    """Files that a unified diff changes, without the leading a/ or b/."""
    names = []
    for line in patch.read_text().splitlines():
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            if name == "/dev/null" or "/" not in name:
                sys.exit(f"FAIL  {patch}: cannot apply {name} with patch -p1")
            names.append(name.split("/", 1)[1])
    if not names:
        sys.exit(f"FAIL  {patch}: no file header, so it is not a unified diff")
    return names


def relocate(value, trees, out):
    if isinstance(value, str) and value.split("/", 1)[0] in trees:
        return f"{out}/{value}"
    if isinstance(value, list):
        return [relocate(item, trees, out) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, trees, out) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--trees", nargs="+", default=["rtl", "tb", "tests"])
    parser.add_argument("--patches", nargs="*", default=[])
    parser.add_argument("--out", default="build/eco")
    args = parser.parse_args()

    # only the copied trees are replaced, since the ECO's synthesis and layout outputs share the folder
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for tree in args.trees:
        shutil.rmtree(out / tree, ignore_errors=True)
        shutil.copytree(tree, out / tree, ignore=shutil.ignore_patterns("__pycache__"))

    # each patch whose files all lie in the copied trees, none with fuzz
    applied = 0
    for name in args.patches:
        patch = Path(name)
        files = targets(patch)
        inside = [file.split("/", 1)[0] in args.trees for file in files]
        if not any(inside):
            print(f"skip  {patch}: changes none of {', '.join(args.trees)}")
            continue
        if not all(inside):
            sys.exit(f"FAIL  {patch}: changes files both inside and outside {', '.join(args.trees)}")
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "--reject-file=-", "-d", str(out), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        for line in result.stdout.splitlines():
            print(f"      {line}")
        if result.returncode != 0 or "fuzz" in result.stdout or "FAILED" in result.stdout:
            sys.exit(f"FAIL  {patch} does not apply cleanly (exit {result.returncode})")
        print(f"pass  {patch}: {', '.join(files)}")
        applied += 1

    design = json.loads(Path(args.design).read_text())
    with open(out / "design.json", "w") as handle:
        json.dump(relocate(design, args.trees, args.out), handle, indent=2)
        handle.write("\n")
    print(f"{applied} patches applied, {out / 'design.json'} written")


if __name__ == "__main__":
    main()
