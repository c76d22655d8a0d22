#!/usr/bin/env python3
"""Cells that turn the base's routed database into the base with ECO 1, for the ECO stage.

usage: patch_cells.py ECO_SYNTH BASE_LAYOUT_NETLIST LIBERTY OUT_TCL

Both netlists are simulated on the same random values of every register output and input port.
A register of the resynthesized ECO 1 netlist is changed where its next state, clock or reset takes
other values than the base layout's register of the same name, or new where the base has none. The
cones of those registers are copied from the ECO netlist down to the first nets whose values a net
of the base layout already takes (or takes inverted), so that the layout's own logic is read
wherever it is the same. Sign-off's equivalence check proves the result register by register.

The Tcl file holds:
  patch_cells      {master name {pin net ...}} for every cell to add; a net is new (its name) or an
                   existing one, as {register NAME PIN}, {cell NAME PIN} or {port NAME}; a new
                   register's clock and reset are {like PIN REGISTER}, a base register with the same
  changed_pins     {cell pin net} for the pins of base cells that take another net
  patch_owner      {cell register} naming the register whose cone holds each new cell
"""
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r'^sg13g2_s?df|^sg13g2_dl[hl]')
CLOCK_GATE = re.compile(r'^sg13g2_s?lgcp')
TIE = re.compile(r'^sg13g2_tie')
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}


def bare(name):
    return name[1:] if name.startswith('\\') else name


