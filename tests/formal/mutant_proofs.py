#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_proofs.py
# Equivalence proofs of surviving mutants against the RTL
# ----------------------------------------------------------------------------
# Usage: mutant_proofs.py OUT [NAME ...] [--selftest]

import json
import os
import shutil
import signal
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                    "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"]
TIME_LIMIT = 1800

with open(os.path.join(ROOT, "designs", "kpb_beam.json")) as _fh:
    BEAM_FILES = json.load(_fh)["files"]

# ============================================================================
# Proofs
# ============================================================================
# A lost reset is written as a process of its own without reset, which is
# how the mutation check applies it: the register is still clocked during
# reset. The self-test defines NO_RULE, which takes the assumption out of
# the harness. Proofs marked undecided are run only by name.
PROOFS = {
    "detector_square_reset": {
        "mutant": "rtl/kpb_detector.sv:56: u_detector.v_square is never reset",
        "top": "kpb_detector",
        "files": ["rtl/kpb_detector.sv"],
        "harness": "tests/formal/detector_env.v",
        "multiclock": True,
        "no_init": ["v_square"],
        "edits": [
            ("rtl/kpb_detector.sv", "      v_square <= '0;\n", ""),
            ("rtl/kpb_detector.sv", "      v_square <= square(stage_v);\n", ""),
            ("rtl/kpb_detector.sv", "  assign power =",
             "  always_ff @(posedge clk) v_square <= square(stage_v);\n\n  assign power ="),
        ],
    },
    "gate_control_history_reset": {
        "mutant": "rtl/kpb_gate_control.sv:44: u_gate_control.update_history is never reset",
        "top": "kpb_gate_control",
        "files": ["rtl/kpb_gate_control.sv", "rtl/kpb_clock_gate.sv"],
        "cells": ["tb/models/sg13g2_slgcp_1.v"],
        "harness": "tests/formal/gate_control_env.v",
        "multiclock": True,
        "no_init": ["update_history"],
        "edits": [
            ("rtl/kpb_gate_control.sv",
             "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n"
             "      update_history <= 3'd0;\n    end else begin\n"
             "      update_history <= {update_history[1:0], cfg_update};\n    end\n  end\n",
             "  always_ff @(posedge clk) update_history <= {update_history[1:0], cfg_update};\n"),
        ],
    },
    "record_store_start_reset": {
        "mutant": "rtl/kpb_record_store.sv:81: u_record_store.test_start is never reset",
        "top": "kpb_record_store",
        "files": ["rtl/kpb_record_store.sv", "rtl/kpb_kurtosis.sv", "rtl/kpb_kmul.sv",
                  "rtl/kpb_booth_enc.sv", "rtl/kpb_csbooth.sv", "rtl/kpb_csa_tree.sv",
                  "rtl/kpb_sram_1p_64x64.sv"],
        "harness": "tests/formal/record_store_env.v",
        "multiclock": True,
        "no_init": ["test_start"],
        "undecided": "no result from abc pdr in 25 minutes",
        "edits": [
            ("rtl/kpb_record_store.sv", "      test_start   <= 1'b0;\n", ""),
            ("rtl/kpb_record_store.sv", "      test_start <= load && closed_ok;\n", ""),
            ("rtl/kpb_record_store.sv", "  // ==========================================================================\n  // Kurtosis test\n",
             "  always_ff @(posedge clk) test_start <= load && closed_ok;\n\n"
             "  // ==========================================================================\n  // Kurtosis test\n"),
        ],
    },
    "record_store_write_tag": {
        "mutant": "rtl/kpb_record_store.sv:90: 'load && closed_ok' stuck at 1 in the logic of write_tag",
        "top": "kpb_record_store",
        "files": ["rtl/kpb_record_store.sv", "rtl/kpb_sram_1p_64x64.sv"],
        "cells": ["tests/formal/kurtosis_box.v"],
        "harness": "tests/formal/record_store_tag_env.v",
        "multiclock": False,
        "edits": [
            ("rtl/kpb_record_store.sv", "        write_tag   <= closed_tag;\n", ""),
            ("rtl/kpb_record_store.sv", "      test_start <= load && closed_ok;\n",
             "      test_start <= load && closed_ok;\n      write_tag  <= closed_tag;\n"),
        ],
    },
    "beam_n_min_bit": {
        "mutant": "rtl/kpb_beam.sv:123: bit 2 of the next value of test_n_min inverted",
        "top": "kpb_beam",
        "files": BEAM_FILES,
        "harness": "tests/formal/beam_window_env.v",
        "multiclock": False,
        "undecided": "no result from abc pdr in 25 minutes",
        "edits": [
            ("rtl/kpb_beam.sv", "      test_n_min <= n_min;\n    end\n  end\n",
             "      test_n_min <= n_min ^ 9'd4;\n    end else begin\n"
             "      test_n_min[2] <= !test_n_min[2];\n    end\n  end\n"),
        ],
    },
}


# ============================================================================
# Steps
# ============================================================================
def run(cmd, log, cwd, limit=TIME_LIMIT):
    """Runs one tool; a time-out stops its whole process group."""
    with open(log, "w") as fh:
        proc = subprocess.Popen(cmd, cwd=cwd, stdout=fh, stderr=subprocess.STDOUT,
                                start_new_session=True)
        try:
            return proc.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(proc.pid, signal.SIGTERM)
            proc.wait()
            fh.write("\nstopped after %d s\n" % limit)
            return None


def fail(text):
    print("MUTANT PROOF ERROR: " + text, flush=True)
    sys.exit(2)


