#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_summary.py
# One verdict table over sign-off and own checks
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

BUILDS = ["beam-final", "beam-abstract-final", "top-final", "top-eco"]
LEVELS = [("signoff-beam", "kpb_beam"), ("signoff-top", "kpb_top")]
CHECKS = ["flat-timing", "flat-timing-kit-lib", "scan-shift", "xcheck", "standby-power", "gate-latency",
          "tm2-spacing", "antenna-strict"]

NUMBER = r"-?\d+(?:\.\d+)?"


# ============================================================================
# Check logs
# ============================================================================
# Each parser returns (passed, figure) from a step's log, and a figure of
# None when the log does not hold one.
def parse_flat_timing(text):
    rows = re.findall(r"^(func|shift)\s+(\S+)\s+(%s)\s+(%s)\s+\d+\s+\d+\s+%s\s+%s\s+(%s)\s+(%s)\s+\d+\s+\d+\s*$"
                      % ((NUMBER,) * 6), text, re.M)
    timing = re.search(r"^FLAT TIMING (PASS|FAIL)", text, re.M)
    skew = re.search(r"^BOUNDARY SKEW (PASS|FAIL)", text, re.M)
    if not rows or not timing or not skew or "session failed" in text:
        return False, None
    setup = min(float(row[2]) for row in rows)
    hold = min(float(row[3]) for row in rows)
    low = min(float(row[4]) for row in rows)
    high = max(float(row[5]) for row in rows)
    figure = "worst setup %+.3f ns, hold %+.3f ns over %d runs; boundary skew %+.3f to %+.3f ns" % (
        setup, hold, len(rows), low, high)
    return timing.group(1) == "PASS" and skew.group(1) == "PASS", figure


def parse_scan_shift(text):
    blocks = re.split(r"^SCAN SHIFT (PASS|FAIL).*$", text, flags=re.M)
    verdicts = blocks[1::2]
    counts = []
    for block in blocks[0:-1:2]:
        results = re.findall(r"^\d+\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s.*?\s(pass|FAIL)\b", block, re.M)
        counts.append((results.count("pass"), len(results)))
    if len(verdicts) != 2 or any(total == 0 for _, total in counts):
        return False, None
    passed = sum(count for count, _ in counts)
    total = sum(total for _, total in counts)
    figure = "%d of %d chains shifted (kpb_beam %d, kpb_top %d)" % (passed, total, counts[0][1], counts[1][1])
    return verdicts == ["PASS", "PASS"] and passed == total, figure


def parse_xcheck(text):
    match = re.search(r"^XCHECK PASS: no unknown control output in (\d+) cycles", text, re.M)
    if not match:
        return False, None
    figure = "no unknown control output in %s cycles" % match.group(1)
    # The target's second run is held out of reset and must fail; its exit
    # status covers that, and the figure names it when its log is there.
    if re.search(r"^XCHECK FAIL", text, re.M):
        figure += ", unreset run caught"
    return True, figure


def parse_standby_power(text):
    figures = dict(re.findall(r"^FIGURE (\w+) (%s)$" % NUMBER, text, re.M))
    verdict = re.search(r"^STANDBY POWER (PASS|FAIL)", text, re.M)
    if not verdict or not {"standby_ratio_pct", "standby_power_mw", "load_power_mw"} <= set(figures):
        return False, None
    figure = "standby %s%% of full load (%s of %s mW)" % (
        figures["standby_ratio_pct"], figures["standby_power_mw"], figures["load_power_mw"])
    return verdict.group(1) == "PASS", figure


def parse_gate_latency(text):
    found = {}
    for name in ("decision_latency_cycles", "latency_cycles"):
        match = re.search(r"^%s\s+bench\s+\S+\s+beams 0 to 3: (\d+) (\d+) (\d+) (\d+)\s*$" % name, text, re.M)
        if match:
            found[name] = [int(value) for value in match.groups()]
    verdict = re.search(r"^GATE LATENCY (PASS|FAIL)", text, re.M)
    if not verdict or len(found) != 2:
        return False, None
    figure = "decision %d cycles, west to east %d cycles (worst of four beams)" % (
        max(found["decision_latency_cycles"]), max(found["latency_cycles"]))
    return verdict.group(1) == "PASS", figure


def parse_tm2_spacing(text):
    verdicts = re.findall(r"^TM2 SPACING (PASS|FAIL)", text, re.M)
    violations = [int(value) for value in re.findall(r"^violations \(.*\)\s+(\d+)\s*$", text, re.M)]
    polygons = re.findall(r"^TopMetal2 merged polygons\s+(\d+)\s*$", text, re.M)
    if len(verdicts) != 2 or not violations or len(polygons) != 2:
        return False, None
    figure = "%d violations; TopMetal2 polygons kpb_beam %s, kpb_top %s" % (sum(violations), *polygons)
    return verdicts == ["PASS", "PASS"] and sum(violations) == 0, figure


