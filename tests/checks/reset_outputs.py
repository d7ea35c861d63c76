#!/usr/bin/env python3
"""Run the RTL from X through reset in the simulator and look for unknown control outputs."""

import argparse
import json
import pathlib
import shlex
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent


def verdict(passed, figure):
    print(f"CHECK reset_outputs {'PASS' if passed else 'FAIL'} {figure}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--rtl-dir", help="folder that stands in for rtl/, such as a changed copy")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {top} and {files} in place of the top and the file list")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    # The file list counts from the project's root, as sign-off reads it.
    root = pathlib.Path.cwd()
    sources = []
    for name in design["files"]:
        path = root / name
        if args.rtl_dir:
            path = pathlib.Path(args.rtl_dir).resolve() / pathlib.Path(name).name
        if not path.is_file():
            return verdict(False, f"no source {path}")
        sources.append(path)
    sources += [pathlib.Path(model).resolve() for model in args.models]
    sources.append(HERE / "reset_outputs_tb.sv")

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))
    command = shlex.split(args.simulator.format(top="reset_outputs_tb", files=file_list))
    log = work / "reset_outputs.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=work)
    except OSError as error:
        return verdict(False, f"cannot start the simulator: {error}")
    if result.returncode != 0:
        return verdict(False, f"simulator exit {result.returncode}, see {log}")

    summary = [line.split(maxsplit=4) for line in log.read_text().splitlines()
               if line.startswith("RESET_OUTPUTS ")]
    if len(summary) != 1:
        return verdict(False, f"no summary in {log}")
    _, samples, unknown, responses, first = summary[0]
    samples, unknown, responses = int(samples), int(unknown), int(responses)
    if samples == 0:
        return verdict(False, "no samples after reset")
    figure = f"{unknown} of {samples} samples of ev_valid, cfg_in_ready and cfg_out_valid unknown"
    if unknown:
        return verdict(False, f"{figure}, the first {first} ps")
    answer = "answered" if responses else "not answered"
    return verdict(True, f"{figure}, the status read {answer}")


if __name__ == "__main__":
    sys.exit(main())
