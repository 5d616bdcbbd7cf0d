# One-token fault sweep of the saturation flag block

import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

PROJECT = pathlib.Path(__file__).resolve().parent.parent
BLOCK = PROJECT / "eco/eco_b/saturation_flags.sv"
BENCH = PROJECT / "tb/saturation_flags_tb.sv"
VECTORS = PROJECT / "tests/cases/saturation_flags/ports.hex"
FIRST_LOGIC_LINE = 49
TOKEN = re.compile(r"==|&|\||~|>|<|\+|-|\b\d+\b")
UNPROVEN = re.compile(r"ERROR: Found \d+ unproven \$equiv cells")
EQUIVALENCE = """
read_verilog -sv {block}
rename saturation_flags gold
read_verilog -sv {faulty}
rename saturation_flags gate
proc
opt_clean
rename -hide w:* i:* %d o:* %d w:saturation_flags %d
equiv_make gold gate equiv
hierarchy -top equiv
flatten
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
"""
REPLACEMENTS = {"==": ["!="], "&": ["|"], "|": ["&"], "~": [""], ">": [">=", "<"], "<": ["<=", ">"],
                "+": ["-"], "-": ["+"]}


# List every fault as line number, token, replacement and the new line
def faults(source):
    for number, line in enumerate(source, 1):
        code = line.split("//")[0]
        if number < FIRST_LOGIC_LINE or not code.strip():
            continue
        for match in TOKEN.finditer(code):
            token = match.group(0)
            replacements = REPLACEMENTS.get(token)
            if replacements is None:
                value = int(token)
                replacements = [str(value + 1)] + ([str(value - 1)] if value > 0 else [])
            for replacement in replacements:
                yield number, token, replacement, line[:match.start()] + replacement + line[match.end():]


# Prove a faulty copy equivalent to the block, or say why not
# Only the ports and the flag registers are matched, because a changed
# internal net can still give the same outputs. Undefined bits from an
# out-of-range select stay free in the proof, so a copy whose output can
# depend on one is not proved equivalent.
def equivalent(block, folder):
    script = pathlib.Path(folder) / "equivalence.ys"
    script.write_text(EQUIVALENCE.format(block=BLOCK, faulty=block))
    run = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True, timeout=300)
    if run.returncode == 0:
        return "proved"
    if UNPROVEN.search(run.stdout + run.stderr):
        return "unproven"
    return "error: " + (run.stdout + run.stderr).strip().splitlines()[-1]


def main():

    # Check tools and files
    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            print("saturation-flags-sweep: FAIL, %s is not on the PATH" % tool)
            sys.exit(1)
    for path in (BLOCK, BENCH, VECTORS):
        if not path.is_file():
            print("saturation-flags-sweep: FAIL, missing " + str(path.relative_to(PROJECT)))
            sys.exit(1)

    source = BLOCK.read_text().splitlines(keepends=True)
    counts = {"detected": 0, "compile error": 0, "equivalent": 0, "not detected": 0}
    survivors = []
    with tempfile.TemporaryDirectory() as folder:
        block = pathlib.Path(folder) / "saturation_flags.sv"
        image = pathlib.Path(folder) / "bench.vvp"

        # Run the bench on the block itself
        compiled = subprocess.run(["iverilog", "-g2012", "-s", "saturation_flags_tb", "-o", str(image),
                                   str(BENCH), str(BLOCK)], capture_output=True)
        run = subprocess.run(["vvp", "-n", str(image), "+vectors=" + str(VECTORS)],
                             capture_output=True, text=True, timeout=300)
        if compiled.returncode != 0 or run.returncode != 0 or "saturation_flags_tb: PASS" not in run.stdout:
            print("saturation-flags-sweep: FAIL, the bench does not pass on the block")
            sys.exit(1)

        # Run the bench on each faulty copy
        for index, (number, token, replacement, line) in enumerate(faults(source), 1):
            if index % 50 == 0:
                print("saturation-flags-sweep: %d faults run" % index)
            faulty = list(source)
            faulty[number - 1] = line
            block.write_text("".join(faulty))
            compiled = subprocess.run(["iverilog", "-g2012", "-s", "saturation_flags_tb", "-o", str(image),
                                       str(BENCH), str(block)], capture_output=True)
            if compiled.returncode != 0:
                counts["compile error"] += 1
                continue
            run = subprocess.run(["vvp", "-n", str(image), "+vectors=" + str(VECTORS)],
                                 capture_output=True, text=True, timeout=300)
            if run.returncode == 0 and "saturation_flags_tb: PASS" in run.stdout:
                proof = equivalent(block, folder)
                label = "line %d '%s' -> '%s': %s" % (number, token, replacement, line.strip())
                if proof == "proved":
                    counts["equivalent"] += 1
                    print("saturation-flags-sweep: equivalent, " + label)
                elif proof == "unproven":
                    counts["not detected"] += 1
                    survivors.append(label)
                else:
                    print("saturation-flags-sweep: FAIL, equivalence check of %s gives %s" % (label, proof))
                    sys.exit(1)
            elif "saturation_flags_tb: FAIL" in run.stdout:
                counts["detected"] += 1
            else:
                print("saturation-flags-sweep: FAIL, no verdict at line %d '%s' -> '%s'" % (number, token, replacement))
                sys.exit(1)

    # Report
    print("saturation-flags-sweep: %d faults, %d detected, %d compile errors, %d proved equivalent, "
          "%d not detected" % (sum(counts.values()), counts["detected"], counts["compile error"],
                               counts["equivalent"], counts["not detected"]))
    for survivor in survivors:
        print("saturation-flags-sweep: not detected, " + survivor)
    if survivors or counts["detected"] == 0:
        print("saturation-flags-sweep: FAIL")
        sys.exit(1)
    print("saturation-flags-sweep: PASS")


if __name__ == "__main__":
    main()
