#!/usr/bin/env python3
import argparse
import os
import shlex
import signal
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument('runs', nargs='+', metavar='CONFIG=OUT', help='configuration and its output folder; the log is OUT.log')
parser.add_argument('--command', default='signoff run', help='sign-off command, given CONFIG -j N [FLAGS] --out OUT')
parser.add_argument('--jobs', type=int, default=5)
parser.add_argument('--flags', default='')
parser.add_argument('--slots', type=int, default=2, help='runs at once')
parser.add_argument('--peak-mb', type=int, required=True, help='memory of one run at its peak')
parser.add_argument('--peak', action='append', default=[], metavar='NAME=MB',
                    help="peak of the run whose output folder is NAME, in place of --peak-mb")
parser.add_argument('--reserve-mb', type=int, required=True, help='memory kept free for the system and other jobs')
parser.add_argument('--poll', type=float, default=30.0, help='seconds between looks at the runs')
parser.add_argument('--give-up', type=float, default=60.0, help='minutes to wait for memory with no run going')
parser.add_argument('--record', help='file for the memory of each run at each look')
args = parser.parse_args()


def say(message):
    print(f'signoff schedule: {time.strftime("%H:%M:%S")} {message}', flush=True)


def minutes(seconds):
    return f'{seconds / 60:.0f} min'


# MEMORY
def meminfo_mb():
    fields = {}
    with open('/proc/meminfo') as handle:
        for line in handle:
            name, value = line.split(':', 1)
            fields[name] = int(value.split()[0]) // 1024
    if 'MemAvailable' not in fields:
        sys.exit('signoff schedule: no MemAvailable in /proc/meminfo')
    return fields['MemAvailable'], fields.get('SwapTotal', 0) - fields.get('SwapFree', 0)


