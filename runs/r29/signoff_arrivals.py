import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: signoff_arrivals.py TIMING_DIR CORNER PIN ENDPOINT_INSTANCE")
timing_dir, corner, pin, endpoint = sys.argv[1:]
row = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)")
edge_line = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+clock \S+ \((rise|fall) edge\)")

arrivals = {}
credit = None
for report in ("setup", "hold"):
    with open(f"{timing_dir}/shift/{corner}/{report}.rpt") as handle:
        text = handle.read()
    for path in text.split("Startpoint:")[1:]:
        path_type = re.search(r"Path Type: (max|min)", path).group(1)
        if "data arrival time" not in path:
            sys.exit(f"no data arrival line in a {report} path of {corner}")
        launch, capture = path.split("data arrival time", 1)

        # Setup paths launch late and capture early, hold paths the other way round.
        for part, role in ((launch, "launch"), (capture, "capture")):
            late = (path_type == "max") == (role == "launch")
            edge_time = None
            for line in part.splitlines():
                match = edge_line.match(line)
                if match:
                    edge_time = float(match.group(2))
                    continue
                match = row.match(line)
                if match and match.group(4) == pin:
                    if edge_time is None:
                        sys.exit(f"no clock edge before {pin} in a {report} path of {corner}")
                    edge = "rise" if match.group(3) == "^" else "fall"
                    key = (edge, "late" if late else "early")
                    arrivals.setdefault(key, set()).add(round((float(match.group(2)) - edge_time) * 1000, 1))
        endpoint_line = re.search(r"Endpoint: (\S+)", path).group(1)
        if report == "setup" and endpoint_line == endpoint and credit is None:
            match = re.search(r"^\s*([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism", path, re.M)
            if not match:
                sys.exit(f"no reconvergence line in the setup path to {endpoint} at {corner}")
            credit = float(match.group(1)) * 1000

missing = [f"{edge} {side}" for edge in ("rise", "fall") for side in ("early", "late") if (edge, side) not in arrivals]
if missing or credit is None:
    sys.exit(f"{corner}: not found in sign-off's reports: {', '.join(missing) or 'the path to ' + endpoint}")

print(f"SIGN-OFF {corner} at {pin}, path to {endpoint}")
spread = {}
for edge in ("rise", "fall"):
    early = min(arrivals[(edge, "early")])
    late = max(arrivals[(edge, "late")])
    spread[edge] = late - early
    print(f"  {edge:4s} early {early:8.1f} late {late:8.1f} late-early {spread[edge]:6.1f} ps"
          f"  (readings {sorted(arrivals[(edge, 'early')])} / {sorted(arrivals[(edge, 'late')])})")
print(f"  credit {credit:.1f} ps")
print(f"RESULT {corner} {pin} {min(arrivals[('rise', 'early')]):.1f} {max(arrivals[('rise', 'late')]):.1f}"
      f" {min(arrivals[('fall', 'early')]):.1f} {max(arrivals[('fall', 'late')]):.1f}"
      f" {spread['rise']:.1f} {spread['fall']:.1f} {credit:.1f}")
