#!/usr/bin/env python3
# ============================================================================
# prove_mutants.py : equivalence proofs of the surviving mutants
# ============================================================================

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
FORMAL = ROOT / "tests" / "formal"


# ---------------------------------------------------------------- mutations
def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"prove_mutants: {where}: expected one '{old.strip()}', found {count}")
    return text.replace(old, new)


def rename_module(text, module):
    return replace_once(text, f"module {module}\n", f"module {module}_mutant\n", module)


# A lost reset keeps the register's update on the clock edge only
def drop_reset(text, module, signal, clock):
    reset_line = re.compile(rf"^\s*{re.escape(signal)}\s*<=\s*[^;]*'[^;]*;\n", re.M)
    resets = reset_line.findall(text)
    if len(resets) != 1:
        sys.exit(f"prove_mutants: {module}: expected one reset of {signal}, found {len(resets)}")
    text = text.replace(resets[0], "")
    update_line = re.compile(rf"^\s*{re.escape(signal)}\s*<=\s*([^;]*);\n", re.M)
    updates = update_line.findall(text)
    if len(updates) != 1:
        sys.exit(f"prove_mutants: {module}: expected one update of {signal}, found {len(updates)}")
    text = update_line.sub("", text)
    block = (f"  always_ff @(posedge {clock}) begin\n"
             f"    {signal} <= {updates[0]};\n"
             f"  end\n\n")
    return replace_once(text, "endmodule", block + "endmodule", module)


def slot_end_stuck(slot):
    def edit(text):
        old = "(level_before[slot] == (count_edge_end[slot] ? step_t'(1) : step_t'(0)))"
        new = (f"(level_before[slot] == ((slot == {slot} ? 1'b0 : count_edge_end[slot])"
               f" ? step_t'(1) : step_t'(0)))")
        return replace_once(text, old, new, "rlw_coverage_merge")
    return edit


def raster_toggle_unreset(text):
    return drop_reset(text, "rlw_rasterizer", "row_done_toggle", "raster_clk")


def raster_toggle_every_word(text):
    return replace_once(text,
                        "row_done_toggle ^ (fifo_write_valid & write_last)",
                        "row_done_toggle ^ fifo_write_valid",
                        "rlw_rasterizer")


def lane_enable_unreset(text):
    return drop_reset(text, "rlw_clock_control", "lane_clock_on", "core_clk")


def queue_enable_stuck(text):
    return replace_once(text,
                        "queue_clock_on  <= queue_wake_b;",
                        "queue_clock_on  <= 1'b0;",
                        "rlw_clock_control")


# ---------------------------------------------------------------- proofs
PACKAGE = ["rlw_pkg.sv", "rlw_sync.sv"]

ENGINE = PACKAGE + ["rlw_clock_gate.sv", "rlw_reset_sync.sv", "rlw_clock_control.sv",
                    "rlw_stream_in.sv", "rlw_row_queue.sv", "rlw_mesh_store.sv",
                    "rlw_row_interp.sv", "rlw_offset_table.sv", "rlw_booth_rows.sv",
                    "rlw_edge_lane.sv", "rlw_sort_window.sv", "rlw_coverage_merge.sv",
                    "rlw_rasterizer.sv", "rlw_pixel_fifo.sv", "rlw_ahb_regs.sv", "rlw_engine.sv"]

# The lane clock proof compares gated clocks only out of reset. These checks
# on the design's netlist show that a lane_clk edge in reset changes nothing
# and that the enable reaches nothing but its gate.
LANE_CLOCK_LOADS = """
select -set lane_gate w:u_clock_control.u_gate_lane.u_cell.enable_sampled %co1 t:$and %i
select -set lane_net @lane_gate %co1 w:* %i
select -set lane_loads @lane_net %co1 c:* %i
select -set reset_net c:$driver$u_reset_sync.u_core.stage2 %co1 w:* %i %co1 t:$mux %i %co1 w:* %i
select -set enable_net c:$driver$u_clock_control.lane_clock_on %co1 w:* %i
select -assert-count 1 @lane_gate
select -assert-count 1 @lane_net
select -assert-count 1 @reset_net
select -assert-count 1 @enable_net
select -assert-min 1 @lane_loads
select -assert-none @lane_net %co1:-[CLK] c:* %i
select -assert-none @lane_loads t:$aldff %d
select -assert-none @lane_loads @reset_net %co1:+[ALOAD] c:* %i r:ALOAD_POLARITY=0 %i %d
select -assert-none @lane_loads %ci1:+[AD] w:* %i
select -assert-none @enable_net %co1 c:* %i @lane_net %ci8 %d
"""

