#!/usr/bin/env python3
# stage staleness of flow/flow.mk on fake results: a checkout with new dates
# reruns nothing, and a changed input reruns exactly the stages that read it
# and the ones after them

import argparse
import os
import shlex
import shutil
import subprocess
import sys
import tempfile

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GOALS = ["slice-gp", "slice-abstract", "top-grt", "top-eco2"]

SLICE = ["netlist", "synth", "floorplan", "gp", "place", "cts", "grt", "route", "final", "eco", "eco2", "abstract"]
TOP = ["netlist", "synth", "floorplan", "place", "cts", "grt", "route", "final", "eco", "eco2"]


def slice_from(stage):
    return {f"slice-{name}" for name in SLICE[SLICE.index(stage):]}


def top_from(stage):
    return {f"top-{name}" for name in TOP[TOP.index(stage):]}


EVERY_STAGE = slice_from("netlist") | top_from("netlist")

# ORFS targets of each stage, in this flow and in the date-based one before it
TARGETS = {
    "do-yosys-canonicalize do-yosys": "netlist",
    "do-1_synth": "synth",
    "synth": "synth",
    "do-floorplan": "floorplan",
    "floorplan": "floorplan",
    "do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp": "gp",
    "3_3_place_gp": "gp",
    "do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc": "place",
    "do-place": "place",
    "place": "place",
    "do-cts": "cts",
    "cts": "cts",
    "do-grt": "grt",
    "grt": "grt",
    "do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc": "route",
    "grt route": "route",
    "do-finish do-gds": "final",
    "finish": "final",
    "do-6_report do-gds": "eco",
}
RUN_SCRIPTS = {"slice_eco.tcl": "eco", "slice_eco2.tcl": "eco2", "top_eco.tcl": "eco", "top_eco_shift.tcl": "eco", "top_eco_slack.tcl": "eco", "top_eco2.tcl": "eco2", "top_eco2_route.tcl": "eco2",
               "slice_views.tcl": "abstract"}
LEVELS = {"flow/fsu_slice/config.mk": "slice", "flow/fsu_top/config.mk": "top"}

RESULTS = ["1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc", "1_synth.odb", "1_synth.sdc",
           "2_floorplan.odb", "2_floorplan.sdc", "3_3_place_gp.odb", "3_place.odb", "3_place.sdc",
           "4_cts.odb", "4_cts.sdc", "5_1_grt.odb", "5_1_grt.sdc", "5_route.odb", "5_route.sdc",
           "6_final.odb", "6_final.sdc", "6_final.spef", "6_final.v", "6_final.gds"]
ECO_RESULTS = ["6_1_fill.odb", "6_1_fill.sdc", "6_final.odb", "6_final.sdc", "6_final.spef", "6_final.v",
               "6_final.gds"]
SLICE_VIEWS = ["fsu_slice.lef"] + [f"fsu_slice_{corner}.{kind}" for corner in ("slow", "typ", "fast")
                                   for kind in ("lib", "insertion")]
SLICE_BASE = "flow/slice/results/asap7/fsu_slice/base"
SLICE_ECO = "flow/slice/results/asap7/fsu_slice/eco"
SLICE_ECO2 = "flow/slice/results/asap7/fsu_slice/eco2"
TOP_ECO = "flow/top/results/asap7/fsu_top/eco"


def stage_of(line):
    words = shlex.split(line)[2:]
    settings = {}
    targets = []
    skip = False
    for word in words:
        if skip:
            skip = False
        elif word == "-o":
            skip = True
        elif "=" in word:
            name, value = word.split("=", 1)
            settings[name] = value
        else:
            targets.append(word)
    level = LEVELS.get(settings.get("DESIGN_CONFIG"), "unknown")
    joined = " ".join(targets)
    if joined == "run":
        stage = RUN_SCRIPTS.get(os.path.basename(settings.get("RUN_SCRIPT", "")))
        # a first-round script run on the first round's own variant is a step of the second round
        if stage == "eco" and settings.get("FLOW_VARIANT") == "eco":
            stage = "eco2"
    else:
        stage = TARGETS.get(joined)
        # the second ECO round's report and GDS are those of its own variant
        if stage == "eco" and settings.get("FLOW_VARIANT") == "eco2":
            stage = "eco2"
    return f"{level}-{stage or 'unknown:' + joined}"


