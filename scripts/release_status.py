#!/usr/bin/env python3
"""Table of the release targets that must run again.

Each release target's last pass comes from runs/release_passes.csv and its
inputs from scripts/release_inputs.txt. A release counts as changed when git
finds a content difference in any input between the commit of that pass and
HEAD. A release that runs at a pinned commit is compared with that commit
instead, over the inputs that the commit's own inputs file lists for it. The
table goes to doc/release_status.rst, and --check compares a fresh table with
the file instead of writing it.
"""

import argparse
import csv
import difflib
import io
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PASSES = ROOT / "runs/release_passes.csv"
INPUTS = ROOT / "scripts/release_inputs.txt"
OUTPUT = ROOT / "doc/release_status.rst"

FIELDS = ["release", "target", "commit", "run", "date", "result", "note"]
RESULTS = ("pass", "fail", "stopped")
RELEASE = re.compile(r"\d+\.\d+")
WRAP = 64


class InputError(Exception):
    pass


def git(*args):
    return subprocess.run(["git", *args], cwd=ROOT, capture_output=True, text=True)


def full_commit(name):
    result = git("rev-parse", "--verify", "--quiet", f"{name}^{{commit}}")
    if result.returncode:
        raise InputError(f"commit {name} is not in the repository")
    return result.stdout.strip()


def show(commit, path, missing_ok=False):
    result = git("show", f"{commit}:{path}")
    if result.returncode:
        if missing_ok:
            return None
        raise InputError(f"{path} is not in {commit}")
    return result.stdout


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise InputError(f"cannot read {shown(path)}: {error.strerror}")


def shown(path):
    try:
        return str(path.resolve().relative_to(ROOT))
    except ValueError:
        return str(path)


def version(release):
    return tuple(int(part) for part in release.split("."))


# git's glob pathspec: * and ? stay within a folder, ** crosses folders
def glob_pattern(glob):
    if "[" in glob:
        raise InputError(f"{glob}: character classes are not supported")
    parts = []
    position = 0
    while position < len(glob):
        if glob.startswith("**/", position):
            parts.append("(?:.*/)?")
            position += 3
        elif glob.startswith("/**", position) and position + 3 == len(glob):
            parts.append("/.*")
            position += 3
        elif glob[position] == "*":
            parts.append("[^/]*")
            position += 1
        elif glob[position] == "?":
            parts.append("[^/]")
            position += 1
        else:
            parts.append(re.escape(glob[position]))
            position += 1
    return re.compile("".join(parts) + r"\Z")


def read_inputs(path):
    return parse_inputs(read_text(path), shown(path))


def parse_inputs(text, label):
    sections = {}
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        header = re.fullmatch(r"\[(@\w+|[\d.]+)\]", line)
        if header:
            name = header.group(1)
            if not name.startswith("@") and not RELEASE.fullmatch(name):
                raise InputError(f"{label}:{number}: {name} is not a release")
            if name in sections:
                raise InputError(f"{label}:{number}: [{name}] appears twice")
            current = sections[name] = []
            continue
        if current is None:
            raise InputError(f"{label}:{number}: entry before the first section")
        current.append((number, line))

    releases = {}
    for name, entries in sections.items():
        if name.startswith("@"):
            continue
        globs = []
        worktree = None
        for number, entry in entries:
            if entry.startswith("@"):
                group = sections.get(entry)
                if group is None:
                    raise InputError(f"{label}:{number}: no group {entry}")
                for group_number, item in group:
                    if item.startswith("@") or item.startswith("worktree "):
                        raise InputError(f"{label}:{group_number}: a group holds paths only")
                    globs.append(item)
            elif entry.startswith("worktree "):
                words = entry.split()
                if len(words) != 3:
                    raise InputError(f"{label}:{number}: worktree takes a variable and a makefile")
                worktree = (words[1], words[2])
            else:
                globs.append(entry)
        if worktree and globs:
            raise InputError(f"{label}: release {name} has both a worktree and paths")
        if not worktree and not globs:
            raise InputError(f"{label}: release {name} has no inputs")
        for glob in globs:
            glob_pattern(glob)
        releases[name] = {"globs": list(dict.fromkeys(globs)), "worktree": worktree}
    return releases