def make_gate(proof, work):
    """Copies the module files and applies the mutant, each edit exactly once."""
    gate_dir = os.path.join(work, "gate_rtl")
    os.makedirs(gate_dir, exist_ok=True)
    texts = {}
    for path in proof["files"]:
        with open(os.path.join(ROOT, path)) as fh:
            texts[path] = fh.read()
    for path, old, new in proof["edits"]:
        count = texts[path].count(old)
        if count != 1:
            fail("edit of %s matches %d times: %r" % (path, count, old))
        texts[path] = texts[path].replace(old, new)
    gate_files = []
    for path in proof["files"]:
        target = os.path.join(gate_dir, os.path.basename(path))
        with open(target, "w") as fh:
            fh.write(texts[path])
        gate_files.append(target)
    return gate_files


def side_script(proof, side, files):
    top = proof["top"]
    macros = " ".join(os.path.join(SRAM, m) for m in MACROS)
    cells = " ".join(os.path.join(ROOT, c) for c in proof.get("cells", []))
    lines = [
        "read_verilog -lib -DFUNCTIONAL %s %s" % (macros, cells),
        "read_slang --top %s --ignore-timing --ignore-assertions %s" % (top, " ".join(files)),
        "hierarchy -top " + top,
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "setundef -zero -init",
    ]
    if side == "gate":
        for name in proof.get("no_init", []):
            lines.append("setattr -unset init w:%s" % name)
    # SRAM and clock gate pins become ports, so that both sides read the
    # same word and the miter compares what each side drives into the cell.
    lines += [
        "expose -evert t:RM_IHPSG13_* t:sg13g2_* t:kpb_kurtosis",
        "rename %s %s" % (top, side),
        "write_rtlil %s.il" % side,
    ]
    return "\n".join(lines) + "\n"


def build(proof, work, selftest):
    gold_files = [os.path.join(ROOT, f) for f in proof["files"]]
    gate_files = make_gate(proof, work)

    for side, files in (("gold", gold_files), ("gate", gate_files)):
        with open(os.path.join(work, side + ".ys"), "w") as fh:
            fh.write(side_script(proof, side, files))
        if run(["yosys", "-q", "-l", side + ".log", "-s", side + ".ys"],
               os.path.join(work, side + ".yosys.out"), work) != 0:
            fail("Yosys failed on the %s side, see %s" % (side, os.path.join(work, side + ".log")))

    harness = "%s %s" % (os.path.join(ROOT, proof["harness"]), os.path.join(HERE, "reset_rule.v"))
    define = " -DNO_RULE" if selftest else ""
    with open(os.path.join(work, "miter.ys"), "w") as fh:
        fh.write("read_rtlil gold.il\n"
                 "read_rtlil gate.il\n"
                 "miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter\n"
                 "read_verilog -formal -sv%s %s\n"
                 "hierarchy -top proof_env\n"
                 "proc\n"
                 "flatten\n"
                 "setundef -undriven -anyseq\n"
                 "opt_clean\n"
                 "write_rtlil proof.il\n" % (define, harness))
    if run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"],
           os.path.join(work, "miter.yosys.out"), work) != 0:
        fail("Yosys failed on the miter, see %s" % os.path.join(work, "miter.log"))

    engine = proof.get("engine", "abc pdr")
    with open(os.path.join(work, "proof.sby"), "w") as fh:
        fh.write("[options]\n"
                 "mode prove\n"
                 "multiclock %s\n"
                 "aigsmt z3\n"
                 "\n"
                 "[engines]\n"
                 "%s\n"
                 "\n"
                 "[script]\n"
                 "read_rtlil proof.il\n"
                 "prep -top proof_env\n"
                 "\n"
                 "[files]\n"
                 "proof.il\n" % ("on" if proof.get("multiclock") else "off", engine))


def verdict(work):
    status_file = os.path.join(work, "proof", "status")
    if not os.path.exists(status_file):
        return "ERROR"
    with open(status_file) as fh:
        words = fh.read().split()
    return words[0] if words else "ERROR"


def prove(name, out, selftest):
    proof = PROOFS[name]
    work = os.path.join(out, name + ("_selftest" if selftest else ""))
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    build(proof, work, selftest)
    code = run(["sby", "-f", "proof.sby"], os.path.join(work, "sby.log"), work)
    result = "TIMEOUT" if code is None else verdict(work)
    expected = "FAIL" if selftest else "PASS"
    print("%-33s %-7s %s" % (name + (" selftest" if selftest else ""), result, proof["mutant"]),
          flush=True)
    return result == expected


def main(argv):
    args = [a for a in argv[1:] if not a.startswith("--")]
    selftest = "--selftest" in argv
    if not args:
        fail("usage: mutant_proofs.py OUT [NAME ...] [--selftest]")
    out = os.path.abspath(args[0])
    names = args[1:]
    if not names:
        names = [n for n in PROOFS if "undecided" not in PROOFS[n]]
        for name in PROOFS:
            if name not in names:
                print("%-33s %-7s %s" % (name, "NOT RUN", PROOFS[name]["undecided"]), flush=True)
    for name in names:
        if name not in PROOFS:
            fail("no proof named " + name)
    for tool in ("yosys", "sby", "yosys-abc", "z3"):
        if shutil.which(tool) is None:
            fail("%s is not installed" % tool)
    ok = True
    for name in names:
        ok = prove(name, out, selftest) and ok
    word = "SELFTEST" if selftest else "PROOFS"
    print("MUTANT %s %s" % (word, "PASS" if ok else "FAIL"), flush=True)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