def scheduled(tree, dry_run, settings=()):
    command = ["make", "--no-print-directory", "-f", "flow/flow.mk", *GOALS, "ORFS=echo orfs",
               "FLAT_STA=echo flat-sta", f"PYTHON_EXE={sys.executable}", *settings]
    if dry_run:
        command.insert(1, "-n")
    environment = {name: value for name, value in os.environ.items() if not name.startswith("MAKE")}
    result = subprocess.run(command, cwd=tree, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        return None, result.stdout + result.stderr
    stages = {stage_of(line) for line in result.stdout.splitlines() if line.startswith("echo orfs ")}
    return stages, result.stderr


def checkout(tree, cache, flow_mk):
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard", "-z"], cwd=REPOSITORY,
                            capture_output=True, check=True).stdout.decode().split("\0")
    for path in filter(None, listed):
        source = os.path.join(REPOSITORY, path)
        if os.path.isfile(source) and not path.startswith("build/"):
            os.makedirs(os.path.join(tree, os.path.dirname(path)), exist_ok=True)
            shutil.copyfile(source, os.path.join(tree, path))
    shutil.copyfile(flow_mk, os.path.join(tree, "flow", "flow.mk"))
    os.symlink(cache, os.path.join(tree, "build"))


def fake_results(cache):
    folders = {SLICE_BASE: RESULTS, SLICE_ECO: ECO_RESULTS, SLICE_ECO2: ECO_RESULTS + SLICE_VIEWS,
               "flow/top/results/asap7/fsu_top/base": RESULTS, "flow/top/results/asap7/fsu_top/eco": ECO_RESULTS,
               "flow/top/results/asap7/fsu_top/eco2": ECO_RESULTS}
    for folder, names in folders.items():
        os.makedirs(os.path.join(cache, folder), exist_ok=True)
        for name in names:
            with open(os.path.join(cache, folder, name), "w") as stream:
                stream.write(f"{folder}/{name}\n")


def age(cache, seconds):
    # every date in the cache moves back by the same amount, so their order stands
    for folder, _, names in os.walk(cache):
        for name in names:
            path = os.path.join(folder, name)
            status = os.stat(path)
            os.utime(path, ns=(status.st_atime_ns - seconds * 10**9, status.st_mtime_ns - seconds * 10**9))


