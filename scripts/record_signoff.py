#!/usr/bin/env python3
# ==============================================================================
# record_signoff.py
# Sign-off figures of a passing run into runs/signoff.csv
# ==============================================================================

import argparse
import csv
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "runs" / "signoff.csv"

# The figures that the record check holds a run to
FIGURES = ["bench_bank_latency_cycles", "bench_bank_latency_spread_cycles", "bench_block_cycles",
           "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions",
           "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw", "setup_slack_ns",
           "synth_cells", "timed_endpoints", "wire_length_um"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="report.json of a sign-off run")
    args = parser.parse_args()

    report = json.loads(args.report.read_text())
    name = report.get("name")
    figures = report.get("figures")
    if not name or not isinstance(figures, dict):
        sys.exit(f"record_signoff: no name or figures in {args.report}")

    rows = []
    with TABLE.open() as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if header != ["name", "figure", "value"]:
            sys.exit(f"record_signoff: unexpected header in {TABLE}: {header}")
        rows = [row for row in reader if row]

    # A run of some checks only updates the figures that it made
    found = {figure: figures[figure] for figure in FIGURES if figure in figures}
    if not found:
        sys.exit(f"record_signoff: no recorded figure in {args.report}")
    rows = [row for row in rows if not (row[0] == name and row[1] in found)]
    rows += [[name, figure, f"{value:.6g}"] for figure, value in found.items()]
    written = len(found)

    rows.sort(key=lambda row: (row[0], row[1]))
    with TABLE.open("w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)
    print(f"record_signoff: {written} figures of {name} ({report.get('verdict', 'no verdict')})")


if __name__ == "__main__":
    main()
