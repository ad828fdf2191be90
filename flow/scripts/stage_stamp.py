#!/usr/bin/env python3

# Stages are keyed on content, not dates, because a fresh checkout gives every
# file a new date while build/ is kept from an earlier session. Paths inside
# the project are keyed relative to its root, so that a checkout in another
# folder keeps the stamps too.

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

import yaml

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def key_path(path):
    path = os.path.abspath(path)
    if os.path.commonpath([path, PROJECT_DIR]) == PROJECT_DIR:
        return os.path.relpath(path, PROJECT_DIR)
    return path


def config_lines(path, stage):
    # keep the assignments that ORFS reads in this stage, and every own one
    variables_yaml = os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")
    with open(variables_yaml) as handle:
        known = yaml.safe_load(handle)
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    kept = []
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?+]?=", line)
        if not match:
            continue
        stages = known.get(match.group(1), {}).get("stages")
        if stages is None or "All stages" in stages or stage in stages:
            kept.append(" ".join(line.split()))
    return kept


def tool_version(command):
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"stage_stamp: '{command}' failed:\n{result.stderr}")
    return (result.stdout + result.stderr).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--config")
    parser.add_argument("--input", nargs="*", default=[])
    parser.add_argument("--set", nargs="*", default=[])
    parser.add_argument("--tool", nargs="*", default=[])
    parser.add_argument("--output", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage_stamp: no command given")

    items = {}
    for path in sorted(set(args.input)):
        if not os.path.isfile(path):
            sys.exit(f"stage_stamp: {args.stage}: input {path} is missing")
        items["file " + key_path(path)] = file_digest(path)
    if args.config:
        for line in config_lines(args.config, args.stage):
            items["config " + line] = ""
    for setting in sorted(args.set):
        items["set " + setting] = ""
    for tool in args.tool:
        items["tool " + tool] = hashlib.sha256(tool_version(tool).encode()).hexdigest()
    digest = hashlib.sha256(json.dumps(items, sort_keys=True).encode()).hexdigest()

    old = {}
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            old = json.load(handle)
    missing = [path for path in args.output if not os.path.exists(path)]
    if old.get("digest") == digest and not missing:
        print(f"{args.stage}: inputs unchanged, outputs kept")
        return 0

    if old:
        changed = sorted(set(items.items()) ^ set(old.get("items", {}).items()))
        for key in sorted({key for key, _ in changed})[:20]:
            print(f"{args.stage}: changed {key}")
    for path in missing:
        print(f"{args.stage}: output {path} is missing")

    # make -n runs recipes that call $(MAKE), this one among them, and the
    # stage below would only be listed, so the stamp is left alone
    make_flags = os.environ.get("MAKEFLAGS", "").split()
    if make_flags and not make_flags[0].startswith("-") and "n" in make_flags[0]:
        print(f"{args.stage}: dry run, stamp kept")
        return subprocess.run(command).returncode

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in args.output if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage_stamp: {args.stage} did not write {' '.join(missing)}")

    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        json.dump({"digest": digest, "items": items}, handle, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
