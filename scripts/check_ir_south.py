#!/usr/bin/env python3
# ============================================================================
# check_ir_south.py : south bus drop on the last sign-off runs
# ============================================================================

import argparse
import hashlib
import json
import os
import shlex
import shutil
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


class Stop(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Stop(f'missing {path}')
    return path


def report(run):
    with open(os.path.join(run, 'report.json')) as file:
        return json.load(file)


# A copy must hold what the sign-off run in RUN read from PATH
def same_input(run, path, copy):
    with open(copy, 'rb') as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    if digest != report(run)['inputs'].get(path):
        raise Stop(f'{path} has changed since the sign-off run in {run}')


def site_drop(run, rail):
    items = report(run)['checks']['ir']['items']
    return next(item['text'].split()[0] for item in items if item['name'] == f'drop/{rail}')


# Layer, x and y of each of the rail's sources, from the configuration's list
def taps(config, folder):
    listing = os.path.join(folder, 'sources.txt')
    reader = subprocess.run([sys.executable, '-B', os.path.join(SCRIPTS, 'supply_sources.py'), 'list', config, listing],
                            capture_output=True, text=True)
    if reader.returncode != 0:
        raise Stop(reader.stderr.strip() or f'supply sources of {config} unread')
    rails = {'VDD': [], 'VSS': []}
    with open(listing) as file:
        for line in file:
            rail, *point = line.split()
            rails[rail] += point
    return {rail: ' '.join(words) for rail, words in rails.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--folder', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--top-layout', required=True)
    parser.add_argument('--site-layout', required=True)
    parser.add_argument('--site-run', required=True)
    parser.add_argument('--top-run', required=True)
    parser.add_argument('--lefs', required=True)
    parser.add_argument('--split', required=True)
    parser.add_argument('--voltage', required=True)
    parser.add_argument('--limit', required=True)
    parser.add_argument('--run', required=True, help='command of the open layout tool')
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('--threads', type=int, default=4)
    arguments = parser.parse_args()

    folder = arguments.folder
    top_def = os.path.join(arguments.top_layout, 'final.def')
    site_def = os.path.join(arguments.site_layout, 'final.def')
    site_lef = os.path.join(arguments.site_layout, 'fmb_site.lef')
    site_run = arguments.site_run
    top_run = arguments.top_run

    try:
        for path in [top_def, site_def, site_lef, arguments.config,
                     f'{site_run}/report.json', f'{site_run}/ir/VDD.current.csv', f'{site_run}/ir/VSS.current.csv',
                     f'{top_run}/report.json', f'{top_run}/power/instances.tsv']:
            need(path)

        # Copies of the inputs, held to those of the sign-off runs
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        shutil.copy(top_def, f'{folder}/fmb_top.def')
        shutil.copy(site_lef, f'{folder}/fmb_site.lef')
        same_input(top_run, top_def, f'{folder}/fmb_top.def')
        same_input(top_run, site_lef, f'{folder}/fmb_site.lef')
        same_input(site_run, site_def, site_def)

        rails = taps(arguments.config, folder)
        environment = dict(os.environ,
                           IR_SOUTH_DIR=folder,
                           IR_SOUTH_DEF=f'{folder}/fmb_top.def',
                           IR_SOUTH_LEFS=f'{arguments.lefs} {folder}/fmb_site.lef',
                           IR_SOUTH_TAPS_VDD=rails['VDD'],
                           IR_SOUTH_TAPS_VSS=rails['VSS'],
                           IR_SOUTH_TOP_POWERS=f'{top_run}/power/instances.tsv',
                           IR_SOUTH_SITE_POWER_MW=str(report(site_run)['figures']['power_mw']),
                           IR_SOUTH_SITE_DROP_VDD=site_drop(site_run, 'VDD'),
                           IR_SOUTH_SITE_DROP_VSS=site_drop(site_run, 'VSS'),
                           IR_SOUTH_SITE_CURRENTS_VDD=f'{site_run}/ir/VDD.current.csv',
                           IR_SOUTH_SITE_CURRENTS_VSS=f'{site_run}/ir/VSS.current.csv',
                           IR_SOUTH_SPLIT=arguments.split,
                           IR_SOUTH_VOLTAGE=arguments.voltage,
                           IR_SOUTH_LIMIT=arguments.limit,
                           IR_SOUTH_THREADS=str(arguments.threads))
    except (Stop, OSError, KeyError, StopIteration, ValueError) as error:
        print(error or 'sign-off report unreadable')
        return 1

    # Analysis
    start = time.monotonic()
    command = ['timeout', str(arguments.timeout), 'env', *shlex.split(arguments.run), os.path.join(SCRIPTS, 'ir_south_bus.tcl')]
    with open(f'{folder}/check.log', 'w') as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode

    table = f'{folder}/table.txt'
    lines = open(table).read().splitlines() if os.path.isfile(table) else []
    if not any(line.startswith('ir south bus: ') for line in lines):
        with open(f'{folder}/check.log') as log:
            print(''.join(log.readlines()[-20:]), end='')
        status = 1
    for line in lines:
        print(line)
    print(f'exit {status} after {round(time.monotonic() - start)} s, log {folder}/check.log')
    return status


if __name__ == '__main__':
    sys.exit(main())
