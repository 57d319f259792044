#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def run(command, log, cwd=None, env=None, timeout=None):
    start = time.time()
    with open(log, "w") as handle:
        handle.write("$ " + (command if isinstance(command, str) else " ".join(command)) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, shell=isinstance(command, str), cwd=cwd, env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    with open(log) as handle:
        text = handle.read()
    return code, text, time.time() - start


# eqcheck takes no word-level cells in the candidate, so both references are lowered
# to gates in the same way, which also keeps the register names alike.
def lower(options, source, target, zero, log):
    script = "; ".join(["read_liberty -lib " + options.cell_library]
                       + ["read_liberty -lib " + lib for lib in options.macro_libs]
                       + [f"read_verilog -sv -icells {source}", f"hierarchy -top {options.top}", "techmap"]
                       + (["setundef -zero"] if zero else [])
                       + ["opt_clean", f"write_verilog -noattr -noexpr {target}"])
    code, _, seconds = run(["yosys", "-q", "-p", script], log)
    return code, seconds


class Mutant:
    def __init__(self, name, options, settings):
        self.name = name
        self.options = options
        self.settings = settings.get(name, {})
        self.folder = os.path.join(options.build, name)
        self.steps = []
        self.verdict = None

    def note(self, step, result, seconds, line):
        self.steps.append((step, result, seconds, line))
        print(f"{self.name}: {step}: {result} ({seconds:.0f} s) {line}", flush=True)

    # COPY AND PATCH
    def prepare(self):
        shutil.rmtree(self.folder, ignore_errors=True)
        source = os.path.join(self.folder, "rtl_copy")
        os.makedirs(source)
        shutil.copytree("rtl", os.path.join(source, "rtl"))
        shutil.copy(self.options.design, source)
        patch = os.path.abspath(os.path.join(self.options.cases, self.name + ".patch"))
        code, text, seconds = run(["patch", "-p1", "--forward", "--batch", "-i", patch],
                                  os.path.join(self.folder, "patch.log"), cwd=source)
        if code != 0:
            self.note("patch", "FAIL", seconds, text.strip().splitlines()[-1])
            return False
        self.note("patch", "applied", seconds, text.strip().splitlines()[-1])
        return True

    # EQCHECK
    def eqcheck(self, reference):
        options = self.options
        work = os.path.realpath(os.path.join(self.folder, "eqcheck"))
        os.makedirs(os.path.join(work, "in"))
        source = os.path.join(self.folder, "rtl_copy")
        files = json.load(open(options.design))["files"]
        code, _, seconds = run(["gatesyn", "ref", "--top", options.top] + sum((["--lib", lib] for lib in options.libs), [])
                               + ["--ignore-assertions", "--threads", str(options.threads),
                                  "-o", os.path.join(work, "in", "mutant_word.v")] + files,
                               os.path.join(work, "ref.log"), cwd=source)
        if code != 0:
            self.note("eqcheck", "could not run", seconds, "gatesyn ref failed")
            return None
        # An x of the RTL is read as 0 in the mutant, while an x of the golden stays
        # free (golden_x: free).
        code, more = lower(options, f"{work}/in/mutant_word.v", f"{work}/in/mutant.v", True, os.path.join(work, "lower.log"))
        seconds += more
        if code != 0:
            self.note("eqcheck", "could not run", seconds, "lowering failed")
            return None
        shutil.copy(reference, os.path.join(work, "in", "golden.v"))
        shutil.copy(reference + ".boxes", os.path.join(work, "in", "golden.v.boxes"))
        template = open(os.path.join(HERE, "job.yaml.in")).read()
        job = (template.replace("@TOP@", options.top)
               .replace("@LIBS@", ", ".join(f"'{lib}'" for lib in options.libs))
               .replace("@THREADS@", str(options.threads))
               .replace("@BUDGET@", str(options.eq_budget)))
        with open(os.path.join(work, "job.yaml"), "w") as handle:
            handle.write(job)
        code, text, more = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "run.log"), cwd=work)
        seconds += more
        verdict = [line for line in text.splitlines() if "Verdict" in line]
        line = re.sub(r"^.*\] ", "", verdict[-1]) if verdict else "no verdict"
        result = {0: "EQUAL", 1: "NOT EQUAL"}.get(code, "undecided")
        self.note("eqcheck", result, seconds, line)
        return code

    # OPEN TOOLS
    def stage(self, stage, **settings):
        options = self.options
        env = dict(os.environ, STAGE=stage, WORK=os.path.realpath(self.work), TOP=options.top,
                   DESIGN_JSON=os.path.basename(options.design), GOLD=os.path.realpath(options.gold),
                   GATE=os.path.realpath(os.path.join(self.folder, "rtl_copy")),
                   MACRO_FILES=" ".join(os.path.realpath(model) for model in options.macro_models),
                   CELL_LIBRARY=options.cell_library, RESET_STEPS=str(options.reset_steps),
                   LEMMA=self.settings.get("lemma", ""), TMPDIR="/tmp", **settings)
        return run(["yosys", "-q", "-l", os.path.join(self.work, stage + ".yosys.log"), "-y", os.path.join(HERE, "prove.py")],
                   os.path.join(self.work, stage + ".log"), env=env)

    def abc(self, name, script, seconds):
        return run(["yosys-abc", "-c", script], os.path.join(self.work, name + ".abc.log"), cwd=self.work,
                   timeout=seconds + 60)

    def open_tools(self):
        options = self.options
        self.work = os.path.join(self.folder, "open")
        os.makedirs(self.work, exist_ok=True)
        code, text, seconds = self.stage("elaborate")
        if code != 0:
            self.note("elaborate", "FAIL", seconds, text.strip().splitlines()[-1])
            return "undecided"
        self.note("elaborate", "done", seconds, "; ".join(l for l in text.splitlines() if "flip-flops" in l))

        lemma = self.settings.get("lemma")
        if lemma:
            code, text, seconds = self.stage("lemma")
            if code != 0:
                self.note("lemma", "FAIL", seconds, text.strip().splitlines()[-1])
                return "undecided"
            code, text, more = self.abc("lemma", f"read_aiger lemma.aig; &get; &scl; &scorr; &put; print_stats; "
                                        f"pdr -T {options.lemma_seconds}", options.lemma_seconds)
            proved = code == 0 and "Property proved" in text
            line = (text.strip().splitlines() or [str(code)])[-1].strip()
            self.note(f"lemma {lemma}", "proved" if proved else "NOT PROVED", seconds + more, line)
            if not proved:
                return self.search()
            for index, cover in enumerate(self.settings.get("cover", [])):
                code, text, seconds = self.stage("cover", COVER=cover)
                if code == 0:
                    code, text, more = self.abc(f"cover{index}", f"read_aiger cover.aig; &get; &scl; &put; print_stats; "
                                                f"pdr -T {options.cover_seconds}", options.cover_seconds)
                    seconds += more
                reached = code == 0 and "was asserted in frame" in text
                line = (text.strip().splitlines() or [str(code)])[-1].strip()
                self.note(f"cover {cover}", "reached" if reached else "NOT REACHED", seconds, line)
                if not reached:
                    return "undecided"

        code, text, seconds = self.stage("step")
        if code != 0:
            self.note("step", "FAIL", seconds, text.strip().splitlines()[-1])
            return "undecided"
        code, text, more = self.abc("step", f"read_aiger step.aig; strash; print_stats; iprove", options.step_seconds)
        proved = code == 0 and "UNSATISFIABLE" in text
        line = (text.strip().splitlines() or [str(code)])[-1].strip()
        self.note("step", "proved" if proved else "not inductive", seconds + more, line)
        if proved:
            return "EQUAL"
        return self.search()

    def search(self):
        options = self.options
        code, text, seconds = self.stage("search")
        if code != 0:
            self.note("search", "FAIL", seconds, text.strip().splitlines()[-1])
            return "undecided"
        code, text, more = self.abc("search", f"read_aiger search.aig; &get; &scl; &put; print_stats; "
                                    f"bmc3 -v -T {options.search_seconds}; write_cex -n search.cex", options.search_seconds)
        frames = re.findall(r"^\s*(\d+) [+-] :", text, re.M)
        found = re.search(r"asserted in frame (\d+)", text)
        if found:
            line = f"a port or SRAM pin differs in cycle {int(found.group(1)) - options.reset_steps} after the reset (search.cex)"
            self.note("search", "NOT EQUAL", seconds + more, line)
            return "NOT EQUAL"
        depth = int(frames[-1]) if frames else 0
        self.note("search", "undecided", seconds + more,
                  f"no difference up to cycle {max(depth - options.reset_steps, 0)} after the reset")
        return "undecided"

    def prove(self, reference):
        if not self.prepare():
            self.verdict = "undecided"
            return
        code = self.eqcheck(reference) if self.options.eq_budget > 0 else None
        if code == 0:
            self.verdict = "EQUAL"
        elif code == 1:
            self.verdict = "NOT EQUAL"
        else:
            self.verdict = self.open_tools()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--cell-library", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--reset-steps", type=int, default=16)
    parser.add_argument("--eq-budget", type=int, default=900)
    parser.add_argument("--lemma-seconds", type=int, default=600)
    parser.add_argument("--cover-seconds", type=int, default=900)
    parser.add_argument("--step-seconds", type=int, default=900)
    parser.add_argument("--search-seconds", type=int, default=600)
    parser.add_argument("mutants", nargs="+")
    options = parser.parse_args()
    options.top = json.load(open(options.design))["top"]
    options.build = os.path.realpath(options.build)
    settings = json.load(open(os.path.join(HERE, "lemmas.json")))

    # UNMODIFIED DESIGN
    options.gold = os.path.join(options.build, "rtl")
    shutil.rmtree(options.gold, ignore_errors=True)
    os.makedirs(options.gold)
    shutil.copytree("rtl", os.path.join(options.gold, "rtl"))
    shutil.copy(options.design, options.gold)
    reference = None
    if options.eq_budget > 0:
        reference_dir = os.path.join(options.build, "reference")
        os.makedirs(reference_dir, exist_ok=True)
        words = os.path.join(reference_dir, "golden_word.v")
        files = json.load(open(options.design))["files"]
        code, _, _ = run(["gatesyn", "ref", "--top", options.top] + sum((["--lib", lib] for lib in options.libs), [])
                         + ["--ignore-assertions", "--threads", str(options.threads), "-o", words,
                            "--findings", words + ".findings"] + files,
                         os.path.join(reference_dir, "ref.log"), cwd=options.gold)
        if code != 0:
            sys.exit("gatesyn ref failed on the RTL")
        reference = os.path.join(reference_dir, "golden.v")
        shutil.copy(words + ".boxes", reference + ".boxes")
        code, _ = lower(options, words, reference, False, os.path.join(reference_dir, "lower.log"))
        if code != 0:
            sys.exit("lowering the RTL reference failed")

    mutants = [Mutant(name, options, settings) for name in options.mutants]
    for mutant in mutants:
        mutant.prove(reference)

    # SUMMARY
    lines = []
    for mutant in mutants:
        lines.append(f"{mutant.name}: {mutant.verdict}")
        for step, result, seconds, line in mutant.steps:
            lines.append(f"  {step}: {result} ({seconds:.0f} s) {line}")
    with open(os.path.join(options.build, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    equal = sum(1 for mutant in mutants if mutant.verdict == "EQUAL")
    print(f"{equal} passed, {len(mutants) - equal} failed")
    sys.exit(0 if equal == len(mutants) else 1)


main()
