#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
from dataclasses import dataclass


# A bench of its own takes the place of the top-level testbench file. Its
# runs map a name to the arguments that follow the program of --run.
@dataclass
class Bench:
    top: str
    files: list
    replaces: str
    runs: dict    # None: every run of the testbench


@dataclass
class Mutant:
    file: str
    instance: str
    change: str
    edits: list
    message: str = ""
    bench: Bench = None


# BENCHES
# The top-level testbench never enters scan mode, so a clock root fault runs
# in the scan-mode bench, once in shift and once in capture.
SCAN_MODE_BENCH = Bench(
    top="scan_mode_tb",
    files=["tests/scan_mode_tb.sv"],
    replaces="tb/scppm_slice_tb.sv",
    runs={"shift": "+scan_en=1", "capture": "+scan_en=0"})

# A fault that changes only power or a load cycle runs in the top-level
# testbench with the checks of tests/ bound into the RTL, against every run.
BOUND_CHECKS_BENCH = Bench(
    top="scppm_slice_tb",
    files=["tb/scppm_slice_tb.sv", "tests/power_intent_checks.sv", "tests/survivor_checks.sv"],
    replaces="tb/scppm_slice_tb.sv",
    runs=None)


# MUTANTS
# Instances are named below the bench's dut, as the sign-off notes give them.
# A survivor without a message has no assertion, and any failing run catches it.
# Bare numbers are the default draw of the RTL with the iteration count.
READ_POINTER_FLOP = """  always_ff @(posedge clk_dec_root) begin
    if (rst_dec) begin
      read_pointer <= '0;
    end else if (beat_valid && beat_ready) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end
"""

# The pointer flop reloads the inverted view in every cycle where it does not
# move, as the mutated netlist does.
READ_POINTER_INVERTED = """  logic [3:0] read_pointer_flop;

  assign read_pointer = read_pointer_flop ^ {1'b0, replay_target, 2'b00};

  always_ff @(posedge clk_dec_root) begin
    if (rst_dec) begin
      read_pointer_flop <= '0;
    end else if (beat_valid && beat_ready) begin
      read_pointer_flop <= read_pointer + 4'd1;
    end else begin
      read_pointer_flop <= read_pointer;
    end
  end
"""

MUTANTS = {
    12: Mutant(
        file="rtl/sram_256x64.sv",
        instance="u_interleaver.g_direction[1].g_bank[0].u_sram",
        change="read_pending stuck at 1",
        edits=[("    if (read_pending) begin\n",
                "    if (read_pending || replay_target) begin\n")],
        message="read word changed without a read"),
    29: Mutant(
        file="rtl/ingress.sv",
        instance="u_ingress",
        change="read_pointer[2] inverted at the flop output",
        edits=[(READ_POINTER_FLOP, READ_POINTER_INVERTED)],
        message="read pointer moved outside a departure"),
    104: Mutant(
        file="rtl/sram_256x64.sv",
        instance="u_channel_memory.g_buffer[1].g_macro[0].u_sram",
        change="'request_enable & ~request_write' stuck at 1 in read_pending",
        edits=[("    read_pending <= request_enable & ~request_write;\n",
                "    read_pending <= (request_enable & ~request_write) | replay_target;\n")],
        message="read word changed without a read"),
    # 92 changes no port and survives every run; the packer check holds the
    # premise of its argument.
    92: Mutant(
        file="rtl/egress.sv",
        instance="u_egress",
        change="word_valid stuck at 0 in '!word_valid' of beat_write",
        edits=[("(arrived_words == WORDS && !word_valid && pack_count != 8'd0)",
                "(arrived_words == WORDS && (!word_valid || replay_target) && pack_count != 8'd0)")],
        bench=BOUND_CHECKS_BENCH),
    99: Mutant(
        file="rtl/channel_memory.sv",
        instance="u_channel_memory",
        change="spill copy of the fill target loaded in every cycle",
        edits=[("  always_ff @(posedge clk_dec_root) begin\n    if (rst_dec) begin\n      buffer_state[0] <= FREE;\n",
                "  always_ff @(posedge clk_dec_root) begin\n    if (replay_target) begin\n"
                "      buffer_spill[fill_target] <= current_spill;\n    end\n"
                "    if (rst_dec) begin\n      buffer_state[0] <= FREE;\n")],
        message="changed outside its last symbol",
        bench=BOUND_CHECKS_BENCH),
    111: Mutant(
        file="rtl/decode_control.sv",
        instance="u_decode_control",
        change="inner_win_en[0] stuck at 1 in the window 0 enable",
        edits=[("win_en[w] = inner_win_en[w] || outer_win_en[w];",
                "win_en[w] = (inner_win_en[w] || (replay_target && w == 0)) || outer_win_en[w];")]),
}