# Each run is started in a session of its own, so its resident memory is that of every
# process in the session, the tools that the sign-off starts included.
def session_mb(sessions):
    page_kb = os.sysconf('SC_PAGE_SIZE') // 1024
    totals = dict.fromkeys(sessions, 0)
    for entry in os.listdir('/proc'):
        if not entry.isdigit():
            continue
        try:
            with open(f'/proc/{entry}/stat') as handle:
                session = int(handle.read().rsplit(')', 1)[1].split()[3])
            if session in totals:
                with open(f'/proc/{entry}/statm') as handle:
                    totals[session] += int(handle.read().split()[1]) * page_kb
        except (OSError, IndexError, ValueError):
            continue
    return {session: kb // 1024 for session, kb in totals.items()}


# RUNS
class Run:
    def __init__(self, spec):
        self.config, separator, out = spec.partition('=')
        if not separator or not self.config or not out:
            sys.exit(f'signoff schedule: {spec}: not CONFIG=OUT')
        self.out = out.rstrip('/')
        self.name = os.path.basename(self.out)
        self.log = self.out + '.log'
        self.process = None
        self.status = None
        self.began = self.drc_began = self.ended = None
        self.size_mb = self.peak_mb = 0
        self.expected_mb = peaks.get(self.name, args.peak_mb)

    def start(self):
        os.makedirs(os.path.dirname(self.log) or '.', exist_ok=True)
        command = (shlex.split(args.command) + [self.config, '-j', str(args.jobs)] + shlex.split(args.flags)
                   + ['--out', self.out])
        with open(self.log, 'w') as log:
            self.process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        self.began = time.time()

    # The drc check's tools write their scripts and logs in its folder, the first of
    # them when the layout is streamed out for the decks. The folder itself is made
    # earlier, and files left by an earlier run are older than this one.
    def look(self, sizes):
        self.size_mb = sizes.get(self.process.pid, 0)
        self.peak_mb = max(self.peak_mb, self.size_mb)
        if self.drc_began is None:
            try:
                with os.scandir(os.path.join(self.out, 'drc')) as files:
                    begun = any(entry.stat().st_mtime >= self.began for entry in files)
            except OSError:
                begun = False
            if begun:
                self.drc_began = time.time()
                say(f'{self.name}: drc began {minutes(self.drc_began - self.began)} after the start, '
                    f'{self.size_mb} MB')
        self.status = self.process.poll()
        if self.status is not None:
            self.ended = time.time()
            say(f'{self.name}: ended after {minutes(self.ended - self.began)}, {self.peak_mb} MB at most: '
                f'{self.verdict() or "no verdict"}')

    def verdict(self):
        try:
            with open(self.log, errors='replace') as handle:
                lines = [line.rstrip() for line in handle if line.startswith('SIGNOFF ')]
        except OSError:
            return ''
        return lines[-1] if lines else ''


peaks = {}
for spec in args.peak:
    name, separator, value = spec.partition('=')
    if not separator or not value.isdigit():
        sys.exit(f'signoff schedule: --peak {spec}: not NAME=MB')
    peaks[name] = int(value)
runs = [Run(spec) for spec in args.runs]
unknown = set(peaks) - {run.name for run in runs}
if unknown:
    sys.exit(f'signoff schedule: --peak names no run: {", ".join(sorted(unknown))}')
if len({run.name for run in runs}) != len(runs):
    sys.exit('signoff schedule: two runs have the same output folder name')
waiting = list(runs)
running = []


# The runs have sessions of their own, so a Ctrl-C in make reaches them only from here.
def stop(number, frame):
    for run in running:
        try:
            os.killpg(run.process.pid, signal.SIGTERM)
        except ProcessLookupError:
            pass
    sys.exit(f'signoff schedule: stopped by signal {number}, and the running runs with it')


signal.signal(signal.SIGTERM, stop)
signal.signal(signal.SIGINT, stop)
record = open(args.record, 'w') if args.record else None
if record:
    record.write('time\trun\tphase\trun_mb\tavailable_mb\tswap_mb\n')

# SCHEDULE
# The next run in the list starts when a slot is free, when every running run has begun
# its drc, and when the memory available now holds its peak on top of what the running
# runs may still grow to and the reserve. A run's peak is its own where --peak gives one.
kind_said = ''
idle_since = time.time()
while waiting or running:
    sizes = session_mb([run.process.pid for run in running])
    available, swap = meminfo_mb()
    for run in list(running):
        run.look(sizes)
        if record:
            record.write(f'{time.strftime("%H:%M:%S")}\t{run.name}\t{"front" if run.drc_began is None else "drc"}\t'
                         f'{run.size_mb}\t{available}\t{swap}\n')
        if run.status is not None:
            running.remove(run)
    if record:
        record.flush()
    if not running:
        idle_since = min(idle_since, time.time())
    else:
        idle_since = float('inf')

    if waiting:
        growth = sum(max(0, run.expected_mb - run.size_mb) for run in running)
        room = available - growth - args.reserve_mb
        peak = waiting[0].expected_mb
        early = [run.name for run in running if run.drc_began is None]
        if len(running) >= args.slots:
            kind, reason = 'slots', f'{len(running)} runs going'
        elif early:
            kind, reason = 'front', f'{", ".join(early)} not yet in drc'
        elif room < peak:
            kind, reason = 'memory', f'{room} MB free for a peak of {peak} MB'
        else:
            run = waiting.pop(0)
            run.start()
            running.append(run)
            say(f'{run.name}: started ({run.config}, log {run.log}), {len(running)} going, {available} MB available, '
                f'peak taken as {run.expected_mb} MB')
            kind_said = ''
            continue
        if kind != kind_said:
            say(f'{waiting[0].name} waits: {reason}')
            kind_said = kind
        if time.time() - idle_since > args.give_up * 60:
            say(f'{waiting[0].name} waited {args.give_up:g} min with no run going: {reason}')
            waiting = []
    if waiting or running:
        time.sleep(args.poll)

# VERDICTS
# A run passes on a zero exit with SIGNOFF PASS or SIGNOFF OPEN as its last verdict line.
# A run killed by a signal, or one that wrote no verdict, fails.
failed = 0
for run in runs:
    verdict = run.verdict() if run.process else ''
    good = run.status == 0 and verdict.startswith(('SIGNOFF PASS ', 'SIGNOFF OPEN '))
    if run.process is None:
        print(f'FAIL {run.name}: not started')
        failed += 1
        continue
    how = f'killed by signal {-run.status}' if run.status < 0 else f'exit {run.status}'
    print(f'{"ok  " if good else "FAIL"} {run.name}: {how} after {minutes(run.ended - run.began)}, '
          f'{run.peak_mb} MB at most: {verdict or "no verdict in " + run.log}')
    if not good:
        failed += 1
        with open(run.log, errors='replace') as handle:
            print(''.join('    ' + line for line in handle.readlines()[-10:]), end='')
if failed:
    print(f'signoff schedule: {failed} of {len(runs)} runs not signed off')
    sys.exit(1)
print(f'signoff schedule: {len(runs)} of {len(runs)} runs ended in SIGNOFF PASS or SIGNOFF OPEN')
