#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def judge(args):
    failed = False
    for path in args.log:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"check_x_after_reset: FAIL, cannot read {path}: {error}")
            failed = True
            continue
        verdicts = re.findall(r"^x_reset_tb: (PASS|FAIL).*$", text, re.MULTILINE)
        findings = re.findall(r"^x_reset_tb: \S+ is .*$", text, re.MULTILINE)
        for line in findings[:args.show]:
            print(f"  {os.path.basename(path)}: {line}")
        if verdicts == ["PASS"]:
            print(f"{path}: " + re.search(r"^x_reset_tb: PASS.*$", text, re.MULTILINE).group(0))
        else:
            failed = True
            summary = re.search(r"x_reset_tb: FAIL.*$", text, re.MULTILINE)
            print(f"{path}: " + (summary.group(0) if summary else "the simulation did not finish its watch"))
    print("check_x_after_reset: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def break_reset(args):
    # Copy the RTL with the reset of one register removed from its module.
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.rtl, args.out)
    path = os.path.join(args.out, args.module + ".v")
    lines = open(path).read().split("\n")
    assignment = re.compile(r"^\s*%s\s*<=\s*[^;]*;\s*$" % re.escape(args.register))
    for index, line in enumerate(lines):
        if re.match(r"^\s*if \(rst\) begin\s*$", line):
            block = index + 1
            while block < len(lines) and not re.match(r"^\s*end", lines[block]):
                if assignment.match(lines[block]):
                    print(f"check_x_after_reset: {path}:{block + 1} drops the reset of {args.register}")
                    del lines[block]
                    open(path, "w").write("\n".join(lines))
                    return 0
                block += 1
    print(f"check_x_after_reset: FAIL, no reset of {args.register} found in {path}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Unknown control outputs after reset")
    commands = parser.add_subparsers(dest="command", required=True)
    result = commands.add_parser("judge", help="read the logs of tb/x_reset_tb.sv")
    result.add_argument("--log", action="append", required=True)
    result.add_argument("--show", type=int, default=5)
    broken = commands.add_parser("break", help="copy the RTL with one register's reset removed")
    broken.add_argument("--rtl", default="rtl")
    broken.add_argument("--module", default="core_ctrl")
    broken.add_argument("--register", default="tables_valid")
    broken.add_argument("--out", required=True)
    args = parser.parse_args()
    return judge(args) if args.command == "judge" else break_reset(args)


if __name__ == "__main__":
    sys.exit(main())
