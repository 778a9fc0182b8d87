#!/usr/bin/env python3
"""Verdict of one of the project's own checks, with signoff/pending.

An own check (scripts/clock_report.tcl, scripts/serdes_share.tcl) writes,
beside its figures, a file of key=value lines: result=PASS or MISS,
miss_count=N and one miss.ITEM=FIGURE line for each item that missed; and it
exits non-zero when any item missed. Each --row PATTERN=ROW names
the project's pending row that may list the items matching PATTERN. The
verdict is, as for the signoff command's own rows:

  PASS  the check exited 0 with no miss, and none of its rows is listed;
  OPEN  the check failed on its misses alone, and every missed item is listed
        in a row; exit 0;
  FAIL  anything else: an item missed with no row, a row listed with nothing
        under it missing, no misses file or an unreadable line, a count that
        disagrees, or a log with an error other than the check's miss error.
"""

import argparse
import fnmatch
import os
import re
import sys

from key_value import read_pairs


class Refused(Exception):
    pass


def read_pending(path):
    if not os.path.isfile(path):
        raise Refused(f"the pending list {path} does not exist")
    rows = {}
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) < 2:
                raise Refused(f"line {number} of {path} has a key and no reason: {line}")
            rows[fields[0]] = fields[1]
    return rows


def read_misses(path):
    if not os.path.isfile(path):
        raise Refused(f"the check wrote no misses file ({path} does not exist)")
    try:
        pairs = read_pairs(path)
    except ValueError as error:
        raise Refused(str(error)) from error
    keys = {}
    for number, key, value in pairs:
        if key in keys:
            raise Refused(f"line {number} of {path} repeats the key {key}")
        keys[key] = value
    return keys


def need(keys, key, path):
    if key not in keys:
        raise Refused(f"{path} has no {key}")
    return keys[key]


def log_errors(path):
    if not os.path.isfile(path):
        raise Refused(f"the check's log {path} does not exist")
    with open(path, encoding="utf-8", errors="replace") as stream:
        return re.findall(r"\[ERROR ([A-Z]+-[0-9]+)\]", stream.read())


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def judge(arguments):
    patterns = []
    for text in arguments.row:
        pattern, sign, row = text.partition("=")
        if not sign or not pattern or not row:
            raise Refused(f"--row {text} is not PATTERN=ROW")
        patterns.append((pattern, row))
    pending = read_pending(arguments.pending)
    keys = read_misses(arguments.misses)
    result = need(keys, "result", arguments.misses)
    count_text = need(keys, "miss_count", arguments.misses)
    if result not in ("PASS", "MISS"):
        raise Refused(f"{arguments.misses} gives the result {result}, neither PASS nor MISS")
    if not count_text.isdigit():
        raise Refused(f"{arguments.misses} gives the miss count {count_text}, not a number")
    misses = {key[len("miss."):]: value for key, value in keys.items() if key.startswith("miss.")}
    if len(misses) != int(count_text):
        raise Refused(f"{arguments.misses} counts {count_text} misses and lists {len(misses)}")
    if (result == "MISS") != bool(misses):
        raise Refused(f"{arguments.misses} gives {result} with {len(misses)} missed items")

    if arguments.status == 0:
        if misses:
            raise Refused(f"the check exited 0 and lists {len(misses)} missed items")
    else:
        if not misses:
            raise Refused(f"the check exited {arguments.status} with no miss: read {arguments.log}")
        errors = log_errors(arguments.log)
        others = sorted(set(errors) - {arguments.miss_error})
        if others:
            raise Refused(f"the log {arguments.log} holds errors other than {arguments.miss_error}: "
                          + ", ".join(others))
        if arguments.miss_error not in errors:
            raise Refused(f"the check exited {arguments.status} and its log {arguments.log} "
                          f"holds no {arguments.miss_error}")

    lines = []
    unlisted = []
    used = set()
    for item, figure in misses.items():
        row = next((row for pattern, row in patterns if fnmatch.fnmatchcase(item, pattern)), None)
        if row is not None and row in pending:
            used.add(row)
            lines.append(f"  {item}: MISS, {figure}; listed as {row}")
        else:
            unlisted.append(item)
            lines.append(f"  {item}: MISS, {figure}; in no row of {arguments.pending}")
    stale = sorted({row for _, row in patterns if row in pending} - used)
    for row in stale:
        lines.append(f"  {row} is listed in {arguments.pending}, but nothing under it misses; remove it")
    if unlisted or stale:
        verdict = "FAIL"
    elif misses:
        verdict = "OPEN"
    else:
        verdict = "PASS"
    head = f"{arguments.check}: {verdict}"
    if verdict == "OPEN":
        head += f", {counted(len(misses), 'missed item')}, each listed in {arguments.pending}"
    elif misses or stale:
        head += (f", {counted(len(unlisted), 'missed item')} in no row, "
                 f"{counted(len(stale), 'row')} with nothing missing")
    return verdict, [head] + lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", required=True, help="the make target that ran the check")
    parser.add_argument("--status", required=True, type=int, help="the check's exit status")
    parser.add_argument("--misses", required=True, help="the check's key=value file of misses")
    parser.add_argument("--log", required=True, help="the check's log")
    parser.add_argument("--miss-error", required=True, help="the message the check fails with on a miss, e.g. FLW-1141")
    parser.add_argument("--pending", required=True, help="the pending list, signoff/pending")
    parser.add_argument("--row", action="append", default=[], help="PATTERN=ROW: items matching PATTERN may be listed in ROW")
    parser.add_argument("--out", help="file that receives the verdict as well")
    arguments = parser.parse_args()
    try:
        verdict, lines = judge(arguments)
    except Refused as refusal:
        verdict, lines = "FAIL", [f"{arguments.check}: FAIL, {refusal}"]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        with open(arguments.out, "w", encoding="utf-8") as stream:
            stream.write(text)
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
