#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import tomllib

VERDICT = re.compile(r"^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)\b:? *([^\s:]*)")


def configuration_name(path):
    stem = os.path.splitext(os.path.basename(path))[0]
    if not os.path.exists(path):
        return stem
    # an unreadable configuration is sign-off's to report, as SIGNOFF ERROR
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError):
        return stem
    name = settings.get("name", stem)
    for key, value in settings.get("vars", {}).items():
        name = name.replace("$" + key, str(value))
    return name


def last_verdict(log):
    verdict = None
    with open(log, errors="replace") as handle:
        for line in handle:
            if VERDICT.match(line):
                verdict = line.rstrip("\n")
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--logs", required=True, help="folder of each configuration's log, NAME.log")
    parser.add_argument("--command", required=True,
                        help="shell command of one run, with {target} and {name} filled in for each configuration")
    parser.add_argument("--rule", action="append", default=[], metavar="NAME=TARGET",
                        help="make target of a configuration, with commas between its arguments")
    parser.add_argument("configurations", nargs="+", metavar="CONFIG.toml")
    args = parser.parse_args()

    rules = {}
    for rule in args.rule:
        name, separator, target = rule.partition("=")
        if not separator or not target:
            sys.exit("unparsed rule %r" % rule)
        rules[name] = target.replace(",", " ")

    # configurations, limits files apart
    configurations = {}
    for path in args.configurations:
        if path.endswith(".limits.toml"):
            continue
        configurations[os.path.splitext(os.path.basename(path))[0]] = path

    misses = []
    notes = []
    unknown = sorted(set(configurations) - set(rules))
    for name in unknown:
        misses.append("MISS %s: no make rule runs %s" % (name, configurations[name]))
        print(misses[-1], flush=True)
    for name in rules:
        if name not in configurations:
            notes.append("note: no configuration %s, so its rule (make %s) was not run" % (name, rules[name]))

    rows = []
    for name in unknown:
        rows.append((name, "(none)", "-", "0", "-", "(not run)"))

    def write_record(running):
        missed = {miss.split(":")[0][len("MISS "):] for miss in misses}
        passed = sum(1 for row in rows if row[0] not in missed)
        lines = ["\t".join(("configuration", "target", "exit", "seconds", "log", "verdict"))]
        lines += ["\t".join(row) for row in rows]
        lines += notes + misses
        if running:
            lines.append("RELEASE RUNNING: %d of %d configurations run" % (len(rows) - len(unknown), len(runs)))
        else:
            lines.append("RELEASE %s: %d of %d configurations SIGNOFF PASS"
                         % ("FAIL" if misses else "PASS", passed, len(rows)))
        with open(args.record, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return lines

    # one run at a time, each to its end
    os.makedirs(args.logs, exist_ok=True)
    runs = [name for name in rules if name in configurations]
    for name in runs:
        write_record(True)
        target = rules[name]
        log = os.path.join(args.logs, name + ".log")
        command = args.command.format(target=target, name=name)
        print("%s: %s > %s" % (name, command, log), flush=True)
        start = time.monotonic()
        with open(log, "w") as handle:
            status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode
        seconds = time.monotonic() - start
        verdict = last_verdict(log)
        print("  %s" % (verdict or "no verdict line"), flush=True)

        expected = configuration_name(configurations[name])
        if verdict is None:
            misses.append("MISS %s: no verdict line in %s" % (name, log))
        else:
            word, named = VERDICT.match(verdict).groups()
            if word != "PASS":
                misses.append("MISS %s: SIGNOFF %s" % (name, word))
            elif named != expected:
                misses.append("MISS %s: the verdict line names %s, not %s"
                              % (name, named or "no configuration", expected))
        if status != 0:
            misses.append("MISS %s: make %s ended with exit %d" % (name, target, status))
        rows.insert(len(rows) - len(unknown),
                    (name, "make " + target, str(status), "%.0f" % seconds, log, verdict or "(no verdict line)"))

    print("\n".join(write_record(False)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
