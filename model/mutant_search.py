#!/usr/bin/env python3
"""Stimulus search for survivors of the sign-off mutant draw, one mutant beside the RTL."""

import argparse
import concurrent.futures
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import link as lk
from gen_cases import DRAIN, ECO_CASES, ECO_GAP, stimulus_line
from scenarios import Scenario

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
HARNESS = os.path.join(ROOT, "tests", "mutant_search", "harness.sv")
CELL_MODELS = sorted(glob.glob(os.path.join(ROOT, "tests", "fourstate", "*_ASAP7_75t_*.sv")))
SRAM_MODELS = [os.path.join(ROOT, "rtl", "models", name + ".sv") for name in ("fakeram7_128x64", "fakeram7_256x32")]
RTL_ORDER = ["clock_gate", "clock_mux", "sram_128x64", "sram_256x32", "twiddle_rom", "booth_rows",
             "carry_save_tree", "cmul_booth", "cmul", "reciprocal", "fft_butterfly", "fft_engine",
             "equalizer", "estimator_accumulate", "estimator_weight", "estimator", "egress", "capture",
             "sched", "albite_fde"]

ORIGINAL = "          inv_passes_written[p0i_block[0]] <= 2'd0;\n"

# The sign-off check made mutant 4 by holding bit 1 of the write decode of
# this line at 1, so a pass-0 start in slot 0 clears slot 1 as well. The
# value mutation writes 2 into the started slot instead. The control
# mutation writes 1, which lets pass 1 run before pass 0 has written, so it
# must show at the ports. Mutant 23 reads the copy's retirement two stages
# early in the copy reservation line, and mutant 90 holds the estimator's
# first-step input high.
MUTATIONS = {
    "decode": ("sched", ORIGINAL, ORIGINAL + "          inv_passes_written[1] <= 2'd0;\n"),
    "value": ("sched", ORIGINAL, "          inv_passes_written[p0i_block[0]] <= 2'd2;\n"),
    "control": ("sched", ORIGINAL, "          inv_passes_written[p0i_block[0]] <= 2'd1;\n"),
    "copy_early": ("sched", "  assign copy_done_entry = copy_line[COPY_DELAY + 2];\n",
                   "  assign copy_done_entry = copy_line[COPY_DELAY];\n"),
    "first_step": ("albite_fde", "    .acc_first_step (acc_first_step),\n", "    .acc_first_step (1'b1),\n"),
}

SIMULATION_SECONDS = 120


def fail(text):
    print("FAIL mutant_search: " + text)
    sys.exit(1)


# Design copies

