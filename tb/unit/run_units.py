#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_units.py
# Build and run every unit testbench
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import shutil
import signal
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "unit"
VECTORS = BUILD / "vectors"
THREAD_BUDGET = 4

def shown(path):
    """Path relative to the project when it lies inside it."""
    try:
        return path.relative_to(ROOT)
    except ValueError:
        return path


# ----------------------------------------------------------------------------
# Vector sets
# ----------------------------------------------------------------------------

# Each set is written by the model at its default size.
VECTOR_COMMANDS = {
    "decoder":  [["-m", "ors_model.ppm", "{out}/decoder"],
                 ["-m", "ors_model.vote", "{out}/decoder"]],
    "datapath": [["tb/unit/ors_datapath_vectors.py", "{out}/datapath"]],
    "jacobi":   [["-m", "ors_model.jacobi", "{out}/jacobi.txt"]],
    "vector":   [["-m", "ors_model.vector", "{out}/vector.txt"]],
    "control":  [["-m", "ors_model.regs", "{out}/control"]],
    "frontend": [["-m", "ors_model.preamble", "{out}/frontend"]],
}

VECTOR_OUTPUTS = {
    "decoder":  ["decoder/ppm_expect.hex", "decoder/vote_expect.hex"],
    "datapath": ["datapath"],
    "jacobi":   ["jacobi.txt"],
    "vector":   ["vector.txt"],
    "control":  ["control/regs_sequence.txt"],
    "frontend": ["frontend/preamble_expect.hex", "frontend_alternate/preamble_expect.hex"],
}

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------


@dataclass
class Bench:
    name: str
    top: str
    sources: list
    vector_set: str = ""
    vector_path: str = ""
    parameters: list = field(default_factory=list)
    sram: bool = False


def datapath_benches():
    benches = [
        Bench("bank", "ors_bank_tb", ["ors_bank", "ors_sram"], "datapath", "datapath", sram=True),
        Bench("window", "ors_window_tb", ["ors_window"], "datapath", "datapath"),
    ]
    for lanes in (1, 2, 3, 4):
        benches.append(Bench(f"mac_array_l{lanes}", "ors_mac_array_tb", ["ors_mac_array", "ors_mac_lane"],
                             "datapath", "datapath", [f"-GMAC_LANES={lanes}"]))
    for lanes in (1, 2, 3, 4):
        benches.append(Bench(f"seq_l{lanes}", "ors_seq_tb", ["ors_seq"],
                             "datapath", "datapath", [f"-GMAC_LANES={lanes}"]))
    return benches


BENCHES = [
    Bench("sample_in", "ors_sample_in_tb", ["ors_sample_in", "ors_sync", "ors_reset_sync"]),
    Bench("preamble", "ors_preamble_tb", ["ors_preamble"], "frontend", "frontend"),
    Bench("preamble_alternate", "ors_preamble_tb", ["ors_preamble"], "frontend", "frontend_alternate"),
    *datapath_benches(),
    Bench("jacobi", "ors_jacobi_tb", ["ors_jacobi", "ors_cordic"], "jacobi", "jacobi.txt"),
    Bench("vector", "ors_vector_tb", ["ors_vector"], "vector", "vector.txt"),
    Bench("ppm", "ors_ppm_tb", ["ors_ppm"], "decoder", "decoder"),
    Bench("vote", "ors_vote_tb", ["ors_vote"], "decoder", "decoder"),
    Bench("axi", "ors_axi_tb", ["ors_axi", "ors_regs", "ors_reset_sync"], "control", "control"),
    Bench("msg_out", "ors_msg_out_tb", ["ors_msg_out"]),
]

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------


def kit_files():
    pdk = os.environ.get("PDK_ROOT", "")
    if not pdk:
        return None, "PDK_ROOT is not set"
    cells = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sram = Path(pdk) / "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    files = {"cells": [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"], "sram": sram}
    for path in files["cells"] + [sram]:
        if not path.is_file():
            return None, f"missing kit model {path}"
    return files, ""


def check_verilator():
    if shutil.which("verilator") is None:
        return "verilator not found on PATH"
    try:
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True,
                                 timeout=60).stdout.strip()
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"verilator --version failed: {error}"
    print(version, flush=True)
    words = version.split()
    if len(words) < 2 or not words[1].split(".")[0].isdigit() or int(words[1].split(".")[0]) < 5:
        return f"Verilator 5 is required, found '{version}'"
    return ""


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------


def run_logged(command, log_path, timeout, environment=None):
    with open(log_path, "a") as log:
        log.write("$ " + " ".join(str(part) for part in command) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                       env=environment, start_new_session=True)
        except OSError as error:
            return f"cannot start {command[0]}: {error}"
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Verilator leaves make and the compilers running unless the whole group is stopped.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"time-out after {timeout} s"
    if returncode != 0:
        return f"exit code {returncode}"
    return ""


