#!/usr/bin/env python3
# Sign-off summary

import argparse
import fnmatch
import json
import os
import re
import sys

LEVELS = ["paros_slice_south", "paros_slice_west", "paros_pmu"]

# Steps of make signoff, in order, with the file that each build leaves
STEPS = ["build-south", "build-west", "build-top", "lef-top", "floorplan-top", "pdn-check", "release-rebuilt"] + LEVELS + [
    "clock-table-south", "clock-table-west", "clock-table-top", "flat-timing", "sync-proof", "gated-share", "vt-share",
    "clock-slew", "xprop", "xprop-netlist", "scan-shift", "pdn-repeat"]
BUILT = {
    "build-south": "build/paros_slice_south/views/paros_slice_south.gds",
    "build-west": "build/paros_slice_west/views/paros_slice_west.gds",
    "build-top": "build/paros_pmu/views/paros_pmu.gds",
}
FLAT_RUNS = ["func SS", "func FF", "shift SS", "shift FF"]

PASS = "PASS"
FAIL = "FAIL"
NOT_RUN = "NOT RUN"
NOT_APPLICABLE = "n/a"
OPEN = "open (listed)"


def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def listed(pending, level, check=None, item=None):
    """Pending keys that cover this own check, level check or item."""
    keys = []
    for key in pending:
        parts = key.split(":")
        if check is None:
            if len(parts) == 1 and fnmatch.fnmatchcase(level, key):
                keys.append(key)
            continue
        if len(parts) < 2 or not fnmatch.fnmatchcase(level, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or (item is not None and fnmatch.fnmatchcase(item, ":".join(parts[2:]))):
            keys.append(key)
    return keys


def read_step(work, name):
    """Exit status, start time and log lines of a step, or None if it never ran."""
    status_path = os.path.join(work, f"{name}.status")
    log_path = os.path.join(work, f"{name}.log")
    if not os.path.exists(status_path) or not os.path.exists(log_path):
        return None
    with open(status_path) as handle:
        words = handle.read().split()
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    return {"status": int(words[0]), "start": float(words[1]) if len(words) > 1 else 0.0, "lines": lines}


def last_line(lines, pattern=None):
    for line in reversed(lines):
        if line.strip() and (pattern is None or re.search(pattern, line)):
            return line.strip()
    return ""


def not_run(step, fallback="no verdict in the log"):
    for pattern in (r"cannot run", r"No rule to make target", r"\[ERROR ", r"[Ee]rror"):
        cause = last_line(step["lines"], pattern)
        if cause:
            return NOT_RUN, cause
    return NOT_RUN, fallback


def judge_build(name, step):
    built = BUILT[name]
    if step["status"] != 0:
        return FAIL, last_line(step["lines"], r"[Ee]rror") or f"exit {step['status']}"
    if not os.path.exists(built):
        return NOT_RUN, f"{built} is missing"
    return PASS, built


def judge_lines(step, prefix):
    """Verdict from '<prefix>: PASS|FAIL text' lines, as the gated and SLVT shares print them."""
    verdict = last_line(step["lines"], rf"^{prefix}: (PASS|FAIL|NOT RUN)")
    if verdict.startswith(f"{prefix}: PASS") and step["status"] == 0:
        return PASS, verdict[len(prefix) + 7:]
    if verdict.startswith(f"{prefix}: FAIL"):
        return FAIL, verdict[len(prefix) + 7:]
    return not_run(step)


def judge_check_script(step, prefix):
    if step["status"] == 0 and last_line(step["lines"], rf"^{prefix}: all passed"):
        return PASS, "all passed"
    failed = last_line(step["lines"], rf"^{prefix}: \d+ failed")
    if failed:
        return FAIL, f"{failed[len(prefix) + 2:]}: {last_line(step['lines'], r'^FAIL  ')[6:]}"
    return not_run(step)


def judge_slice_table(step):
    lines = step["lines"]
    figures = []
    for clock in ("ev_clk", "prof_clk"):
        row = last_line(lines, rf"^{clock}\s+all\s")
        if row:
            words = row.split()
            figures.append(f"{clock} {words[3]} ps, skew {words[4]} ps")
    slacks = []
    for line in lines:
        row = re.match(r"^\w+\s+region_\w+\s+\d+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)\s+\w+$", line)
        if row:
            slacks.append(float(row.group(1)))
    if slacks:
        figures.append(f"enable slack at least {min(slacks):.1f} ps")
    failures = [line[len("clock_table: FAIL "):] for line in lines if line.startswith("clock_table: FAIL ")]
    if failures:
        more = f" and {len(failures) - 1} more" if len(failures) > 1 else ""
        return FAIL, failures[0] + more
    if step["status"] == 0 and "clock_table: PASS" in lines and len(figures) == 3:
        return PASS, "; ".join(figures)
    return not_run(step)


def judge_top_table(step):
    lines = step["lines"]
    figures = []
    for clock in ("prof_clk", "ev_clk0", "ev_clk1", "ev_clk2", "ev_clk3"):
        row = last_line(lines, rf"^clock_table: {clock}\s+insertion")
        if row:
            figures.append(row[len("clock_table: "):])
    slacks = []
    for line in lines:
        row = re.match(r"^prof_clk\s+\w+(\s+[-\d.]+){4}\s+\d+\s+([-\d.]+)$", line)
        if row:
            slacks.append(float(row.group(2)))
    failures = [line.split(None, 1)[1] for line in lines if re.match(r"^FAIL\s", line)]
    if failures:
        more = f" and {len(failures) - 1} more" if len(failures) > 1 else ""
        return FAIL, failures[0] + more
    if step["status"] == 0 and "clock_table: PASS" in lines and len(figures) == 5 and slacks:
        ev_worst = max(float(re.search(r"at most ([-\d.]+)", figure).group(1)) for figure in figures[1:])
        prof = re.search(r"at most ([-\d.]+) ps, skew ([-\d.]+)", figures[0])
        return PASS, (f"prof_clk {prof.group(1)} ps, skew {prof.group(2)} ps; ev_clk at most {ev_worst:.1f} ps; "
                      f"enable slack at least {min(slacks):.1f} ps")
    return not_run(step)


def judge_flat(step):
    lines = step["lines"]
    verdicts = {}
    worst = {}
    for line in lines:
        row = re.match(r"^flat_timing: (PASS|FAIL) (?:negative slack in )?(func|shift) at (SS|FF)", line)
        if row:
            verdicts[f"{row.group(2)} {row.group(3)}"] = row.group(1)
        row = re.match(r"^flat_timing: (\w+)\s+(\w+)\s+all groups (setup|hold)\s+wns\s+([-\d.]+)", line)
        if row:
            slack = float(row.group(4))
            if row.group(3) not in worst or slack < worst[row.group(3)][0]:
                worst[row.group(3)] = (slack, f"{row.group(1)} {row.group(2)}")
    if sorted(verdicts) != sorted(FLAT_RUNS) or sorted(worst) != ["hold", "setup"]:
        missing = [run for run in FLAT_RUNS if run not in verdicts]
        return NOT_RUN, f"no verdict for {', '.join(missing)}" if missing else "no slack in the log"
    figure = ", ".join(f"{side} {worst[side][0]:.1f} ps ({worst[side][1]})" for side in ("setup", "hold"))
    failed = [run for run in FLAT_RUNS if verdicts[run] == FAIL]
    if failed:
        return FAIL, f"{figure}; failing in {', '.join(failed)}"
    if step["status"] != 0:
        return not_run(step)
    return PASS, figure


def judge_slew(step):
    statement = last_line(step["lines"], r"^clock-slew: (not applicable|FAIL|PASS)")
    if statement.startswith("clock-slew: not applicable") and step["status"] == 0:
        return NOT_APPLICABLE, statement[len("clock-slew: not applicable: "):]
    if statement.startswith("clock-slew: FAIL"):
        return FAIL, statement[len("clock-slew: FAIL "):]
    if statement.startswith("clock-slew: PASS") and step["status"] == 0:
        return PASS, statement[len("clock-slew: PASS "):]
    return not_run(step)


def judge_xprop(step):
    lines = step["lines"]
    verdict = last_line(lines, r"^XPROP (PASS|FAIL|NOT RUN)")
    unknown = []
    for line in lines:
        row = re.match(r"^xprop: (\w+)\s+(\d+)\s+(\d+)$", line)
        if row and row.group(3) != "0":
            unknown.append(f"{row.group(1)} {row.group(3)} of {row.group(2)}")
    if re.search(r"not judged", " ".join(lines)):
        note = "; " + last_line(lines, r"not judged")[len("xprop: "):].split(",")[0] + ", a test output"
    else:
        note = ""
    if verdict.startswith("XPROP PASS") and step["status"] == 0:
        return PASS, f"no control output unknown after reset{note}"
    if verdict.startswith("XPROP FAIL"):
        return FAIL, "unknown samples: " + (", ".join(unknown) if unknown else verdict[len("XPROP FAIL "):])
    return not_run(step)


def judge_other(step):
    if step["status"] == 0:
        return PASS, last_line(step["lines"], r"(?i)pass") or last_line(step["lines"])
    if last_line(step["lines"], r"No rule to make target"):
        return not_run(step)
    failed = last_line(step["lines"], r"FAIL")
    return (FAIL, failed) if failed else not_run(step)


def judge_level(level, step, pending):
    """A level's row from the command's last line, and a row for each check that did not pass."""
    verdict = last_line(step["lines"], r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)")
    if not verdict:
        return [(level, *not_run(step, "the command printed no verdict"), listed(pending, level))]
    report_path = f"build/signoff/{level}/report.json"
    if not os.path.exists(report_path) or os.path.getmtime(report_path) < step["start"]:
        return [(level, NOT_RUN, f"no report.json from this run: {verdict}", [])]
    with open(report_path) as handle:
        report = json.load(handle)

    word = verdict.split()[1]
    summary = verdict.split(": ", 1)[1] if ": " in verdict else verdict
    summary = summary.split("; not applicable")[0]
    state = {"PASS": PASS, "OPEN": OPEN, "PARTIAL": FAIL, "FAIL": FAIL}.get(word, NOT_RUN)
    if word == "PASS" and step["status"] != 0:
        state = NOT_RUN
    rows = [(level, state, summary, listed(pending, level))]

    for check, result in report["checks"].items():
        if result["status"] in ("pass", "n/a"):
            continue
        items = [item for item in result["items"] if item["status"] != "pass"]
        keys = []
        for item in items:
            for key in listed(pending, level, check, item["name"]):
                if key not in keys:
                    keys.append(key)
        unlisted = [item for item in items if "pending" not in item]
        shown = unlisted[0] if unlisted else (items[0] if items else None)
        if shown:
            figure = f"{shown['name']}: {shown['text']}"
            if len(items) > 1:
                figure += f" ({len(items) - 1} more)"
        else:
            figure = "; ".join(result.get("notes", [])) or result["status"]
        state = OPEN if result["status"] == "open" else (NOT_RUN if result["status"] == "error" and not items else FAIL)
        rows.append((f"{level}:{check}", state, figure, keys))
    if report.get("not_run"):
        rows.append((f"{level}:not run", NOT_RUN, ", ".join(report["not_run"]), []))
    return rows


def judge(name, step, pending):
    if name in LEVELS:
        return judge_level(name, step, pending)
    if name in BUILT:
        state, figure = judge_build(name, step)
    elif name == "lef-top":
        state, figure = judge_check_script(step, "check_lef_top")
    elif name == "floorplan-top":
        state, figure = judge_check_script(step, "check_floorplan_top")
    elif name in ("clock-table-south", "clock-table-west"):
        state, figure = judge_slice_table(step)
    elif name == "clock-table-top":
        state, figure = judge_top_table(step)
    elif name == "flat-timing":
        state, figure = judge_flat(step)
    elif name in ("sync-proof", "gated-share", "vt-share"):
        state, figure = judge_lines(step, name)
    elif name == "release-rebuilt":
        state, figure = judge_lines(step, "release_hashes")
    elif name == "pdn-check":
        state, figure = judge_lines(step, "check_pdn_grid")
    elif name == "pdn-repeat":
        state, figure = judge_lines(step, "pdn_repeat")
    elif name == "clock-slew":
        state, figure = judge_slew(step)
    elif name in ("xprop", "xprop-netlist"):
        state, figure = judge_xprop(step)
    else:
        state, figure = judge_other(step)
    keys = listed(pending, name)
    if state in (FAIL, NOT_RUN) and keys:
        state = OPEN
    return [(name, state, figure, keys)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the steps' logs and exit codes")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--output", help="also write the table here")
    parser.add_argument("--row", metavar="STEP", help="print this step's rows alone, with no verdict")
    args = parser.parse_args()
    pending = read_pending(args.pending)

    # Judge every step, and any the list does not know
    names = [args.row] if args.row else STEPS + sorted(
        entry[:-len(".status")] for entry in os.listdir(args.work)
        if entry.endswith(".status") and entry[:-len(".status")] not in STEPS)
    rows = []
    for name in names:
        step = read_step(args.work, name)
        if step is None:
            rows.append((name, NOT_RUN, "the step did not run", listed(pending, name)))
        else:
            rows += judge(name, step, pending)

    # Format the table
    width = max(len(row[0]) for row in rows) + 2
    text = [f"{'check':<{width}}{'verdict':<15}{'figure':<100}pending"]
    for name, state, figure, keys in rows:
        figure = figure if len(figure) <= 98 else figure[:95] + "..."
        key_text = " ".join(keys)
        if state == PASS and keys:
            key_text += " (listed, but nothing fails: remove the row)"
        text.append(f"{name:<{width}}{state:<15}{figure:<100}{key_text}".rstrip())
    if args.row:
        print("\n".join(text[1:]))
        return

    # Own pending keys must name a step
    for key in pending:
        if ":" not in key and key not in STEPS:
            text.append(f"note: the pending row {key} names no step of make signoff")

    counts = {state: sum(1 for row in rows if row[1] == state) for state in (PASS, FAIL, NOT_RUN, OPEN, NOT_APPLICABLE)}
    failed = counts[FAIL] + counts[NOT_RUN] + counts[OPEN]
    text.append("")
    text.append(f"signoff: {len(rows)} rows: {counts[PASS]} passed, {counts[FAIL]} failed, {counts[NOT_RUN]} not run, "
                f"{counts[OPEN]} open and listed in {args.pending}, {counts[NOT_APPLICABLE]} not applicable")
    text.append("signoff: FAIL, the design is not signed off" if failed else
                "signoff: PASS, every level and every own check")
    print("\n".join(text))
    if args.output:
        os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write("\n".join(text) + "\n")
        print(f"signoff: table written to {args.output}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