def make_eco_rtl(build):
    copy = os.path.join(build, "eco")
    result = subprocess.run(["bash", "eco/apply_patch.sh", copy, "eco/albite_fde_eco.patch"], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        fail("the ECO patch does not apply:\n" + result.stdout)
    return os.path.join(copy, "rtl")


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        fail("%s: expected one '%s', found %d" % (what, old.strip(), text.count(old)))
    return text.replace(old, new)


def make_mutant(rtl, mutation, generated):
    module, original, changed = MUTATIONS[mutation]
    with open(os.path.join(rtl, "albite_fde.sv")) as handle:
        top = handle.read()
    top = replace_once(top, "module albite_fde (", "module albite_fde_mutant (", "albite_fde.sv")
    if module == "albite_fde":
        top = replace_once(top, original, changed, "albite_fde.sv")
        path = os.path.join(generated, "albite_fde_mutant.sv")
        with open(path, "w") as handle:
            handle.write(top)
        return [path]

    with open(os.path.join(rtl, module + ".sv")) as handle:
        text = handle.read()
    text = replace_once(text, "module %s (" % module, "module %s_mutant (" % module, module + ".sv")
    text = replace_once(text, original, changed, module + ".sv")
    instance = re.findall(r"^  %s (u_\w+) \(" % module, top, re.M)
    if len(instance) != 1:
        fail("albite_fde.sv: expected one instance of %s, found %d" % (module, len(instance)))
    top = replace_once(top, "  %s %s (" % (module, instance[0]), "  %s_mutant %s (" % (module, instance[0]), "albite_fde.sv")

    paths = [os.path.join(generated, module + "_mutant.sv"), os.path.join(generated, "albite_fde_mutant.sv")]
    for path, content in zip(paths, (text, top)):
        with open(path, "w") as handle:
            handle.write(content)
    return paths


def sched_registers(rtl, generated):
    """Every signal that an always_ff block of sched.sv assigns, compared
    between the two instances by the harness."""
    with open(os.path.join(rtl, "sched.sv")) as handle:
        text = handle.read()

    names = []
    for block in re.findall(r"always_ff\b(.*?)\n  end\n", text, re.S):
        for name in re.findall(r"^\s*(\w+)\s*(?:\[[^\]]*\]\s*)*(?:\.\w+\s*)?<=", block, re.M):
            if name not in names:
                names.append(name)
    if len(names) < 50 or "inv_passes_written" not in names:
        fail("found only %d scheduler registers in sched.sv" % len(names))

    lines = []
    for name in names:
        unpacked = re.search(r"^\s*\w+(?:\s*\[[^\]]*\])*\s+%s\s*\[" % name, text, re.M)
        if unpacked:
            lines.append("for (int i = 0; i < $size(reference.u_sched.%s); i++) if (reference.u_sched.%s[i] != mutant.u_sched.%s[i]) return \"%s\";"
                         % (name, name, name, name))
        else:
            lines.append("if (reference.u_sched.%s != mutant.u_sched.%s) return \"%s\";" % (name, name, name))
    with open(os.path.join(generated, "sched_registers.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return names


def build_harness(build, rtl, mutation, threads):
    generated = os.path.join(build, mutation, "generated")
    shutil.rmtree(os.path.join(build, mutation), ignore_errors=True)
    os.makedirs(generated)
    mutant_files = make_mutant(rtl, mutation, generated)
    registers = sched_registers(rtl, generated)

    if not CELL_MODELS:
        fail("no kit cell models in tests/fourstate")
    sources = CELL_MODELS + SRAM_MODELS + [os.path.join(rtl, name + ".sv") for name in RTL_ORDER]
    sources += mutant_files + [HARNESS]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--no-assert",
               "-MAKEFLAGS", "OPT_FAST=-O2 OPT_GLOBAL=-O1",
               "--Mdir", os.path.join(build, mutation, "obj"), "-o", "harness",
               "--top-module", "mutant_search_harness", "-I" + generated] + sources
    log = os.path.join(build, mutation, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    executable = os.path.join(build, mutation, "obj", "harness")
    if result.returncode != 0 or not os.path.exists(executable):
        fail("Verilator build of the %s mutant, see %s" % (mutation, log))
    return executable, registers


# Stimuli

def write_stimulus(path, cycles):
    with open(path, "w") as handle:
        handle.write("// model/mutant_search.py\n")
        handle.writelines(stimulus_line(cycle) + "\n" for cycle in cycles)


def trained(seed, log2_count):
    scenario = Scenario(seed=seed)
    scenario.start()
    scenario.configure(log2_count=log2_count)
    scenario.train(1 << log2_count)
    return scenario


def steady_rate(log2_count, period):
    """Fourteen evenly spaced data blocks period cycles apart, 640 cycles
    after training."""
    scenario = trained(50, log2_count)
    scenario.idle(ECO_GAP)
    scenario.data(14, period=period)
    scenario.idle(DRAIN)
    return scenario.stream.cycles


def paused_stretch(log2_count, first, pause):
    """Data at line rate straight after a sequence of one or two, with a
    pause after the first few blocks, as in the workload case."""
    scenario = trained(11, log2_count)
    scenario.data(first)
    scenario.idle(pause)
    scenario.data(12 - first)
    scenario.idle(DRAIN)
    return scenario.stream.cycles


def extended_case(name, first, pause):
    """An ECO case, then a sequence of one and data at line rate with one
    pause, once its pipeline has drained."""
    scenario, _, _ = ECO_CASES[name]()
    scenario.stream.beats(lk.count_packet(0), gaps=[1] * 4)
    scenario.train(1)
    scenario.data(first)
    scenario.idle(pause)
    scenario.data(3)
    scenario.idle(DRAIN)
    return scenario.stream.cycles


def jittered(seed):
    """Twelve data blocks after a sequence of two, each shifted from a
    random mean spacing by up to 40 cycles."""
    chooser = random.Random(seed)
    period = chooser.randint(280, 360)
    scenario = trained(11, 1)
    base = scenario.stream.now()
    for index in range(12):
        offset = chooser.randint(-40, 40) if index else 0
        scenario.idle(max(0, base + index * period + offset - scenario.stream.now()))
        scenario.data(1, period=period - 41)
    scenario.idle(DRAIN)
    return scenario.stream.cycles


EXTENDED_CASES = ("pairs", "order", "config", "numeric", "burst_reset")


def plans(families):
    """(name, function, arguments) for every generated stimulus."""
    result = []
    if "rate" in families:
        for log2_count in (0, 1, 2):
            for period in range(200, 420):
                result.append(("rate_%d_%d" % (log2_count, period), steady_rate, (log2_count, period)))
    if "pause" in families:
        for log2_count in (0, 1):
            for first in range(2, 7):
                for pause in range(0, 150):
                    result.append(("pause_%d_%d_%d" % (log2_count, first, pause), paused_stretch, (log2_count, first, pause)))
    if "extend" in families:
        for name in EXTENDED_CASES:
            for first in range(2, 6):
                for pause in range(0, 130):
                    result.append(("extend_%s_%d_%d" % (name, first, pause), extended_case, (name, first, pause)))
    if "jitter" in families:
        for seed in range(1000):
            result.append(("jitter_%d" % seed, jittered, (seed,)))
    return result


# Runs

def simulate(executable, stimulus):
    result = subprocess.run([executable, "+stimulus=" + stimulus, "+verilator+rand+reset+0"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=SIMULATION_SECONDS)
    if result.returncode != 0 or "\ndone " not in "\n" + result.stdout:
        raise RuntimeError("%s on %s ended with %d:\n%s" % (executable, stimulus, result.returncode, result.stdout[-2000:]))

    run = {"starts": [], "windows": [], "registers": []}
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "done":
            run.update(cycles=int(fields[2]), port=int(fields[4]), register=int(fields[6]), register_name=fields[7],
                       last=int(fields[9]), register_cycles=int(fields[11]), episodes=int(fields[13]))
        elif fields[0] == "port":
            run["port_line"] = line
        elif fields[0] == "register":
            run["registers"].append((int(fields[1]), fields[2]))
        elif fields[0] == "start":
            run["starts"].append((int(fields[1]), int(fields[2])))
        elif fields[0] == "window":
            run["windows"].append((int(fields[1]), int(fields[2])))

    # The distance of each slot-0 start from the nearest cycle in which a
    # start would have reached a waiting pass of slot 1. Negative is early.
    run["gap"] = None
    run["reach"] = None
    for start, _ in run["starts"]:
        for first, last in run["windows"]:
            distance = 0 if first <= start <= last else (start - first if start < first else start - last)
            if run["gap"] is None or abs(distance) < abs(run["gap"]):
                run["gap"] = distance
            if distance == 0 and run["reach"] is None:
                run["reach"] = start
    return run


def job(arguments):
    executable, name, path, function, parameters = arguments
    if function is not None:
        write_stimulus(path, function(*parameters))
    run = simulate(executable, path)
    run["name"] = name
    run["path"] = path

    # about 0.2 MB a stimulus, so only those that show the mutant are kept
    if function is not None and run["port"] < 0:
        os.remove(path)
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutant_search"), help="scratch folder")
    parser.add_argument("--eco-rtl", help="an existing patched RTL copy, instead of applying eco/ to rtl/")
    parser.add_argument("--base", action="store_true", help="the base revision's RTL and cases instead of the ECO revision's")
    parser.add_argument("--mutation", choices=sorted(MUTATIONS), default="decode")
    parser.add_argument("--families", default="seeds,rate,pause,extend,jitter",
                        help="comma-separated: seeds (the revision's cases), rate, pause, extend, jitter")
    parser.add_argument("--stimulus", nargs="*", default=[], help="further stimulus files, as written by gen_cases.py")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    arguments = parser.parse_args()
    families = arguments.families.split(",")
    began = time.time()

    os.makedirs(arguments.build, exist_ok=True)
    if arguments.base:
        rtl = os.path.join(ROOT, "rtl")
    else:
        rtl = os.path.abspath(arguments.eco_rtl) if arguments.eco_rtl else make_eco_rtl(arguments.build)
    missing = [name for name in RTL_ORDER if not os.path.exists(os.path.join(rtl, name + ".sv"))]
    if missing:
        fail("%s lacks %s" % (rtl, ", ".join(name + ".sv" for name in missing)))
    executable, registers = build_harness(arguments.build, rtl, arguments.mutation, arguments.jobs)
    print("built the %s mutant against %s, %d scheduler registers compared, %.0f s"
          % (arguments.mutation, rtl, len(registers), time.time() - began))

    stimuli = os.path.join(arguments.build, "stimuli")
    os.makedirs(stimuli, exist_ok=True)
    work = []
    if "seeds" in families:
        cases = os.path.join(ROOT, "tests", "cases" if arguments.base else "cases_eco")
        for path in sorted(glob.glob(os.path.join(cases, "*.stim.hex"))):
            work.append((executable, "seed_" + os.path.basename(path)[:-9], path, None, None))
        if not work:
            fail("no cases in " + cases)
    for path in arguments.stimulus:
        if not os.path.exists(path):
            fail("no stimulus " + path)
        work.append((executable, "file_" + os.path.basename(path).split(".")[0], os.path.abspath(path), None, None))
    for name, function, parameters in plans(families):
        work.append((executable, name, os.path.join(stimuli, name + ".stim.hex"), function, parameters))

    runs = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        try:
            runs = list(pool.map(job, work, chunksize=4))
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            fail(str(error))

    # Summary by family
    print("%d stimuli, %d cycles, %.0f s" % (len(runs), sum(run["cycles"] for run in runs), time.time() - began))
    print("%-8s %8s %10s %9s %7s %7s %9s" % ("family", "stimuli", "cycles", "infected", "healed", "shown", "least gap"))
    for family in sorted(set(run["name"].split("_")[0] for run in runs)):
        members = [run for run in runs if run["name"].split("_")[0] == family]
        infected = [run for run in members if run["register"] >= 0]
        healed = [run for run in infected if run["last"] < run["cycles"] - 1]
        shown = [run for run in members if run["port"] >= 0]
        gaps = [run["gap"] for run in members if run["gap"] is not None and arguments.mutation == "decode"]
        least = "%+d" % min(gaps, key=abs) if gaps else "-"
        print("%-8s %8d %10d %9d %7d %7d %9s" % (family, len(members), sum(run["cycles"] for run in members),
                                                len(infected), len(healed), len(shown), least))

    registers = sorted(set(name for run in runs for _, name in run["registers"]))
    print("scheduler registers that differ: %s" % (", ".join(registers) or "none"))
    if arguments.mutation == "decode":
        starts = sum(len(run["starts"]) for run in runs)
        windows = sum(len(run["windows"]) for run in runs)
        print("pass-0 starts in slot 0: %d, windows in which slot 1 waits at a met barrier: %d" % (starts, windows))
        near = [run for run in runs if run["gap"] is not None and run["port"] < 0]
        if near:
            best = min(near, key=lambda run: abs(run["gap"]))
            print("nearest start that did not reach the ports: %+d cycles from a window (%s)" % (best["gap"], best["name"]))

    shown = sorted((run for run in runs if run["port"] >= 0), key=lambda run: (run["cycles"], run["name"]))
    for run in shown[:12]:
        reach = "pass 0 starts slot 0 in window cycle %d" % run["reach"] if run["reach"] is not None else "no start in a window"
        print("shown %s, %s, %s" % (run["name"], reach, run["port_line"]))
    if shown:
        print("trace one with: %s +stimulus=%s +trace" % (executable, shown[0]["path"]))
    print("mutant_search: the %s mutant shows at the ports in %d of %d stimuli" % (arguments.mutation, len(shown), len(runs)))


if __name__ == "__main__":
    main()