def register_key(name):
    return name.split('$')[0]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(');') + 2:]
        self.inputs = set()
        self.outputs = set()
        for kind, rest in re.findall(r'^\s*(input|output)\s+([^;]*);', body, re.M):
            width = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest.strip())
            names = [name.strip() for name in (width.group(3) if width else rest).split(',')]
            for name in names:
                bits = [f'{name}[{bit}]' for bit in range(int(width.group(2)), int(width.group(1)) + 1)] if width else [name]
                (self.inputs if kind == 'input' else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', body, re.S | re.M):
            master, name, pins = match.groups()
            name = bare(name)
            connections = {}
            for pin, value in re.findall(r'\.(\w+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)', pins):
                if value.startswith('{'):
                    bits = [bit.strip() for bit in value[1:-1].split(',')]
                    pairs = [(f'{pin}[{len(bits) - 1 - index}]', bit) for index, bit in enumerate(bits)]
                else:
                    pairs = [(pin, value)]
                for pin_name, net in pairs:
                    net = self.net_name(net)
                    if net is None:
                        continue
                    connections[pin_name] = net
                    if pin_name in OUTPUT_PINS or master.startswith('RM_') and pin.endswith('DOUT'):
                        self.driver[net] = (name, pin_name)
                    else:
                        self.loads[net].append((name, pin_name))
            self.cells[name] = (master, connections)
        self.registers = {register_key(name): name for name, (master, _) in self.cells.items()
                          if SEQUENTIAL.match(master)}

    @staticmethod
    def net_name(net):
        net = net.strip()
        if not net:
            return None
        if re.fullmatch(r"1'b[01]", net):
            return net
        net = bare(net)
        return net


class Simulation:
    """Each net's values over one set of random register and port values, shared by both netlists."""

    BITS = 512
    # groups of words with a one in 1/2 (four of them), 1/4, 3/4, 1/8, 7/8, 1/32, 31/32, 1/256
    # and 255/256, so that wide compares and rare enables take both values too
    GROUPS = [(1, 'and')] * 4 + [(2, 'and'), (2, 'or'), (3, 'and'), (3, 'or'), (5, 'and'), (5, 'or'), (8, 'and'), (8, 'or')]

    def __init__(self, liberty):
        self.width = self.BITS * len(self.GROUPS)
        self.mask = (1 << self.width) - 1
        self.functions = {}
        text = open(liberty).read()
        for cell, body in re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
            outputs = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output"?\s*;[^{}]*?function\s*:\s*"([^"]*)"', body, re.S)
            for pin, function in outputs:
                if 'IQ' in function:
                    continue
                expression = function.replace('*', '&').replace('+', '|').replace('!', '~')
                self.functions[(cell, pin)] = compile(expression, cell, 'eval')

    def leaf(self, key):
        generator = random.Random(repr(key))
        value = 0
        for count, kind in self.GROUPS:
            word = generator.getrandbits(self.BITS)
            for _ in range(count - 1):
                other = generator.getrandbits(self.BITS)
                word = word & other if kind == 'and' else word | other
            value = (value << self.BITS) | word
        return value

    def values(self, netlist):
        result = {}
        for net in list(netlist.driver) + list(netlist.inputs):
            self.value(netlist, net, result)
        return result

    def value(self, netlist, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current == "1'b0":
                memo[current] = 0
            elif current == "1'b1":
                memo[current] = self.mask
            elif current in netlist.inputs:
                memo[current] = self.leaf(('port', current))
            elif current not in netlist.driver:
                memo[current] = 0
            else:
                name, pin = netlist.driver[current]
                master, connections = netlist.cells[name]
                if SEQUENTIAL.match(master) or master.startswith('RM_') or CLOCK_GATE.match(master):
                    memo[current] = self.leaf(('state', register_key(name), pin))
                elif master.startswith('sg13g2_tiehi'):
                    memo[current] = self.mask
                elif master.startswith('sg13g2_tielo'):
                    memo[current] = 0
                else:
                    inputs = {p: n for p, n in connections.items() if p not in OUTPUT_PINS}
                    pending = [n for n in inputs.values() if n not in memo]
                    if pending:
                        stack.extend(pending)
                        continue
                    code = self.functions.get((master, pin))
                    if code is None:
                        sys.exit(f'no function for {master}/{pin}')
                    memo[current] = eval(code, {}, {p: memo[n] for p, n in inputs.items()}) & self.mask
            stack.pop()
        return memo[net]

    def lively(self, value):
        ones = bin(value).count('1')
        return 32 <= ones <= self.width - 32


def main():
    eco_path, base_path, liberty, out_path = sys.argv[1:5]
    eco = Netlist(eco_path)
    base = Netlist(base_path)
    simulation = Simulation(liberty)
    base_memo = simulation.values(base)
    eco_memo = simulation.values(eco)

    def base_value(net):
        return simulation.value(base, net, base_memo)

    def eco_value(net):
        return simulation.value(eco, net, eco_memo)

    # registers whose next state, clock or reset differs from the base's, or that are new
    changed = []
    for key, name in sorted(eco.registers.items()):
        connections = eco.cells[name][1]
        if key not in base.registers:
            changed.append(name)
            continue
        base_connections = base.cells[base.registers[key]][1]
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                continue
            if pin not in base_connections or eco_value(net) != base_value(base_connections[pin]):
                changed.append(name)
                break
    missing = sorted(set(base.registers) - set(eco.registers))
    if missing:
        sys.exit(f'registers of the base that the ECO netlist lacks: {", ".join(missing[:10])}')

    # each value of the base at a net that a register, a gate or a port drives; registers and
    # ports first, then gates in the order of the netlist
    reusable = {}
    for port in sorted(base.inputs):
        reusable.setdefault(base_value(port), ['port', port])
    for net, (name, pin) in base.driver.items():
        master = base.cells[name][0]
        if SEQUENTIAL.match(master):
            reusable.setdefault(base_value(net), ['register', name, pin])
    for net, (name, pin) in base.driver.items():
        master = base.cells[name][0]
        if not (SEQUENTIAL.match(master) or TIE.match(master) or master.startswith('RM_') or CLOCK_GATE.match(master)):
            reusable.setdefault(base_value(net), ['cell', name, pin])

    new_cells = {}
    new_nets = {}
    owner = {}
    changed_pins = []
    inverters = {}

    def new_net(net):
        return new_nets.setdefault(net, net)

    # A net of a changed cone is an existing net of the same values where the base has one that is
    # not nearly constant, or its inverse through a new inverter, or else a copy of its gate.
    def existing_or_new(net, register):
        if net.startswith("1'b"):
            return tie(net, register)
        if net in eco.driver:
            name, pin = eco.driver[net]
            if SEQUENTIAL.match(eco.cells[name][0]):
                key = register_key(name)
                if key in base.registers:
                    return ['register', base.registers[key], pin]
                return new_net(net)
        value = eco_value(net)
        if simulation.lively(value):
            if value in reusable:
                return reusable[value]
            inverse = value ^ simulation.mask
            if inverse in reusable:
                source = tuple(reusable[inverse])
                if source not in inverters:
                    name = f'inverse_{len(inverters)}'
                    inverters[source] = name + '_net'
                    new_cells[name] = ('sg13g2_inv_1', {'A': list(source), 'Y': inverters[source]})
                    owner[name] = register
                return inverters[source]
        if net in eco.inputs:
            sys.exit(f'port {net} of the ECO netlist is not in the base')
        if net not in eco.driver:
            sys.exit(f'net {net} of the ECO netlist has no driver')
        copy(eco.driver[net][0], register)
        return new_nets[net]

    def tie(value, register):
        name = f'tie_{len(new_cells)}'
        master, pin = ('sg13g2_tiehi', 'L_HI') if value.endswith('1') else ('sg13g2_tielo', 'L_LO')
        new_cells[name] = (master, {pin: name + '_net'})
        owner[name] = register
        return name + '_net'

    def copy(name, register):
        if name in new_cells:
            return
        master, connections = eco.cells[name]
        new_cells[name] = None
        owner[name] = register
        pins = {pin: new_net(net) for pin, net in connections.items() if pin in OUTPUT_PINS}
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                pins[pin] = existing_or_new(net, register)
        new_cells[name] = (master, pins)

    # A base register whose new next state reads a new register where it read a net of the base
    # (the frame length held for the command, say) keeps its cone: the gates on the paths from that
    # net are rewired in place where nothing else reads them, and copied where something does. The
    # net that a new register stands in for is the one that it loads.
    stands_for = {}
    for name in changed:
        key = register_key(name)
        if key in base.registers:
            continue
        d, q = eco.cells[name][1]['D'], eco.cells[name][1]['Q']
        loaded = eco_value(d) ^ eco_value(q)
        best = None
        stack = [d]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net == q or net not in eco.driver:
                continue
            seen.add(net)
            value = eco_value(net)
            if (loaded & (eco_value(d) ^ value)) == 0 and simulation.lively(value) and value in reusable:
                best = value
                break
            driver, _ = eco.driver[net]
            master, connections = eco.cells[driver]
            if not SEQUENTIAL.match(master):
                stack.extend(n for p, n in connections.items() if p not in OUTPUT_PINS)
        if best is not None and best not in stands_for:
            stands_for[best] = key

    def substituted_value(base_net, mapping, memo):
        stack = [base_net]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            value = base_value(net)
            if value in mapping:
                memo[net] = simulation.leaf(('state', mapping[value], 'Q'))
            elif net in base.driver and not (SEQUENTIAL.match(base.cells[base.driver[net][0]][0])
                                             or base.cells[base.driver[net][0]][0].startswith('RM_')
                                             or CLOCK_GATE.match(base.cells[base.driver[net][0]][0])
                                             or TIE.match(base.cells[base.driver[net][0]][0])):
                driver, pin = base.driver[net]
                master, connections = base.cells[driver]
                inputs = {p: n for p, n in connections.items() if p not in OUTPUT_PINS}
                pending = [n for n in inputs.values() if n not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                memo[net] = eval(simulation.functions[(master, pin)], {}, {p: memo[n] for p, n in inputs.items()}) & simulation.mask
            else:
                memo[net] = value
            stack.pop()
        return memo[base_net]

    mapping = dict(stands_for)
    substituted = {}
    memo = {}
    for name in changed:
        key = register_key(name)
        if key not in base.registers or not mapping:
            continue
        base_name = base.registers[key]
        if substituted_value(base.cells[base_name][1]['D'], mapping, memo) == eco_value(eco.cells[name][1]['D']):
            substituted[base_name] = mapping

    depends = {}

    def dependent(net):
        if net in depends:
            return depends[net]
        depends[net] = False
        if base_value(net) in mapping:
            depends[net] = True
        elif net in base.driver:
            driver, _ = base.driver[net]
            master, connections = base.cells[driver]
            if not (SEQUENTIAL.match(master) or master.startswith('RM_') or CLOCK_GATE.match(master) or TIE.match(master)):
                depends[net] = any([dependent(n) for p, n in connections.items() if p not in OUTPUT_PINS])
        return depends[net]

    old_nets = set()

    path_gates = set()
    for base_name in substituted:
        stack = [base.cells[base_name][1]['D']]
        while stack:
            net = stack.pop()
            if not dependent(net):
                continue
            if base_value(net) in mapping:
                old_nets.add(net)
                continue
            driver, _ = base.driver[net]
            if driver in path_gates:
                continue
            path_gates.add(driver)
            stack.extend(n for p, n in base.cells[driver][1].items() if p not in OUTPUT_PINS)
    in_place = set(path_gates)
    while True:
        keep = set()
        for gate in in_place:
            outputs = [n for p, n in base.cells[gate][1].items() if p in OUTPUT_PINS]
            if all((load in in_place) or (load in substituted and pin == 'D')
                   for net in outputs for load, pin in base.loads[net]) and not any(n in base.outputs for n in outputs):
                keep.add(gate)
        if keep == in_place:
            break
        in_place = keep

    def substitute(net):
        if net in old_nets:
            return new_net_of_register(mapping[base_value(net)])
        if dependent(net) and base.driver[net][0] not in in_place:
            driver, pin = base.driver[net]
            return 'copy_' + net
        return None

    def new_net_of_register(key):
        name = eco.registers[key]
        return new_net(eco.cells[name][1]['Q'])

    def base_ref(net):
        if net in base.inputs:
            return ['port', net]
        driver, pin = base.driver[net]
        return ['register' if SEQUENTIAL.match(base.cells[driver][0]) else 'cell', driver, pin]

    for gate in sorted(path_gates):
        master, connections = base.cells[gate]
        if gate in in_place:
            for pin, net in connections.items():
                if pin not in OUTPUT_PINS and substitute(net):
                    changed_pins.append((gate, pin, substitute(net)))
        else:
            pins = {}
            for pin, net in connections.items():
                pins[pin] = ('copy_' + net) if pin in OUTPUT_PINS else (substitute(net) or base_ref(net))
            new_cells['copy_' + gate] = (master, pins)
            owner['copy_' + gate] = next(iter(substituted))
    for base_name in sorted(substituted):
        replacement = substitute(base.cells[base_name][1]['D'])
        if replacement:
            changed_pins.append((base_name, 'D', replacement))
    print(f'{len(substituted)} base registers read new registers where they read old ones: '
          f'{len(in_place)} gates rewired in place, {len(path_gates) - len(in_place)} copied')

    for name in changed:
        master, connections = eco.cells[name]
        key = register_key(name)
        if key in base.registers:
            base_name = base.registers[key]
            if base_name in substituted:
                continue
            base_connections = base.cells[base_name][1]
            for pin, net in connections.items():
                if pin in OUTPUT_PINS or eco_value(net) == base_value(base_connections[pin]):
                    continue
                if pin != 'D':
                    sys.exit(f'the {pin} pin of {name} changes, which the ECO stage does not handle')
                changed_pins.append((base_name, pin, existing_or_new(net, name)))
        else:
            pins = {}
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    pins[pin] = new_net(net)
                elif pin in ('CLK', 'RESET_B'):
                    pins[pin] = ['like', pin, net]
                else:
                    pins[pin] = existing_or_new(net, name)
            new_cells[name] = (master, pins)
            owner[name] = name

    # clock and reset of each new register, as the base register nearest in values holds them
    for name in changed:
        if register_key(name) in base.registers:
            continue
        for pin in ('CLK', 'RESET_B'):
            net = new_cells[name][1][pin][2]
            twin = None
            for key, base_name in sorted(base.registers.items()):
                base_net = base.cells[base_name][1].get(pin)
                if base_net is not None and base_value(base_net) == eco_value(net):
                    twin = base_name
                    break
            if twin is None:
                sys.exit(f'no base register has the {pin} of {name}')
            new_cells[name][1][pin] = ['like', pin, twin]

    def tcl_net(net):
        if isinstance(net, list):
            return '{' + ' '.join('{%s}' % item for item in net) + '}'
        return '{%s}' % net

    with open(out_path, 'w') as out:
        out.write(f'# from {eco_path} against {base_path}\n')
        out.write('set patch_cells {\n')
        for name, (master, pins) in new_cells.items():
            pin_list = ' '.join(f'{pin} {tcl_net(net)}' for pin, net in sorted(pins.items()))
            out.write(f'  {{{master} {{{name}}} {{{pin_list}}}}}\n')
        out.write('}\n')
        out.write('set changed_pins {\n')
        for register, pin, net in changed_pins:
            out.write(f'  {{{{{register}}} {pin} {tcl_net(net)}}}\n')
        out.write('}\n')
        out.write('set patch_owner {\n')
        for name, register in owner.items():
            out.write(f'  {{{name}}} {{{register}}}\n')
        out.write('}\n')

    registers = [name for name in changed if register_key(name) not in base.registers]
    print(f'{len(changed)} registers changed or new ({len(registers)} new): '
          f'{", ".join(sorted({register_key(name).split("[")[0] for name in changed}))}')
    print(f'{len(new_cells)} cells to add, {len(inverters)} of them inverters of base nets, '
          f'{len(changed_pins)} pins of base cells rewired')


if __name__ == '__main__':
    main()
