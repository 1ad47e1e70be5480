#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import re
import sys

import yaml

STAGES = ["netlist", "synth", "floorplan", "place", "cts", "grt", "route", "final", "eco", "eco2", "abstract"]
OPENROAD = {"synth", "floorplan", "place", "cts", "grt", "route", "final"}

# stages as variables.yaml names them; the netlist is the Yosys part of synth
YAML_STAGES = {"synth": {"netlist", "synth"}, "floorplan": {"floorplan"}, "place": {"place"},
               "cts": {"cts"}, "grt": {"grt"}, "route": {"route"}, "final": {"final"}}

# ORFS variables that variables.yaml gives no stage although only some steps read them: LEFs are
# read with a netlist and again for the GDS layer map, Liberty by every OpenROAD step, the global
# route settings in the floorplan and at global route
READERS = {
    "ADDITIONAL_LEFS": {"synth", "final"},
    "CORNERS": OPENROAD,
    "LAYER_PARASITICS_FILE": OPENROAD,
    "FASTROUTE_TCL": {"floorplan", "grt"},
}
LIBERTY = re.compile(r"[A-Z]+_LIB_FILES")

# the eco and abstract steps run through the flow's run target, which keeps every variable
WHOLE_CONFIG = {"eco", "eco2", "abstract"}

ASSIGNMENT = re.compile(r"(export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)")
REFERENCE = re.compile(r"\$[({]([A-Za-z_][A-Za-z0-9_]*)[)}]")
SOURCE = re.compile(r"^\s*source\s+(\[file dirname \[info script\]\]/)?(\S+)", re.MULTILINE)
UNKNOWN = "\0"


def fail(message):
    sys.exit(f"stage_stamp: {message}")


def read_config(path):
    definitions = {}
    order = []
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = ASSIGNMENT.fullmatch(line)
        if not match:
            fail(f"{path}:{number}: line not understood: {line}")
        exported, name, operator, value = match.groups()
        if name not in definitions:
            order.append(name)
        definitions.setdefault(name, []).append((bool(exported), operator, " ".join(value.split())))
    return definitions, order


