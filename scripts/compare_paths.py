#!/usr/bin/env python3
"""Side-by-side of the same setup paths on two sets of parasitics (reports of compare_paths.tcl)."""
import re
import sys

PIN = re.compile(r'^\s*((?:-?[\d.]+\s+)+)([\^v])\s+(\S+)\s+\(([^)]+)\)\s*$')
SLACK = re.compile(r'^\s*(-?[\d.]+)\s+slack\s+\((VIOLATED|MET)\)')
START = re.compile(r'^Startpoint:\s+(\S+)')
END = re.compile(r'^Endpoint:\s+(\S+)')


def parse(path):
    reports = []
    current = None
    with open(path) as stream:
        for line in stream:
            match = START.match(line)
            if match:
                current = {'start': match.group(1), 'points': [], 'slack': None}
                reports.append(current)
                section = 'arrival'
                driver_cap = 0.0
                continue
            if current is None:
                continue
            match = END.match(line)
            if match:
                current['end'] = match.group(1)
                continue
            if 'data arrival time' in line:
                section = 'required'
                continue
            match = PIN.match(line)
            if match:
                numbers = [float(value) for value in match.group(1).split()]
                if len(numbers) == 1:
                    slew, delay, time = 0.0, 0.0, numbers[0]
                elif len(numbers) == 2:
                    slew, delay, time = 0.0, numbers[0], numbers[1]
                else:
                    slew, delay, time = numbers[-3:]
                if len(numbers) >= 4:
                    kind = 'cell'
                    driver_cap = numbers[-4]
                    cap = driver_cap
                else:
                    kind = 'wire'
                    cap = driver_cap
                current['points'].append((section, kind, match.group(3), match.group(4), slew, delay, time, cap))
                continue
            match = SLACK.match(line)
            if match:
                current['slack'] = float(match.group(1))
    for report in reports:
        points = report['points']
        prefix = report['start'] + '/'
        clock_pin = next((index for index, point in enumerate(points)
                          if point[0] == 'arrival' and point[2].startswith(prefix)), None)
        for index, point in enumerate(points):
            if point[0] == 'arrival':
                section = 'launch' if clock_pin is not None and index <= clock_pin else 'data'
            else:
                section = 'capture'
            points[index] = (section,) + point[1:]
        if report['slack'] is None or not report['points']:
            sys.exit(f"compare_paths: FAIL no slack or points for the path to {report.get('end')}")
    return reports


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: compare_paths.py EXTRACTED_REPORT ESTIMATE_REPORT')
    extracted = parse(sys.argv[1])
    estimate = parse(sys.argv[2])
    if len(extracted) != len(estimate):
        sys.exit(f'compare_paths: FAIL {len(extracted)} extracted paths against {len(estimate)} estimated')
    totals = {}
    for routed, early in zip(extracted, estimate):
        if (routed['start'], routed['end']) != (early['start'], early['end']):
            sys.exit(f"compare_paths: FAIL paths differ: {routed['end']} against {early['end']}")
        print(f"\n{routed['start']} -> {routed['end']}")
        print(f"  slack extracted {routed['slack']:.1f} ps, estimate {early['slack']:.1f} ps, "
              f"gap {routed['slack'] - early['slack']:.1f} ps")
        early_points = {(point[0], point[2]): point for point in early['points']}
        sums = {}
        rows = []
        for point in routed['points']:
            section, kind, pin, cell, slew, delay, time, cap = point
            other = early_points.get((section, pin))
            if other is None:
                rows.append((0.0, f'    {section:8s} {kind:4s} {pin} only in the extracted path'))
                continue
            difference = delay - other[5]
            sums[(section, kind)] = sums.get((section, kind), 0.0) + difference
            early_cap = other[7]
            rows.append((abs(difference), f'    {section:8s} {kind:4s} {difference:+7.1f} ps  delay {delay:6.1f} vs {other[5]:6.1f}'
                         f'  slew {slew:6.1f} vs {other[4]:6.1f}' + f'  load {cap:6.2f} vs {early_cap:6.2f} fF' + f'  {pin} ({cell})'))
        for key, value in sorted(sums.items()):
            print(f'  {key[0]:8s} {key[1]:4s} delay change {value:+.1f} ps')
            totals[key] = totals.get(key, 0.0) + value
        for _, text in sorted(rows, key=lambda row: -row[0])[:8]:
            print(text)
    print('\nsum over all paths')
    for key, value in sorted(totals.items()):
        print(f'  {key[0]:8s} {key[1]:4s} {value:+.1f} ps, {value / len(extracted):+.1f} ps a path')


if __name__ == '__main__':
    main()
