#!/usr/bin/env python3
# ------------------------------------------------------------
# metal_diff.py : logic difference of a metal-only change
# ------------------------------------------------------------

import argparse
import random
import re
import sys

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1


# ------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------

def liberty_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        body = text[start:position]
        # The test_cell group repeats the cell without scan
        test = re.search(r'\btest_cell\s*\(\s*\)\s*\{', body)
        if test:
            body = body[:test.start()]
        cell = {'outputs': {}, 'inputs': [], 'state': None}
        ff = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', body)
        latch = re.search(r'\blatch\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', body)
        if ff:
            next_state = re.search(r'next_state\s*:\s*"([^"]*)"', ff.group(3))
            cell['state'] = (ff.group(1), ff.group(2), next_state.group(1) if next_state else None)
        elif latch:
            cell['state'] = (latch.group(1), latch.group(2), None)
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
            if not direction:
                continue
            if direction.group(1) == 'input':
                cell['inputs'].append(pin.group(1))
            elif direction.group(1) == 'output':
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', chunk.split('\n        pin')[0])
                cell['outputs'][pin.group(1)] = function.group(1) if function else None
        cells[name] = cell
    return cells


def python_expression(function):
    expr = function.replace("'", " NOT_POSTFIX ")
    expr = re.sub(r'\b1\b', 'ONE', expr)
    expr = re.sub(r'\b0\b', 'ZERO', expr)
    expr = expr.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    expr = re.sub(r'(\w|\))\s+(?=[\w(~])', r'\1 & ', expr)
    if 'NOT_POSTFIX' in expr:
        raise ValueError(f'postfix negation not handled: {function}')
    return expr


def evaluate(function, values):
    scope = dict(values)
    scope['ONE'] = MASK
    scope['ZERO'] = 0
    return eval(python_expression(function), {}, scope) & MASK


# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    module = re.search(r'\bmodule\s+(\w+)\s*\(', text)
    body = text[module.end():text.find('endmodule', module.end())]
    ports = {}
    for direction, width, names in re.findall(r'\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', body):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    assigns = []
    for left, right in re.findall(r'\bassign\s+(.+?)\s*=\s*(.+?)\s*;', body):
        assigns.append((net_name(left), net_name(right)))
    instances = []
    pattern = re.compile(r'\b(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S)
    for master, name, connections in pattern.findall(body):
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)', connections, re.S):
            if net:
                pins[pin] = net_name(net)
        instances.append((master, name.lstrip('\\'), pins))
    return ports, assigns, instances


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:].strip()
    return re.sub(r'\s+', '', text)


def register_name(instance):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', instance)


# ------------------------------------------------------------
# Signatures
# ------------------------------------------------------------

