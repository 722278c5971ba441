import re
import sys

streams = {}
for path in sys.argv[1:]:
    seen_done = False
    for line in open(path):
        if line.startswith('BENCH PASS') or line.startswith('BENCH FAIL'):
            seen_done = True
        match = re.match(r'SWEEP (.*) window (\d+): (\d+) in (\d+) out, beats taken up to (\d+)', line)
        if match:
            window = (int(match.group(3)), int(match.group(4)), int(match.group(5)))
            streams.setdefault(match.group(1), []).append((path, int(match.group(2))) + window)
        if line.startswith('error') or 'BENCH FAIL' in line:
            print('%s: %s' % (path, line.strip()))
    if not seen_done:
        sys.exit('%s did not finish the sweep' % path)

print('%-40s %8s %8s %8s %8s' % ('stream (worst window over the seeds)', 'in', 'out', 'taken', 'windows'))
for name, windows in streams.items():
    if name.startswith('long'):
        continue
    print('%-40s %8d %8d %8d %8d' % (name, min(w[2] for w in windows), min(w[3] for w in windows),
                                    max(w[4] for w in windows), len(windows)))
print()
print('%-40s %s' % ('long stream', 'sectors lost on l2_wr per seed, windows 0-1 and 2-11'))
for name, windows in streams.items():
    if not name.startswith('long'):
        continue
    losses = {}
    for path, index, ingress, egress, taken in windows:
        early, late = losses.get(path, (0, 0))
        if index < 2:
            early += 1000 - egress
        else:
            late += 1000 - egress
        losses[path] = (early, late)
    print('%-40s %s' % (name, '  '.join('%d/%d' % losses[path] for path in sorted(losses))))
