"""Verdict of the kit's DRC runner on one layout (make check-drc-deep).

Usage: python3 flow/drc_deep_summary.py CHECK_DIR RUNNER_STATUS

Reads CHECK_DIR/drc.log (the runner's output) and every CHECK_DIR/run/*.lyrdb, prints the markers of each rule
with the cells they lie in, and passes only when the runner ended with status 0, or with 1 and its message that
it found violations, its log holds its closing time line, every report parses, there is at least one report, and
no report holds a marker that counts. In the runner's deep mode a
marker inside a cell is reported once for that cell, however often the cell is placed.

A marker that lies wholly inside one of the kit's own layouts, a standard cell (sg13g2_*) or an SRAM
(RM_IHPSG13_*), is printed and not counted, because sign-off takes the kit's cells and macros as right and checks
only what surrounds them. A marker that a kit layout shares with the shapes around it is reported in the cell
above and counts.
"""
import collections
import glob
import os
import sys
import xml.etree.ElementTree as ElementTree

KIT_PREFIXES = ('sg13g2_', 'RM_IHPSG13_')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, status = sys.argv[1], int(sys.argv[2])
    problems = []
    log_path = os.path.join(folder, 'drc.log')
    try:
        with open(log_path, errors='replace') as handle:
            log = handle.read()
    except OSError as error:
        log = ''
        problems.append(f'no runner log: {error}')
    if 'Total DRC Run time' not in log:
        problems.append('the runner log has no closing time line, so the run did not end')
    # The runner ends with status 1 when it found markers, which are judged below.
    if status not in (0, 1) or (status == 1 and 'Violations were detected' not in log):
        problems.append(f'the runner ended with status {status}')
    reports = sorted(glob.glob(os.path.join(folder, 'run', '*.lyrdb')))
    if not reports:
        problems.append('the runner wrote no report')
    markers = collections.Counter()
    cells = collections.defaultdict(collections.Counter)
    for report in reports:
        try:
            root = ElementTree.parse(report).getroot()
        except ElementTree.ParseError as error:
            problems.append(f'{os.path.basename(report)} does not parse: {error}')
            continue
        items = root.find('items')
        for item in (items if items is not None else []):
            rule = (item.findtext('category') or '?').strip("'")
            markers[rule] += 1
            cells[rule][item.findtext('cell') or '?'] += 1
    print(f'drc-deep: {len(reports)} reports read')
    for rule, count in sorted(markers.items()):
        where = ', '.join(f'{cell} {number}' for cell, number in cells[rule].most_common(4))
        print(f'drc-deep: {rule}: {count} markers, in {where}')
    kit = {rule: sum(n for cell, n in cells[rule].items() if cell.startswith(KIT_PREFIXES)) for rule in markers}
    for rule, count in sorted(kit.items()):
        if count:
            print(f'drc-deep: {rule}: {count} of its markers lie inside the kit\'s own layouts, not counted')
    if status == 1 and not markers:
        problems.append('the runner reported violations that no report holds')
    total = sum(markers.values()) - sum(kit.values())
    if total:
        problems.append(f'{total} markers outside the kit\'s layouts')
    if problems:
        print('check: FAIL  ' + '; '.join(problems) + f', see {folder}')
        sys.exit(1)
    print(f'check: pass  the kit\'s full deck found no marker outside the kit\'s own layouts, see {folder}')


main()
