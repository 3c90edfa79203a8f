#!/usr/bin/env python3
# ------------------------------------------------------------
# build_miter.py : flattened original and mutant miter
# ------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys

FLOP_TYPES = ("$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce",
              "$dlatch", "$adlatch", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$ff")


def yosys_script(args, gold, gate):
    lines = []
    for side, folder in (("gold", gold), ("gate", gate)):
        sources = [str(folder / name) for name in args.rtl] + args.cut
        lines += [
            "read_verilog " + " ".join(args.models),
            "read_verilog -formal " + " ".join(sources),
            f"chparam {args.params} {args.top}" if args.params else "",
            f"hierarchy -top {args.top}",
            "proc",
            "memory -nomap" if args.map_memories else "",
            "memory_map" if args.map_memories else "",
            "flatten",
            f"rename {args.top} {side}",
            f"design -stash {side}",
        ]
    lines += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "read_verilog -formal " + "".join(f"-D{name} " for name in args.define) + args.harness,
        f"hierarchy -top {args.harness_top}",
        "proc",
        "flatten",
        "opt_clean",
        "clk2fflogic" if args.two_phase else "",
        "opt_clean" if args.two_phase else "",
        f"write_rtlil {args.out}.raw",
    ]
    return "\n".join(line for line in lines if line) + "\n"


def parse_flops(text, two_phase):
    # Cell type, name, register name and Q connection of every flip-flop
    # and latch. After clk2fflogic a register's held value is the $ff
    # whose D is the register's own wire.
    flops = []
    for match in re.finditer(r"\n  cell (\S+) (\S+)\n(.*?)\n  end", text, re.S):
        kind, name, body = match.groups()
        if kind not in FLOP_TYPES:
            continue
        q = re.search(r"^    connect \\Q (.+)$", body, re.M)
        d = re.search(r"^    connect \\D (.+)$", body, re.M)
        if not q:
            continue
        q = q.group(1).strip()
        if two_phase:
            if kind == "$ff" and d and d.group(1).strip().startswith("\\u_"):
                flops.append((kind, name, d.group(1).strip(), q))
        else:
            flops.append((kind, name, q, q))
    if two_phase:
        flops = held_values(text, flops)
    return flops


