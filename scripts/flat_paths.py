"""Readers for the flat timing runs: the summary, the paths across partition edges and their shares."""

import json
import re
import sys

INTERFACES = ["fetch_address", "hit_way", "refill_bus", "column_bus", "col_pop", "perr_grp_drop",
              "buf_free", "flush", "disp_count", "south_slots", "credits"]
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
PARTITION = re.compile(r"^(u_slice[0-3]|u_dispatch)/")


def fail(message):
    print(f"flat timing: {message}", file=sys.stderr)
    sys.exit(1)


def read_summary(path):
    if not path.is_file():
        fail(f"missing {path}")
    summary = {"data": [], "clock_mean": {}, "references": {}}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        try:
            if key == "data":
                summary["data"].append(value.strip())
            elif key == "clock_mean":
                level, mean, _ = value.split()
                summary["clock_mean"][level] = float(mean)
            elif key == "reference":
                # "CLOCK PIN EARLY LATE FROM_MEAN" in ps, or "CLOCK PIN edge" where the clocks are ideal
                words = value.split()
                if len(words) == 3 and words[2] == "edge":
                    summary["references"][words[0]] = (words[1], None)
                elif len(words) == 5:
                    summary["references"][words[0]] = (words[1], [float(word) for word in words[2:]])
                else:
                    raise ValueError(value)
            elif key in ("corner", "mode", "clocks"):
                summary[key] = value.strip()
            elif key in ("period", "setup_wns", "setup_tns", "hold_wns", "hold_tns"):
                summary[key] = float(value)
            else:
                fail(f"{path}: unknown line '{line}'")
        except ValueError:
            fail(f"{path}: can't read '{line}'")
    for key in ("corner", "mode", "clocks", "period", "setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        if key not in summary:
            fail(f"{path} gives no {key}")
    if not summary["data"] or not summary["clock_mean"]:
        fail(f"{path} names no data or no clock arrival")
    if "clk" not in summary["references"]:
        fail(f"{path} names no budget register for clk")
    return summary


def read_checks(path):
    """The paths of one report_checks -format json, as a list (empty if none was found)."""
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    if not text.strip():
        fail(f"{path} is empty")
    try:
        checks = json.loads(text)["checks"]
    except (ValueError, KeyError) as error:
        fail(f"can't read {path}: {error}")
    for check in checks:
        for key in ("slack", "source_path", "startpoint", "endpoint"):
            if key not in check:
                fail(f"{path}: a path without {key}")
    return checks


def owner(point):
    """Where a path point lies: a partition instance, the top, or a port."""
    if not point["instance"]:
        return "port"
    match = PARTITION.match(point["instance"] + "/")
    return match.group(1) if match else "top"


def instances(check):
    return sorted({owner(point) for point in check["source_path"]} - {"top", "port"})


def breakdown(check, period):
    """Sender, wire and receiver shares of one path, in ps, adding up to the period less the slack.

    The sender runs from the launching register's clock to its last pin on the path, the receiver from its
    first pin to the capture, setup and uncertainty included. Where the top launches or captures the path
    itself, its repeaters next to the partition count as the wire.
    """
    points = check["source_path"]
    runs = []
    for index, point in enumerate(points):
        where = owner(point)
        if not runs or runs[-1][0] != where:
            runs.append([where, index, index])
        else:
            runs[-1][2] = index
    if len(runs) < 2:
        fail(f"the path {check['startpoint']} -> {check['endpoint']} crosses no partition edge")
    clock = check.get("source_clock_path") or []
    launch = clock[-1]["arrival"] if clock else 0.0
    sender_end = points[runs[0][2]]["arrival"]
    receiver_start = points[runs[-1][1]]["arrival"]
    if len(runs) == 2 and runs[0][0] == "top":
        logic = [i for i in range(runs[0][1], runs[0][2] + 1) if not REPEATER.match(points[i]["cell"])]
        if logic:
            sender_end = points[logic[-1]]["arrival"]
    if len(runs) == 2 and runs[-1][0] == "top":
        logic = [i for i in range(runs[-1][1], runs[-1][2] + 1) if not REPEATER.match(points[i]["cell"])]
        if logic:
            receiver_start = points[logic[0]]["arrival"]
    slack = check["slack"] * 1e12
    sender = (sender_end - launch) * 1e12
    wire = (receiver_start - sender_end) * 1e12
    receiver = period - slack - (receiver_start - launch) * 1e12
    return {"sender": sender, "wire": wire, "receiver": receiver, "slack": slack,
            "start": check["startpoint"], "end": check["endpoint"]}
