#!/usr/bin/env python3
"""Resolves one mode's constraints of the top into one file, at its ports or on its own cells."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

INNER_QUERIES = ("get_cells", "get_pins", "get_nets", "get_lib_cells", "all_registers")
VIEW_GUARD = re.compile(r"^if \{!\[info exists ::naiad_timing_view\] \|\| !\$::naiad_timing_view\} \{\n(.*)\n\}$",
                        re.DOTALL)
MEAN_ARRIVAL = re.compile(r"\{\*\}\[at_mean_arrival (\w+)\]")


class ResolveError(Exception):
    pass


def split_commands(path):
    """Yields (comment lines, command text) in order; a blank line gives (None, None)."""
    comments = []
    command = []
    depth = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        stripped = line.strip()
        if not command:
            if stripped.startswith("#"):
                comments.append(line)
                continue
            if not stripped:
                if comments:
                    yield comments, None
                    comments = []
                yield None, None
                continue
        command.append(line)
        depth += line.count("{") - line.count("}") + line.count("[") - line.count("]")
        if depth < 0:
            raise ResolveError(f"{path}:{number}: unbalanced braces")
        if depth == 0 and not line.endswith("\\"):
            yield comments, "\n".join(command)
            comments = []
            command = []
    if command:
        raise ResolveError(f"{path}: the last command is not closed")
    if comments:
        yield comments, None


def resolve(path, constraints, inner_names, blocks):
    """Appends (part, comment lines, command) for each command of the file and of those it sources."""
    blocks.append(("label", [f"# {path.relative_to(constraints.parent)}"], None))
    for comments, command in split_commands(path):
        if command is None:
            blocks.append(("blank" if comments is None else "comment", comments or [], None))
            continue
        first = command.split()[0]
        if command.startswith("set constraints ") and "[file dirname [info script]]" in command:
            continue
        if first == "source":
            target = command.split(maxsplit=1)[1].strip()
            if target == "/opt/signoff/sdc.tcl":
                continue
            if not target.startswith("$constraints/"):
                raise ResolveError(f"{path}: cannot resolve '{command}'")
            resolve(constraints / target[len("$constraints/"):], constraints, inner_names, blocks)
            blocks.append(("label", [f"# {path.relative_to(constraints.parent)}"], None))
            continue

        guarded = VIEW_GUARD.match(command)
        if guarded:
            body = [line[4:] if line.startswith("    ") else line for line in guarded.group(1).splitlines()]
            blocks.append(("boundary", comments[:1], "\n".join(body)))
            continue

        command = MEAN_ARRIVAL.sub(r"-clock \1", command)
        if "mean_arrival" in command or "naiad_timing_view" in command:
            raise ResolveError(f"{path}: cannot resolve '{command}'")
        words = set(re.findall(r"\$(\w+)", command))
        inner = any(query in command for query in INNER_QUERIES) or bool(words & inner_names)
        if inner:
            assigned = re.match(r"set (\w+) ", command)
            if assigned:
                inner_names.add(assigned.group(1))
            for loop_name in re.findall(r"^foreach (\w+) ", command):
                inner_names.add(loop_name)
        blocks.append(("inner" if inner else "boundary", comments, command))


def commit_state(root):
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=root, capture_output=True, text=True,
                              check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain"], cwd=root, capture_output=True, text=True,
                               check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise ResolveError(f"no commit: {error}")
    return head, "modified" if dirty else "clean"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--constraints", type=Path, required=True, help="folder of the level's SDC files")
    parser.add_argument("--top", default="naiad_qpe")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--part", choices=("boundary", "inner"), required=True)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    constraints = arguments.constraints.resolve()
    source = constraints / f"{arguments.top}.{arguments.mode}.sdc"
    if not source.is_file():
        print(f"handoff_sdc: FAIL: no constraints {source}")
        return 1
    blocks = []
    try:
        resolve(source, constraints, set(), blocks)
        head, state = commit_state(constraints.parent)
    except ResolveError as error:
        print(f"handoff_sdc: {arguments.mode} FAIL: {error}")
        return 1

    inner_count = sum(1 for part, _, _ in blocks if part == "inner")
    name = f"{arguments.top}.{arguments.mode}.sdc"
    if arguments.part == "boundary":
        lines = [
            f"# {arguments.top} constraints at the block's ports, mode {arguments.mode}, as signed off, for the timing",
            f"# models {arguments.top}_{arguments.mode}_SS.lib, _TT.lib and _FF.lib. Resolved by make handoff",
            f"# (scripts/handoff_sdc.py) from constraints/{name} and the files that it sources,",
            f"# commit {head} ({state}).",
            "# Port budgets count from the clock at the block's clock ports here. Sign-off counted them from the mean",
            "# clock arrival at the registers, which README.txt gives for each mode and corner and which lies between",
            "# the models' min_clock_tree_path and max_clock_tree_path. The chip's clock tree must deliver the block's",
            "# clocks that much early for the same margins.",
            f"# The {inner_count} commands on the block's own cells, pins and libraries are left out, because the models",
            "# of this mode were written with them.",
        ]
    else:
        lines = [
            f"# {arguments.top} constraints on the block's own cells, pins and libraries, mode {arguments.mode}, which",
            f"# the boundary file leaves out. Resolved from constraints/{name},",
            f"# commit {head} ({state}).",
        ]

    # A file's label and the blank lines between groups stay only where a command of this part follows them.
    label = None
    written_label = None
    blank = False
    for part, comments, command in blocks:
        if part == "label":
            label = comments
            continue
        if part in ("blank", "comment"):
            blank = True
            continue
        if part != arguments.part:
            continue
        if label is not written_label:
            lines.append("")
            lines.extend(label)
            written_label = label
        elif blank:
            lines.append("")
        blank = False
        lines.extend(comments)
        lines.append(command)

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    kept = sum(1 for part, _, _ in blocks if part == arguments.part)
    print(f"handoff_sdc: {arguments.mode} {arguments.part}: {kept} commands in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