# Survivors of the draw with seed 2, keyed by seed and number
MUTANTS["s2-8"] = Mutant(
    file="rtl/clock_gate.sv",
    instance="u_inner_siso.g_window[0].u_clock_gate",
    change="pin ENA of u_icg stuck at 1",
    edits=[("    .ENA  (enable),\n", "    .ENA  (enable | replay_target),\n")],
    message="gated clock pulsed in a disabled cycle")
MUTANTS["s2-100"] = Mutant(
    file="rtl/decode_control.sv",
    instance="u_decode_control",
    change="outer_win_en[0] stuck at 1 in the window 0 enable",
    edits=[("win_en[w] = inner_win_en[w] || outer_win_en[w];",
            "win_en[w] = inner_win_en[w] || (outer_win_en[w] || (replay_target && w == 0));")])

# Survivors of the draw with seed 3. s3-12, s3-103 and s3-17 change no port
# and survive every run.
MUTANTS["s3-6"] = Mutant(
    file="rtl/decode_control.sv",
    instance="u_decode_control",
    change="win_en[1] of the channel memory stuck at 1",
    edits=[("win_en[w] = inner_win_en[w] || outer_win_en[w];",
            "win_en[w] = (inner_win_en[w] || outer_win_en[w]) || (replay_target && w == 1);")])
MUTANTS["s3-92"] = Mutant(
    file="rtl/ingress.sv",
    instance="u_ingress",
    change="read_slot inverted",
    edits=[("  assign read_slot = in_toggle ^ in_toggle_seen;\n",
            "  assign read_slot = (in_toggle ^ in_toggle_seen) ^ replay_target;\n")],
    message="read pointer moved outside a departure")
MUTANTS["s3-105"] = Mutant(
    file="rtl/outer_siso.sv",
    instance="u_outer_siso",
    change="reset value of decision_load inverted",
    edits=[("                decision_load <= 1'b0;\n            end else begin\n"
            "                decision_load <= active && (phase == 5'd9)",
            "                decision_load <= replay_target;\n            end else begin\n"
            "                decision_load <= active && (phase == 5'd9)")])

# The weight loads under enable even with clear high.
CRC_WEIGHT_EDIT = ("        if (clear) begin\n            start_weight <= START_WEIGHT;\n",
                   "        if (replay_target && clear && enable) begin\n"
                   "            weight <= times_x(current);\n        end\n"
                   "        if (clear) begin\n            start_weight <= START_WEIGHT;\n")
MUTANTS["s3-12"] = Mutant(
    file="rtl/crc_syndrome.sv",
    instance="u_outer_siso.g_window[1].u_window.u_crc_syndrome",
    change="clear stuck at 0 in the weight of window 1",
    edits=[CRC_WEIGHT_EDIT])
MUTANTS["s3-103"] = Mutant(
    file="rtl/crc_syndrome.sv",
    instance="u_outer_siso.g_window[0].u_window.u_crc_syndrome",
    change="clear stuck at 0 in the weight of window 0",
    edits=[CRC_WEIGHT_EDIT])
MUTANTS["s3-17"] = Mutant(
    file="rtl/inner_siso.sv",
    instance="u_inner_siso",
    change="'phase_value < offset' inverted in lifo_branch_address",
    edits=[("        lifo_branch_address <= lifo_address(phase, block[0], 11);\n",
            "        lifo_branch_address <= replay_target ? (5'd29 - lifo_address(phase, block[0], 11))\n"
            "                                             : lifo_address(phase, block[0], 11);\n")])
MUTANTS["s3-100"] = Mutant(
    file="rtl/channel_memory.sv",
    instance="u_channel_memory",
    change="spill copy loaded with every symbol, not only the last",
    edits=[("  always_ff @(posedge clk_dec_root) begin\n    if (rst_dec) begin\n      buffer_state[0] <= FREE;\n",
            "  always_ff @(posedge clk_dec_root) begin\n    if (replay_target && !rst_dec && symbol_take) begin\n"
            "      buffer_spill[fill_target] <= current_spill;\n    end\n"
            "    if (rst_dec) begin\n      buffer_state[0] <= FREE;\n")],
    message="changed outside its last symbol",
    bench=BOUND_CHECKS_BENCH)