class Design:
    def __init__(self, path, cells, constants, seed_values):
        self.ports, assigns, instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.instances = {}
        self.registers = {}
        self.values = {}
        for master, name, pins in instances:
            cell = cells.get(master)
            if cell is None:
                continue
            self.instances[name] = (master, pins)
            for pin, function in cell['outputs'].items():
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)
            if cell['state'] and cell['state'][2]:
                self.registers[register_name(name)] = name
        for net, value in constants.items():
            self.values[net] = MASK if value else 0
        self.seed_values = seed_values
        for left, right in assigns:
            self.driver[left] = ('=', right)
        self.stack = set()
        self.aliases = {}

    def free(self, key):
        if key not in self.seed_values:
            self.seed_values[key] = random.getrandbits(WIDTH)
        return self.seed_values[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.stack:
            raise RuntimeError(f'combinational loop at {net}')
        self.stack.add(net)
        driver = self.driver.get(net)
        if driver is None:
            result = self.free(f'port:{net}' if net in self.ports else f'undriven:{net}')
        elif driver[0] == '=':
            result = self.value(driver[1])
        else:
            name, pin = driver
            master, pins = self.instances[name]
            cell = self.cells[master]
            state = cell['state']
            function = cell['outputs'][pin]
            if state or function is None:
                register = self.aliases.get(register_name(name), register_name(name))
                key = f'reg:{register}' if state else f'out:{name}/{pin}'
                base = self.free(key)
                if state and function and state[1] in function and state[0] not in function:
                    base = ~base & MASK
                result = base
            else:
                inputs = {}
                for input_pin in cell['inputs']:
                    if input_pin in function.replace('!', ' ').split() or re.search(rf'\b{input_pin}\b', function):
                        inputs[input_pin] = self.value(pins[input_pin]) if input_pin in pins else 0
                result = evaluate(function, inputs)
        self.stack.discard(net)
        self.values[net] = result
        return result

    def next_state(self, register):
        name = self.registers[register]
        master, pins = self.instances[name]
        state = self.cells[master]['state']
        values = {state[0]: self.free(f'reg:{register}')}
        values[state[1]] = ~values[state[0]] & MASK
        for pin in self.cells[master]['inputs']:
            if re.search(rf'\b{pin}\b', state[2]):
                values[pin] = self.value(pins[pin]) if pin in pins else 0
        return evaluate(state[2], values)


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--old', required=True, help='routed netlist')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--patched', help='routed netlist with the change applied')
    parser.add_argument('--rename', action='append', default=[], help='SPARE=REGISTER in the patched netlist')
    parser.add_argument('--const', action='append', default=[], help='PORT=0|1')
    parser.add_argument('--find', action='append', default=[], help='NET of the new netlist to find in the old')
    parser.add_argument('--target', action='append', default=[], help='NAME=EXPR over r("register") and p("port")')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    random.seed(args.seed)
    cells = liberty_cells(args.liberty)
    constants = {}
    for item in args.const:
        port, value = item.split('=')
        constants[port] = int(value)
    seeds = {}
    old = Design(args.old, cells, constants, seeds)
    new = Design(args.new, cells, constants, seeds)

    # Registers whose next state differs
    changed = []
    for register in sorted(new.registers):
        if register not in old.registers:
            changed.append((register, 'new'))
        elif new.next_state(register) != old.next_state(register):
            changed.append((register, 'changed'))
    dropped = sorted(set(old.registers) - set(new.registers))
    for register, kind in changed:
        print(f'register {kind}: {register}')
    for register in dropped:
        print(f'register dropped: {register}')
    print(f'registers: {len(old.registers)} routed, {len(new.registers)} new, {len(changed)} differ, {len(dropped)} dropped')

    # Old nets by signature, for the cut
    table = {}
    for net in old.driver:
        signature = old.value(net)
        table.setdefault(signature, []).append((net, ''))
        table.setdefault(~signature & MASK, []).append((net, '!'))

    # Cones of the new netlist down to nets that the old one has
    for register, kind in changed:
        name = new.registers[register]
        master, pins = new.instances[name]
        state = new.cells[master]['state']
        frontier = [pins[pin] for pin in new.cells[master]['inputs']
                    if pin in pins and re.search(rf'\b{pin}\b', state[2])]
        region = []
        cut = {}
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            matches = [item for item in table.get(new.value(net), []) if item[0] in old.driver or item[0] in old.ports]
            driver = new.driver.get(net)
            if matches or driver is None or driver[0] == '=' or new.cells[new.instances[driver[0]][0]]['state']:
                cut[net] = matches[:4]
                continue
            gate, pin = driver
            gate_master, gate_pins = new.instances[gate]
            region.append((gate, gate_master))
            frontier.extend(gate_pins[p] for p in new.cells[gate_master]['inputs'] if p in gate_pins)
        print(f'cone of {register}: {len(region)} gates differ, {len(cut)} cut nets')
        for gate, gate_master in sorted(region):
            print(f'    gate {gate_master} {gate}')
        for net, matches in sorted(cut.items()):
            listed = ' '.join(f'{sign}{match}' for match, sign in matches) or 'no match'
            print(f'    cut {net}: {listed}')

    def register_value(name):
        return old.free(f'reg:{name}')

    def port_value(name):
        return old.value(name)

    # A predicate over registers, lane by lane
    def lanes(predicate, names):
        columns = [register_value(name) for name in names]
        signature = 0
        for lane in range(WIDTH):
            bits = [(column >> lane) & 1 for column in columns]
            if predicate(*bits):
                signature |= 1 << lane
        return signature

    for item in args.target:
        name, expression = item.split('=', 1)
        scope = {'r': register_value, 'p': port_value, 'lanes': lanes, 'MASK': MASK}
        signature = eval(expression, scope) & MASK
        matches = table.get(signature, [])
        ones = bin(signature).count('1')
        listed = ' '.join(f'{sign}{match}' for match, sign in matches[:8]) or 'none'
        print(f'target {name}: {ones} of {WIDTH} ones, {len(matches)} matches: {listed}')

    if args.find:
        for net in args.find:
            signature = new.value(net)
            matches = table.get(signature, [])
            ones = bin(signature).count('1')
            listed = ' '.join(f'{sign}{name}' for name, sign in matches[:8]) or 'none'
            print(f'find {net}: {ones} of {WIDTH} ones, {len(matches)} matches: {listed}')

    # The patched routed netlist against the new one
    status = 0
    if args.patched:
        patched = Design(args.patched, cells, constants, seeds)
        for item in args.rename:
            spare, register = item.split('=')
            if spare not in patched.registers:
                print(f'patched: no spare flip-flop {spare}')
                return 1
            patched.registers[register] = patched.registers.pop(spare)
            patched.aliases[spare] = register
        mismatched = []
        for register in sorted(new.registers):
            source = register
            if register not in patched.registers:
                print(f'patched: register {register} missing')
                status = 1
                continue
            if patched.next_state(source) != new.next_state(register):
                mismatched.append(register)
        for register in mismatched:
            print(f'patched: next state of {register} differs')
        for port, direction in new.ports.items():
            if direction == 'output' and not port.startswith('scan_out'):
                if patched.value(port) != new.value(port):
                    print(f'patched: output {port} differs')
                    status = 1
        if mismatched:
            status = 1
        print(f'patched: {len(new.registers) - len(mismatched)} of {len(new.registers)} registers match, '
              f'{"PASS" if status == 0 else "FAIL"}')
    return status


if __name__ == '__main__':
    sys.exit(main())
