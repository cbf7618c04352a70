#!/usr/bin/env python3
"""Compare boundary slack through the partitions' timing views with flat timing."""

import argparse
import sys
from pathlib import Path


def read_table(path, columns):
    """{(instance, port): {column: value}} from one of the two tables."""
    if not path.is_file():
        raise SystemExit(f"view gap: no file {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != len(columns):
            raise SystemExit(f"view gap: {path}:{number}: {len(fields)} fields, expected {len(columns)}: {line}")
        row = dict(zip(columns, fields))
        key = (row["instance"], row["port"])
        if key in rows:
            raise SystemExit(f"view gap: {path}:{number}: pin {key[0]}/{key[1]} twice")
        rows[key] = row
    if not rows:
        raise SystemExit(f"view gap: {path} lists no pin")
    return rows


def number(text):
    """A slack in ps, or None where the pin is not timed on that side."""
    try:
        value = float(text)
    except ValueError:
        return None
    # OpenSTA reports an unconstrained pin's slack as a huge number.
    if abs(value) > 1e6:
        return None
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="build/checks/flat or build/checks/flat_eco1")
    parser.add_argument("--setup-tolerance", type=float, required=True,
                        help="ps a view may read setup at the slow corner better than flat")
    parser.add_argument("--hold-tolerance", type=float, required=True,
                        help="ps a view may read hold at the fast corner better than flat")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    flat_columns = ["instance", "port", "direction", "arrival_max", "arrival_min", "slew_max",
                    "slack_setup", "slack_hold", "mean_clock"]
    view_columns = ["instance", "port", "direction", "slack_setup", "slack_hold"]
    sides = [("setup", "slow", "slack_setup", args.setup_tolerance),
             ("hold", "fast", "slack_hold", args.hold_tolerance)]
    lines = [f"boundary slack through the views against flat timing, {args.folder}",
             f"tolerance {args.setup_tolerance:.1f} ps in setup and {args.hold_tolerance:.1f} ps in hold "
             "(a view may read a pin at most this much better than flat)"]
    failures = []
    for check, corner, column, tolerance in sides:
        flat = read_table(args.folder / f"budget.{corner}.txt", flat_columns)
        view = read_table(args.folder / f"views.{corner}.txt", view_columns)
        only_flat = sorted(set(flat) - set(view))
        only_view = sorted(set(view) - set(flat))
        if only_flat or only_view:
            failures.append(f"{check}: {len(only_flat)} pins only in flat timing, {len(only_view)} only in the views "
                            f"(first: {(only_flat + only_view)[0]})")
        gaps = []
        untimed = 0
        for key in sorted(set(flat) & set(view)):
            flat_slack = number(flat[key][column])
            view_slack = number(view[key][column])
            if flat_slack is None and view_slack is None:
                untimed += 1
                continue
            if flat_slack is None or view_slack is None:
                failures.append(f"{check}: {key[0]}/{key[1]} is timed on one side only "
                                f"(flat {flat[key][column]}, view {view[key][column]})")
                continue
            gaps.append((view_slack - flat_slack, key, view_slack, flat_slack))
        if not gaps:
            failures.append(f"{check}: no pin timed on both sides")
            continue
        gaps.sort(reverse=True)
        over = [gap for gap in gaps if gap[0] > tolerance]
        lines.append("")
        lines.append(f"{check} at the {corner} corner: {len(gaps)} pins, {untimed} untimed on both sides, "
                     f"{len(over)} over the tolerance")
        lines.append(f"  worst gap {gaps[0][0]:+.1f} ps, best {gaps[-1][0]:+.1f} ps (view minus flat)")
        lines.append(f"  {'pin':40s} {'view':>9s} {'flat':>9s} {'gap':>8s}")
        for gap, key, view_slack, flat_slack in gaps[:12]:
            lines.append(f"  {key[0] + '/' + key[1]:40s} {view_slack:9.1f} {flat_slack:9.1f} {gap:+8.1f}")
        # The worst gap of each port group and instance.
        groups = {}
        for gap, key, _, _ in gaps:
            group = (key[0], key[1].split("[")[0])
            groups[group] = max(groups.get(group, gap), gap)
        lines.append("  worst gap per port group:")
        for (instance, port), gap in sorted(groups.items(), key=lambda item: -item[1])[:20]:
            lines.append(f"    {instance}/{port:20s} {gap:+8.1f}")
        if over:
            failures.append(f"{check}: {len(over)} pins read better through the views than flat by more than "
                            f"{tolerance:.1f} ps, worst {over[0][1][0]}/{over[0][1][1]} by {over[0][0]:+.1f} ps")
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    if not failures:
        lines.append("PASS")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
