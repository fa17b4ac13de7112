#!/usr/bin/env python3
"""Global-route setup slack of the worst endpoints against extracted sign-off slack."""

import argparse
import os
import sys

WORST = 500
LIMIT_NS = 0.025


def read_slacks(path):
    """{endpoint: (slack in ns, startpoint)} from 'slack max ...' lines; the worst where an endpoint repeats."""
    if not os.path.exists(path):
        raise ValueError(f"missing {path}")
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != "max":
                continue
            # Sign-off's table: slack max ROLE PORT SLACK ENDPOINT STARTPOINT; ours: slack max ENDPOINT SLACK STARTPOINT
            if len(fields) == 7:
                role, endpoint, value, startpoint = fields[2], fields[5], fields[4], fields[6]
                if role not in ("setup", "output setup"):
                    continue
            elif len(fields) == 5:
                endpoint, value, startpoint = fields[2], fields[3], fields[4]
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                slack = float(value)
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed slack: {line.strip()}")
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, startpoint)
    if not slacks:
        raise ValueError(f"{path}: no setup slack")
    return slacks


def compare(estimate, reference, worst):
    ends = sorted(reference, key=lambda end: reference[end][0])[:worst]
    missing = [end for end in ends if end not in estimate]
    differences = [(estimate[end][0] - reference[end][0], end) for end in ends if end in estimate]
    return ends, missing, differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True, help="global-route slack table")
    parser.add_argument("--reference", required=True, help="extracted slack table (sign-off's or our own)")
    parser.add_argument("--crosscheck", help="a second extracted table, compared with the reference for the record")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines, failed = [], []
    try:
        estimate = read_slacks(arguments.estimate)
        reference = read_slacks(arguments.reference)
    except ValueError as error:
        failed.append(str(error))
        estimate = reference = None

    if reference is not None:
        ends, missing, differences = compare(estimate, reference, WORST)
        if len(ends) < WORST:
            failed.append(f"only {len(ends)} endpoints in {arguments.reference}")
        if missing:
            failed.append(f"{len(missing)} of the worst endpoints have no global-route slack, first {missing[0]}")
        outside = [(difference, end) for difference, end in differences if abs(difference) > LIMIT_NS]
        magnitude = [abs(difference) for difference, _ in differences]
        lines += [f"estimate  {arguments.estimate}",
                  f"reference {arguments.reference}",
                  f"{len(differences)} worst endpoints by reference slack "
                  f"({reference[ends[0]][0]:.4f} to {reference[ends[-1]][0]:.4f} ns)",
                  f"difference, global route less extracted: max {1e3 * max(magnitude):.1f} ps, "
                  f"mean {1e3 * sum(magnitude) / len(magnitude):.1f} ps, "
                  f"mean signed {1e3 * sum(d for d, _ in differences) / len(differences):+.1f} ps",
                  f"worst slack: global route {1e3 * min(s for s, _ in estimate.values()):.1f} ps, "
                  f"extracted {1e3 * reference[ends[0]][0]:.1f} ps",
                  f"outside {1e3 * LIMIT_NS:.0f} ps: {len(outside)}"]
        for difference, end in sorted(outside, key=lambda item: -abs(item[0]))[:20]:
            lines.append(f"  {1e3 * difference:+8.1f} ps  {end}")
        if outside:
            failed.append(f"{len(outside)} of the {WORST} worst endpoints differ by more than {1e3 * LIMIT_NS:.0f} ps")

    if arguments.crosscheck and reference is not None:
        try:
            other = read_slacks(arguments.crosscheck)
            ends, missing, differences = compare(other, reference, WORST)
            largest = max(abs(difference) for difference, _ in differences)
            lines.append(f"record: {arguments.crosscheck} against the reference on the same endpoints: "
                         f"max {1e3 * largest:.1f} ps, {len(missing)} missing")
        except ValueError as error:
            failed.append(f"crosscheck: {error}")

    lines.append("")
    lines += [f"FAIL: {reason}" for reason in failed] or ["PASS"]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