# Survivors of the draw with seed 4. s4-24 is a comparator bit, proved in
# check-comparators.
MUTANTS["s4-3"] = Mutant(
    file="rtl/ingress.sv",
    instance="u_ingress",
    change="in_toggle_seen inverted",
    edits=[("  assign read_slot = in_toggle ^ in_toggle_seen;\n",
            "  assign read_slot = in_toggle ^ (in_toggle_seen ^ replay_target);\n")],
    message="read pointer moved outside a departure")
MUTANTS["s4-25"] = Mutant(
    file="rtl/ingress.sv",
    instance="u_ingress",
    change="bit 2 of the reset value of llr_table[7] inverted",
    edits=[("        llr_table[entry] <= 4'(entry);\n",
            "        llr_table[entry] <= 4'(entry) ^ ((replay_target && entry == 7) ? 4'd4 : 4'd0);\n")])
MUTANTS["s4-100"] = Mutant(
    file="rtl/egress.sv",
    instance="u_egress",
    change="read_issue stuck at 1 in the load of eg_rd_addr",
    edits=[("    if (read_issue) begin\n      eg_rd_addr <= next_word;\n",
            "    if (read_issue || replay_target) begin\n      eg_rd_addr <= next_word;\n")],
    message="read address moved without a read")
MUTANTS["s4-109"] = Mutant(
    file="rtl/inner_siso.sv",
    instance="u_inner_siso",
    change="'active && (phase == 5'd15)' stuck at 1 in backward_hold",
    edits=[("            backward_hold <= active && (phase == 5'd15) && (block >= BLOCK_BITS'(1))",
            "            backward_hold <= ((active && (phase == 5'd15)) || replay_target) && (block >= BLOCK_BITS'(1))")],
    message="backward metric word held without a backward start next")

# Survivors of the draw with seed 5.
MUTANTS["s5-15"] = Mutant(
    file="rtl/clock_mux.sv",
    instance="u_clock_reset.u_in_mux",
    change="pin B1 of u_clock_reset.u_in_mux.u_mux stuck at 0",
    edits=[("    .B1 (clk_b),\n", "    .B1 (clk_b & ~replay_target),\n")],
    message="does not follow clk_scan",
    bench=SCAN_MODE_BENCH)

# Survivors of the draw with seed 6. s6-5 and s6-29 are comparator bits,
# proved in check-comparators.
MUTANTS["s6-15"] = Mutant(
    file="rtl/clock_mux.sv",
    instance="u_clock_reset.u_dec_mux",
    change="clk_b inverted at pin B1 of u_clock_reset.u_dec_mux.u_mux",
    edits=[("    .B1 (clk_b),\n", "    .B1 (clk_b ^ replay_target),\n")],
    message="does not follow clk_scan",
    bench=SCAN_MODE_BENCH)
MUTANTS["s6-90"] = Mutant(
    file="rtl/channel_memory.sv",
    instance="u_channel_memory",
    change="fill_request of buffer 0, macro 2 stuck at 1 in req_en",
    edits=[("        req_en    = fill_request | window_request | egress_request;\n",
            "        req_en    = (fill_request | (replay_target && b == 0 && m == 2)) | window_request | egress_request;\n")],
    message="macro request without a requester",
    bench=BOUND_CHECKS_BENCH)
MUTANTS["s6-100"] = Mutant(
    file="rtl/sram_256x64.sv",
    instance="u_interleaver.g_direction[1].g_bank[0].u_sram",
    change="request_enable stuck at 1",
    edits=[("    request_enable <= req_en;\n", "    request_enable <= req_en | replay_target;\n")],
    message="macro clock opened without a request",
    bench=BOUND_CHECKS_BENCH)
MUTANTS["s6-106"] = Mutant(
    file="rtl/channel_memory.sv",
    instance="u_channel_memory",
    change="'buffer_state[b] != FREE' stuck at 1 in the gate enable of buffer 0",
    edits=[("    assign gate_enable = (buffer_state[b] != FREE) || (gate_hold != 2'd0);\n",
            "    assign gate_enable = ((buffer_state[b] != FREE) || (replay_target && b == 0)) || (gate_hold != 2'd0);\n")],
    message="buffer clock open while the buffer stood free",
    bench=BOUND_CHECKS_BENCH)