PROOFS = {
    "7": {
        "title": "coverage merge, count_edge_end[0] stuck at 0 in the slot 0 transition",
        "module": "rlw_coverage_merge",
        "mutation": slot_end_stuck(0),
        "bad": ("count_edge_end[1] stuck at 0 in the slot 1 transition", slot_end_stuck(1)),
        "rtl": PACKAGE + ["rlw_sort_window.sv", "rlw_coverage_merge.sv"],
        "formal": ["coverage_slot_miter.sv"],
        "top": "coverage_slot_miter",
        "assume": ["start_in_reset", "row_length"],
        "assert": ["outputs_equal", "state_equal", "window_order", "window_even",
                   "count_balanced", "count_bounded"],
        "outputs": ["outputs_equal"],
        "depth": 3,
        "bad_depth": 24,
    },
    "8": {
        "title": "clock control, lane_clock_on never reset",
        "module": "rlw_clock_control",
        "mutation": lane_enable_unreset,
        "bad": ("queue_clock_on stuck at 0", queue_enable_stuck),
        "rtl": ENGINE,
        "formal": ["clock_gate_model.sv", "sram_stub.sv", "lane_gate_miter.sv"],
        "top": "lane_gate_miter",
        "netlist": LANE_CLOCK_LOADS,
        "assume": ["start_equal", "functional_mode"],
        "assert": ["clocks_equal", "other_clocks_equal", "enables_related", "state_equal"],
        "outputs": ["clocks_equal", "other_clocks_equal"],
        "depth": 4,
        "bad_depth": 24,
    },
    "105": {
        "title": "rasterizer, row_done_toggle never reset",
        "module": "rlw_rasterizer",
        "mutation": raster_toggle_unreset,
        "bad": ("row_done_toggle toggles on every FIFO word", raster_toggle_every_word),
        "rtl": PACKAGE + ["rlw_rasterizer.sv", "rlw_mesh_store.sv"],
        "formal": ["sram_stub.sv", "raster_status_miter.sv"],
        "top": "raster_status_miter",
        "assume": ["start_equal", "memory_equal"],
        "assert": ["outputs_equal", "state_equal", "count_related", "memory_pins_equal"],
        "outputs": ["outputs_equal", "memory_pins_equal"],
        "depth": 2,
        "bad_depth": 24,
    },
}


# ---------------------------------------------------------------- run
def run_proof(number, proof, bad, out, timeout):
    work = out / (f"mutant_{number}" + ("_bad" if bad else ""))
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    module = proof["module"]
    source = (RTL / f"{module}.sv").read_text()
    edit = proof["bad"][1] if bad else proof["mutation"]
    mutant = rename_module(edit(source), module)
    (work / f"{module}_mutant.sv").write_text(mutant)

    files = [RTL / name for name in proof["rtl"]]
    files += [FORMAL / name for name in proof["formal"]]
    files += [work / f"{module}_mutant.sv"]
    for path in files:
        if not path.exists():
            sys.exit(f"prove_mutants: missing {path}")

    if "netlist" in proof:
        design = [RTL / name for name in proof["rtl"]]
        design += [FORMAL / name for name in proof["formal"] if name != f"{proof['top']}.sv"]
        (work / "netlist.ys").write_text(
            f"read_slang --ignore-assertions {' '.join(str(path) for path in design)} --top rlw_engine\n"
            "setundef -undriven -anyseq\n"
            "prep -top rlw_engine\n" + proof["netlist"])
        result = subprocess.run(["yosys", "-q", "-s", "netlist.ys"], cwd=work,
                                capture_output=True, text=True)
        (work / "netlist.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            return "NETLIST", [], work

    script = [f"read_slang --ignore-assertions {' '.join(str(path) for path in files)} --top {proof['top']}",
              "setundef -undriven -anyseq",
              f"prep -top {proof['top']}"]
    # The bounded check of a non-equivalent mutation looks at the outputs
    # alone, since the invariants of the proof need not hold for it.
    checks = {"assume": proof["assume"], "assert": proof["outputs"] if bad else proof["assert"]}
    for kind in ("assume", "assert"):
        for wire in checks[kind]:
            script += [f"add -{kind} {wire}",
                       f"setattr -set src \"{wire}\" w:{wire} %co1 t:${kind} %i"]

    # A non-equivalent mutation must give a real trace from the start, so it
    # runs as a bounded check rather than as an induction that may only fail.
    # ABC finds the deeper traces much faster than the SMT solver.
    sby = ["[options]",
           "mode bmc" if bad else "mode prove",
           f"depth {proof['bad_depth'] if bad else proof['depth']}",
           "multiclock on",
           "",
           "[engines]",
           "abc bmc3" if bad else "smtbmc yices",
           "",
           "[script]"] + script + [""]
    (work / "proof.sby").write_text("\n".join(sby))

    # sby runs in its own process group so that a time-out also ends its solvers
    process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        log, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        log = "TIMEOUT\n"
    (work / "sby.log").write_text(log)

    status = "UNDECIDED"
    match = re.search(r"DONE \((\w+), rc=\d+\)", log)
    if match:
        status = match.group(1)
    failures = sorted(set(re.findall(r"failed assertion \S+ at (\w+(?: step \d+)?)", log)))
    return status, failures, work


def main():
    parser = argparse.ArgumentParser(description="prove the surviving mutants equivalent")
    parser.add_argument("mutants", nargs="*", default=sorted(PROOFS, key=int))
    parser.add_argument("--bad", action="store_true",
                        help="check a non-equivalent mutation instead, which must give a counterexample")
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out).resolve()
    failed = 0
    for number in arguments.mutants:
        if number not in PROOFS:
            sys.exit(f"prove_mutants: no proof for mutant {number}")
        proof = PROOFS[number]
        status, failures, work = run_proof(number, proof, arguments.bad, out, arguments.timeout)
        if arguments.bad:
            passed = status == "FAIL"
            title = proof["bad"][0]
            verdict = (f"counterexample to {', '.join(failures)}" if passed
                       else f"no counterexample ({status})")
        else:
            passed = status == "PASS"
            title = proof["title"]
            verdict = "equivalent" if passed else f"not proved ({status} {' '.join(failures)})"
        print(f"{'PASS' if passed else 'FAIL'}  mutant {number}: {title}: {verdict}, {work}/sby.log")
        failed += not passed

    print(f"{len(arguments.mutants) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