def read_passes(path):
    label = shown(path)
    lines = [line for line in read_text(path).splitlines() if not line.startswith("#")]
    reader = csv.DictReader(io.StringIO("\n".join(lines)))
    if reader.fieldnames != FIELDS:
        raise InputError(f"{label}: the columns must be {','.join(FIELDS)}")
    rows = []
    for index, row in enumerate(reader):
        where = f"{label}, row {index + 1}"
        if None in row or any(row[field] is None for field in FIELDS):
            raise InputError(f"{where}: expected {len(FIELDS)} fields")
        release = row["release"]
        if not RELEASE.fullmatch(release):
            raise InputError(f"{where}: {release} is not a release")
        if row["target"] not in ("signoff", f"signoff-release-{release}"):
            raise InputError(f"{where}: target {row['target']} is not one of release {release}")
        if not re.fullmatch(r"[0-9a-f]{7,40}", row["commit"]):
            raise InputError(f"{where}: {row['commit']} is not a commit")
        if not re.fullmatch(r"\d+", row["run"]):
            raise InputError(f"{where}: run {row['run']} is not a number")
        if not re.fullmatch(r"\d{4}-\d{2}-\d{2}", row["date"]):
            raise InputError(f"{where}: date {row['date']} is not YYYY-MM-DD")
        if row["result"] not in RESULTS:
            raise InputError(f"{where}: result {row['result']} is not one of {', '.join(RESULTS)}")
        row["full"] = full_commit(row["commit"])
        row["order"] = (int(row["run"]), index)
        rows.append(row)
    return rows


def defined_targets():
    names = set()
    layout = show("HEAD", "flow/layout.mk")
    for listed in re.finditer(r"^(?:pinned_)?releases\s*:=(.*)$", layout, re.M):
        names.update(f"signoff-release-{release}" for release in listed.group(1).split() if RELEASE.fullmatch(release))
    rules = git("grep", "-h", "-E", r"^signoff-release-[0-9.]+:", "HEAD", "--", "*.mk", "Makefile")
    if rules.returncode not in (0, 1):
        raise InputError(f"git grep failed: {rules.stderr.strip()}")
    names.update(line.split(":")[0] for line in rules.stdout.splitlines())
    return names


files_of = {}


def files_in(commit):
    if commit not in files_of:
        result = git("ls-tree", "-r", "--name-only", commit)
        if result.returncode:
            raise InputError(f"cannot list {commit}: {result.stderr.strip()}")
        files_of[commit] = result.stdout.splitlines()
    return files_of[commit]


def check_globs(release, globs, commits):
    files = [name for commit in commits for name in files_in(commit)]
    for glob in globs:
        pattern = glob_pattern(glob)
        if not any(pattern.match(name) for name in files):
            raise InputError(f"input {glob} of release {release} matches no file in {' or '.join(commits)}")


def changed_paths(commit, globs, later="HEAD"):
    pathspecs = [f":(glob){glob}" for glob in globs]
    quiet = git("diff", "--quiet", commit, later, "--", *pathspecs)
    if quiet.returncode not in (0, 1):
        raise InputError(f"git diff failed: {quiet.stderr.strip()}")
    if quiet.returncode == 0:
        return []
    names = git("diff", "--name-only", commit, later, "--", *pathspecs)
    if names.returncode:
        raise InputError(f"git diff failed: {names.stderr.strip()}")
    return names.stdout.split()


def worktree_commit(variable, makefile):
    text = show("HEAD", makefile)
    found = re.search(rf"^{re.escape(variable)}\s*:?=\s*(\S+)\s*$", text, re.M)
    if not found:
        raise InputError(f"{variable} is not set in {makefile} at HEAD")
    return found.group(1)


# A pinned release runs its pinned commit's own target, so its pass holds as
# long as the inputs that that commit lists for it are as they were at the
# pass. Without such a list only a pass on the pinned commit itself holds.
def pinned_status(release, variable, makefile, last, notes):
    named = worktree_commit(variable, makefile)
    pinned = full_commit(named)
    if pinned == last["full"]:
        return "no", notes + [f"{variable} is still {named}."]
    text = show(pinned, "scripts/release_inputs.txt", missing_ok=True)
    own = parse_inputs(text, f"scripts/release_inputs.txt at {named}").get(release) if text else None
    if not own or own["worktree"]:
        return "yes", notes + [f"The pass was on {last['commit']}, and {variable} is now {named}."]
    check_globs(release, own["globs"], [named, last["commit"]])
    paths = changed_paths(last["full"], own["globs"], pinned)
    if paths:
        return "yes", notes + [f"At {variable} {named}: " + ", ".join(paths)]
    return "no", notes + [f"Runs at {variable} {named}, whose inputs for it are as at the pass."]


