#!/usr/bin/env python3
"""Sum up the read-back sessions of the hand-off views: exit, messages, figures and pin lists."""
import collections
import pathlib
import re
import sys

# one line of each message form of the readers
MESSAGE = re.compile(r"^(?:\[(WARNING|ERROR) ([A-Z]+-\d+)\]|(Warning|Error)(?: (\d+))?:)\s*(.*)")
SUPPLIES = {"VDD", "VSS"}


def read_messages(log):
    counts = collections.Counter()
    kit = collections.Counter()
    examples = {}
    for line in log.read_text(errors="replace").splitlines():
        match = MESSAGE.match(line)
        if not match:
            continue
        level = (match.group(1) or match.group(3)).lower()
        code = match.group(2) or (f"STA-{match.group(4)}" if match.group(4) else None)
        # a message without a number is told apart by its text, counts aside
        key = (level, code or re.sub(r"\d+", "N", match.group(5))[:60])
        # messages about the kit's own libraries are not about the views
        if "/platforms/" in line:
            kit[key] += 1
        else:
            counts[key] += 1
            examples.setdefault(key, match.group(5)[:110])
    return counts, kit, examples


def read_pins(path):
    pins = {}
    for line in path.read_text().split("\n"):
        fields = line.split()
        if fields:
            pins[fields[0]] = fields[1] if len(fields) > 1 else None
    return pins


def main():
    folder = pathlib.Path(sys.argv[1])
    sessions = sys.argv[2:]
    failures = [] if sessions else ["no session was named"]
    lines = []

    for session in sessions:
        log = folder / f"{session}.log"
        status = folder / f"{session}.status"
        if not log.exists() or not status.exists():
            failures.append(f"{session}: did not run")
            continue
        code = status.read_text().strip()
        counts, kit, examples = read_messages(log)
        figures = [line.split(None, 1)[1] for line in log.read_text(errors="replace").splitlines()
                   if line.startswith("FIGURE ")]
        errors = sum(count for (level, _), count in counts.items() if level == "error")
        warnings = sum(count for (level, _), count in counts.items() if level == "warning")
        lines.append(f"session {session}: exit {code}, {errors} errors and {warnings} warnings on the views, "
                     f"{sum(kit.values())} on the kit's libraries")
        for (level, code_name), count in sorted(counts.items()):
            label = code_name if re.fullmatch(r"[A-Z]+-\d+", code_name) else "-"
            lines.append(f"  {level} {label} x{count}: {examples[(level, code_name)]}")
        for line in figures:
            lines.append(f"  figure {line}")
        if code != "0":
            failures.append(f"{session}: exit {code}")
        if errors:
            failures.append(f"{session}: {errors} errors")
        if not figures:
            failures.append(f"{session}: no figures")

    # every view names the same ports with the same directions
    lists = {path.stem: read_pins(path) for path in sorted(folder.glob("*.pins"))}
    reference_name = "lef" if "lef" in lists else next(iter(lists), None)
    if reference_name is None:
        failures.append("pins: no session wrote its pin list")
    else:
        reference = lists[reference_name]
        for name, pins in lists.items():
            names = set(pins) - SUPPLIES
            missing = sorted(set(reference) - names)
            extra = sorted(names - set(reference))
            turned = sorted(pin for pin in names & set(reference)
                            if pins[pin] and reference[pin] and pins[pin] != reference[pin])
            lines.append(f"pins {name}: {len(names)} signal pins against {len(reference)} of {reference_name}, "
                         f"{len(missing)} missing, {len(extra)} extra, {len(turned)} of other direction")
            if missing or extra or turned:
                failures.append(f"pins: {name} differs from {reference_name}: missing {missing[:3]}, "
                                f"extra {extra[:3]}, direction {turned[:3]}")

    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"HANDOFF READ {verdict}: {len(sessions)} sessions, {len(lists)} pin lists, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
