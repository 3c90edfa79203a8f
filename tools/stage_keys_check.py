# ------------------------------------------------------------
# stage_keys_check.py : stages rebuild on content, not dates
# ------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

THREADS = 8


def flow_stages(work, flow):
    results = f"{flow}/results/sky130hd/defect_detector"
    reports = f"{flow}/reports/sky130hd/defect_detector"
    views = f"{flow}/views/sky130_sram_2kbyte_1rw1r_32x512_8"
    corners = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

    # Name: (file, stages it is built from)
    stages = {
        "synth":        (f"{work}/synth/defect_detector.v", []),
        "counts":       (f"{work}/synth/counts.txt", ["synth"]),
        "m1_src":       (f"{work}/m1/src/.applied", []),
        "difference":   (f"{work}/m1/difference_net.v", []),
        "sram_lib":     (f"{views}_TT_1p8V_25C.lib", []),
        "sram_lef":     (f"{views}.lef", []),
        "place_gp":     (f"{results}/base/3_3_place_gp.odb", ["synth", "sram_lib", "sram_lef"]),
        "place_gp_def": (f"{results}/base/3_3_place_gp.def", ["place_gp"]),
        "place_gp_png": (f"{reports}/base/3_3_place_gp.png", ["place_gp_def", "sram_lef"]),
        "place":        (f"{results}/base/3_place.odb", ["place_gp"]),
        "cts":          (f"{results}/base/4_cts.odb", ["place"]),
        "grt":          (f"{results}/base/5_1_grt.odb", ["cts"]),
        "route":        (f"{results}/base/5_route.odb", ["grt"]),
        "final":        (f"{results}/base/6_final.def", ["route"]),
        "final_gds":    (f"{results}/base/6_final.gds", ["final"]),
        "final_png":    (f"{reports}/base/6_final.png", ["final"]),
    }
    for corner in corners:
        stages[f"rc_{corner}"] = (f"{reports}/base/rc_{corner}.spef", ["final", "sram_lef"])

    # Revision B, metal revisions A1 and B1
    stages["revb_start"] = (f"{results}/revb/6_eco_0_reva.odb", ["final"])
    stages["revb_eco"] = (f"{results}/revb/6_1_fill.odb", ["revb_start", "sram_lib"])
    stages["a1_metal"] = (f"{results}/a1/6_1_fill.odb", ["final", "sram_lib"])
    for variant, first in (("revb", "revb_eco"), ("a1", "a1_metal")):
        stages[f"{variant}_final"] = (f"{results}/{variant}/6_final.def", [first])
    stages["b1_metal"] = (f"{results}/b1/6_1_fill.odb", ["revb_final", "sram_lib"])
    stages["b1_final"] = (f"{results}/b1/6_final.def", ["b1_metal"])
    for variant in ("revb", "a1", "b1"):
        stages[f"{variant}_gds"] = (f"{results}/{variant}/6_final.gds", [f"{variant}_final"])
        stages[f"{variant}_png"] = (f"{reports}/{variant}/6_final.png", [f"{variant}_final"])

    # Hand-off views of revision A; the netlist is written with the abstract
    database = ["final", "final_gds"]
    stages["view_gds"] = (f"{work}/views/revA/defect_detector.gds", database)
    stages["view_abstract"] = (f"{work}/views/revA/defect_detector.lef", database + ["sram_lib"])
    for corner in corners:
        stages[f"view_spef_{corner}"] = (f"{work}/views/revA/defect_detector_{corner}.spef", [f"rc_{corner}"])
    view_spefs = [f"view_spef_{corner}" for corner in corners]
    for mode in ("func", "shift"):
        stages[f"view_sdc_{mode}"] = (f"{work}/views/revA/{mode}.sdc",
                                      database + view_spefs + ["sram_lib", "sram_lef"])
    for corner in corners:
        stages[f"view_lib_{corner}"] = (f"{work}/views/revA/defect_detector_{corner}.lib",
                                        database + [f"view_spef_{corner}", "view_sdc_func", "sram_lib"])
    return stages


# Written by the recipes with their targets
def side_files(work, flow):
    results = f"{flow}/results/sky130hd/defect_detector"
    return [f"{results}/base/6_final.odb", f"{results}/revb/6_final.odb",
            f"{results}/a1/6_final.odb", f"{results}/b1/6_final.odb", f"{work}/views/revA/defect_detector.v"]


def after(stages, first):
    names = {first}
    grown = True
    while grown:
        grown = False
        for name, (_, sources) in stages.items():
            if name not in names and names.intersection(sources):
                names.add(name)
                grown = True
    return names