def parse_antenna_strict(text):
    verdicts = re.findall(r"^ANTENNA STRICT (PASS|FAIL)\s*$", text, re.M)
    violations = [int(value) for value in re.findall(r"^violations\s+(\d+)\s*$", text, re.M)]
    if len(verdicts) != 2 or len(violations) != 2:
        return False, None
    figure = "strict antenna ratios: kpb_beam %d, kpb_top %d violations" % tuple(violations)
    return verdicts == ["PASS", "PASS"] and sum(violations) == 0, figure


PARSERS = {
    "flat-timing": parse_flat_timing,
    "flat-timing-kit-lib": parse_flat_timing,
    "scan-shift": parse_scan_shift,
    "xcheck": parse_xcheck,
    "standby-power": parse_standby_power,
    "gate-latency": parse_gate_latency,
    "tm2-spacing": parse_tm2_spacing,
    "antenna-strict": parse_antenna_strict,
}


# ============================================================================
# Rows
# ============================================================================
def step_record(logs, step):
    log = os.path.join(logs, step + ".log")
    status_file = os.path.join(logs, step + ".status")
    text = open(log, errors="replace").read() if os.path.isfile(log) else None
    status = None
    if os.path.isfile(status_file):
        content = open(status_file).read().strip()
        status = int(content) if re.fullmatch(r"\d+", content) else -1
    return text, status


def status_note(status):
    if status is None:
        return "exit status not recorded"
    return "exit %d" % status


def build_row(logs, step):
    text, status = step_record(logs, step)
    if text is None and status is None:
        return [step, "FAIL", "did not run", "no log"]
    passed = status == 0
    return [step, "PASS" if passed else "FAIL", "built" if passed else "failed", status_note(status)]


def level_row(logs, step, level, folder, require_status):
    _, status = step_record(logs, step)
    report = os.path.join(folder, "report.json")
    name = "sign-off %s" % level
    # An old report.json outlives a run that never started
    if status is None and require_status:
        return [name, "FAIL", "%s did not run" % step, "no exit status"]
    if not os.path.isfile(report):
        return [name, "FAIL", "no report.json", status_note(status)]
    try:
        data = json.load(open(report))
        verdict = data["verdict"]
        checks = data["checks"]
        top = data["top"]
    except (ValueError, KeyError, TypeError) as error:
        return [name, "FAIL", "report.json unreadable (%s)" % error, status_note(status)]
    if top != level:
        return [name, "FAIL", "report.json is of %s" % top, status_note(status)]
    failed = sorted(check for check, result in checks.items() if result.get("status") not in ("pass", "n/a"))
    figure = "SIGNOFF %s" % verdict
    if failed:
        figure += ": %s" % ", ".join(failed)
    elif data.get("not_run"):
        figure += ", not run: %s" % ", ".join(data["not_run"])
    passed = verdict == "PASS" and not failed and not data.get("not_run") and status in (None, 0)
    return [name, "PASS" if passed else "FAIL", figure, status_note(status)]


def check_row(logs, step, require_status):
    text, status = step_record(logs, step)
    if text is None or (status is None and require_status):
        return [step, "FAIL", "did not run", status_note(status)]
    try:
        passed, figure = PARSERS[step](text)
    except (ValueError, IndexError) as error:
        return [step, "FAIL", "log unreadable (%s)" % error, status_note(status)]
    if figure is None:
        return [step, "FAIL", "no figure in the log", status_note(status)]
    if status not in (None, 0):
        passed = False
    return [step, "PASS" if passed else "FAIL", figure, status_note(status)]


def summarize(levels, logs, require_status):
    rows = [build_row(logs, step) for step in BUILDS]
    rows += [level_row(logs, step, level, levels[level], require_status) for step, level in LEVELS]
    rows += [check_row(logs, step, require_status) for step in CHECKS]
    return rows


def table(rows):
    header = ["Step", "Result", "Figure", "Note"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(4)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header, ["-" * width for width in widths]] + rows]
    failed = [row[0] for row in rows if row[1] != "PASS"]
    lines.append("")
    lines.append("SIGNOFF SUMMARY PASS" if not failed else "SIGNOFF SUMMARY FAIL: %s" % ", ".join(failed))
    return lines, not failed


