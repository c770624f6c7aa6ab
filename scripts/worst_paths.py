#!/usr/bin/env python3
"""Writes the path of least slack from sign-off's setup and hold reports of one mode at ss into a run
excerpt (runs/yamba_acq_paths_MODE.txt). Usage: worst_paths.py SIGNOFF_DIR RUN COMMIT MODE OUT"""
import re
import sys


def worst(path):
    text = open(path).read()
    best = None
    for part in re.split(r'\n(?=Startpoint: )', text):
        if not part.startswith('Startpoint'):
            continue
        match = re.search(r'\n\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)', part)
        if not match:
            sys.exit(f'{path}: a path without a slack line')
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, part[:match.end()])
    if best is None:
        sys.exit(f'{path}: no path found')
    return best[1]


def main():
    root, run, commit, mode, out = sys.argv[1:6]
    with open(out, 'w') as handle:
        handle.write(f"Worst paths of {run} (flow of commit {commit}) from signoff's timing reports in {mode} mode "
                     f"(ss_100C_1v60, extracted parasitics): the path of least slack in each of "
                     f"build/signoff/yamba_acq/timing/{mode}/ss_100C_1v60/setup.rpt and hold.rpt, written by "
                     f"scripts/worst_paths.py.\n\n")
        for kind, name in (('setup report (max paths, recovery included)', 'setup.rpt'), ('hold report', 'hold.rpt')):
            handle.write(f"{mode}, {kind}:\n{worst(f'{root}/timing/{mode}/ss_100C_1v60/{name}')}\n\n")


if __name__ == '__main__':
    main()