class Check:
    def __init__(self, repo, work, settings, key_script):
        self.repo = repo
        self.work = work
        self.settings = settings
        self.key_script = key_script
        self.stages = flow_stages(work, settings["FLOW_WORK"])
        self.failures = []

    def make(self, flags, targets, extra=None):
        settings = dict(self.settings, **(extra or {}))
        command = ["make", "--no-print-directory", f"-j{THREADS}"] + flags
        command += [f"{name}={value}" for name, value in settings.items()]
        if self.key_script:
            command.append(f"CONTENT_KEY={self.key_script}")
        return subprocess.run(command + targets, cwd=self.repo, capture_output=True, text=True)

    def targets(self):
        return [path for path, _ in self.stages.values()]

    def fail(self, subject, reason):
        self.failures.append(subject)
        print(f"FAIL {subject}: {reason}")

    def settle(self, case, question=True):
        run = self.make(["-t"], self.targets())
        if run.returncode != 0:
            self.fail(case, f"make -t exit {run.returncode}: {run.stderr.strip()[-400:]}")
            return False

        # make -t touches one file of a grouped target; the recipe writes both
        abstract = self.stages["view_abstract"][0]
        os.utime(abstract.replace(".lef", ".v"), ns=(time.time_ns(), os.stat(abstract).st_mtime_ns))
        if question:
            run = self.make(["-q"], self.targets())
            if run.returncode != 0:
                self.fail(case, f"make -q exit {run.returncode} right after make -t")
                return False
        return True

    def remade(self, case, extra=None):
        run = self.make(["-n", "--debug=b"], self.targets(), extra)
        if run.returncode != 0:
            self.fail(case, f"make -n exit {run.returncode}: {run.stderr.strip()[-400:]}")
            return None
        paths = set(re.findall(r"Must remake target '([^']+)'", run.stdout))
        return {name for name, (path, _) in self.stages.items() if path in paths}

    def expect(self, case, first, extra=None):
        wanted = after(self.stages, first) if first else set()
        if first:
            path = self.stages[first][0]
            run = self.make(["-q"], [path], extra)
            if run.returncode != 1:
                self.fail(f"{case}, {path}", f"make -q exit {run.returncode}, not 1 (out of date)")
        else:
            run = self.make(["-q"], self.targets(), extra)
            if run.returncode != 0:
                self.fail(case, f"make -q exit {run.returncode}, not 0 (up to date)")
        found = self.remade(case, extra)
        if found is None:
            return
        for name in sorted(wanted - found, key=list(self.stages).index):
            self.fail(f"{case}, {self.stages[name][0]}", "not rebuilt")
        for name in sorted(found - wanted, key=list(self.stages).index):
            self.fail(f"{case}, {self.stages[name][0]}", "rebuilt, though its inputs kept their content")
        if wanted == found:
            print(f"ok   {case}: {len(found)} of {len(self.stages)} stages out of date"
                  + (f", from {os.path.basename(self.stages[first][0])} on" if first else ""))


def key_inputs(work):
    inputs = set()
    for folder, _, names in os.walk(work):
        for name in names:
            if not name.endswith(".key"):
                continue
            with open(os.path.join(folder, name)) as stream:
                section = None
                for line in stream.read().splitlines():
                    if line.startswith("# "):
                        section = line[2:]
                    elif section == "inputs":
                        inputs.add(line.split("  ", 1)[1])
    return {path for path in inputs if not path.endswith(".key")}