def status(release, inputs, rows, targets):
    target = f"signoff-release-{release}"
    runs = sorted((row for row in rows if row["target"] == target), key=lambda row: row["order"])
    passes = [row for row in runs if row["result"] == "pass"]
    last = passes[-1] if passes else None
    if inputs is None:
        raise InputError(f"release {release} has no section in the inputs file")
    notes = []
    if target not in targets:
        notes.append(f"{target} is not in the tree.")

    if last is None:
        if runs:
            latest = runs[-1]
            notes.append(f"No pass. The last run, run {int(latest['run']):02d} on {latest['commit']}, {latest['result']}.")
        else:
            notes.append("No run is recorded.")
        if inputs["worktree"] and target in targets:
            variable, makefile = inputs["worktree"]
            notes.append(f"{variable} is {worktree_commit(variable, makefile)}.")
        if inputs["globs"]:
            check_globs(release, inputs["globs"], ["HEAD"])
        return [release, "none", "n/a", " ".join(notes)]

    where = f"run {int(last['run']):02d}, {last['commit']}"
    if inputs["worktree"]:
        changed, notes = pinned_status(release, *inputs["worktree"], last, notes)
        return [release, where, changed, " ".join(notes)]

    check_globs(release, inputs["globs"], ["HEAD", last["commit"]])
    paths = changed_paths(last["full"], inputs["globs"])
    if paths:
        return [release, where, "yes", " ".join(notes + [", ".join(paths)])]
    return [release, where, "no", " ".join(notes)]


def wrap(text, width):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line] if line else [""]


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header) - 1)]
    widths.append(WRAP)
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    out = [rule, line(header), rule]
    for row in rows:
        text = wrap(row[-1], WRAP)
        out.append(line(row[:-1] + [text[0]]))
        out.extend(line([""] * (len(row) - 1) + [more]) for more in text[1:])
    out.append(rule)
    return out


def render(releases, rows):
    targets = defined_targets()
    names = sorted(set(releases) | {row["release"] for row in rows}, key=version)
    table = [status(name, releases.get(name), rows, targets) for name in names]

    intro = (
        "A release target must run again when the content of one of its inputs has changed "
        "since the commit of its last pass. The passes are those in ``runs/release_passes.csv``, "
        "and each target's inputs are the files that ``scripts/release_inputs.txt`` lists, "
        "compared between that commit and HEAD."
    )
    pinned = {}
    for name in names:
        if releases.get(name) and releases[name]["worktree"]:
            pinned.setdefault(tuple(releases[name]["worktree"]), []).append(name)
    for (variable, makefile), group in pinned.items():
        if len(group) == 1:
            subject = f"Release {group[0]} runs its"
        else:
            subject = f"Releases {', '.join(group[:-1])} and {group[-1]} run their"
        intro += f" {subject} own target at the commit that ``{variable}`` in ``{makefile}`` names, in a worktree"
        named = worktree_commit(variable, makefile)
        if show(full_commit(named), "scripts/release_inputs.txt", missing_ok=True):
            intro += (
                ", with the inputs that that commit's own inputs file lists, compared between the pass "
                "and that commit."
            )
        else:
            intro += f". Commit {named} has no inputs file, so only a pass on it counts."

    lines = [
        ".. Generated by scripts/release_status.py (make release-status). Do not edit by hand.",
        "",
        "Release status",
        "==============",
        "",
        *wrap(intro, 78),
        "",
        *simple_table(["release", "last pass", "changed", "changed inputs, or why there is no pass"], table),
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--passes", type=Path, default=PASSES)
    parser.add_argument("--inputs", type=Path, default=INPUTS)
    parser.add_argument("--output", type=Path, default=OUTPUT)
    parser.add_argument("--check", action="store_true", help="compare with --output instead of writing it")
    args = parser.parse_args()

    try:
        text = render(read_inputs(args.inputs), read_passes(args.passes))
        if args.check:
            written = read_text(args.output)
    except InputError as error:
        print(f"release status: ERROR: {error}", file=sys.stderr)
        return 2

    if not args.check:
        args.output.write_text(text)
        print(f"release status written to {shown(args.output)}")
        return 0
    if written == text:
        print(f"release status: {shown(args.output)} is up to date")
        return 0
    print(f"release status: FAIL: {shown(args.output)} differs from a fresh run (make release-status writes it)")
    sys.stdout.writelines(difflib.unified_diff(written.splitlines(True), text.splitlines(True),
                                               shown(args.output), "fresh run", n=1))
    return 1


if __name__ == "__main__":
    sys.exit(main())
