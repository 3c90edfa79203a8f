#!/usr/bin/env python3
# ------------------------------------------------------------
# run_proofs.py : mutant proofs and their failing controls
# ------------------------------------------------------------

import argparse
import pathlib
import subprocess
import sys
import time

ABC_SCRIPT = "read_aiger {aig}; print_stats; dprove -v -T {pdr_seconds}"

# Cuts, with their sources, models and miter harness
CUTS = {
    "records": dict(top="record_source", rtl=["threshold.v", "record_packer.v"],
                    cut=["formal/record_source.v"], harness="formal/source_miter.sv",
                    harness_top="source_miter", two_phase=False, define=[]),
    "fifo": dict(top="event_fifo", rtl=["clock_gate.v", "event_fifo.v"], cut=[],
                 harness="formal/fifo_miter.sv", harness_top="fifo_miter",
                 two_phase=True, define=[], job="fifo"),
    "fifo_records": dict(top="event_fifo", rtl=["clock_gate.v", "event_fifo.v"], cut=[],
                         harness="formal/fifo_miter.sv", harness_top="fifo_miter",
                         two_phase=True, define=["SEPARATE_RECORDS"], job="fifo"),
    "window": dict(top="window_source", rtl=["clock_gate.v", "row_window.v", "noise_estimator.v"],
                   cut=["formal/window_source.v"], harness="formal/window_miter.sv",
                   harness_top="window_miter", two_phase=True, define=[], job="window"),
    "window_outputs": dict(top="window_source",
                           rtl=["clock_gate.v", "row_window.v", "noise_estimator.v"],
                           cut=["formal/window_source.v"], harness="formal/window_miter.sv",
                           harness_top="window_miter", two_phase=True,
                           define=["OUTPUTS_ONLY"], job="window"),
    "port": dict(top="port_source",
                 rtl=["reset_sync.v", "sync_2ff.v", "reg_bridge.v", "config_regs.v"],
                 cut=["formal/port_source.v"], harness="formal/port_miter.sv",
                 harness_top="port_miter", two_phase=True, define=[], job="port"),
    # Narrowed inputs for the row 22 traces of port.sby, which gate no target
    "port_trace": dict(top="port_source",
                       rtl=["reset_sync.v", "sync_2ff.v", "reg_bridge.v", "config_regs.v"],
                       cut=["formal/port_source.v"], harness="formal/port_miter.sv",
                       harness_top="port_miter", two_phase=True,
                       define=["FIXED_CLOCKS", "HOST_PROTOCOL", "PORT_RESET_ONCE",
                               "CORE_IN_RESET"], job="port"),
    "port_scan": dict(top="port_source",
                      rtl=["reset_sync.v", "sync_2ff.v", "reg_bridge.v", "config_regs.v"],
                      cut=["formal/port_source.v"], harness="formal/port_miter.sv",
                      harness_top="port_miter", two_phase=True,
                      define=["SCAN_MODE_ONE", "FIXED_CLOCKS", "HOST_PROTOCOL",
                              "PORT_RESET_ONCE", "CORE_IN_RESET"], job="port"),
    "resampler": dict(top="resampler_source", rtl=["sample_in.v", "config_regs.v", "resampler.v"],
                      cut=["formal/resampler_source.v"], harness="formal/resampler_miter.sv",
                      harness_top="resampler_miter", two_phase=False, define=[],
                      job="resampler", map_memories=True),
    "resampler_outputs": dict(top="resampler_source",
                              rtl=["sample_in.v", "config_regs.v", "resampler.v"],
                              cut=["formal/resampler_source.v"], harness="formal/resampler_miter.sv",
                              harness_top="resampler_miter", two_phase=False,
                              define=["NO_LEMMAS"], job="resampler", map_memories=True),
    "banks": dict(top="resampler_source", rtl=["sample_in.v", "config_regs.v", "resampler.v"],
                  cut=["formal/resampler_source.v"], harness="formal/resampler_miter.sv",
                  harness_top="resampler_miter", two_phase=False, define=["BANKS"],
                  job="resampler", map_memories=True),
    "banks_invariant": dict(top="resampler_source",
                            rtl=["sample_in.v", "config_regs.v", "resampler.v"],
                            cut=["formal/resampler_source.v"], harness="formal/resampler_miter.sv",
                            harness_top="resampler_miter", two_phase=False,
                            define=["BANKS", "NO_LEMMAS"], job="resampler", map_memories=True),
}

# Entry 8 of the mutant may hold another record than the original's from
# a falling edge to the next rising one, or for as long as it is not
# stored after a reset within a cycle; everything else stays equal
ROW10_LEMMAS = [r"^(?!.*entry\[8\]).*=1",
                r"^\\u_gold\.entry\[8\]\.record$=\u_gold.entry8_settled"]

# The row 16 mutant reads in other cycles, so its read pipeline and
# next_word may differ, as may their copies in the noise estimator three
# cycles later; the harness holds the lemmas on the words in flight
ROW16_LEMMAS = [r"^(?!.*\.(next_word|read_pending|row_en|row_addr|en8|en9|addr8|addr9|"
                r"noise_en|noise_addr)$).*=1"]

# The row 97 mutant also writes the even bank in idle cycles, so its
# even write port, the words it reads back and the even entries of its
# window may differ; the harness holds the lemmas on those. The bank run
# needs only the sample stream and the configuration alike.
ROW97_LEMMAS = [r"^(?!.*\.(even_p0_en|even_half_high|even_half_low|even_p0_addr|even_data|"
                r"even_word|odd_word|prev_window\[[0246]\])$).*=1"]