def main():
    parser = argparse.ArgumentParser(description="Check that every keyed stage rebuilds on a change of "
                                                 "content or setting and never on a bare touch.")
    parser.add_argument("--work", required=True, help="scratch folder, inside the repository")
    parser.add_argument("--leave-out", metavar="NAME",
                        help="run the keys through a filter that drops every argument ending in NAME")
    args = parser.parse_args()

    repo = os.getcwd()
    work = args.work.rstrip("/")
    started = time.time()
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(f"{work}/plans/moved")

    # Copies of revision C's spare plan, passed by variable
    plan = f"{repo}/{work}/plans/spare_plan.tcl"
    moved = f"{repo}/{work}/plans/moved/spare_plan.tcl"
    for path in (plan, moved):
        shutil.copyfile("flow/revc/spare_plan.tcl", path)

    key_script = None
    if args.leave_out:
        with open(f"{work}/leave_out.py", "w") as stream:
            stream.write("import subprocess, sys\n"
                         "kept = [word for word in sys.argv[2:] if not word.endswith(sys.argv[1])]\n"
                         "sys.exit(subprocess.call([sys.executable, 'tools/content_key.py'] + kept))\n")
        key_script = f"{sys.executable} {work}/leave_out.py {args.leave_out}"

    # Revision C's layout settings in a scratch work folder
    extra_sources = sorted(f"{repo}/flow/revc/{name}" for name in os.listdir("flow/revc")
                           if name.endswith(".tcl") and name not in ("check_floorplan.tcl", "spare_plan.tcl"))
    settings = {
        "FLOW_WORK":          f"{repo}/{work}/flow",
        "FLOW_CONFIG":        f"{repo}/flow/revc/config.mk",
        "FLOW_EXTRA_SOURCES": " ".join(extra_sources),
        "FLOW_SDC":           "constraints/revc/func.sdc",
        "SYNTH_SDC":          "constraints/revc/func.sdc",
        "SYNTH_DIR":          f"{work}/synth",
        "FLOW_NETLIST":       f"{work}/synth/defect_detector.v",
        "SPARE_PLAN":         plan,
        "M1_DIR":             f"{work}/m1",
        "VIEW_WORK":          f"{work}/views",
        "VIEW_REVISIONS":     "revA",
    }
    check = Check(repo, work, settings, key_script)

    # Stand-ins, then dates in build order
    for path in check.targets() + side_files(work, settings["FLOW_WORK"]):
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as stream:
            stream.write(f"stand-in {os.path.basename(path)}\n")
    if not check.settle("build"):
        print("stage-keys-check: the scratch level did not settle")
        return 1
    found = check.remade("build")
    if found:
        check.fail("build", f"make -n rebuilds {len(found)} stages right after make -t")
    print(f"ok   build: {len(check.stages)} stages up to date after make -t")

    # Bare touch of every input
    inputs = key_inputs(work)
    inside = [path for path in inputs if os.path.abspath(path).startswith(repo + os.sep)]
    saved = {path: os.stat(path) for path in inside}
    try:
        for path in inside:
            os.utime(path)
        check.expect(f"touch of {len(inside)} inputs", None)
    finally:
        for path, status in saved.items():
            os.utime(path, ns=(status.st_atime_ns, status.st_mtime_ns))

    # Changed content of the spare plan
    with open(plan, "a") as stream:
        stream.write("# edited copy\n")
    check.expect("spare plan edited", "place")
    shutil.copyfile("flow/revc/spare_plan.tcl", plan)
    check.settle("spare plan restored")

    # Changed settings
    for name, value, first in (("SPARE_PLAN", moved, "place"),
                               ("CLOCK_TAP_SINKS", "120", "cts"),
                               ("NUM_CORES", "4", "place_gp"),
                               ("KCOLS", "5", "synth"),
                               ("MAX_ROUTING_LAYER", "met5", "grt"),
                               ("ECO_THREADS", "4", "revb_eco"),
                               ("M1_SPARE_MIX", "inv_2", "difference")):
        check.expect(f"{name}={os.path.relpath(value) if value.startswith('/') else value}", first, {name: value})
        check.settle(f"{name} restored", question=False)

    # A missing input stops the build and leaves the key as it was
    absent = f"{repo}/{work}/plans/absent.tcl"
    place_key = f"{settings['FLOW_WORK']}/keys/base/3_place.key"
    with open(place_key) as stream:
        before = stream.read()
    run = check.make(["-t"], [check.stages["place"][0]], {"SPARE_PLAN": absent})
    with open(place_key) as stream:
        kept = stream.read() == before
    if run.returncode == 0 or "absent.tcl" not in run.stderr or not kept:
        check.fail("missing spare plan", f"make -t exit {run.returncode}, key kept: {kept}")
    else:
        print(f"ok   missing spare plan: make -t exit {run.returncode}, key kept")
    scratch_key = f"{work}/absent.key"
    run = subprocess.run([sys.executable, "tools/content_key.py", scratch_key, "--files", absent],
                         capture_output=True, text=True)
    if run.returncode != 1 or os.path.exists(scratch_key):
        check.fail("key of a missing file", f"exit {run.returncode}, key written: {os.path.exists(scratch_key)}")
    else:
        print(f"ok   key of a missing file: exit 1, no key ({run.stderr.strip()})")

    seconds = time.time() - started
    if check.failures:
        print(f"stage-keys-check: {len(check.failures)} failures in {seconds:.0f} s")
        return 1
    print(f"stage-keys-check: every stage rebuilds on content and settings alone, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
