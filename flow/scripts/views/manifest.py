#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(['git', *arguments], capture_output=True, text=True)


parser = argparse.ArgumentParser()
parser.add_argument('--views', required=True)
parser.add_argument('--signoff', required=True, help='folder of the whole sign-off run')
parser.add_argument('--config', required=True, help='sign-off configuration')
parser.add_argument('--odb', required=True)
parser.add_argument('--stamp', required=True, help='stamp file of the final database')
parser.add_argument('--gds', required=True)
arguments = parser.parse_args()
failures = []

# SIGN-OFF RUN OF THIS LAYOUT
# The views take their parasitics from sign-off, so the run must have judged exactly the
# database and GDS that the views are written from.
report_path = os.path.join(arguments.signoff, 'report.json')
try:
    report = json.load(open(report_path))
    files = tomllib.load(open(arguments.config, 'rb'))['files']
    verdict = report['verdict']
    inputs = report['inputs']
except (OSError, ValueError, KeyError) as error:
    print(f'FAIL {report_path} or {arguments.config} not readable: {error!r}')
    print('manifest: FAIL')
    sys.exit(1)
if verdict not in ('PASS', 'OPEN'):
    failures.append(f'{report_path}: verdict {verdict}, not a whole run that passed or is open')
if report.get('not_run'):
    failures.append(f'{report_path}: checks not run: {", ".join(report["not_run"])}')
digests = {}
for key, path in (('odb', arguments.odb), ('gds', arguments.gds)):
    digests[key] = sha256(path) if os.path.exists(path) else None
    judged = inputs.get(files.get(key, ''))
    if digests[key] is None:
        failures.append(f'{path} missing')
    elif judged != digests[key]:
        failures.append(f'{path} has sha256 {digests[key][:12]}, sign-off judged {str(judged)[:12]}')

# COMMIT
head = git('rev-parse', 'HEAD')
if head.returncode:
    failures.append('git rev-parse HEAD failed')
changed = git('diff', '--quiet', 'HEAD', '--').returncode != 0
untracked = git('ls-files', '--others', '--exclude-standard').stdout.strip() != ''
commit = head.stdout.strip() + ('-dirty' if changed or untracked else '')
stamp = open(arguments.stamp).read().split()[0] if os.path.exists(arguments.stamp) else None
if stamp is None:
    failures.append(f'{arguments.stamp} missing')

# FILES
names = sorted(name for name in os.listdir(arguments.views)
               if os.path.isfile(os.path.join(arguments.views, name))
               and name != 'MANIFEST.txt' and not name.endswith('.log'))
rows = [(name, os.path.getsize(os.path.join(arguments.views, name)),
         sha256(os.path.join(arguments.views, name))) for name in names]
if not rows:
    failures.append(f'{arguments.views} holds no view')

lines = [
    'Katydidon-ABR hand-off views',
    '',
    f'commit      {commit}',
    f'database    {arguments.odb}, sha256 {digests["odb"]}',
    f'stamp       {arguments.stamp}, {stamp}',
    f'GDS         {arguments.gds}, sha256 {digests["gds"]}, copied as katydidon.gds',
    f'sign-off    {arguments.signoff}, verdict {verdict}, signoff {report.get("version")}, '
    'judged this database and GDS',
    f'parasitics  sign-off extraction, {os.path.join(arguments.signoff, "parasitics")}/CORNER.spef',
    'netlists, abstract, models and SDC written from the database by flow/scripts/views',
    '',
    f'{"file":36s} {"bytes":>10s}  sha256',
]
lines += [f'{name:36s} {size:10d}  {digest}' for name, size, digest in rows]
for failure in failures:
    print(f'FAIL {failure}')
if failures:
    print('manifest: FAIL')
    sys.exit(1)
with open(os.path.join(arguments.views, 'MANIFEST.txt'), 'w') as stream:
    stream.write('\n'.join(lines) + '\n')
print('\n'.join(lines))
print('manifest: PASS')