def held_values(text, flops):
    # A register's wire can also be the sampled input of the register
    # after it. Of the $ff cells sharing a D wire, the held value is the
    # one whose Q reaches that wire through the multiplexers.
    keys = [key for kind, name, key, q in flops]
    shared = {key for key in keys if keys.count(key) > 1}
    if not shared:
        return flops
    inputs = {}
    for match in re.finditer(r"\n  cell \$mux \S+\n(.*?)\n  end", text, re.S):
        body = match.group(1)
        y = re.search(r"^    connect \\Y (.+)$", body, re.M).group(1).strip()
        inputs[y] = [re.search(rf"^    connect \\{port} (.+)$", body, re.M).group(1).strip()
                     for port in ("A", "B")]

    def reaches(wire, q, depth=4):
        if wire == q:
            return True
        return depth > 0 and any(reaches(source, q, depth - 1) for source in inputs.get(wire, []))

    return [flop for flop in flops if flop[2] not in shared or reaches(flop[2], flop[3])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--params", default="")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--cut", nargs="*", default=[])
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--harness-top", required=True)
    parser.add_argument("--define", nargs="*", default=[])
    parser.add_argument("--lemmas", nargs="*", default=[],
                        help="REGEX=GUARD: assert gold and mutant copies equal where GUARD")
    parser.add_argument("--out", required=True)
    parser.add_argument("--aiger")
    parser.add_argument("--two-phase", action="store_true")
    parser.add_argument("--map-memories", action="store_true",
                        help="turn the cut's memories into registers, so that they pair")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    script = out.with_suffix(".ys")
    script.write_text(yosys_script(args, pathlib.Path(args.gold), pathlib.Path(args.gate)))
    log = out.with_suffix(".log")
    with open(log, "w") as handle:
        if subprocess.run(["yosys", "-q", "-s", str(script)], stdout=handle, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"build_miter: yosys failed, see {log}")

    text = pathlib.Path(f"{args.out}.raw").read_text()
    flops = parse_flops(text, args.two_phase)
    gate_q = {key: (name, q) for kind, name, key, q in flops if "\\u_gate." in key}
    gate_cells = {name: kind for kind, name, key, q in flops}

    # No clock edge in the first step: each sampled clock starts high
    if args.two_phase:
        text = re.sub(r"\n(  wire (?:width \d+ )?(\S*sample_control_edge\S*#sampled\S*))\n",
                      lambda m: f"\n  attribute \\init 1'1\n{m.group(1)}\n", text)
    lemmas = []
    for spec in args.lemmas:
        pattern, guard = spec.split("=", 1)
        lemmas.append((re.compile(pattern), guard))

    # Shared power-up state: in the first step each register and latch of
    # the mutant shows its twin's value, so both copies start alike
    cells = ["  wire $pair$initstate", "  cell $initstate $pair$initstate_cell",
             "    connect \\Y $pair$initstate", "  end"]
    pairs = 0
    unpaired = []
    asserted = 0
    for kind, name, key, q in flops:
        if "\\u_gold." not in key:
            continue
        twin_key = key.replace("\\u_gold.", "\\u_gate.")
        if twin_key not in gate_q:
            unpaired.append(key)
            continue
        twin_cell, twin = gate_q[twin_key]
        width = re.search(r"parameter \\WIDTH (\d+)", text[text.index(f"cell {kind} {name}\n"):]).group(1)
        pairs += 1
        raw = f"$pair$raw${pairs}"
        eq = f"$pair$eq${pairs}"
        start = text.index(f"  cell {gate_cells[twin_cell]} {twin_cell}\n")
        finish = text.index("\n  end", start)
        body = text[start:finish].replace(f"    connect \\Q {twin}", f"    connect \\Q {raw}")
        text = text[:start] + body + text[finish:]
        cells += [
            f"  wire width {width} {raw}",
            f"  cell $mux $pair$init${pairs}",
            f"    parameter \\WIDTH {width}",
            f"    connect \\A {raw}", f"    connect \\B {q}",
            "    connect \\S $pair$initstate", f"    connect \\Y {twin}",
            "  end",
            f"  wire {eq}",
            f"  cell $eq $pair$eq_cell${pairs}",
            "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {width}", f"    parameter \\B_WIDTH {width}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {key}", f"    connect \\B {twin_key}", f"    connect \\Y {eq}",
            "  end",
        ]
        for pattern, guard in lemmas:
            if pattern.search(key):
                asserted += 1
                enable = "1'1" if guard == "1" else guard
                cells += [
                    f"  cell $assert $pair$lemma${asserted}",
                    f"    connect \\A {eq}", f"    connect \\EN {enable}",
                    "  end",
                ]
    # Harness wires that show a signal inside either copy
    for match in re.finditer(r'\n  attribute \\probe "([^"]+)"\n(?:  attribute .*\n)*'
                             r'  wire (?:\S+ )*(\S+)\n', text):
        path, wire = match.groups()
        if not re.search(rf"\n  wire (?:\S+ )*{re.escape(chr(92) + path)}\n", text):
            sys.exit(f"build_miter: no wire {path} for probe {wire}")
        cells.append(f"  connect {wire} \\{path}")

    # Wires go first, since RTLIL names a wire before its use
    marker = f"module \\{args.harness_top}\n"
    start = text.index(marker) + len(marker)
    wires = [line for line in cells if line.startswith("  wire ")]
    rest = [line for line in cells if not line.startswith("  wire ")]
    text = text[:start] + "\n".join(wires) + "\n" + text[start:]
    finish = text.index("\nend\n", start)
    text = text[:finish] + "\n" + "\n".join(rest) + text[finish:]
    out.write_text(text)
    if args.aiger:
        flow = [f"read_rtlil {out}", f"hierarchy -top {args.harness_top}",
                "" if args.two_phase else "async2sync",
                "opt_clean", "dffunmap", "setundef -undriven -anyseq",
                "opt -fast -nodffe -nosdff", "techmap", "opt -fast -nodffe -nosdff",
                "dffunmap", "aigmap", "opt_clean",
                f"write_aiger -zinit {args.aiger}"]
        flow = [step for step in flow if step]
        aiger_log = pathlib.Path(args.aiger).with_suffix(".log")
        with open(aiger_log, "w") as handle:
            if subprocess.run(["yosys", "-q", "-p", "; ".join(flow)], stdout=handle,
                              stderr=subprocess.STDOUT).returncode:
                sys.exit(f"build_miter: AIGER step failed, see {aiger_log}")
    print(f"build_miter: {pairs} register pairs, {asserted} lemma assertions, "
          f"{len(unpaired)} registers of the original without a twin")
    for q in unpaired:
        print(f"build_miter: no twin for {q}")


if __name__ == "__main__":
    main()
