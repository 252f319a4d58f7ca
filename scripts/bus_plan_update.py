#!/usr/bin/env python3
"""Write the figures of `make bus-report` into the bus plan.

usage: bus_plan_update.py REPORT PLAN RUN

REPORT is the report's buses.rst, PLAN the bus plan (rewritten in place)
and RUN the run's name. The plan's tables of clock arrivals, bank port
times, port drivers and bank clock pins are the report's, row for row;
the bus table takes each bus's four slack figures and the path selection
table each bus's path count. Every table and row must be found, and a
plan that would change only in its run name is left alone; anything else
stops the script with an error and leaves the plan as it was.
"""
import re
import sys


def tables(lines):
    """Each list-table as (first line, end line, rows of cells)."""
    found = []
    index = 0
    while index < len(lines):
        if not lines[index].startswith('.. list-table::'):
            index += 1
            continue
        start = index
        index += 1
        while index < len(lines) and (lines[index].startswith('   ') or lines[index] == ''):
            if lines[index] == '' and index + 1 < len(lines) and not lines[index + 1].startswith('   '):
                break
            index += 1
        rows = []
        for line in lines[start:index]:
            match = re.match(r'^   \* - (.*)$', line)
            if match:
                rows.append([match.group(1)])
                continue
            match = re.match(r'^     - (.*)$', line)
            if match and rows:
                rows[-1].append(match.group(1))
                continue
            match = re.match(r'^       (.*)$', line)
            if match and rows:
                rows[-1][-1] += ' ' + match.group(1)
        found.append((start, index, rows))
    return found


def fail(message):
    sys.exit(f'Error: bus_plan_update: {message}')


def find(found, header, where):
    hits = [table for table in found if table[2] and table[2][0] == header]
    if len(hits) != 1:
        fail(f'{len(hits)} tables in {where} with the header {header}')
    return hits[0]


def cells_of(block):
    """The cells of one table's text, in order, with their line numbers."""
    cells = []
    for number, line in enumerate(block):
        match = re.match(r'^(   \* - |     - )(.*)$', line)
        if match:
            cells.append(number)
    return cells


def main():
    if len(sys.argv) != 4:
        fail('usage: bus_plan_update.py REPORT PLAN RUN')
    report_path, plan_path, run = sys.argv[1:]
    report = open(report_path).read().split('\n')
    plan = open(plan_path).read().split('\n')
    if not re.fullmatch(r'r\d+', run):
        fail(f'run name {run!r} is not rNN')
    if not report[0].startswith(f'Bus report, run {run}'):
        fail(f'{report_path} is not the report of run {run}: {report[0]!r}')
    report_tables = tables(report)
    plan_tables = tables(plan)
    edits = {}

    # tables copied row for row: replaced by the report's text
    for header in (['Bus or station', 'Registers', 'Clock at SS', 'Clock at FF'],
                   ['Ports', 'Mode', 'Timed', 'Bank SDC', 'Bank alone, SS', 'Flat, SS',
                    'Bank alone, FF', 'Flat, FF'],
                   ['Ports', 'Bank SDC', 'Flat drivers or load', 'Slew, SS, bank alone and flat',
                    'Slew, FF, bank alone and flat'],
                   ['Bank', 'Clock pin, SS', 'Flop mean, SS', 'Clock pin, FF', 'Flop mean, FF']):
        start, end, rows = find(plan_tables, header, plan_path)
        r_start, r_end, r_rows = find(report_tables, header, report_path)
        if [row[0] for row in rows] != [row[0] for row in r_rows]:
            fail(f'rows of table {header[0]!r} differ: {[row[0] for row in rows]} against {[row[0] for row in r_rows]}')
        while r_end > r_start and report[r_end - 1] == '':
            r_end -= 1
        while end > start and plan[end - 1] == '':
            end -= 1
        edits[start] = (end, report[r_start:r_end])

    # the bus table: four slack figures a row
    slack = {}
    for row in find(report_tables, ['Bus', 'Mode', 'Paths', 'SS setup', 'SS hold', 'FF setup', 'FF hold',
                                    'Stations'], report_path)[2][1:]:
        slack[(row[0], row[1])] = row
    start, end, rows = find(plan_tables, ['Bus', 'From and to', 'Bits', 'Length (um)', 'Layers', 'Stations',
                                          'Feedthrough', 'SS setup', 'SS hold', 'FF setup', 'FF hold'], plan_path)
    block = plan[start:end]
    cells = cells_of(block)
    if len(cells) != 11 * len(rows):
        fail('the bus table has rows of other than 11 cells')
    for index, row in enumerate(rows[1:], start=1):
        match = re.fullmatch(r'(.*?)(?: \((``\w+``)\))?', row[0])
        name, mode = match.group(1), match.group(2) or '``func``'
        if (name, mode) not in slack:
            fail(f'bus {name} in {mode} mode is not in the report')
        figures = slack.pop((name, mode))[3:7]
        for offset, figure in enumerate(figures):
            number = cells[11 * index + 7 + offset]
            block[number] = re.sub(r'- .*$', f'- {figure}', block[number])
    edits[start] = (end, block)

    # path selection: the path count of each bus, from its first mode
    if slack:
        print(f'bus_plan_update: not in the bus table: {", ".join(f"{name} ({mode})" for name, mode in slack)}')
    counts = {}
    for row in find(report_tables, ['Bus', 'Mode', 'Paths', 'SS setup', 'SS hold', 'FF setup', 'FF hold',
                                    'Stations'], report_path)[2][1:]:
        counts.setdefault(row[0], row[2])
    table = [t for t in plan_tables if t[2] and t[2][0][:3] == ['Bus', 'Modes', 'Queries']
             and re.fullmatch(r'Paths \(r\d+\)', t[2][0][3])]
    if len(table) != 1:
        fail(f'{len(table)} path selection tables in {plan_path}')
    start, end, rows = table[0]
    block = plan[start:end]
    cells = cells_of(block)
    if len(cells) != 4 * len(rows):
        fail('the path selection table has rows of other than 4 cells')
    block[cells[3]] = f'     - Paths ({run})'
    for index, row in enumerate(rows[1:], start=1):
        if row[0] not in counts:
            fail(f'bus {row[0]} of the path selection table is not in the report')
        block[cells[4 * index + 3]] = f'     - {int(counts[row[0]]):,}'
    edits[start] = (end, block)

    result = []
    index = 0
    while index < len(plan):
        if index in edits:
            end, block = edits[index]
            result.extend(block)
            index = end
        else:
            result.append(plan[index])
            index += 1
    text = '\n'.join(result)
    if text == '\n'.join(plan):
        print(f'bus_plan_update: {plan_path} already holds the figures of run {run}')
        return
    with open(plan_path, 'w') as file:
        file.write(text)
    changed = sum(1 for old, new in zip(plan, result) if old != new) + abs(len(plan) - len(result))
    print(f'bus_plan_update: {changed} lines of {plan_path} rewritten from run {run}')


main()
