# Saturation flag block bench and its faults

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

PROJECT = pathlib.Path(__file__).resolve().parent.parent
BLOCK = PROJECT / "eco/eco_b/saturation_flags.sv"
BENCH = PROJECT / "tb/saturation_flags_tb.sv"
VECTORS = PROJECT / "tests/cases/saturation_flags/ports.hex"
FAULTS = PROJECT / "tests/cases/saturation_flags/faults.txt"
PASS_LINE = "saturation_flags_tb: PASS"
FAIL_LINE = "saturation_flags_tb: FAIL"
FAULT_LINE = re.compile(r"^(\d+): (\S.*?) ~>(?: (.*))?$")


def fail(message):
    print("saturation-flags: FAIL, " + message)
    sys.exit(1)


# Compile the bench with one copy of the block and run it
def run_bench(block, folder):
    folder.mkdir(parents=True, exist_ok=True)
    image = folder / "bench.vvp"
    compile_log = folder / "compile.log"
    with open(compile_log, "w") as log:
        status = subprocess.run(
            ["iverilog", "-g2012", "-s", "saturation_flags_tb", "-o", str(image), str(BENCH), str(block)],
            stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return "compile", compile_log
    simulate_log = folder / "simulate.log"
    with open(simulate_log, "w") as log:
        try:
            status = subprocess.run(["vvp", "-n", str(image), "+vectors=" + str(VECTORS)],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=300).returncode
        except subprocess.TimeoutExpired:
            return "timeout", simulate_log
    lines = simulate_log.read_text().splitlines()
    if status == 0 and any(line.startswith(PASS_LINE) for line in lines):
        return "pass", simulate_log
    if status != 0 and any(line.startswith(FAIL_LINE) for line in lines):
        return "fail", simulate_log
    return "no verdict", simulate_log


# Read the faults as line, a text on that line and its replacement
def read_faults():
    faults = []
    for number, line in enumerate(FAULTS.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("//"):
            continue
        match = FAULT_LINE.match(line)
        if not match:
            fail("unreadable line %d of %s: %s" % (number, FAULTS.relative_to(PROJECT), line))
        faults.append((int(match.group(1)), match.group(2), match.group(3) or ""))
    if not faults:
        fail("no fault in " + str(FAULTS.relative_to(PROJECT)))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(PROJECT / "build/simchecks/saturation_flags"))
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build).resolve()

    # Check tools and files
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(tool + " is not on the PATH")
    for path in (BLOCK, BENCH, VECTORS, FAULTS):
        if not path.is_file():
            fail("missing " + str(path.relative_to(PROJECT)))
    if build.exists():
        shutil.rmtree(build)

    # Run the bench on the block
    print("saturation-flags: bench on " + str(BLOCK.relative_to(PROJECT)))
    result, log = run_bench(BLOCK, build / "block")
    for line in log.read_text().splitlines()[-3:]:
        print("  " + line)
    if result != "pass":
        fail("the bench gives %s on the block (log %s)" % (result, log))

    # Run the bench on each fault
    source = BLOCK.read_text().splitlines(keepends=True)
    survivors = []
    for index, (line, old, new) in enumerate(read_faults(), 1):
        if line > len(source) or source[line - 1].count(old) != 1:
            fail("fault %d: line %d of the block does not hold '%s' once" % (index, line, old))
        faulty = list(source)
        faulty[line - 1] = faulty[line - 1].replace(old, new)
        folder = build / ("fault_%d" % index)
        folder.mkdir(parents=True)
        block = folder / "saturation_flags.sv"
        block.write_text("".join(faulty))
        result, log = run_bench(block, folder)
        print("saturation-flags: fault %d, line %d '%s' -> '%s': %s" % (
            index, line, old, new, {"fail": "detected", "pass": "NOT DETECTED"}.get(result, result)))
        if result == "pass":
            survivors.append(index)
        elif result != "fail":
            fail("fault %d gives %s (log %s)" % (index, result, log))

    if survivors:
        fail("faults not detected: " + ", ".join(str(index) for index in survivors))
    print("saturation-flags: PASS")


if __name__ == "__main__":
    main()
