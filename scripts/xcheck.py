#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

OUTPUTS = ["ref_ready", "cmd_ready", "mask_ready", "pred_valid", "pred_last", "hreadyout", "hresp"]


def kit_models(source_dir, target):
    # The kit ships its four-state models in the RVT flavour only, and every file
    # repeats the same primitives. One file is written with each primitive once and
    # the cells renamed for every flavour that the layout uses.
    primitive = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.M | re.S)
    primitives = {}
    bodies = []
    for path in sorted(source_dir.glob("asap7sc7p5t_*_RVT_TT_*.v")):
        text = path.read_text()
        for match in primitive.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        bodies.append(primitive.sub("", text))
    if len(bodies) != 5:
        sys.exit(f"expected 5 cell model files in {source_dir}, found {len(bodies)}")
    cells = "\n".join(bodies)
    with target.open("w") as out:
        out.write("\n".join(primitives.values()) + "\n")
        for flavour in ("R", "L", "SL"):
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells))


def main():
    parser = argparse.ArgumentParser(description="Judges the four-state run: no control output may be unknown after a reset ends.")
    parser.add_argument("logs", type=pathlib.Path, nargs="*")
    parser.add_argument("--kit-models", type=pathlib.Path, nargs=2, metavar=("SOURCE_DIR", "TARGET"),
                        help="write the kit's four-state cell models for every flavour, and stop")
    args = parser.parse_args()
    if args.kit_models:
        kit_models(*args.kit_models)
        return

    passed = 0
    failed = 0

    def item(ok, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if ok:
            passed += 1
        else:
            failed += 1

    if not args.logs:
        item(False, "no simulation log given")
    for log in args.logs:
        design = log.stem
        text = log.read_text() if log.is_file() else ""
        exit_code = re.search(r"^simulator exit (\d+)$", text, re.M)
        finished = "XCHECK DONE" in text
        item(bool(exit_code) and exit_code.group(1) == "0" and finished,
             f"{design}: simulation ran to its end ({log}, exit "
             f"{exit_code.group(1) if exit_code else 'unknown'}{'' if finished else ', no XCHECK DONE'})")

        # CONTROL OUTPUTS
        found = {}
        for match in re.finditer(r"^XCHECK output (\w+) samples (\d+) unknown (\d+) first_unknown_ns ([\d.]+)$", text, re.M):
            found[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
        for name in OUTPUTS:
            if name not in found:
                item(False, f"{design}: {name}: no result")
                continue
            samples, unknown, first = found[name]
            detail = f"first at {first} ns" if unknown else "never unknown"
            item(samples > 0 and unknown == 0, f"{design}: {name}: {unknown} unknown in {samples} samples after reset, {detail}")

        # TRAFFIC
        # The run must have moved data through every port, or the outputs were hardly exercised.
        traffic = re.search(r"^XCHECK traffic west (\d+) commands (\d+) beats (\d+)$", text, re.M)
        if traffic:
            west, commands, beats = map(int, traffic.groups())
            item(west > 0 and commands > 0 and beats > 0,
                 f"{design}: traffic: {west} west words, {commands} commands, {beats} beats")
        else:
            item(False, f"{design}: traffic: no result")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