def generate_vectors(name, keep, timeout):
    outputs = [VECTORS / path for path in VECTOR_OUTPUTS[name]]
    if keep and all(path.exists() for path in outputs):
        return ""
    for path in outputs:
        path.parent.mkdir(parents=True, exist_ok=True)
    log_path = BUILD / f"vectors_{name}.log"
    log_path.unlink(missing_ok=True)
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    for arguments in VECTOR_COMMANDS[name]:
        command = [sys.executable] + [part.format(out=VECTORS) for part in arguments]
        error = run_logged(command, log_path, timeout, environment)
        if error:
            return f"vector generation {name}: {error} (see {shown(log_path)})"
    for path in outputs:
        if not path.exists():
            return f"vector generation {name}: {shown(path)} not written"
    return ""


def last_line(path):
    # Verilator adds its own report lines, starting with "- ", after $finish.
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines()]
    lines = [line for line in lines if line and not line.startswith("- ")]
    return lines[-1] if lines else ""


def run_bench(bench, kit, threads, timeout):
    directory = BUILD / bench.name
    shutil.rmtree(directory, ignore_errors=True)
    directory.mkdir(parents=True)
    started = time.monotonic()

    sources = [ROOT / "tb/unit" / f"{bench.top}.sv"]
    sources += [ROOT / "rtl" / f"{module}.sv" for module in bench.sources]
    sources.append(ROOT / "rtl/ors_clock_gate.sv")
    if bench.sram:
        sources.append(kit["sram"])
    sources += kit["cells"]
    for path in sources:
        if not path.is_file():
            return "FAIL", f"missing source {path}", time.monotonic() - started

    # The kit cell models raise many lint and style warnings, so warnings stay non-fatal.
    build_log = directory / "build.log"
    command = ["verilator", "--binary", "--timing", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", bench.top,
               "--Mdir", str(directory / "obj"), *bench.parameters, *map(str, sources)]
    error = run_logged(command, build_log, timeout)
    if error:
        return "FAIL", f"build {error} (see {shown(build_log)})", time.monotonic() - started

    run_log = directory / "run.log"
    command = [str(directory / "obj" / f"V{bench.top}")]
    if bench.vector_path:
        command.append(f"+vectors={VECTORS / bench.vector_path}")
    error = run_logged(command, run_log, timeout)
    verdict = last_line(run_log)
    elapsed = time.monotonic() - started
    if error:
        return "FAIL", f"run {error}, last line '{verdict}'", elapsed
    if verdict == "BENCH PASS":
        return "PASS", "", elapsed
    return "FAIL", f"last line '{verdict}' (see {shown(run_log)})", elapsed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Build and run the unit testbenches with Verilator.")
    parser.add_argument("--only", action="append", metavar="NAME",
                        help="run only this bench (can be repeated)")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="benches run in parallel (1 to 4)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per build or run step")
    parser.add_argument("--keep-vectors", action="store_true",
                        help="reuse vectors already in build/unit/vectors")
    parser.add_argument("--list", action="store_true", help="list the benches and exit")
    parser.add_argument("--build", metavar="DIR", help="build folder (default build/unit)")
    arguments = parser.parse_args()

    global BUILD, VECTORS
    if arguments.build:
        BUILD = Path(arguments.build).resolve()
        VECTORS = BUILD / "vectors"

    if arguments.list:
        for bench in BENCHES:
            print(bench.name)
        return 0

    names = [bench.name for bench in BENCHES]
    selected = BENCHES
    if arguments.only:
        unknown = [name for name in arguments.only if name not in names]
        if unknown:
            parser.error(f"unknown bench {', '.join(unknown)}, choose from {', '.join(names)}")
        selected = [bench for bench in BENCHES if bench.name in arguments.only]

    # Parallel benches share the thread budget, each Verilator build gets an equal part.
    jobs = max(1, min(arguments.jobs, THREAD_BUDGET, len(selected)))
    threads = max(1, THREAD_BUDGET // jobs)

    started = time.monotonic()
    BUILD.mkdir(parents=True, exist_ok=True)
    results = {}

    problem = ""
    kit, kit_error = kit_files()
    if kit_error:
        problem = kit_error
    else:
        problem = check_verilator()
    if problem:
        for bench in selected:
            results[bench.name] = ("FAIL", problem, 0.0)
            print(f"FAIL  {bench.name:20s} {problem}", flush=True)
        selected = []

    vector_errors = {}
    for vector_set in sorted({bench.vector_set for bench in selected if bench.vector_set}):
        vector_errors[vector_set] = generate_vectors(vector_set, arguments.keep_vectors, arguments.timeout)

    runnable = []
    for bench in selected:
        error = vector_errors.get(bench.vector_set, "")
        if error:
            results[bench.name] = ("FAIL", error, 0.0)
            print(f"FAIL  {bench.name:20s} {error}", flush=True)
        else:
            runnable.append(bench)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_bench, bench, kit, threads, arguments.timeout): bench for bench in runnable}
        for future in concurrent.futures.as_completed(futures):
            bench = futures[future]
            try:
                status, reason, elapsed = future.result()
            except Exception as error:
                status, reason, elapsed = "FAIL", f"runner error {error!r}", 0.0
            results[bench.name] = (status, reason, elapsed)
            print(f"{status}  {bench.name:20s} {elapsed:6.1f} s  {reason}".rstrip(), flush=True)

    passed = sum(1 for status, _, _ in results.values() if status == "PASS")
    failed = len(results) - passed
    print(f"total time {time.monotonic() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
