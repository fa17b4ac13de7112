#!/usr/bin/env python3
"""Share of nets whose global-route wire capacitance lies within 10% of extraction."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spef  # noqa: E402

MIN_LENGTH_UM = 20.0
TOLERANCE = 0.10
REQUIRED_SHARE = 0.90


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--extraction", required=True)
    parser.add_argument("--length", required=True, help="global-route SPEF with 1 fF/um on every layer")
    parser.add_argument("--estimate", action="append", required=True, metavar="NAME=SPEF")
    parser.add_argument("--judge", required=True, help="NAME of the estimate that is judged")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    extracted = spef.read(arguments.extraction)
    length = spef.read(arguments.length)
    names, changed = spef.matched(extracted, length)
    long_nets = [name for name in names if length[name].cap > MIN_LENGTH_UM and extracted[name].cap > 0]
    lines = [f"extraction {arguments.extraction}",
             f"{len(names)} nets matched by name and pins, {changed} changed after global route and skipped",
             f"{len(long_nets)} nets longer than {MIN_LENGTH_UM:g} um of global route",
             "wire capacitance: global-route estimate against extracted total (ground and coupling, no pin load)",
             ""]
    failed = []
    if len(long_nets) < 100:
        failed.append(f"only {len(long_nets)} nets to judge")
    if changed > 0.2 * (len(names) + changed):
        failed.append(f"{changed} nets changed after global route")

    shares = {}
    for item in arguments.estimate:
        name, _, path = item.partition("=")
        estimated = spef.read(path)
        missing = [net for net in long_nets if net not in estimated]
        if missing:
            failed.append(f"{name}: {len(missing)} nets missing from {path}")
            continue
        ratios = sorted(estimated[net].cap / extracted[net].cap for net in long_nets)
        within = sum(1 for ratio in ratios if abs(ratio - 1) <= TOLERANCE)
        shares[name] = within / len(long_nets)
        median = ratios[len(ratios) // 2]
        low = ratios[len(ratios) // 10]
        high = ratios[(9 * len(ratios)) // 10]
        lines.append(f"{name:10} within 10%: {within} of {len(long_nets)} ({100 * shares[name]:.1f}%), "
                     f"estimate/extraction median {median:.3f}, 10th {low:.3f}, 90th {high:.3f}")

    if arguments.judge not in shares:
        failed.append(f"no figure for {arguments.judge}")
    elif shares[arguments.judge] < REQUIRED_SHARE:
        failed.append(f"{arguments.judge}: {100 * shares[arguments.judge]:.1f}% within 10%, "
                      f"at least {100 * REQUIRED_SHARE:.0f}% required")
    lines.append("")
    lines += [f"FAIL: {reason}" for reason in failed] or ["PASS"]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
