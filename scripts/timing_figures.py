"""Reads the figures that scripts/clock_lanes.tcl writes for one corner and mode."""

import os

SINGLE = {"corner", "mode", "layout", "parasitics", "tree_pins", "worst_slew", "slew_violators",
          "core_sinks", "core_latest", "core_earliest", "unannotated_drivers"}
REPEATED = {"slew_over", "lane_clock", "lane_bit", "lane_tied", "lane_untimed", "unannotated_clock", "unannotated_lane"}


class FigureError(Exception):
    pass


def read_figures(path):
    if not os.path.isfile(path):
        raise FigureError(f"{path} does not exist")
    figures = {key: [] for key in REPEATED}
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "end":
                ended = True
            elif key in SINGLE:
                figures[key] = words[1:]
            elif key in REPEATED:
                figures[key].append(words[1:])
            else:
                raise FigureError(f"{path} line {number} is not understood: {line.strip()}")
    if not ended:
        raise FigureError(f"{path} stops before its end line, so the timer did not finish")
    for key in ("corner", "mode", "tree_pins", "worst_slew", "slew_violators"):
        if key not in figures:
            raise FigureError(f"{path} has no {key} line")
    return figures
