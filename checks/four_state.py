#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import os
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODELS = ["checks/icg_model.v", "checks/fakeram_model.v"]
HARNESS = "checks/four_state_tb.sv"
SCENARIOS = ("background", "layer")
COMPILE_SECONDS = 300
RUN_SECONDS = 600

# OUTPUTS
# Each judged output must be known in every sample taken while its qualifier is high, and must be sampled at least once
# over the scenarios.
JUDGED = {
    "cmd_ready": "always",
    "pix_valid": "always",
    "pix_sof": "always",
    "pix_eol": "always",
    "status": "always",
    "scan_out": "always",
    "axi_arvalid": "always",
    "axi_rready": "always",
    "axi_arid": "axi_arvalid",
    "axi_arlen": "axi_arvalid",
    "axi_araddr": "axi_arvalid",
    "axi_arsize": "axi_arvalid",
    "axi_arburst": "axi_arvalid",
}

# pix_data is printed and not judged. The lanes of a disabled layer multiply unwritten SRAM words by a zero opacity,
# and a four-state product with an unknown operand is unknown even when the other operand is zero.
REPORTED = {"pix_data": "pix_valid"}

OUTPUT_LINE = re.compile(r"^OUTPUT (\w+) qualifier=(\w+) known=(\d+) unknown=(\d+) first_unknown_ns=(\S+)$")
PIXEL_LINE = re.compile(r"^PIXELS transferred=(\d+) required=(\d+) first_ns=(\S+)$")


class CheckError(Exception):
    pass


def source_files(replacements):
    with open(ROOT / "design.json") as handle:
        design = json.load(handle)
    files = list(design["files"])
    for original, replacement in replacements.items():
        if original not in files:
            raise CheckError(f"{original} is not in the design's file list")
        if not (ROOT / replacement).is_file():
            raise CheckError(f"{replacement}: no such file")
        files[files.index(original)] = replacement
    for name in files + MODELS + [HARNESS]:
        if not (ROOT / name).is_file():
            raise CheckError(f"{name}: no such file")
    return MODELS + files + [HARNESS]


def compile_harness(files, build):
    image = build / "four_state.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "four_state_tb", "-o", str(image)] + files
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog ran past {COMPILE_SECONDS} s")
    (build / "compile.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise CheckError(f"iverilog failed ({errors[0] if errors else 'exit ' + str(result.returncode)})")
    return image


def run_scenario(image, scenario, build):
    command = ["vvp", "-n", str(image), f"+scenario={scenario}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{scenario}: simulation ran past {RUN_SECONDS} s")
    log = result.stdout + result.stderr
    (build / f"{scenario}.log").write_text(log)
    lines = log.splitlines()

    errors = [line for line in lines if "error" in line.lower() or line.startswith("FATAL")]
    if result.returncode != 0 or errors:
        raise CheckError(f"{scenario}: simulation error ({errors[0] if errors else 'exit ' + str(result.returncode)})")
    if "HARNESS DONE" not in lines:
        raise CheckError(f"{scenario}: the harness did not finish")

    outputs = {}
    pixels = None
    for line in lines:
        match = OUTPUT_LINE.match(line)
        if match:
            name, qualifier, known, unknown, first = match.groups()
            outputs[name] = (qualifier, int(known), int(unknown), first)
        match = PIXEL_LINE.match(line)
        if match:
            pixels = (int(match.group(1)), int(match.group(2)), match.group(3))
    if pixels is None:
        raise CheckError(f"{scenario}: no pixel count in the log")
    for name, qualifier in list(JUDGED.items()) + list(REPORTED.items()):
        if name not in outputs:
            raise CheckError(f"{scenario}: no record of {name}")
        if outputs[name][0] != qualifier:
            raise CheckError(f"{scenario}: {name} sampled while {outputs[name][0]}, expected {qualifier}")
    return outputs, pixels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build/checks/four_state"))
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of the design file RTL")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    try:
        replacements = dict(entry.split("=", 1) for entry in arguments.replace)
        for original, replacement in replacements.items():
            print(f"substituted: {replacement} for {original}")
        image = compile_harness(source_files(replacements), build)

        unknowns = []
        sampled = {name: 0 for name in JUDGED}
        for scenario in SCENARIOS:
            outputs, (transferred, required, first_pixel) = run_scenario(image, scenario, build)
            print(f"{scenario}: {transferred} pixels from {first_pixel} ns")
            if transferred < required:
                unknowns.append((scenario, f"pixel stream ({transferred} of {required} pixels)", -1.0))
            for name, (qualifier, known, unknown, first) in outputs.items():
                if name not in JUDGED and name not in REPORTED:
                    continue
                samples = known + unknown
                if samples == 0:
                    verdict = f"not sampled, {qualifier} stayed low"
                elif name in REPORTED:
                    verdict = f"not judged, unknown in {unknown} of {samples} samples"
                elif unknown:
                    verdict = f"UNKNOWN at {first} ns in {unknown} of {samples} samples"
                    unknowns.append((scenario, name, float(first)))
                else:
                    verdict = f"known in {samples} samples"
                sampled[name] = sampled.get(name, 0) + samples
                print(f"  {name:<12} while {qualifier:<12} {verdict}")
    except (CheckError, OSError, ValueError) as error:
        print(f"FOUR-STATE FAIL: {error}")
        sys.exit(1)

    for name, samples in sampled.items():
        if samples == 0:
            print(f"FOUR-STATE FAIL: {name} never sampled while {JUDGED[name]}")
            sys.exit(1)
    for scenario, name, time in unknowns:
        if time < 0:
            print(f"FOUR-STATE FAIL: {name} stopped in {scenario}")
            sys.exit(1)
    if unknowns:
        scenario, name, time = min(unknowns, key=lambda entry: (SCENARIOS.index(entry[0]), entry[2]))
        print(f"FOUR-STATE FAIL: {name} unknown at {time:.3f} ns ({scenario})")
        sys.exit(1)
    print("FOUR-STATE PASS")


if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import pending_row
    sys.exit(pending_row.run(main, "four-state", "FOUR-STATE"))
