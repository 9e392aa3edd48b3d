#!/usr/bin/env python3
# =============================================================================
# scan_chains.py  Scan chains of a netlist
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

# -----------------------------------------------------------------------------
# Cells that a chain passes
# -----------------------------------------------------------------------------
# ASAP7's scan flops have QN only, so each one inverts the chain.
SCAN_FLOP   = re.compile(r'^SDF[HL]x\w+_ASAP7_75t_\w+$')
PLAIN_FLOP  = re.compile(r'^DFF\w+_ASAP7_75t_\w+$')
LOCKUP      = re.compile(r'^D[HL]Lx\w+_ASAP7_75t_\w+$')
BUFFER      = re.compile(r'^(BUF|HB)\w*_ASAP7_75t_\w+$')
INVERTER    = re.compile(r'^(INV|CKINVDC)\w*_ASAP7_75t_\w+$')
CLOCK_GATE  = re.compile(r'^ICG\w+_ASAP7_75t_\w+$')
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L', 'rd_out', 'rdata_out'}

# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = []
        self.direction = {}
        self.ranges    = {}
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace('_', '').lower()
    if base == 's':
        base, digits = digits[0], digits[1:]
    width = int(width) if width else 32
    per_digit = {'b': 1, 'o': 3, 'h': 4}.get(base)
    if per_digit is None:
        number = bin(int(digits))[2:] if digits not in ('x', 'z') else digits
    else:
        number = ''.join(
            digit * per_digit if digit in 'xz?' else format(int(digit, 16), f'0{per_digit}b')
            for digit in digits)
    number = number.rjust(width, '0')[-width:]
    return ['const:' + bit for bit in number]


class Parser:
    def __init__(self, text):
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError('unexpected end of netlist')
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == 'module':
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take('[')
        msb = int(self.take())
        self.take(':')
        lsb = int(self.take())
        self.take(']')
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                token = self.take()
                if token != ',':
                    module.ports.append(token)
            self.take(')')
        self.take(';')
        while True:
            token = self.take()
            if token == 'endmodule':
                return module
            if token in ('input', 'output', 'inout', 'wire'):
                declared = self.range() if self.peek() == '[' else None
                while True:
                    name = self.take()
                    if declared is not None:
                        module.ranges[name] = declared
                    if token != 'wire':
                        module.direction[name] = token
                    if self.take() == ';':
                        break
            elif token == 'assign':
                left = self.reference(module)
                self.take('=')
                right = self.reference(module)
                self.take(';')
                if len(left) != len(right):
                    raise NetlistError(f'{module.name}: assign of {len(right)} bits to {len(left)}')
                for target, source in zip(left, right):
                    module.instances.append(('assign', f'assign:{target}', {'A': [source], 'Y': [target]}))
            else:
                master, name = token, self.take()
                self.take('(')
                pins = {}
                while self.peek() != ')':
                    self.take('.')
                    pin = self.take()
                    self.take('(')
                    pins[pin] = [] if self.peek() == ')' else self.reference(module)
                    self.take(')')
                    if self.peek() == ',':
                        self.take(',')
                self.take(')')
                self.take(';')
                module.instances.append((master, name, pins))

    def reference(self, module):
        token = self.peek()
        if token == '{':
            self.take('{')
            bits = []
            while True:
                bits += self.reference(module)
                if self.take() == '}':
                    return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if self.peek() == '[':
            self.take('[')
            msb = int(self.take())
            if self.peek() == ':':
                self.take(':')
                lsb = int(self.take())
                self.take(']')
                step = -1 if msb >= lsb else 1
                return [f'{token}[{index}]' for index in range(msb, lsb + step, step)]
            self.take(']')
            return [f'{token}[{msb}]']
        return module.bits(token)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            found = Parser(handle.read()).modules()
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f'module {name} is defined twice')
            modules[name] = module
    return modules

