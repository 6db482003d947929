#!/usr/bin/env python3
"""Residual of the flow's slacks against sign-off's, endpoint by endpoint.

Reads sign-off's timing table of one mode and corner (sta.tsv: lines
'slack <max|min> <check> <flag> <slack_ns> <endpoint> <startpoint>') and the flow's
endpoint slacks from flow/scripts/endpoint_slacks.tcl ('<endpoint> <setup_ps> <hold_ps>'),
and prints, for setup and hold and for each path class, how much kinder the flow reads than
sign-off at worst (flow minus sign-off, ps) and the largest difference either way.

Path classes, by the sign-off's start and end point: 'input port' (the path starts at an
input port), 'output port' (it ends at one), 'register' (every other path).

Every slack line of the table must parse, and every endpoint must have a flow slack;
otherwise the script stops with status 1. It judges nothing: the margins are set from its
figures elsewhere.
"""
import argparse
import math
import sys


def fail(message):
    print(f"slack_residual: {message}", file=sys.stderr)
    sys.exit(1)


def read_signoff(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                fail(f"{path}:{number}: unparsed slack line: {line.rstrip()}")
            try:
                slack_ps = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack is not a number: {fields[4]}")
            if not math.isfinite(slack_ps):
                fail(f"{path}:{number}: slack is not a finite number: {fields[4]}")
            endpoint, startpoint = fields[5], fields[6]
            if not endpoint:
                fail(f"{path}:{number}: slack line without an endpoint")
            if "output" in fields[2]:
                path_class = "output port"
            elif startpoint and "/" not in startpoint:
                path_class = "input port"
            else:
                path_class = "register"
            rows.append(("setup" if fields[1] == "max" else "hold", path_class, endpoint, slack_ps))
    if not rows:
        fail(f"{path}: no slack lines")
    return rows


def read_flow(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            try:
                slacks[fields[0]] = {"setup": float(fields[1]), "hold": float(fields[2])}
            except ValueError:
                fail(f"{path}:{number}: slack is not a number: {line.rstrip()}")
            if not all(math.isfinite(value) for value in slacks[fields[0]].values()):
                fail(f"{path}:{number}: slack is not a finite number: {line.rstrip()}")
    if not slacks:
        fail(f"{path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff_tsv")
    parser.add_argument("flow_tsv")
    parser.add_argument("--label", default="")
    parser.add_argument("--top", type=int, default=0,
                        help="also list this many endpoints of each class where the flow reads kindest")
    parser.add_argument("--below", type=float, default=None,
                        help="count only endpoints where the flow's slack of the check is below this (ps)")
    args = parser.parse_args()
    rows = read_signoff(args.signoff_tsv)
    flow = read_flow(args.flow_tsv)
    groups = {}
    for check, path_class, endpoint, signoff_ps in rows:
        if endpoint not in flow:
            fail(f"endpoint {endpoint} has no slack in {args.flow_tsv}")
        if args.below is not None and flow[endpoint][check] >= args.below:
            continue
        difference = flow[endpoint][check] - signoff_ps
        group = groups.setdefault((check, path_class), {"count": 0, "kinder": None, "largest": 0.0, "all": []})
        group["all"].append((difference, endpoint, signoff_ps))
        group["count"] += 1
        if group["kinder"] is None or difference > group["kinder"][0]:
            group["kinder"] = (difference, endpoint, signoff_ps)
        group["largest"] = max(group["largest"], abs(difference))
    for (check, path_class), group in sorted(groups.items()):
        difference, endpoint, signoff_ps = group["kinder"]
        below = "" if args.below is None else f" below_ps {args.below:g}"
        print(f"residual {args.label}{below} check {check} class {path_class.replace(' ', '_')} endpoints {group['count']}"
              f" flow_kinder_ps {difference:.2f} largest_abs_ps {group['largest']:.2f}"
              f" at {endpoint} (sign-off {signoff_ps:.2f} ps)")
        for difference, endpoint, signoff_ps in sorted(group["all"], reverse=True)[:args.top]:
            print(f"  kinder {difference:7.2f} ps at {endpoint} (sign-off {signoff_ps:.2f} ps)")


if __name__ == "__main__":
    main()
