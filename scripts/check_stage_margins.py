#!/usr/bin/env python3
"""Stage-margin record of one flow run, read from the flow's own logs.

    check_stage_margins.py LOG_DIR RESULTS_DIR [ECO_LOG_DIR]

Every setup repair a stage ran must plan for at most 4% of the clock period. Detailed routing and
the hold ECO must plan for none. A timing ECO on the routed database is a repair stage like those
before it (at most 4%); sign-off itself plans for none. ECO_LOG_DIR holds the ECO's log: 5_eco_hold.log
(hold ECO), 5_eco_vt.log or 5_eco_full.log (timing ECO); at least one must be there.
"""

import re
import sys
from pathlib import Path

LIMIT_SHARE = 0.04

STAGES = [
    ("floorplan", "2_1_floorplan.log", True),
    ("clock tree", "4_1_cts.log", True),
    ("global route", "5_1_grt.log", True),
    ("detailed route", "5_2_route.log", False),
]


def repairs(log):
    """The repair_timing commands that the flow logged, as (command, setup margin or None)."""
    found = []
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("repair_timing "):
            continue
        words = line.split()
        if "-hold" in words and "-setup" not in words:
            found.append((line, None))
            continue
        margin = 0.0
        if "-setup_margin" in words:
            margin = float(words[words.index("-setup_margin") + 1])
        found.append((line, margin))
    return found


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    log_dir = Path(sys.argv[1])
    period_file = Path(sys.argv[2]) / "clock_period.txt"
    if not period_file.is_file():
        print(f"FAIL: no {period_file}")
        return 1
    period = float(period_file.read_text().split()[0])
    limit = LIMIT_SHARE * period

    stages = [(name, log_dir / log, may_plan) for name, log, may_plan in STAGES]
    if len(sys.argv) == 4:
        eco_dir = Path(sys.argv[3])
        eco_stages = [("hold ECO", eco_dir / "5_eco_hold.log", False),
                      ("timing ECO", eco_dir / "5_eco_vt.log", True),
                      ("timing ECO", eco_dir / "5_eco_full.log", True)]
        found = [stage for stage in eco_stages if stage[1].is_file()]
        if not found:
            print(f"FAIL: no ECO log (5_eco_hold.log, 5_eco_vt.log, 5_eco_full.log) in {eco_dir}")
            return 1
        stages += found

    failed = False
    print(f"Setup margins by stage, clock period {period:g} ps, limit {limit:.1f} ps (4%)")
    print(f"{'stage':16} {'setup repairs':>13} {'margin (ps)':>12}  verdict")
    for name, log, may_plan in stages:
        if not log.is_file():
            print(f"{name:16} {'-':>13} {'-':>12}  FAIL (no {log})")
            failed = True
            continue
        setup = [margin for _, margin in repairs(log) if margin is not None]
        margin = max(setup) if setup else 0.0
        if may_plan:
            verdict = "PASS" if margin <= limit else "FAIL"
        else:
            verdict = "PASS" if not setup or margin == 0.0 else "FAIL (plans a margin after global route)"
        failed |= not verdict.startswith("PASS")
        print(f"{name:16} {len(setup):>13} {margin:>12.1f}  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
