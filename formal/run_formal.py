#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_formal.py
# Equivalence proofs of surviving mutants
# ----------------------------------------------------------------------
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ======================================================================
# Proofs
# ======================================================================

# Each proof compares the RTL with a copy that carries one change, in a
# miter under formal/. The survivor's change must prove equal and the
# bad change, which alters an output, must fail.
PROOFS = [
    dict(
        name="slice_timer_done",
        mutant="slice 5, third frame timer's done stuck at 0",
        miter="formal/frame_timer_miter.sv",
        top="frame_timer_miter",
        files=["rtl/slice/frame_timer.sv"],
        module="frame_timer",
        source="rtl/slice/frame_timer.sv",
        old="  assign done = (count == 5'(LENGTH));\n",
        mutant_text="  assign done = 1'b0;\n",
        bad_text="  assign done = (count == 5'(LENGTH - 1));\n",
        multiclock=False,
    ),
    dict(
        name="top_evaluator_u21",
        mutant="top 6, bit 21 of u inverted on the hold path",
        miter="formal/evaluator_miter.sv",
        top="evaluator_miter",
        files=["rtl/common/clock_gate.sv", "tb/models/sg13g2_slgcp_1.v", "rtl/top/prefix_adder.sv",
               "rtl/top/booth_multiplier.sv", "rtl/top/model_evaluator.sv"],
        module="model_evaluator",
        source="rtl/top/model_evaluator.sv",
        old="    if (load_u) begin\n      u_value <= frame_value - table_word[31:0];\n    end\n",
        mutant_text="    if (load_u) begin\n      u_value <= frame_value - table_word[31:0];\n    end else begin\n"
                    "      u_value <= u_value ^ 32'h0020_0000;\n    end\n",
        bad_text="    if (load_u) begin\n      u_value <= (frame_value - table_word[31:0]) ^ 32'h0020_0000;\n    end\n",
        multiclock=True,
    ),
]


# ======================================================================
# One run
# ======================================================================

def mutant_copy(proof, text, target):
    source = (ROOT / proof["source"]).read_text()
    if source.count(proof["old"]) != 1:
        raise SystemExit(f"run_formal: the text to change is not found once in {proof['source']}")
    source = source.replace(proof["old"], text)
    source, renamed = re.subn(rf"\bmodule\s+{proof['module']}\b", f"module {proof['module']}_mutant", source)
    if renamed != 1:
        raise SystemExit(f"run_formal: module {proof['module']} not found in {proof['source']}")
    target.write_text(source)


def run(proof, kind, text, folder, timeout):
    work = folder / f"{proof['name']}_{kind}"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    mutant_copy(proof, text, work / "mutant.sv")
    files = [ROOT / name for name in proof["files"]] + [work / "mutant.sv", ROOT / proof["miter"]]
    names = " ".join(path.name for path in files)
    script = "\n".join([
        "[options]",
        "mode prove",
        f"multiclock {'on' if proof['multiclock'] else 'off'}",
        f"timeout {timeout}",
        "",
        "[engines]",
        "abc pdr",
        "",
        "[script]",
        f"read_slang --top {proof['top']} {names}",
        f"prep -top {proof['top']}",
        "",
        "[files]",
        *[str(path) for path in files],
        "",
    ])
    (work / "proof.sby").write_text(script)
    start = time.time()
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True)
    (work / "sby.log").write_text(result.stdout + result.stderr)
    status_file = work / "proof" / "status"
    words = status_file.read_text().split() if status_file.exists() else []
    status = words[0] if words else "ERROR"
    return status, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Proves surviving mutants equal to the RTL")
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"), help="work folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each proof")
    parser.add_argument("proofs", nargs="*", help="proofs to run, all when none is named")
    arguments = parser.parse_args()
    if shutil.which("sby") is None:
        print("FORMAL FAIL sby not found")
        return 1

    folder = Path(arguments.out).resolve()
    chosen = [proof for proof in PROOFS if not arguments.proofs or proof["name"] in arguments.proofs]
    if not chosen:
        print("FORMAL FAIL no proof of that name")
        return 1
    failed = 0
    for proof in chosen:
        for kind, text, wanted in (("mutant", proof["mutant_text"], "PASS"), ("bad", proof["bad_text"], "FAIL")):
            status, seconds = run(proof, kind, text, folder, arguments.timeout)
            verdict = "ok" if status == wanted else "WRONG"
            failed += verdict != "ok"
            print(f"{proof['name']:20s} {kind:6s} {status:8s} expected {wanted:4s} {verdict:5s} "
                  f"({seconds:.0f} s) {proof['mutant'] if kind == 'mutant' else 'non-equivalent change'}")
    print("FORMAL PASS" if not failed else f"FORMAL FAIL {failed} proofs gave the wrong result")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
