#!/usr/bin/env python3
"""Run the clock and area reports on the bad inputs in tests/cases/reports; each must fail.

A case file holds one setting a line:
  run clock | area | flat_spef     the report to run
  env NAME=VALUE                   an environment variable (clock)
  args ...                         the arguments ({work} is the case's folder)
  prepare ...                      a command run first, in the shell
  expect TEXT                      text that the failing run must print
"""
import argparse
import os
import shlex
import subprocess
import sys

COMMANDS = {
    "clock": None,
    "area": ["openroad", "-python", "-exit", "scripts/area_shares.py"],
    "flat_spef": ["python3", "scripts/clock_flat_spef.py"],
}


def read_case(path):
    case = {"env": {}, "args": [], "prepare": [], "expect": []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, value = line.partition(" ")
            if key == "run" and value in COMMANDS:
                case["run"] = value
            elif key == "env" and "=" in value:
                name, _, setting = value.partition("=")
                case["env"][name] = setting
            elif key in ("args", "prepare", "expect"):
                case[key].append(value)
            else:
                raise SystemExit(f"{path}:{number}: unread line '{line}'")
    if "run" not in case or not case["expect"]:
        raise SystemExit(f"{path}: a case needs 'run' and 'expect'")
    return case


def command(case, work):
    args = [word.replace("{work}", work) for line in case["args"] for word in shlex.split(line)]
    if case["run"] == "clock":
        # The partition is read in openroad, the tile in sta
        if case["env"].get("CLOCK_LEVEL") == "sms_tile":
            tool = ["sta", "-threads", "4", "-no_splash", "-no_init", "-exit"]
        else:
            tool = ["openroad", "-no_init", "-exit"]
        return tool + ["scripts/clock_trees.tcl"] + args
    return COMMANDS[case["run"]] + args


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases/reports")
    parser.add_argument("--work", default="build/reports/selftest")
    args = parser.parse_args()

    names = sorted(name for name in os.listdir(args.cases) if name.endswith(".case"))
    if not names:
        print(f"clock_area_selftest: FAIL no case in {args.cases}")
        return 1
    misses = []
    for name in names:
        case = read_case(os.path.join(args.cases, name))
        work = os.path.join(args.work, name[:-5])
        os.makedirs(work, exist_ok=True)
        environment = dict(os.environ, CLOCK_OUT=work)
        environment.update({key: value.replace("{work}", work) for key, value in case["env"].items()})
        for step in case["prepare"]:
            prepared = subprocess.run(step.replace("{work}", work), shell=True, env=environment,
                                      stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            if prepared.returncode != 0:
                misses.append(f"{name}: preparing failed: {prepared.stdout.strip().splitlines()[-1:]}")
                break
        else:
            result = subprocess.run(command(case, work), env=environment, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True)
            with open(os.path.join(work, "output.log"), "w") as log:
                log.write(result.stdout)
            missing = [text.replace("{work}", work) for text in case["expect"]]
            missing = [text for text in missing if text not in result.stdout]
            if result.returncode == 0:
                misses.append(f"{name}: passed, but it must fail")
            elif missing:
                last = [line for line in result.stdout.splitlines() if line.strip()][-1:]
                misses.append(f"{name}: failed without '{missing[0]}' (last line: {last})")
            else:
                print(f"{name}: failed as it must")
                continue
        print(misses[-1])
    print(f"clock_area_selftest: {len(names) - len(misses)} of {len(names)} bad cases failed as they must")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
