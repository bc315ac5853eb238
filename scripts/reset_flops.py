# ----------------------------------------------------------------
# reset_flops.py
# Synchronously reset registers of the RTL, as bench checks
# ----------------------------------------------------------------

# Usage: python3 reset_flops.py DESIGN.json OUT.svh
# DESIGN.json is the flat RTL after the sync-reset mapping of Yosys
# (opt_dff). A register counts as synchronously reset when the reset
# input of its flip-flop is the output of a reset synchronizer, or an OR
# that contains one, or a flip-flop that such a reset drives to its
# active level (the partition reset). OUT.svh checks each register by
# its name in the RTL.

import collections
import json
import re
import sys

design = json.load(open(sys.argv[1]))
top_name = [name for name, module in design['modules'].items() if module['attributes'].get('top')][0]
top = design['modules'][top_name]
cells = top['cells'].values()

# ================================================================
# Nets
# ================================================================

names = collections.defaultdict(list)
for name, net in top['netnames'].items():
    if net['hide_name']:
        continue
    for index, bit in enumerate(net['bits']):
        if isinstance(bit, int):
            names[bit].append(name)

driver = {}
for cell in cells:
    for port, direction in cell['port_directions'].items():
        if direction == 'output':
            for index, bit in enumerate(cell['connections'][port]):
                if isinstance(bit, int):
                    driver[bit] = (cell, index)

def source_file(cell):
    return cell['attributes'].get('src', '').split(':')[0]

# ================================================================
# Reset sources
# ================================================================

# (bit, active level): the outputs of every reset synchronizer
active = set()
for cell in cells:
    if source_file(cell).endswith('rct_reset_sync.sv'):
        for port, direction in cell['port_directions'].items():
            if direction == 'output':
                for bit in cell['connections'][port]:
                    if any(name.endswith('_sync.rst') for name in names.get(bit, [])):
                        active.add((bit, 1))
if not active:
    sys.exit('reset_flops: no reset synchronizer output found')

OR_CELLS  = {'$or', '$logic_or', '$reduce_or', '$reduce_bool'}
AND_CELLS = {'$and', '$logic_and', '$reduce_and'}
NOT_CELLS = {'$not', '$logic_not'}

# True when BIT is at LEVEL whenever one of the active sources is
def asserted_by_reset(bit, level, depth=0):
    if (bit, level) in active:
        return True
    if depth > 16 or bit not in driver:
        return False
    cell, index = driver[bit]
    kind = cell['type']
    if kind in ('$or', '$and', '$not'):
        inputs = [cell['connections'][port][index] for port in ('A', 'B') if port in cell['connections']]
    else:
        inputs = [bit for port, direction in cell['port_directions'].items() if direction == 'input'
                  for bit in cell['connections'][port]]
    inputs = [bit for bit in inputs if isinstance(bit, int)]
    if kind in NOT_CELLS:
        return any(asserted_by_reset(bit, 1 - level, depth + 1) for bit in inputs)
    if (kind in OR_CELLS and level == 1) or (kind in AND_CELLS and level == 0):
        return any(asserted_by_reset(bit, level, depth + 1) for bit in inputs)
    return False

flops = [cell for cell in cells if cell['type'] in ('$sdff', '$sdffe', '$sdffce')]
reset_bits = {}
changed = True
while changed:
    changed = False
    for cell in flops:
        if cell['connections']['Q'][0] in reset_bits:
            continue
        polarity = int(cell['parameters']['SRST_POLARITY'], 2) & 1
        if not asserted_by_reset(cell['connections']['SRST'][0], polarity):
            continue
        value = cell['parameters']['SRST_VALUE'][::-1]
        for index, bit in enumerate(cell['connections']['Q']):
            reset_bits[bit] = cell
            if value[index] in '01':
                active.add((bit, int(value[index])))
        changed = True

# ================================================================
# Register names
# ================================================================

sources = {}

def lines_of(path):
    if path not in sources:
        sources[path] = open(path).read().split('\n')
    return sources[path]

# Targets of the always_ff block that starts at the cell's source line
def targets(cell):
    path, position = cell['attributes']['src'].split(':')[:2]
    lines = lines_of(path)
    first = int(position.split('.')[0]) - 1
    indent = len(lines[first]) - len(lines[first].lstrip())
    found = set()
    for line in lines[first:]:
        found.update(re.findall(r'(\w+)\s*(?:\[[^\]]*\]\s*)*(?:\.\w+\s*)?<=', line))
        if line.strip().startswith('end') and len(line) - len(line.lstrip()) == indent:
            break
    return path, found

def unpacked(path, register):
    text = '\n'.join(lines_of(path))
    return re.search(r'\b%s\s*\[[^\]]+\]\s*[;,]' % register, text) is not None

# Module of an instance path, from the instantiations in the RTL files
# (one module a file); generate blocks keep their module
folder = source_file(top).rsplit('/', 1)[0]
instances = {}

def module_of(path):
    module = top_name
    for part in path.split('.'):
        if not part.startswith('u_'):
            continue
        if module not in instances:
            try:
                text = '\n'.join(lines_of('%s/%s.sv' % (folder, module)))
            except OSError:
                return None
            instances[module] = dict((instance, kind) for kind, instance in re.findall(
                r'\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(u_\w+)\s*\(', text))
        module = instances[module].get(part)
        if module is None:
            return None
    return module

registers = collections.defaultdict(set)
unnamed = 0
for bit, cell in reset_bits.items():
    path, local = targets(cell)
    own = path.rsplit('/', 1)[-1][:-len('.sv')]
    candidates = [name for name in names.get(bit, [])
                  if re.sub(r'\[.*$', '', name.split('.')[-1]) in local
                  and module_of(name.rpartition('.')[0]) == own]
    if not candidates:
        unnamed += 1
        print('reset_flops: no name for a flop of %s' % cell['attributes']['src'], file=sys.stderr)
        continue
    registers[(min(candidates, key=len), path)].add(bit)

# ================================================================
# Checks
# ================================================================

# A register is checked whole, so every bit of it must be a reset flop
# or a constant. One that is only partly reset can't be judged so, and
# fails the list.
partial = 0
with open(sys.argv[2], 'w') as out:
    for (name, path), bits in sorted(registers.items()):
        net = top['netnames'][name]
        rest = [bit for bit in net['bits'] if isinstance(bit, int) and bit not in bits]
        reference = 'dut.' + name
        if rest:
            partial += 1
            print('reset_flops: %s has %d bits without a reset' % (name, len(rest)), file=sys.stderr)
            continue
        if unpacked(path, name.split('.')[-1]):
            out.write('foreach (%s[i]) judge($sformatf("%s[%%0d]", i), $isunknown(%s[i]));\n'
                      % (reference, name, reference))
        else:
            out.write('judge("%s", $isunknown(%s));\n' % (name, reference))

print('reset_flops: %d reset flops in %d registers, %d registers partly reset, %d flops unnamed'
      % (len(reset_bits), len(registers) - partial, partial, unnamed))
if unnamed or partial:
    sys.exit(1)
