#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import random
import re
import sys


# LIBERTY FUNCTIONS
def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)', body, re.S):
                if re.search(r'direction\s*:\s*"?output', pin.group(2)):
                    function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                    if function:
                        outputs[pin.group(1)] = function.group(1)
            functions[match.group(1)] = outputs
    return functions


def python_expression(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|1|0", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        left = exclusive()
        while peek() in ('+', '|'):
            take()
            left = f'({left}|{exclusive()})'
        return left

    def exclusive():
        left = both()
        while peek() == '^':
            take()
            left = f'({left}^{both()})'
        return left

    def both():
        left = negation()
        while peek() is not None and peek() not in ('+', '|', '^', ')', "'"):
            if peek() in ('*', '&'):
                take()
            left = f'({left}&{negation()})'
        return left

    def negation():
        if peek() == '!':
            take()
            return f'(M^{negation()})'
        value = atom()
        while peek() == "'":
            take()
            value = f'(M^{value})'
        return value

    def atom():
        token = take()
        if token == '(':
            value = either()
            take()
            return value
        if token == '1':
            return 'M'
        if token == '0':
            return '0'
        return f'v["{token}"]'

    return either()


# NETLIST
class Netlist:
    STATE = ('SDF', 'DFF', 'ICG')

    def __init__(self, path, functions):
        self.functions = functions
        with open(path) as handle:
            text = re.sub(r'//.*', '', handle.read())
        module = re.search(r'module\s+(\w+)\s*\((.*?)\);(.*?)endmodule', text, re.S)
        self.name = module.group(1)
        self.port_list = module.group(2)
        self.declarations = []
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        for statement in module.group(3).split(';'):
            statement = statement.strip()
            if not statement:
                continue
            kind = re.match(r'(input|output|wire|inout)\b\s*(\[(\d+):(\d+)\])?\s*(\S+)', statement)
            if kind:
                if kind.group(1) == 'wire':
                    continue
                self.declarations.append(statement)
                name = kind.group(5).lstrip('\\')
                bits = [name] if not kind.group(2) else \
                    [f'{name}[{i}]' for i in range(min(int(kind.group(3)), int(kind.group(4))),
                                                    max(int(kind.group(3)), int(kind.group(4))) + 1)]
                (self.inputs if kind.group(1) == 'input' else self.outputs).update(bits)
                continue
            cell = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if not cell:
                continue
            master, name, text_pins = cell.groups()
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', text_pins, re.S):
                value = pin.group(2).strip()
                if value.startswith('{'):
                    pins[pin.group(1)] = [bit.strip().lstrip('\\').strip() for bit in value[1:-1].split(',')]
                else:
                    pins[pin.group(1)] = value.lstrip('\\').strip()
            self.cells[name.lstrip('\\')] = [master, pins]

    def is_state(self, master):
        return master.startswith(self.STATE) or master.startswith('fake')

    def output_pins(self, master):
        if master.startswith('fake'):
            return ('rd_out', 'rdata_out')
        if master.startswith(self.STATE):
            return ('QN', 'Q', 'GCLK')
        return tuple(self.functions.get(master, {}))

    def connectivity(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.free = {}
        for name, (master, pins) in self.cells.items():
            outputs = self.output_pins(master)
            for pin, net in pins.items():
                bits = net if isinstance(net, list) else [net]
                for index, bit in enumerate(reversed(bits)):
                    label = f'{pin}[{index}]' if isinstance(net, list) else pin
                    if pin in outputs:
                        self.driver[bit] = (name, label)
                        if master.startswith('fake'):
                            self.free[bit] = f'macro:{name}/{label}'
                        elif self.is_state(master):
                            self.free[bit] = 'reg:' + name.split('$')[0]
                    else:
                        self.loads[bit].append((name, label))
        for port in self.inputs:
            self.free[port] = 'port:' + port

    def order(self):
        self.connectivity()
        self.code = {}
        for master in set(master for master, pins in self.cells.values()):
            for pin, expression in self.functions.get(master, {}).items():
                self.code[(master, pin)] = compile(python_expression(expression), master, 'eval')
        order, done = [], set(self.free)
        for start in list(self.driver):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in done:
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                master, pins = self.cells[name]
                waiting = [bit for key, bit in pins.items() if key not in self.output_pins(master)
                           and isinstance(bit, str) and bit not in done and bit in self.driver]
                if waiting:
                    stack.extend(waiting)
                    continue
                done.add(net)
                order.append(net)
                stack.pop()
        self.topological = order

    def simulate(self, stimulus, preset=None):
        values = dict(stimulus(self))
        if preset:
            values.update(preset)
        mask = stimulus.mask
        for net in self.topological:
            if net in values:
                continue
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            inputs = {key: values.get(bit, 0) for key, bit in pins.items()
                      if key not in self.output_pins(master) and isinstance(bit, str)}
            values[net] = eval(self.code[(master, pin)], {'M': mask}, {'v': inputs, 'M': mask})
        return values

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_state(master):
                continue
            base = name.split('$')[0]
            for pin, net in pins.items():
                if pin in self.output_pins(master) or pin == 'CLK' or pin == 'clk':
                    continue
                bits = net if isinstance(net, list) else [net]
                for index, bit in enumerate(reversed(bits)):
                    label = f'{pin}[{index}]' if isinstance(net, list) else pin
                    points[f'{base}/{label}'] = (name, pin, index if isinstance(net, list) else None, bit)
        for port in self.outputs:
            points['port:' + port] = (None, None, None, port)
        return points

    def write(self, path):
        nets = set()
        for master, pins in self.cells.values():
            for net in pins.values():
                nets.update(net if isinstance(net, list) else [net])
        nets -= self.inputs | self.outputs
        with open(path, 'w') as handle:
            handle.write(f'module {self.name} ({self.port_list});\n')
            for declaration in self.declarations:
                handle.write(f' {declaration};\n')
            for net in sorted(nets):
                handle.write(f' wire {escape(net)};\n')
            for name, (master, pins) in self.cells.items():
                connections = []
                for pin, net in pins.items():
                    if isinstance(net, list):
                        net = '{' + ', '.join(escape(bit) for bit in net) + '}'
                    else:
                        net = escape(net)
                    connections.append(f'.{pin}({net})')
                handle.write(f' {master} {escape(name)} ({", ".join(connections)});\n')
            handle.write('endmodule\n')


def escape(name):
    if re.fullmatch(r'[A-Za-z_][\w]*(\[\d+\])?', name):
        return name
    return '\\' + name + ' '


# STIMULUS
# Values are drawn by the name of each register, macro pin and port, so that both
# netlists see the same patterns. The table words are biased towards tag hits,
# newly allocated entries and equal targets, and most lookups are live.
class Stimulus:
    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed

    def draw(self, name):
        digest = hashlib.sha256(f'{self.seed}:{name}'.encode()).digest()
        return random.Random(digest).getrandbits(self.width)

    def __call__(self, netlist):
        values = {net: self.draw(name) for net, name in netlist.free.items()}
        by_name = {name: net for net, name in netlist.free.items()}
        rng = random.Random(self.seed * 7919 + 1)
        mask, width = self.mask, self.width

        def ones(share):
            value = mask
            for _ in range(share):
                value &= rng.getrandbits(width)
            return value

        # A live lookup with prediction enabled in most patterns
        for name, level in (('reg:u_select.s2_valid_q', 1), ('reg:u_select.s3_hit_q', 0),
                            ('reg:u_core_regs.u_sync_predict_enable.stage2_q', 1), ('port:lkp_restart', 0)):
            rare = ones(3)
            if name.startswith('reg:'):
                values[by_name[name]] = rare if level else mask ^ rare
            else:
                values[by_name[name]] = mask ^ rare if level else rare
        tag = [mask ^ values[by_name[f'reg:u_select.s2_tag_q[{i}]']] for i in range(35)]
        base = [rng.getrandbits(width) for bit in range(23)]
        for way in range(10):
            word = lambda bit: by_name[f'macro:u_table_t{way // 2}_w{way % 2}.u_ram/rd_out[{bit}]']
            hit = ones(2)
            values[word(33)] = mask ^ ones(2)
            for bit in range(7):
                values[word(26 + bit)] = tag[7 * (way // 2) + bit] ^ (ones(1) & (mask ^ hit))
            weak = rng.getrandbits(width)
            for bit in (23, 24, 25):
                values[word(bit)] = rng.getrandbits(width) & (mask ^ weak)
            same = rng.getrandbits(width)
            for bit in range(23):
                noise = rng.getrandbits(width) if bit < 7 else rng.getrandbits(width) & ones(1)
                values[word(bit)] = base[bit] ^ (noise & (mask ^ same))

        # Register addresses near zero in about one pattern in twenty, so that
        # reads and writes of the control registers are seen. Drawn evenly,
        # the ten word address bits decode CTRL once in 1,024 patterns.
        for bit in range(2, 12):
            values[by_name[f'port:apb_paddr[{bit}]']] &= ones(2)
        return values


# Patterns of several seeds side by side, so that a net of the old netlist
# is reused only where it matches on all of them. With one seed the B0 patch
# stopped at nets that matched by chance and failed on the check seeds.
class Combined:
    def __init__(self, width, seeds):
        self.parts = [Stimulus(width, seed) for seed in seeds]
        self.part_width = width
        self.width = width * len(seeds)
        self.mask = (1 << self.width) - 1

    def join(self, values):
        total = 0
        for index, value in enumerate(values):
            total |= value << (index * self.part_width)
        return total

    def draw(self, name):
        return self.join(part.draw(name) for part in self.parts)

    def __call__(self, netlist):
        results = [part(netlist) for part in self.parts]
        return {net: self.join(result[net] for result in results) for net in results[0]}


# PROVIDER AND DELIVERED SELECTS
def select_functions(netlist, values, stimulus):
    mask = stimulus.mask
    by_name = {name: net for net, name in netlist.free.items()}
    word = lambda way, bit: values[by_name[f'macro:u_table_t{way // 2}_w{way % 2}.u_ram/rd_out[{bit}]']]
    tag = lambda bit: mask ^ values[by_name[f'reg:u_select.s2_tag_q[{bit}]']]
    hit = []
    for way in range(10):
        value = word(way, 33)
        for bit in range(7):
            value &= mask ^ (word(way, 26 + bit) ^ tag(7 * (way // 2) + bit))
        hit.append(value)
    table = [hit[2 * t] | hit[2 * t + 1] for t in range(5)]
    above = [0] * 5
    for t in range(5):
        for u in range(t + 1, 5):
            above[t] |= table[u]
    provider = [0] * 10
    for t in range(5):
        provider[2 * t] = hit[2 * t] & (mask ^ above[t])
        provider[2 * t + 1] = hit[2 * t + 1] & (mask ^ hit[2 * t]) & (mask ^ above[t])
    lower = [table[t] & above[t] for t in range(5)]
    lower_above = [0] * 5
    for t in range(5):
        for u in range(t + 1, 5):
            lower_above[t] |= lower[u]
    alternate = [0] * 10
    found = 0
    for t in range(5):
        first = lower[t] & (mask ^ lower_above[t])
        alternate[2 * t] = first & hit[2 * t]
        alternate[2 * t + 1] = first & (mask ^ hit[2 * t])
        found |= lower[t]
    weak = 0
    for t in range(5):
        new = [(mask ^ word(way, 23)) & (mask ^ word(way, 24)) & (mask ^ word(way, 25)) for way in (2 * t, 2 * t + 1)]
        table_new = (hit[2 * t] & new[0]) | ((mask ^ hit[2 * t]) & new[1])
        weak = (table[t] & table_new) | ((mask ^ table[t]) & weak)
    counter = mask ^ stimulus.draw('reg:u_update.use_alternate_q[3]')
    use = counter & weak & found
    deliver = [(use & alternate[m]) | ((mask ^ use) & provider[m]) for m in range(10)]
    return provider, deliver


# ALLOCATION ENABLE AND REGION BLOCK
# ECO 2 decides an update that would need a new region as with allocation
# off while regions are blocked, so the synchronized allocation enable of
# the revision before gives way to that enable gated by the block. Flops
# are read at QN, so each register's value is the complement of its net.
def region_block_functions(netlist, values, stimulus):
    mask = stimulus.mask
    register = lambda name: mask ^ stimulus.draw('reg:' + name)
    enable = register('u_core_regs.u_sync_allocate_enable.stage2_q')
    found = register('u_update.u3_found_q')
    block = register('u_core_regs.u_sync_region_block.stage2_q')
    return [enable], [enable & (found | (mask ^ block))]


CHANGES = {'select': select_functions, 'region_block': region_block_functions}


# PATCH
def nontrivial(value, stimulus):
    ones = bin(value).count('1')
    return min(ones, stimulus.width - ones) >= stimulus.width // 256


class Patch:
    def __init__(self, old, new, stimulus, anchors, prefix, change):
        self.old, self.new, self.stimulus = old, new, stimulus
        self.prefix = prefix
        self.change = change
        self.mask = stimulus.mask
        self.added, self.rewired, self.duplicated = [], set(), []
        old.order()
        new.order()
        self.old_values = old.simulate(stimulus)
        self.new_values = new.simulate(stimulus)
        self.anchors = anchors

    def run(self):
        old, new, mask = self.old, self.new, self.mask
        old_values, new_values = self.old_values, self.new_values

        # SOURCES
        # Nets of the A0 netlist that carry a provider select, or its complement, take
        # the delivered select wherever a delivered-side endpoint needs it.
        provider, deliver = CHANGES[self.change](old, old_values, self.stimulus)
        # A register's own output can be a source too, as the allocation
        # enable of ECO 2 is.
        by_value = collections.defaultdict(list)
        for net in list(old.free) + old.topological:
            by_value[old_values[net]].append(net)
        self.sources = {}
        for way in range(len(provider)):
            for net in by_value[provider[way]]:
                self.sources[net] = (way, False)
            for net in by_value[mask ^ provider[way]]:
                self.sources[net] = (way, True)
        preset = {net: deliver[way] ^ (mask if negative else 0) for net, (way, negative) in self.sources.items()}
        deliver_values = old.simulate(self.stimulus, preset)
        # Everything that a source reaches through logic carries two versions, so that
        # a difference that the patterns did not show is still followed.
        affected = set(self.sources)
        for net in old.topological:
            if net in affected:
                continue
            cell, pin = old.driver[net]
            master, pins = old.cells[cell]
            if old.is_state(master):
                continue
            if any(isinstance(bit, str) and bit in affected for key, bit in pins.items()
                   if key not in old.output_pins(master)):
                affected.add(net)

        # ENDPOINTS
        # An endpoint keeps its A0 function (O), takes the delivered version (D), or
        # gets logic copied from the new netlist (X). The scan outputs are tied low in
        # the RTL and wired by the scan step, so they keep what they have.
        old_points, new_points = old.endpoints(), new.endpoints()
        self.classes = {}
        # The clock tree's copies of a clock gate answer to the gate itself.
        for key, (cell, pin, index, net) in old_points.items():
            new_key = re.sub(r'_copy\d+(?=/)', '', key)
            if new_key not in new_points or key.startswith('port:scan_out'):
                self.classes[key] = 'O'
                continue
            value = new_values[new_points[new_key][3]]
            if self.change != 'select' and net in affected and value == deliver_values[net]:
                # Every use of a changed enable takes the new one, even where the
                # patterns show no difference, since the RTL changes all of them.
                self.classes[key] = 'D'
            elif value == old_values[net]:
                self.classes[key] = 'O'
            elif value == deliver_values[net]:
                self.classes[key] = 'D'
            else:
                self.classes[key] = 'X'
        new_registers = {}
        for key, (cell, pin, index, net) in new_points.items():
            if key not in old_points and pin == 'D':
                new_registers[cell] = net

        # NEEDS
        # A cell whose output is needed in both versions is duplicated, and one needed
        # only in the delivered version is rewired in place.
        need_old, need_new = {}, {}
        free_sources = [net for net in self.sources if net not in old.driver or net in old.free]
        for net in list(reversed(old.topological)) + free_sources:
            if net not in affected or net in need_old:
                continue
            keep, take = False, False
            for cell, label in old.loads[net]:
                master, pins = old.cells[cell]
                if old.is_state(master):
                    kind = self.classes.get(f'{cell.split("$")[0]}/{label}', 'O')
                    keep |= kind == 'O'
                    take |= kind == 'D'
                    continue
                for pin in old.output_pins(master):
                    output = pins.get(pin)
                    if output is None or not old.loads.get(output) and output not in old.outputs:
                        continue
                    if output in affected:
                        keep |= need_old[output]
                        take |= need_new[output]
                    else:
                        keep = True
            if net in old.outputs:
                kind = self.classes['port:' + net]
                keep |= kind == 'O'
                take |= kind == 'D'
            need_old[net], need_new[net] = keep, take

        # DUAL RAIL PLAN
        self.plan = {}
        self.deliver_net = {}
        for net in old.topological:
            if net not in affected or not need_new[net] or net in self.sources:
                continue
            cell, pin = old.driver[net]
            if cell in self.plan:
                continue
            master, pins = old.cells[cell]
            outputs = [pins[p] for p in old.output_pins(master) if p in pins]
            duplicate = any(need_old.get(o, False) for o in outputs if o in affected)
            self.plan[cell] = 'duplicate' if duplicate else 'convert'
            for output in outputs:
                self.deliver_net[output] = f'{self.prefix}d{output}' if duplicate else output
        for net, (way, negative) in self.sources.items():
            if need_new[net]:
                self.deliver_net[net] = None

        # AVAILABLE NETS
        # Copies from the new netlist stop at a net whose values match one that the
        # patched netlist still carries. Nets that toggle in fewer than 1 pattern in 256
        # are copied instead, because a match on so few patterns may be chance.
        converted = {net for cell, action in self.plan.items() if action == 'convert'
                     for p, net in old.cells[cell][1].items() if p in old.output_pins(old.cells[cell][0])}
        # Of several nets with one value, the one fewest gates from the registers
        # and ports is taken. A deep net can match a shallow one on every
        # pattern and still differ on a rare case: in B0 a region table net
        # stood in for the core reset and cleared the new synchronizer.
        depth = {}
        for net in old.topological:
            cell, pin = old.driver[net]
            master, pins = old.cells[cell]
            if old.is_state(master) or net in old.free:
                depth[net] = 0
                continue
            depth[net] = 1 + max([depth.get(bit, 0) for key, bit in pins.items()
                                  if key not in old.output_pins(master) and isinstance(bit, str)] or [0])
        self.available = {}
        for net, value in list(old_values.items()):
            if net in converted or not isinstance(net, str):
                continue
            if nontrivial(value, self.stimulus):
                best = self.available.get(value)
                if best is None or depth.get(net, 0) < depth.get(best, 0):
                    self.available[value] = net
        for net, target in self.deliver_net.items():
            if target is not None and nontrivial(deliver_values[net], self.stimulus):
                best = self.available.get(deliver_values[net])
                if best is None or depth.get(net, 0) < depth.get(best, 0):
                    self.available[deliver_values[net]] = target
        self.old_register = {}
        for cell, (master, pins) in old.cells.items():
            if old.is_state(master) and not master.startswith('fake'):
                for p in ('QN', 'Q'):
                    if p in pins:
                        self.old_register['reg:' + cell.split('$')[0]] = pins[p]
        self.old_free = {name: net for net, name in old.free.items()}
        self.copied = {}
        self.origin = {}
        self.root = 'register'

        # NEW REGISTERS
        # New flops go into the scan chain behind an anchor flop of their module.
        self.chains = {}
        for cell, d_net in sorted(new_registers.items()):
            self.add_register(cell)
        self.close_chains()
        for cell, d_net in sorted(new_registers.items()):
            self.root = cell
            old.cells[cell][1]['D'] = self.copy(d_net)

        # DELIVERED SELECTS
        new_by_value = collections.defaultdict(list)
        for net in new.topological:
            new_by_value[new_values[net]].append(net)
        for net, (way, negative) in self.sources.items():
            if net not in self.deliver_net:
                continue
            self.root = f'deliver_select[{way}]'
            candidates = new_by_value[deliver[way]]
            if not candidates:
                sys.exit(f'no delivered select {way} in the new netlist')
            target = self.copy(max(candidates, key=lambda n: len(new.loads[n])))
            if negative:
                target = self.inverter(target)
            self.deliver_net[net] = target
            self.available[deliver_values[net]] = target

        # DUAL RAIL EDITS
        for cell, action in self.plan.items():
            master, pins = old.cells[cell]
            outputs = old.output_pins(master)
            mapped = {}
            for pin, net in pins.items():
                if pin in outputs:
                    mapped[pin] = self.deliver_net.get(net, f'{self.prefix}d{net}')
                elif isinstance(net, str) and net in self.deliver_net and net in affected:
                    mapped[pin] = self.deliver_net[net]
                else:
                    mapped[pin] = net
            if action == 'duplicate':
                old.cells[f'{self.prefix}d{cell}'] = [master, mapped]
                self.duplicated.append(cell)
                self.added.append(f'{self.prefix}d{cell}')
            else:
                if mapped != pins:
                    self.rewired.add(cell)
                old.cells[cell] = [master, mapped]

        # ENDPOINT EDITS
        for key, (cell, pin, index, net) in old_points.items():
            kind = self.classes[key]
            if kind == 'O':
                continue
            if kind == 'D':
                target = self.deliver_net[net]
            else:
                self.root = key
                target = self.copy(new_points[re.sub(r'_copy\d+(?=/)', '', key)][3])
            if cell is None:
                sys.exit(f'output {net} needs new logic')
            self.connect(cell, pin, index, target)

        self.sweep()
        return self

    def connect(self, cell, pin, index, net):
        pins = self.old.cells[cell][1]
        if (pins[pin] if index is None else pins[pin][len(pins[pin]) - 1 - index]) == net:
            return
        if index is None:
            pins[pin] = net
        else:
            bits = list(pins[pin])
            bits[len(bits) - 1 - index] = net
            pins[pin] = bits
        self.rewired.add(cell)

    def inverter(self, net):
        name = f'{self.prefix}inv_{net}'
        if name not in self.old.cells:
            self.old.cells[name] = ['INVx2_ASAP7_75t_L', {'A': net, 'Y': f'{name}_y'}]
            self.added.append(name)
        return f'{name}_y'

    def add_register(self, cell):
        old = self.old
        base = cell.split('$')[0]
        module = base.split('.')[0]
        if module not in self.chains:
            anchor = next(name for name in old.cells if name.split('$')[0] == self.anchors[module])
            pins = old.cells[anchor][1]
            followers = [load for load, label in old.loads.get(pins['QN'], []) if label == 'SI']
            self.chains[module] = [pins, pins['QN'], followers]
        pins, last, followers = self.chains[module]
        output = f'{self.prefix}{base}'
        old.cells[cell] = ['SDFHx1_ASAP7_75t_L', {'CLK': pins['CLK'], 'D': None, 'QN': output,
                                                  'SE': pins['SE'], 'SI': last}]
        self.chains[module][1] = output
        self.old_register['reg:' + base] = output
        self.added.append(cell)

    def close_chains(self):
        for pins, last, followers in self.chains.values():
            for follower in followers:
                self.old.cells[follower][1]['SI'] = last
                self.rewired.add(follower)

    def copy(self, net):
        if net in self.copied:
            return self.copied[net]
        new = self.new
        name = new.free.get(net)
        if name is not None:
            if name.startswith('reg:'):
                result = self.old_register[name]
            elif name.startswith('port:'):
                result = name[5:]
            else:
                result = self.old_free[name]
            self.copied[net] = result
            return result
        value = self.new_values[net]
        if nontrivial(value, self.stimulus):
            if value in self.available:
                self.copied[net] = self.available[value]
                return self.copied[net]
            if self.mask ^ value in self.available:
                self.copied[net] = self.inverter(self.available[self.mask ^ value])
                return self.copied[net]
        cell, pin = new.driver[net]
        master, pins = new.cells[cell]
        outputs = new.output_pins(master)
        copy_name = f'{self.prefix}n{cell}'
        mapped = {}
        for p, bit in pins.items():
            if p in outputs:
                mapped[p] = f'{self.prefix}n{bit}'
                self.copied[bit] = f'{self.prefix}n{bit}'
        for p, bit in pins.items():
            if p not in outputs:
                mapped[p] = self.copy(bit)
        self.old.cells[copy_name] = [master, mapped]
        self.added.append(copy_name)
        self.origin[copy_name] = self.root
        for p in outputs:
            if p in pins and nontrivial(self.new_values[pins[p]], self.stimulus):
                self.available.setdefault(self.new_values[pins[p]], f'{self.prefix}n{pins[p]}')
        return self.copied[net]

    def sweep(self):
        old = self.old
        self.removed = []
        while True:
            old.connectivity()
            dead = []
            for cell, (master, pins) in old.cells.items():
                if old.is_state(master) or master.startswith('TAP'):
                    continue
                outputs = [pins[p] for p in old.output_pins(master) if p in pins]
                if outputs and all(not old.loads.get(o) and o not in old.outputs for o in outputs):
                    dead.append(cell)
            if not dead:
                break
            for cell in dead:
                del old.cells[cell]
                if cell in self.added:
                    self.added.remove(cell)
                else:
                    self.removed.append(cell)


def compare(patched, new, stimulus):
    patched.order()
    new.order()
    left, right = patched.simulate(stimulus), new.simulate(stimulus)
    left_points, right_points = patched.endpoints(), new.endpoints()
    differ = [key for key, point in right_points.items()
              if key in left_points and not key.startswith('port:scan_out')
              and left[left_points[key][3]] != right[point[3]]]
    missing = [key for key in right_points if key not in left_points]
    return differ, missing


def main():
    parser = argparse.ArgumentParser(description='Patch a placed netlist towards a synthesized one.')
    parser.add_argument('--old', required=True, help='placed netlist')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True, help='patched netlist')
    parser.add_argument('--report', required=True)
    parser.add_argument('--width', type=int, default=8192)
    parser.add_argument('--anchor', nargs='+', default=['u_select=u_select.s3_meta_q[89]',
                                                         'u_update=u_update.u3_first_tag_q[6]'],
                        help='MODULE=FLOP: new flops of MODULE follow FLOP in its scan chain')
    parser.add_argument('--prefix', default='eco1_', help='start of the names of new cells and nets')
    parser.add_argument('--change', choices=sorted(CHANGES), default='select',
                        help='the nets of the revision before that take a new function')
    arguments = parser.parse_args()

    functions = liberty_functions(arguments.liberty)
    old = Netlist(arguments.old, functions)
    new = Netlist(arguments.new, functions)
    anchors = dict(anchor.split('=', 1) for anchor in arguments.anchor)
    patch = Patch(old, new, Combined(arguments.width, (1, 4)), anchors, arguments.prefix, arguments.change).run()
    old.write(arguments.out)

    # CHECK
    checked = Netlist(arguments.out, functions)
    failures = []
    for seed in (2, 3):
        differ, missing = compare(checked, Netlist(arguments.new, functions), Stimulus(arguments.width, seed))
        failures += differ + missing
    with open(arguments.report, 'w') as report:
        counts = collections.Counter(patch.classes.values())
        report.write(f'endpoints kept {counts["O"]} delivered {counts["D"]} copied {counts["X"]}\n')
        report.write(f'sources {len(patch.sources)}\n')
        report.write(f'cells added {len(patch.added)}\n')
        report.write(f'cells removed {len(patch.removed)}\n')
        report.write(f'cells rewired {len(patch.rewired)}\n')
        report.write(f'cells duplicated {len(patch.duplicated)}\n')
        report.write(f'endpoints that differ from the new netlist {len(failures)}\n')
        for cell in patch.added:
            report.write(f'added {cell} {old.cells[cell][0]} {patch.origin.get(cell, "")}\n')
        for cell in patch.removed:
            report.write(f'removed {cell}\n')
        for cell in sorted(patch.rewired):
            report.write(f'rewired {cell}\n')
        for key in failures[:50]:
            report.write(f'differs {key}\n')
    print(open(arguments.report).read().split('\nadded')[0])
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