# -----------------------------------------------------------------------------
# Connectivity of one module
# -----------------------------------------------------------------------------
class Level:
    def __init__(self, module, modules):
        self.module  = module
        self.loads   = defaultdict(list)
        self.drivers = {}
        self.outputs = {}
        self.pins    = {}
        for master, name, pins in module.instances:
            child = modules.get(master)
            connected = {}
            for pin, bits in pins.items():
                if child is not None:
                    port_bits = child.bits(pin)
                    if len(port_bits) != len(bits):
                        raise NetlistError(f'{name}.{pin}: {len(bits)} bits on a port of {len(port_bits)}')
                    pairs = zip(port_bits, bits)
                    output = child.direction.get(pin) == 'output'
                else:
                    if len(bits) == 1:
                        pairs = [(pin, bits[0])]
                    else:
                        pairs = [(f'{pin}[{len(bits) - 1 - position}]', bit) for position, bit in enumerate(bits)]
                    output = pin in OUTPUT_PINS
                for pin_bit, net in pairs:
                    connected[pin_bit] = net
                    if net.startswith('const:'):
                        continue
                    if output:
                        self.drivers[net] = (master, name, pin_bit)
                    else:
                        self.loads[net].append((master, name, pin_bit))
            self.pins[name] = (master, connected)
        for port in module.ports:
            if module.direction.get(port) == 'output':
                for bit in module.bits(port):
                    self.outputs[bit] = port

    def net(self, instance, pin):
        return self.pins[instance][1].get(pin)

    def clock_root(self, net):
        inverted = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.module.direction:
                return net, inverted
            driver = self.drivers.get(net)
            if driver is None:
                return f'undriven net {net}', inverted
            master, name, pin = driver
            if master == 'assign' or BUFFER.match(master):
                net = self.net(name, 'A')
            elif INVERTER.match(master):
                net = self.net(name, 'A')
                inverted ^= 1
            elif CLOCK_GATE.match(master):
                net = self.net(name, 'CLK')
            else:
                return net if net.startswith('const:') else f'{master} {name}', inverted
            if net is None:
                return f'open input of {name}', inverted
        return f'loop at {net}', inverted

# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.levels  = {}
        self.chains  = {}
        self.totals  = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules)
        return self.levels[name]

    # Scan flops and plain flops of a module and the blocks below it
    def flops(self, name):
        if name not in self.totals:
            scan, plain = 0, 0
            for master, _, _ in self.modules[name].instances:
                if SCAN_FLOP.match(master):
                    scan += 1
                elif PLAIN_FLOP.match(master):
                    plain += 1
                elif master in self.modules:
                    inner_scan, inner_plain = self.flops(master)
                    scan += inner_scan
                    plain += inner_plain
            self.totals[name] = (scan, plain)
        return self.totals[name]

    # Each step follows buffers and inverters from a net to the one element
    # of the chain that it feeds, so that a fork or a dead end is an error.
    def next_element(self, level, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in level.outputs and level.outputs[current] == 'scan_out':
                found.append(('port', current, None, inverted))
            for master, name, pin in level.loads.get(current, []):
                if SCAN_FLOP.match(master) and pin == 'SI':
                    found.append(('flop', name, master, inverted))
                elif LOCKUP.match(master) and pin == 'D':
                    found.append(('lockup', name, master, inverted))
                elif master in self.modules and pin.startswith('scan_in['):
                    found.append(('block', name, master, inverted, pin))
                elif (master == 'assign' or BUFFER.match(master)) and pin == 'A':
                    stack.append((level.net(name, 'Y'), inverted))
                elif INVERTER.match(master) and pin == 'A':
                    stack.append((level.net(name, 'Y'), inverted ^ 1))
        return found

    # A clock port of a block is followed out to the root of the net on it.
    def outer_clocks(self, level, instance, master, clocks):
        roots = {}
        outer = []
        for root, edge in clocks:
            if root not in roots:
                if root in self.modules[master].direction:
                    roots[root] = level.clock_root(level.net(instance, root))
                else:
                    roots[root] = (f'{instance}/{root}', 0)
            outer_root, outer_edge = roots[root]
            outer.append((outer_root, edge ^ outer_edge))
        return outer

    def trace(self, module_name, start):
        key = (module_name, start)
        if key in self.chains:
            return self.chains[key]
        level = self.level(module_name)
        chain = {'length': 0, 'inversions': 0, 'lockups': 0, 'flops': [], 'clocks': [], 'end': None}
        net = start
        visited = set()
        while True:
            found = self.next_element(level, net)
            if not found:
                where = f'net {net} of {chain["flops"][-1]}' if chain['flops'] else start
                raise NetlistError(f'{module_name}: chain from {start} stops after {chain["length"]} '
                                   f'flops, because {where} feeds no scan input or scan_out')
            if len(found) > 1:
                names = ', '.join(entry[1] for entry in found[:4])
                raise NetlistError(f'{module_name}: chain from {start} forks at net {net} into {names}')
            kind, name, master, inverted = found[0][:4]
            chain['inversions'] += inverted
            if kind == 'port':
                chain['end'] = name
                break
            if name in visited:
                raise NetlistError(f'{module_name}: chain from {start} loops at {name}')
            visited.add(name)
            if kind == 'flop':
                chain['length'] += 1
                chain['inversions'] += 1
                chain['flops'].append(name)
                chain['clocks'].append(level.clock_root(level.net(name, 'CLK')))
                net = level.net(name, 'QN')
            elif kind == 'lockup':
                chain['lockups'] += 1
                net = level.net(name, 'Q')
            else:
                pin = found[0][4]
                inner = self.trace(master, pin)
                out_pin = inner['end']
                chain['length'] += inner['length']
                chain['inversions'] += inner['inversions']
                chain['lockups'] += inner['lockups']
                chain['flops'] += [f'{name}/{flop}' for flop in inner['flops']]
                chain['clocks'] += self.outer_clocks(level, name, master, inner['clocks'])
                net = level.net(name, out_pin)
            if net is None:
                raise NetlistError(f'{module_name}: {name} has no net on its chain output')
        self.chains[key] = chain
        return chain

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def domain_changes(clocks):
    changes = 0
    for previous, current in zip(clocks, clocks[1:]):
        if previous != current:
            changes += 1
    return changes


def main():
    parser = argparse.ArgumentParser(description='Trace the scan chains of a netlist.')
    parser.add_argument('netlists', nargs='+')
    parser.add_argument('--top', required=True)
    parser.add_argument('--plusargs', help='file of plusargs with the length and inversion of each chain')
    parser.add_argument('--list', help='file with the flops of each chain in shift order')
    parser.add_argument('--max-length', type=int, default=2000,
                        help='most flops on one chain (default 2000)')
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise NetlistError(f'no module {args.top} in {" ".join(args.netlists)}')
        top = modules[args.top]
        if 'scan_in' not in top.direction or 'scan_out' not in top.direction:
            raise NetlistError(f'{args.top} has no scan_in or scan_out port')
        tracer = Tracer(modules)
        chain_count = len(top.bits('scan_in'))
        results = []
        errors = []
        for index in range(chain_count):
            start = f'scan_in[{index}]' if 'scan_in' in top.ranges else 'scan_in'
            try:
                chain = tracer.trace(args.top, start)
            except NetlistError as error:
                errors.append(str(error))
                continue
            expected_end = f'scan_out[{index}]' if 'scan_out' in top.ranges else 'scan_out'
            if chain['end'] != expected_end:
                errors.append(f'chain {index} from {start} ends on {chain["end"]}, not {expected_end}')
            if chain['length'] == 0:
                errors.append(f'chain {index} holds no flop')
            if chain['length'] > args.max_length:
                errors.append(f'chain {index} holds {chain["length"]} flops, more than {args.max_length}')
            results.append((index, chain))
    except (NetlistError, OSError, ValueError) as error:
        print(f'scan_chains: FAIL: {error}')
        return 1

    total, plain = tracer.flops(args.top)
    if plain:
        errors.append(f'{plain} flops of {args.top} have no scan input')
    on_chains = sum(chain['length'] for _, chain in results)
    names = [flop for _, chain in results for flop in chain['flops']]
    if len(set(names)) != len(names):
        errors.append('a flop stands on more than one chain')
    if not errors and on_chains != total:
        errors.append(f'{total - on_chains} of {total} scan flops are on no chain')

    print(f'{"chain":>5}  {"flops":>6}  {"lockups":>7}  {"inverts":>7}  {"clock changes":>13}  clocks')
    for index, chain in results:
        roots = sorted({root for root, _ in chain['clocks']})
        falling = sum(edge for _, edge in chain['clocks'])
        clocks = ', '.join(roots[:6]) + (f' (+{len(roots) - 6} more)' if len(roots) > 6 else '')
        if falling:
            clocks += f', {falling} on the falling edge'
        print(f'{index:>5}  {chain["length"]:>6}  {chain["lockups"]:>7}  {chain["inversions"] % 2:>7}  '
              f'{domain_changes(chain["clocks"]):>13}  {clocks}')
    print(f'scan flops in {args.top}: {total}, on chains: {on_chains}')

    if args.plusargs and not errors:
        with open(args.plusargs, 'w') as handle:
            handle.write(f'+chains={chain_count}\n')
            for index, chain in results:
                handle.write(f'+chain{index}_length={chain["length"]}\n')
                handle.write(f'+chain{index}_invert={chain["inversions"] % 2}\n')
    if args.list:
        with open(args.list, 'w') as handle:
            for index, chain in results:
                for position, flop in enumerate(chain['flops']):
                    handle.write(f'{index} {position} {flop}\n')

    for error in errors:
        print(f'scan_chains: FAIL: {error}')
    if errors:
        return 1
    print(f'scan_chains: PASS: {chain_count} chains, {on_chains} flops')
    return 0


if __name__ == '__main__':
    sys.exit(main())
