import re
import sys

# Turns outputs of a flat netlist into plain wires, so that an equivalence check leaves them out
source, target, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r'^module\s+\S+\s*\((.*?)\)\s*;', text, re.M | re.S)
if header is None:
    sys.exit(f'{source}: no module header')
names = [name.strip() for name in header.group(1).split(',')]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f'{source}: no port {" ".join(missing)}')
kept = ',\n    '.join(name for name in names if name not in ports)
body = text[header.end():]

for port in ports:
    declaration = re.compile(rf'^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;', re.M)
    body, count = declaration.subn(rf'\1wire\2 {port};', body, count=1)
    if count != 1:
        sys.exit(f'{source}: {port} is not declared as an output')

open(target, 'w').write(text[:header.start(1)] + kept + text[header.end(1):header.end()] + body)
