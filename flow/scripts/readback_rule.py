import argparse
import re
import sys

from pending_row import pending_row

RESULT = re.compile(r"^READ-BACK (PASS|FAIL) (\S+) (\S+)")
SLACK_FAULT = re.compile(r"^FAULT (\S+) (func|shift) (setup|hold) slack differs from sign-off by ([-+][0-9.]+) ps")
EXCUSE = re.compile(r"\b(SS|TT|FF) (func|shift) (setup|hold) ([0-9]+(?:\.[0-9]+)?) ps (below|above) sign-off")


def judge(report, row, level, corners):
    """The verdict line and whether it fails, for one level's read-back report and its pending row."""
    results = {}
    slack_faults = []
    other_faults = []
    for line in report.splitlines():
        result = RESULT.match(line)
        if result and result.group(2) == level:
            results[result.group(3).rstrip(":")] = result.group(1)
            continue
        if not line.startswith("FAULT"):
            continue
        fault = SLACK_FAULT.match(line)
        if fault:
            corner, mode, check, difference = fault.groups()
            slack_faults.append((corner, mode, check, float(difference), line))
        else:
            other_faults.append(line)

    missing = [corner for corner in corners if corner not in results]
    if missing:
        return f"READ-BACK FAIL {level}: no result for {' '.join(missing)}", True
    if all(results[corner] == "PASS" for corner in corners) and not slack_faults and not other_faults:
        if row is not None:
            return f"READ-BACK FAIL {level}: every corner passes, but the pending row readback-{level} still lists a miss", True
        return f"READ-BACK PASS {level}", False
    if row is None:
        return f"READ-BACK FAIL {level}", True

    # A row excuses a slack difference only at the corner, mode and check it names, in its direction and up to
    # its figure, and each of its excuses must still cover a fault.
    excuses = [(corner, mode, check, float(figure), side) for corner, mode, check, figure, side in EXCUSE.findall(row)]
    if not excuses:
        return f"READ-BACK FAIL {level}: the pending row names no corner, mode, check and figure", True
    used = set()
    uncovered = list(other_faults)
    for corner, mode, check, difference, line in slack_faults:
        side = "below" if difference < 0 else "above"
        match = [k for k, excuse in enumerate(excuses)
                 if excuse[:3] == (corner, mode, check) and excuse[4] == side and abs(difference) <= excuse[3]]
        if match:
            used.update(match)
        else:
            uncovered.append(line)
    if uncovered:
        return (f"READ-BACK FAIL {level}: {len(uncovered)} faults that the pending row does not cover\n  "
                + "\n  ".join(uncovered)), True
    stale = [excuses[k] for k in range(len(excuses)) if k not in used]
    if stale:
        names = ", ".join(f"{c} {m} {k} {f} ps {s}" for c, m, k, f, s in stale)
        return f"READ-BACK FAIL {level}: the pending row excuses {names}, which no fault needs", True
    return f"READ-BACK OPEN {level}: listed as pending: {row}", False


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("pending")
    parser.add_argument("level")
    parser.add_argument("corners", nargs="+")
    options = parser.parse_args()
    with open(options.report) as handle:
        text = handle.read()
    verdict, failed = judge(text, pending_row(options.pending, f"readback-{options.level}"), options.level,
                            options.corners)
    print(verdict)
    sys.exit(1 if failed else 0)
