#!/usr/bin/env python3
"""The eco stage's worst setup and hold by scene against the sign-off's, on the same layout.

The eco's figures are those of flow/scene_timing.tcl on the final layout (one line a scene:
'MODE CORNER setup S hold H ...', in ps); the sign-off's are the figures setup_slack_MODE_CORNER_ns
and hold_slack_MODE_CORNER_ns of its report. A scene fails where the eco reads a figure better
than the sign-off by more than the tolerance; reading it worse passes, since the eco's aims then
hold at sign-off too.

usage: eco_correlation.py ECO_TIMING.txt SIGNOFF_REPORT.json
"""

import json
import sys

TOLERANCE = 1.0
MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")


def read_eco(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) < 6 or words[2] != "setup" or words[4] != "hold":
                raise ValueError("%s line %d: unparsed %r" % (path, number, line.rstrip()))
            figures[(words[0], words[1])] = (float(words[3]), float(words[5]))
    return figures


def main(eco_path, report_path):
    eco = read_eco(eco_path)
    with open(report_path) as handle:
        report = json.load(handle)
    signoff = report.get("figures", {})
    lines = ["%-8s %-3s %9s %9s %7s %9s %9s %7s  %s" % ("mode", "", "eco setup", "sign-off", "eco-so",
                                                        "eco hold", "sign-off", "eco-so", "verdict")]
    faults = 0
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in eco:
                raise ValueError("%s has no line for %s at %s" % (eco_path, mode, corner))
            keys = ["%s_slack_%s_%s_ns" % (side, mode, corner) for side in ("setup", "hold")]
            for key in keys:
                if key not in signoff:
                    raise ValueError("%s has no figure %s" % (report_path, key))
            setup, hold = eco[(mode, corner)]
            so_setup, so_hold = (signoff[key] * 1000.0 for key in keys)
            setup_gap = setup - so_setup
            hold_gap = hold - so_hold
            ok = setup_gap <= TOLERANCE and hold_gap <= TOLERANCE
            faults += not ok
            lines.append("%-8s %-3s %9.2f %9.2f %+7.2f %9.2f %9.2f %+7.2f  %s"
                         % (mode, corner, setup, so_setup, setup_gap, hold, so_hold, hold_gap,
                            "agrees" if ok else "FAIL: the eco reads better by over %.1f ps" % TOLERANCE))
    print("\n".join(lines))
    if faults:
        print("FAIL: in %d scenes the eco reads setup or hold better than the sign-off by over %.1f ps"
              % (faults, TOLERANCE))
        return 1
    print("pass: in every scene the eco's worst setup and hold are within %.1f ps of the sign-off's, or worse"
          % TOLERANCE)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: eco_correlation.py ECO_TIMING.txt SIGNOFF_REPORT.json")
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ValueError, KeyError) as error:
        print("FAIL: the eco's figures cannot be compared with the sign-off's (%s)" % error)
        sys.exit(1)