class Edit:
    def __init__(self, path, old=None, new=None):
        self.path = path
        self.old = old
        self.new = new

    def apply(self):
        self.saved = open(self.path).read()
        if self.old is None:
            text = self.saved + "\n# changed content\n"
        else:
            if self.old not in self.saved:
                raise SystemExit(f"check_staleness: {self.old!r} not in {self.path}")
            text = self.saved.replace(self.old, self.new, 1)
        with open(self.path, "w") as stream:
            stream.write(text)

    def revert(self):
        with open(self.path, "w") as stream:
            stream.write(self.saved)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-mk", default=os.path.join(REPOSITORY, "flow", "flow.mk"))
    arguments = parser.parse_args()
    flow_mk = os.path.abspath(arguments.flow_mk)
    failures = 0

    def expect(name, tree, wanted, dry_run=True, settings=()):
        nonlocal failures
        stages, log = scheduled(tree, dry_run, settings)
        if stages is None:
            failures += 1
            print(f"FAIL {name}: make failed\n{log}")
        elif stages != wanted:
            failures += 1
            print(f"FAIL {name}: scheduled {' '.join(sorted(stages)) or 'nothing'}")
            print(f"     expected {' '.join(sorted(wanted)) or 'nothing'}")
            print(f"     missing {' '.join(sorted(wanted - stages)) or '-'}; extra {' '.join(sorted(stages - wanted)) or '-'}")
        else:
            print(f"pass {name}: {' '.join(sorted(stages)) or 'nothing'}")

    with tempfile.TemporaryDirectory(prefix="staleness.") as scratch:
        # CI's targets on an empty build
        empty = os.path.join(scratch, "empty")
        os.makedirs(os.path.join(scratch, "empty_cache"))
        checkout(empty, os.path.join(scratch, "empty_cache"), flow_mk)
        command = ["make", "-n", "--no-print-directory", "-f", "flow/flow.mk", "slice-gp", "top-netlist",
                   "ORFS=echo orfs", f"PYTHON_EXE={sys.executable}"]
        result = subprocess.run(command, cwd=empty, capture_output=True, text=True)
        stages = {stage_of(line) for line in result.stdout.splitlines() if line.startswith("echo orfs ")}
        wanted = {"slice-netlist", "slice-synth", "slice-floorplan", "slice-gp", "top-netlist"}
        if result.returncode != 0 or stages != wanted:
            failures += 1
            print(f"FAIL empty build: scheduled {' '.join(sorted(stages))}\n{result.stderr}")
        else:
            print(f"pass empty build, CI targets: {' '.join(sorted(stages))}")

        # every stage once on fake results, then the same checkout again
        cache = os.path.join(scratch, "cache")
        first = os.path.join(scratch, "first")
        fake_results(cache)
        checkout(first, cache, flow_mk)
        expect("first run", first, EVERY_STAGE, dry_run=False)
        expect("same checkout again", first, set(), dry_run=False)

        # a fresh checkout, every file newer than the cache it is given
        age(cache, 86400)
        tree = os.path.join(scratch, "fresh")
        checkout(tree, cache, flow_mk)
        expect("fresh checkout, make -n", tree, set())
        expect("fresh checkout, make", tree, set(), dry_run=False)

        in_tree = lambda path: os.path.join(tree, path)
        in_cache = lambda path: os.path.join(cache, path)
        cases = [
            ("slice floorplan hook slice_pdn.tcl", Edit(in_tree("flow/scripts/slice_pdn.tcl")),
             slice_from("floorplan")),
            ("top geometry, sourced by the top's floorplan hooks and by the tree stage's hook of both levels",
             Edit(in_tree("flow/scripts/top_geometry.tcl")), slice_from("cts") | top_from("floorplan")),
            ("top detail route hook", Edit(in_tree("flow/scripts/top_detail_route.tcl")), top_from("route")),
            ("slice margin blockages, sourced by the top's global route hook",
             Edit(in_tree("flow/scripts/top_slice_margins.tcl")), top_from("grt")),
            ("top FSU_CLOCK_CHAIN_UM", Edit(in_tree("flow/fsu_top/config.mk"), "FSU_CLOCK_CHAIN_UM = 120",
                                            "FSU_CLOCK_CHAIN_UM = 100"), top_from("cts")),
            ("detail placement hook of both levels", Edit(in_tree("flow/scripts/place_repair.tcl")),
             slice_from("place") | top_from("place")),
            ("clock tree hook of both levels", Edit(in_tree("flow/scripts/cts_post.tcl")),
             slice_from("cts") | top_from("cts")),
            ("slice ECO script", Edit(in_tree("flow/scripts/slice_eco.tcl")), slice_from("eco")),
            ("slice second ECO script", Edit(in_tree("flow/scripts/slice_eco2.tcl")), slice_from("eco2")),
            ("ECO routing, sourced by both ECOs", Edit(in_tree("flow/scripts/eco_route.tcl")),
             slice_from("eco") | top_from("eco")),
            ("RTL file", Edit(in_tree("rtl/fsu_arbiter.sv")), EVERY_STAGE),
            ("RTL file of the top alone", Edit(in_tree("rtl/fsu_issue.sv")), top_from("netlist")),
            ("top port constraints", Edit(in_tree("constraints/fsu_top.ports.sdc")), top_from("netlist")),
            ("slice PLACE_DENSITY", Edit(in_tree("flow/fsu_slice/config.mk"), "PLACE_DENSITY    = 0.62",
                                         "PLACE_DENSITY    = 0.60"), slice_from("floorplan")),
            ("top FSU_ECO_HOLD_MARGIN", Edit(in_tree("flow/fsu_top/config.mk"), "FSU_ECO_HOLD_MARGIN = 8",
                                             "FSU_ECO_HOLD_MARGIN = 9"), top_from("eco")),
            ("top MAX_ROUTING_LAYER", Edit(in_tree("flow/fsu_top/config.mk"), "MAX_ROUTING_LAYER = M7",
                                           "MAX_ROUTING_LAYER = M6"), top_from("floorplan")),
            ("comment in the slice config", Edit(in_tree("flow/fsu_slice/config.mk")), set()),
            ("slice LEF", Edit(in_cache(f"{SLICE_ECO2}/fsu_slice.lef")), top_from("synth")),
            ("slice slow Liberty", Edit(in_cache(f"{SLICE_ECO2}/fsu_slice_slow.lib")), top_from("synth")),
            ("slice fast Liberty", Edit(in_cache(f"{SLICE_ECO2}/fsu_slice_fast.lib")), top_from("synth")),
            ("slice typical Liberty, which the top's flow never reads",
             Edit(in_cache(f"{SLICE_ECO2}/fsu_slice_typ.lib")), set()),
            ("slice insertion delay", Edit(in_cache(f"{SLICE_ECO2}/fsu_slice_slow.insertion")), top_from("cts")),
            ("slice GDS", Edit(in_cache(f"{SLICE_ECO2}/6_final.gds")), top_from("final")),
            ("placed slice database", Edit(in_cache(f"{SLICE_BASE}/3_place.odb")), slice_from("cts")),
            ("slice database after the first ECO round", Edit(in_cache(f"{SLICE_ECO}/6_final.odb")),
             slice_from("eco2")),
            ("top second ECO script", Edit(in_tree("flow/scripts/top_eco2.tcl")), {"top-eco2"}),
            ("flat timing, whose hold lists the top's second ECO round reads",
             Edit(in_tree("scripts/flat_sta.tcl")), {"top-eco2"}),
            ("top database after the first ECO round", Edit(in_cache(f"{TOP_ECO}/6_final.odb")), {"top-eco2"}),
            ("port leaf delay, sourced by the top's second ECO round",
             Edit(in_tree("flow/scripts/port_leaf_delay.tcl")), {"top-eco2"}),
            ("port register step, sourced by the top's tree stage and both ECO rounds",
             Edit(in_tree("flow/scripts/port_registers.tcl")), top_from("cts")),
            ("slow-corner slack and arrival session, run by both top ECO rounds",
             Edit(in_tree("flow/scripts/top_eco_slack.tcl")), top_from("eco")),
            ("shift hold session, run by both top ECO rounds",
             Edit(in_tree("flow/scripts/top_eco_shift.tcl")), top_from("eco")),
            ("route session of the top's second ECO round",
             Edit(in_tree("flow/scripts/top_eco2_route.tcl")), {"top-eco2"}),
        ]
        for name, edit, wanted in cases:
            edit.apply()
            expect(name, tree, wanted)
            edit.revert()
            expect(f"{name}, put back", tree, set(), dry_run=False)

        expect("synthesis don't-use list", tree, EVERY_STAGE,
               settings=["SYNTH_DONT_USE=*x1p*_ASAP7* *_ASAP7_75t_SL"])
        synth_dont_use = subprocess.run(["make", "-s", "-f", "flow/flow.mk", "--eval=synth-dont-use: ; @echo $(SYNTH_DONT_USE)",
                                         "synth-dont-use"], cwd=tree, capture_output=True, text=True).stdout.strip()
        expect("layout don't-use list", tree, slice_from("floorplan") | top_from("floorplan"),
               settings=["DONT_USE=*x1p*_ASAP7*", f"SYNTH_DONT_USE={synth_dont_use}"])

    print(f"check_staleness: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