def matching_parenthesis(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail(f"unbalanced parentheses in: {text}")


def split_arguments(text):
    arguments = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            arguments.append(current)
            current = ""
            continue
        depth += character == "("
        depth -= character == ")"
        current += character
    arguments.append(current)
    return arguments


# make text expanded far enough to find the files that it names
class Expander:
    def __init__(self, definitions, overrides):
        self.definitions = definitions
        self.overrides = overrides
        self.local = {}

    def value(self, name):
        if name in self.local:
            return self.local[name]
        if name in self.overrides:
            return self.overrides[name]
        if name not in self.definitions:
            # kit and flow variables: their files are installed with the tools
            return UNKNOWN
        result = ""
        for _, operator, text in self.definitions[name]:
            if operator == "+=":
                result = f"{result} {self.expand(text)}"
            elif operator == "?=" and result:
                continue
            else:
                result = self.expand(text)
        return result

    def expand(self, text):
        result = ""
        index = 0
        while index < len(text):
            if text.startswith("$(", index):
                end = matching_parenthesis(text, index + 1)
                result += self.function(text[index + 2:end])
                index = end + 1
            elif text.startswith("${", index):
                end = text.index("}", index)
                result += self.value(text[index + 2:end])
                index = end + 1
            else:
                result += text[index]
                index += 1
        return result

    def function(self, body):
        name, _, rest = body.partition(" ")
        if not rest:
            return self.value(body)
        arguments = split_arguments(rest)
        if name == "wildcard":
            return " ".join(sorted(path for pattern in self.expand(rest).split() for path in glob.glob(pattern)))
        if name == "sort":
            return " ".join(sorted(set(self.expand(rest).split())))
        if name == "filter-out" and len(arguments) == 2:
            removed = self.expand(arguments[0]).split()
            return " ".join(word for word in self.expand(arguments[1]).split() if word not in removed)
        if name in ("addprefix", "addsuffix") and len(arguments) == 2:
            affix = self.expand(arguments[0]).strip()
            words = self.expand(arguments[1]).split()
            return " ".join(affix + word if name == "addprefix" else word + affix for word in words)
        if name == "subst" and len(arguments) == 3:
            return self.expand(arguments[2]).replace(self.expand(arguments[0]), self.expand(arguments[1]))
        if name == "strip":
            return " ".join(self.expand(rest).split())
        if name in ("dir", "notdir"):
            words = self.expand(rest).split()
            return " ".join((os.path.dirname(word) + "/" if name == "dir" else os.path.basename(word)) for word in words)
        if name == "foreach" and len(arguments) == 3:
            variable = arguments[0].strip()
            words = []
            for word in self.expand(arguments[1]).split():
                self.local[variable] = word
                words.append(self.expand(arguments[2]).strip())
            self.local.pop(variable, None)
            return " ".join(words)
        fail(f"make function not understood: $({body})")


def sourced_files(path):
    found = []
    for beside, argument in SOURCE.findall(open(path, errors="replace").read()):
        if "$" in argument or "[" in argument:
            continue
        found.append(os.path.join(os.path.dirname(path), argument) if beside else argument)
    return found


def with_sources(paths):
    result = []
    pending = list(paths)
    while pending:
        path = os.path.normpath(pending.pop(0))
        if path in result:
            continue
        result.append(path)
        if os.path.isfile(path) and path.endswith((".tcl", ".sdc")):
            pending.extend(sourced_files(path))
    return result


def named_files(expander, names):
    files = []
    for name in names:
        for word in expander.value(name).split():
            # a word that names no file is a file only when it has a suffix (not u_mux/u_cell)
            if UNKNOWN not in word and (os.path.isfile(word) or "/" in word and "." in os.path.basename(word)):
                files.append(word)
    return files


def orfs_stages(name, yaml_stages):
    if name in READERS:
        return READERS[name]
    if LIBERTY.fullmatch(name):
        return OPENROAD
    if name not in yaml_stages:
        return None
    stages = yaml_stages[name]
    if stages is None or "All stages" in stages:
        return set(STAGES)
    return set().union(*(YAML_STAGES.get(stage, set()) for stage in stages))


def select(stage, definitions, order, yaml_stages, hook_scripts, expander, scripts_dir):
    exported = [name for name in order if any(flag for flag, _, _ in definitions[name])
                and name not in expander.overrides]
    if stage in WHOLE_CONFIG:
        chosen = list(exported)
    else:
        chosen = [name for name in exported if stage in (orfs_stages(name, yaml_stages) or ())]

        # the project's own variables belong to the stages whose hook scripts name them, and to
        # every stage when no hook script does
        hooks = [path for path in with_sources(named_files(expander, chosen) + hook_scripts)
                 if path.endswith(".tcl") and os.path.isfile(path)]
        stage_text = "\n".join(open(path).read() for path in hooks)
        every_text = "\n".join(open(path).read() for path in glob.glob(os.path.join(scripts_dir, "*.tcl")))
        for name in exported:
            if orfs_stages(name, yaml_stages) is None:
                word = re.compile(rf"\b{name}\b")
                if word.search(stage_text) or not word.search(every_text):
                    chosen.append(name)

    # definitions that the chosen ones refer to
    pending = list(chosen)
    while pending:
        name = pending.pop()
        for _, _, text in definitions[name]:
            for reference in REFERENCE.findall(text):
                if reference in definitions and reference not in chosen and reference not in expander.overrides:
                    chosen.append(reference)
                    pending.append(reference)
    return [name for name in order if name in chosen]


def line_key(line):
    if line.startswith("set "):
        return line[4:].split("=", 1)[0]
    if line.startswith("config "):
        return line.replace("export ", "").split()[1]
    return line.split()[-1]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--stage", required=True, choices=STAGES)
    parser.add_argument("--config", required=True)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--skip", action="append", default=[], metavar="NAME")
    parser.add_argument("--hook", action="append", default=[], metavar="FILE")
    parser.add_argument("--scripts", default="flow/scripts")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_intermixed_args()

    overrides = dict(setting.split("=", 1) for setting in arguments.set)
    definitions, order = read_config(arguments.config)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    yaml_path = os.path.join(flow_home, "scripts", "variables.yaml")
    loader = getattr(yaml, "CSafeLoader", yaml.SafeLoader)
    yaml_stages = {name: entry.get("stages") for name, entry in yaml.load(open(yaml_path), Loader=loader).items()}
    expander = Expander(definitions, overrides)
    for name in arguments.skip:
        definitions.pop(name, None)
    order = [name for name in order if name in definitions]
    chosen = select(arguments.stage, definitions, order, yaml_stages, arguments.hook, expander, arguments.scripts)

    lines = [f"stage {arguments.stage}"]
    lines += [f"set {name}={value}" for name, value in sorted(overrides.items())]
    for name in chosen:
        for flag, operator, text in definitions[name]:
            lines.append(f"config {'export ' if flag else ''}{name} {operator} {text}")
    files = with_sources(arguments.files + arguments.hook + named_files(expander, chosen))
    for path in sorted(set(files)):
        lines.append(f"{digest(path) if os.path.isfile(path) else 'missing':64}  {path}")
    text = "\n".join(lines) + "\n"

    # the stamp's date moves only when its content does, and inputs back as they were at the
    # stage's last run (its .done holds their stamp) take that run's date again
    old = open(arguments.stamp).read() if os.path.exists(arguments.stamp) else None
    done = re.sub(r"\.sha$", ".done", arguments.stamp)
    last_run = open(done).read() if os.path.exists(done) else None
    if text == old and (text != last_run or os.path.getmtime(arguments.stamp) <= os.path.getmtime(done)):
        return
    if old is None:
        print(f"stamp {arguments.stamp}: new", file=sys.stderr)
    elif text == last_run:
        print(f"stamp {arguments.stamp}: inputs as at the last run", file=sys.stderr)
    else:
        changes = set(old.splitlines()) ^ set(text.splitlines())
        names = sorted({line_key(line) for line in changes})
        print(f"stamp {arguments.stamp}: changed {' '.join(names)}", file=sys.stderr)
    os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
    temporary = f"{arguments.stamp}.new"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, arguments.stamp)
    if text == last_run:
        run_date = os.stat(done).st_mtime_ns
        os.utime(arguments.stamp, ns=(run_date, run_date))


if __name__ == "__main__":
    main()