ROW97_BANK_LEMMAS = [r"\.u_(sample_in|config)\..*=1"]

# Name, mutant row, cut, original, second design, engine, lemmas, expected
PROOFS = [
    ("row102_records", 102, "records", "original", "m102", "dprove", [], "proved"),
    ("row102_fifo", 102, "fifo_records", "original", "original", "sby", [".*=1"], "proved"),
    ("row10_fifo", 10, "fifo", "original_checked", "m10", "sby", ROW10_LEMMAS, "proved"),
    ("row16_window", 16, "window", "original", "m16", "sby", ROW16_LEMMAS, "proved"),
    ("row97_banks", 97, "banks", "original", "m97", "sby", ROW97_BANK_LEMMAS, "proved"),
    ("row97_resampler", 97, "resampler", "original", "m97", "sby", ROW97_LEMMAS, "proved"),
]

# Harmful changes of the same kinds, which must give a counterexample at
# the outputs, or at the invariant that row 97's bank run proves, so the
# controls carry no lemma assertions. The last one keeps the lemmas and
# the bank invariant of row 97's output run, which c97 breaks.
CONTROLS = [
    ("control102_records", 102, "records", "original", "c102", "dprove", [], "failed"),
    ("control102_fifo", 102, "fifo_records", "original", "c10", "sby", [], "failed"),
    ("control10_fifo", 10, "fifo", "original_checked", "c10", "sby", [], "failed"),
    ("control16_window", 16, "window_outputs", "original", "c16", "sby", [], "failed"),
    ("control22_port", 22, "port", "original", "c22", "sby", [], "failed"),
    ("control97_banks", 97, "banks_invariant", "original", "c97", "sby", [], "failed"),
    ("control97_resampler", 97, "resampler_outputs", "original", "c97", "sby", [], "failed"),
    ("control97_window", 97, "resampler", "original", "c97_window", "sby", ROW97_LEMMAS, "failed"),
]

# Runs in which a mutant must differ from the original: row 22 at the
# register port with scan_mode at 0 (a read across two close rst_n
# pulses returns the value from before the first one, or the reset
# value, both of which the interface allows) and with scan_mode at 1
WITNESSES = [
    ("trace22_port", 22, "port_trace", "original", "m22", "sby", [], "failed"),
    ("scan22_port", 22, "port_scan", "original", "m22", "sby", [], "failed"),
]

# Rows whose proof is still open; listed so that the target cannot pass
OPEN = []


def verdict(text):
    if "Networks are equivalent" in text or "DONE (PASS" in text:
        return "proved"
    if "Networks are not equivalent" in text or "DONE (FAIL" in text:
        return "failed"
    return "undecided"


def run(entry, folder, pdr_seconds):
    name, row, cut_name, gold, gate, engine, lemmas, expected = entry
    cut = CUTS[cut_name]
    work = folder / name
    work.mkdir(parents=True, exist_ok=True)
    miter = work / "miter.il"
    aig = work / "miter.aig"
    command = [sys.executable, "formal/build_miter.py", "--top", cut["top"],
               "--rtl", *cut["rtl"], "--models", "formal/cells.v",
               "--gold", str(folder / "rtl" / gold), "--gate", str(folder / "rtl" / gate),
               "--harness", cut["harness"], "--harness-top", cut["harness_top"],
               "--out", str(miter)]
    if engine == "dprove":
        command += ["--aiger", str(aig)]
    if cut["cut"]:
        command += ["--cut", *cut["cut"]]
    if cut["define"]:
        command += ["--define", *cut["define"]]
    if cut["two_phase"]:
        command.append("--two-phase")
    if cut.get("map_memories"):
        command.append("--map-memories")
    if lemmas:
        command += ["--lemmas", *lemmas]
    if subprocess.run(command, stdout=subprocess.DEVNULL).returncode:
        return name, row, expected, "error", 0.0
    start = time.monotonic()
    log = work / f"{engine}.log"
    with open(log, "w") as handle:
        if engine == "dprove":
            script = ABC_SCRIPT.format(aig=aig.name, pdr_seconds=pdr_seconds)
            subprocess.run(["yosys-abc", "-c", script], cwd=work, stdout=handle,
                           stderr=subprocess.STDOUT)
        else:
            # The job file names its inputs from the formal folder
            prefix = pathlib.Path("..") / folder / "runs" / cut["job"]
            subprocess.run(["sby", "-f", "--prefix", str(prefix), cut["job"] + ".sby", name],
                           cwd="formal", stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    return name, row, expected, verdict(log.read_text()), seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", default="build/formal")
    parser.add_argument("--controls", action="store_true")
    parser.add_argument("--witnesses", action="store_true")
    parser.add_argument("--pdr-seconds", type=int, default=900)
    args = parser.parse_args()
    folder = pathlib.Path(args.dir)
    entries = CONTROLS if args.controls else WITNESSES if args.witnesses else PROOFS
    good = True
    for entry in entries:
        name, row, expected, result, seconds = run(entry, folder, args.pdr_seconds)
        ok = result == expected
        good = good and ok
        print(f"{name:22s} row {row:3d}  {result:9s} expected {expected:7s} "
              f"{seconds:7.1f} s  {'ok' if ok else 'WRONG'}")
    if not args.controls and not args.witnesses:
        for row, what in OPEN:
            good = False
            print(f"{'open':22s} row {row:3d}  undecided ({what}), no proof")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