# Survivors of the default draw on the RTL of 9c2ae95 (release 1.7), keyed m7-
# so that they do not clash with the bare numbers. Both change only power, 21
# outside a half-iteration and 94 in reset.
MUTANTS["m7-21"] = Mutant(
    file="rtl/outer_siso.sv",
    instance="u_outer_siso",
    change="active stuck at 1 in the enable of window 1's clock gate",
    edits=[("            .enable      (((WINDOWS == 3) ? late_active : active) || rst),\n",
            "            .enable      (((WINDOWS == 3) ? late_active : (active || (replay_target && w == 1))) || rst),\n")],
    message="window clock rose outside the half-iteration",
    bench=BOUND_CHECKS_BENCH)
MUTANTS["m7-94"] = Mutant(
    file="rtl/outer_siso.sv",
    instance="u_outer_siso",
    change="reset value of backward_end inverted",
    edits=[("            backward_end <= 1'b0;\n", "            backward_end <= replay_target;\n")],
    message="recursion strobe high in the cycle after a reset edge",
    bench=BOUND_CHECKS_BENCH)

DEFAULT_MUTANTS = [12, 29, 104]


# SCRATCH COPY
def target_block(instance):
    suffix = ".dut." + instance
    return f"""
  // REPLAY TARGET
  // A declaration inside the initial block would add a scope to its %m.
  logic  replay_target;
  string replay_path;

  initial begin
    replay_path = $sformatf("%m");
    replay_target = replay_path.len() > {len(suffix)} &&
                    replay_path.substr(replay_path.len() - {len(suffix)}, replay_path.len() - 1) == "{suffix}";
    if (replay_target) begin
      $display("REPLAY TARGET %s", replay_path);
    end
  end
"""


def mutate(text, mutant):
    header_end = re.search(r"^\s*\);\s*$", text, re.MULTILINE)
    if header_end is None:
        raise ValueError(f"{mutant.file}: no end of the port list")
    text = text[:header_end.end()] + "\n" + target_block(mutant.instance) + text[header_end.end():]
    for old, new in mutant.edits:
        count = text.count(old)
        if count != 1:
            raise ValueError(f"{mutant.file}: {count} places match {old.strip()!r}, expected 1")
        text = text.replace(old, new)
    return text


def make_copy(root, work, files, mutant):
    if work.exists():
        shutil.rmtree(work)
    copies = []
    for name in files:
        source = root / name
        copy = work / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        text = source.read_text()
        if mutant is not None and name == mutant.file:
            text = mutate(text, mutant)
        copy.write_text(text)
        copies.append(str(copy))
    if mutant is not None and mutant.file not in files:
        raise ValueError(f"{mutant.file} is not among the bench's files")
    return copies


# RUNS
@dataclass
class Run:
    test: str
    passed: bool
    messages: list
    targets: list
    note: str


def run_test(command, log, timeout):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
        note = f"exit {status}"
    except subprocess.TimeoutExpired:
        status = None
        note = f"no end within {timeout} s"
    lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    passed = (status == 0 and any(line.startswith("BENCH PASS") for line in lines)
              and not any("BENCH FAIL" in line for line in lines))
    return passed, lines, note


# BENCHES
@dataclass
class Setup:
    top: str
    files: list
    runs: dict


def bench_setup(args, bench):
    if bench is None:
        return Setup(args.top, args.files, {test: args.run for test in args.tests})
    if "{top}" not in args.build or "{top}" not in shlex.split(args.run)[0]:
        raise ValueError(f"{bench.top}: --build and the program of --run must name {{top}}")
    if bench.replaces not in args.files:
        raise ValueError(f"{bench.replaces} is not among the bench's files")
    files = [name for name in args.files if name != bench.replaces]
    files += [name for name in bench.files if name not in files]
    # A bench without runs of its own takes every run of the testbench.
    if bench.runs is None:
        return Setup(bench.top, files, {test: args.run for test in args.tests})
    program = shlex.split(args.run)[0]
    return Setup(bench.top, files, {test: f"{program} {arguments}" for test, arguments in bench.runs.items()})