# ============================================================================
# Self-test
# ============================================================================
# A set of passing inputs must pass, and each fault must fail with its row
# named: a report.json with verdict FAIL, a check log missing its figure, and
# a kit-Liberty flat timing that fails.
PASSING_LOGS = {
    "flat-timing": "Mode   Corner Setup Hold\n"
                   "func   slow_1p08V_125C    0.100    0.020     0      0     0.131     0.366  -0.250   0.200       0    49\n"
                   "FLAT TIMING PASS\nBOUNDARY SKEW PASS\n",
    "flat-timing-kit-lib": "Mode   Corner Setup Hold\n"
                           "func   slow_1p08V_125C    0.100    0.020     0      0     0.131     0.366  -0.250   0.200       0    49\n"
                           "FLAT TIMING PASS\nBOUNDARY SKEW PASS\n",
    "scan-shift": "0      scan_in[0]   scan_out[0]   smp_clk    1402   1402  pass\nSCAN SHIFT PASS\n"
                  "0      scan_in[0]   scan_out[0]   smp_clk    1402   1402  pass\nSCAN SHIFT PASS\n",
    "xcheck": "XCHECK PASS: no unknown control output in 1159 cycles, 300 valid samples on beam 0\n"
              "XCHECK FAIL: unknown control output\n",
    "standby-power": "FIGURE standby_power_mw 20.341\nFIGURE load_power_mw 186.180\nFIGURE standby_ratio_pct 10.93\n"
                     "STANDBY POWER PASS\n",
    "gate-latency": "decision_latency_cycles    bench    8   beams 0 to 3: 8 8 8 8\n"
                    "latency_cycles             bench  259   beams 0 to 3: 259 259 259 259\nGATE LATENCY PASS\n",
    "tm2-spacing": "TopMetal2 merged polygons                   0\nTM2 SPACING PASS\n"
                   "TopMetal2 merged polygons                   56\n"
                   "violations (under 5.0 um, run over 50.0 um) 0\nTM2 SPACING PASS\n",
    "antenna-strict": "violations                                  0\nANTENNA STRICT PASS\n"
                      "violations                                  0\nANTENNA STRICT PASS\n",
}


def write_case(folder, report_verdicts, dropped_figure=None, failed_step=None):
    levels = {}
    for level, verdict in report_verdicts.items():
        levels[level] = os.path.join(folder, level)
        os.makedirs(levels[level])
        with open(os.path.join(levels[level], "report.json"), "w") as handle:
            json.dump({"top": level, "verdict": verdict, "not_run": [],
                       "checks": {"drc": {"status": "pass" if verdict == "PASS" else "fail"}}}, handle)
    logs = os.path.join(folder, "logs")
    os.makedirs(logs)
    for step in BUILDS + [step for step, _ in LEVELS] + CHECKS:
        text = PASSING_LOGS.get(step, "")
        if step == dropped_figure:
            text = re.sub(r"^FIGURE standby_ratio_pct .*\n", "", text, flags=re.M)
        if step == failed_step:
            text = text.replace("FLAT TIMING PASS", "FLAT TIMING FAIL")
        open(os.path.join(logs, step + ".log"), "w").write(text)
        open(os.path.join(logs, step + ".status"), "w").write("1\n" if step == failed_step else "0\n")
    return levels, logs


def selftest():
    cases = [
        ("passing inputs", {"kpb_beam": "PASS", "kpb_top": "PASS"}, None, 0, None),
        ("report.json with FAIL", {"kpb_beam": "PASS", "kpb_top": "FAIL"}, None, 1, "sign-off kpb_top"),
        ("log without its figure", {"kpb_beam": "PASS", "kpb_top": "PASS"}, "standby-power", 1, "standby-power"),
        ("kit Liberty setup miss", {"kpb_beam": "PASS", "kpb_top": "PASS"}, None, 1, "flat-timing-kit-lib"),
    ]
    folder = tempfile.mkdtemp(prefix="signoff_summary_")
    failures = 0
    try:
        for number, (label, verdicts, dropped, expected_status, expected_row) in enumerate(cases):
            case = os.path.join(folder, str(number))
            failed = "flat-timing-kit-lib" if label == "kit Liberty setup miss" else None
            levels, logs = write_case(case, verdicts, dropped, failed)
            command = [sys.executable, os.path.abspath(__file__), "--require-status", "--logs", logs,
                       "--out", os.path.join(case, "summary.txt")]
            for level, path in levels.items():
                command += ["--level", "%s=%s" % (level, path)]
            result = subprocess.run(command, capture_output=True, text=True)
            last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
            named = expected_row is None or ("FAIL: " in last and expected_row in last)
            if result.returncode != expected_status or not named:
                failures += 1
                print("signoff-summary-selftest: %s gave exit %d, '%s'" % (label, result.returncode, last))
            else:
                print("  %-24s exit %d  %s" % (label, result.returncode, last))
    finally:
        shutil.rmtree(folder)
    print("signoff-summary-selftest: %s" % ("PASS (each fault was caught)" if not failures else "FAIL"))
    return 1 if failures else 0


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", default=[], metavar="NAME=FOLDER",
                        help="sign-off output folder of kpb_beam and of kpb_top")
    parser.add_argument("--logs", help="folder of STEP.log and STEP.status files")
    parser.add_argument("--out")
    parser.add_argument("--require-status", action="store_true",
                        help="fail every step that has no recorded exit status")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()

    levels = dict(item.split("=", 1) for item in arguments.level)
    if set(levels) != {level for _, level in LEVELS} or not arguments.logs or not arguments.out:
        parser.error("--level kpb_beam=... --level kpb_top=... --logs and --out are required")
    lines, passed = table(summarize(levels, arguments.logs, arguments.require_status))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
