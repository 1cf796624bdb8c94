#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_table.py
# Table of named setup paths from flat timing
# ----------------------------------------------------------------------------

import re
import sys

if len(sys.argv) < 2:
    sys.exit("usage: path_table.py ENDPOINTS_RPT [LABEL]")
label = sys.argv[2] if len(sys.argv) > 2 else ""
text = open(sys.argv[1]).read()
paths = re.split(r"^Startpoint: ", text, flags=re.M)[1:]
if not paths:
    sys.exit("path_table.py: no path in %s" % sys.argv[1])

# One row per path: launch, capture, cell stages after the launch register,
# data path delay from the launch clock pin, and slack.
print("%-8s %-42s %-42s %6s %8s %8s" % ("Run", "Launch", "Capture", "Stages", "Path", "Slack"))
for path in paths:
    launch = path.split()[0]
    capture = re.search(r"^Endpoint: (\S+)", path, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", path, re.M)
    arrival = re.search(r"^\s*(-?\d+\.\d+)\s+data arrival time", path, re.M)
    if not capture or not slack or not arrival:
        sys.exit("path_table.py: cannot read the path from %s" % launch)
    data = path[:arrival.end()]
    clock_pin = re.search(r"^\s*\S+\s+(-?\d+\.\d+)\s+[\^v] %s/CLK" % re.escape(launch), data, re.M)
    if not clock_pin:
        sys.exit("path_table.py: no launch clock pin for %s" % launch)
    after = data[clock_pin.end():]
    stages = len(re.findall(r"^\s*(?:\S+\s+){2,4}[\^v] \S+/(?:Y|X|Q|Q_N|GCLK) \(", after, re.M))
    delay = float(arrival.group(1)) - float(clock_pin.group(1))
    print("%-8s %-42s %-42s %6d %8.3f %8.3f" % (label, launch.replace("$_", " ").split()[0],
          capture.group(1).replace("$_", " ").split()[0], stages, delay, float(slack.group(1))))