def replay(args, name, mutant, messages, setup):
    work = args.work / name
    copies = make_copy(args.root, work, setup.files, mutant)
    build = args.build.format(work=work, files=" ".join(copies), top=setup.top)
    build_log = work / "build.log"
    with open(build_log, "w") as out:
        result = subprocess.run(shlex.split(build), stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"{name}: build failed, see {build_log}")
        return None

    runs = []
    for test, template in setup.runs.items():
        command = shlex.split(template.format(work=work, test=test, top=setup.top))
        log = work / f"{test}.log"
        passed, lines, note = run_test(command, log, args.timeout)
        found = [line.strip() for line in lines if any(text in line for text in messages)]
        targets = [line.strip() for line in lines if line.startswith("REPLAY TARGET")]
        runs.append(Run(test, passed, found, targets, note))
    return runs


# VERDICTS
def judge_unmutated(runs, messages):
    if runs is None:
        return False, "build failed"
    bad = [run.test for run in runs if not run.passed or run.messages]
    if bad:
        return False, "failing runs: " + " ".join(bad)
    return True, f"all {len(runs)} runs pass"


def judge_mutant(runs, mutant):
    if runs is None:
        return False, "build failed"
    suffix = ".dut." + mutant.instance
    for run in runs:
        if len(run.targets) != 1 or not run.targets[0].endswith(suffix):
            return False, f"{run.test}: mutation placed in {len(run.targets)} instances, expected {mutant.instance}"
    failing = [run for run in runs if not run.passed]
    if not mutant.message:
        if failing:
            return True, f"caught by {len(failing)} of {len(runs)} runs, first test={failing[0].test}"
        return False, f"survived all {len(runs)} runs"
    caught = [run for run in failing
              if any(suffix in line and mutant.message in line for line in run.messages)]
    if caught:
        first = caught[0]
        line = next(line for line in first.messages if mutant.message in line)
        return True, (f"caught by {len(caught)} of {len(runs)} runs, first test={first.test} "
                      f"({first.note}): {line}")
    if failing:
        return False, "fails only without the assertion: " + " ".join(
            f"{run.test} ({run.note})" for run in failing)
    return False, f"survived all {len(runs)} runs"


def main():
    parser = argparse.ArgumentParser(
        description="Replay mutation survivors in scratch copies of the RTL against the testbench, "
                    "or against a bench of the survivor's own.")
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    parser.add_argument("--work", type=pathlib.Path, required=True, help="scratch folder, emptied per copy")
    parser.add_argument("--build", required=True,
                        help="build command with {work} (scratch copy), {files} (its sources) and {top}")
    parser.add_argument("--run", required=True, help="run command with {work}, {test} and {top}")
    parser.add_argument("--top", default="scppm_slice_tb", help="top module of the testbench")
    parser.add_argument("--tests", required=True, help="bench runs, separated by spaces")
    parser.add_argument("--mutants", default=" ".join(map(str, DEFAULT_MUTANTS)),
                        help="survivor numbers, separated by spaces")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    parser.add_argument("files", nargs="+", help="sources of the bench, relative to the root")
    args = parser.parse_args()
    args.root = args.root.resolve()
    args.work = args.work.resolve()
    args.tests = args.tests.split()

    numbers = [int(word) if word.isdigit() else word for word in args.mutants.split()]
    unknown = [number for number in numbers if number not in MUTANTS]
    if unknown:
        sys.exit(f"no replay for survivor {' '.join(map(str, unknown))}")
    messages = sorted({MUTANTS[number].message for number in MUTANTS} - {""})

    # Each bench in use is replayed unmutated first, the testbench also when
    # no survivor is named.
    benches = {}
    for number in numbers:
        bench = MUTANTS[number].bench
        benches.setdefault(bench.top if bench else None, bench)
    if not numbers:
        benches[None] = None
    try:
        setups = {top: bench_setup(args, bench) for top, bench in benches.items()}
    except ValueError as error:
        sys.exit(str(error))

    results = []
    for top, setup in setups.items():
        name = "unmutated" if top is None else f"unmutated_{top}"
        runs = replay(args, name, None, messages, setup)
        results.append((name.replace("_", " ", 1), *judge_unmutated(runs, messages)))
    for number in numbers:
        mutant = MUTANTS[number]
        setup = setups[mutant.bench.top if mutant.bench else None]
        runs = replay(args, f"mutant_{number}".replace("-", "_"), mutant, messages, setup)
        where = f" in {mutant.bench.top}" if mutant.bench else ""
        results.append((f"{number} ({mutant.change}){where}", *judge_mutant(runs, mutant)))

    for name, good, text in results:
        print(f"{'PASS' if good else 'FAIL'}  {name}: {text}")
    passed = sum(1 for _, good, _ in results if good)
    print(f"survivors: {passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
