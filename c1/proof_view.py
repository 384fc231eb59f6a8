#!/usr/bin/env python3
"""Write the register-paired, cut proof views of two elaborated designs.

Each input is the elaborated RTL of one design, flattened, with its memories mapped to registers and its asynchronous
loads read synchronously, as Yosys writes it in JSON. For each design the view

- reads every kit clock gate as the enable of the registers and macro clock pins behind it (the gate opens on ENA or
  SE), takes the gate out and clocks those registers from the gate's own clock;
- cuts each macro at its pins: its inputs become outputs of the view, its outputs inputs of the view, and each clock
  pin becomes an output that carries the pin's enable (1 for a pin on a root clock);
- gives the kit's combinational cells that the RTL instantiates their function;
- ties the named inputs to constants, and renames the named registers of the first design.

It then pairs the two designs' registers by name, bit by bit, and fails unless every register bit of the second
design has a partner with the same root clock and edge. Each register is cut: a paired bit's output becomes input
q:NAME and its next state output d:NAME, and a bit of the first design without a partner becomes input free:NAME of
both views. The views are written as modules 'gold' and 'gate', for a combinational equivalence check, with a summary
in JSON.
"""

import argparse
import json
import sys

GATE_TYPE = 'ICGx1_ASAP7_75t_R'
STATE_TYPES = {'$dff', '$dffe', '$adff', '$adffe', '$aldff', '$aldffe', '$sdff', '$sdffe', '$sdffce', '$dffsr',
               '$dffsre', '$dlatch', '$adlatch', '$dlatchsr', '$ff', '$mem', '$mem_v2'}
# Kit cells that the RTL instantiates, by the function of their pins
KIT_CELLS = {
    'INVx1_ASAP7_75t_R': ('Y', lambda view, pins: view.gate('$not', pins['A'])),
    'AO22x1_ASAP7_75t_R': ('Y', lambda view, pins: view.gate(
        '$or', view.gate('$and', pins['A1'], pins['A2']), view.gate('$and', pins['B1'], pins['B2']))),
}


def fail(message):
    print(f'proof_view: FAIL: {message}', file=sys.stderr)
    sys.exit(1)


class View:
    """One design's proof view, edited in place in its Yosys JSON"""

    def __init__(self, path, top, macros):
        data = json.load(open(path))
        self.modules = data['modules']
        if top not in self.modules:
            fail(f'{path}: no module {top}')
        self.top = self.modules[top]
        self.cells = self.top['cells']
        self.ports = self.top['ports']
        self.netnames = self.top['netnames']
        self.macros = macros
        self.next_bit = 1 + max((bit for net in self.netnames.values() for bit in net['bits']
                                 if isinstance(bit, int)), default=1)
        self.next_bit = max(self.next_bit, 1 + max((bit for cell in self.cells.values()
                                                    for bits in cell['connections'].values() for bit in bits
                                                    if isinstance(bit, int)), default=1))
        self.serial = 0
        self.path = path
        self.macro_clocks = {}
        self.resolved = {}

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def gate(self, kind, a, b=None):
        """Add a one-bit cell and return its output bit"""
        self.serial += 1
        out = self.new_bit()
        connections = {'A': [a], 'Y': [out]}
        parameters = {'A_SIGNED': '0', 'A_WIDTH': '1', 'Y_WIDTH': '1'}
        if b is not None:
            connections['B'] = [b]
            parameters.update({'B_SIGNED': '0', 'B_WIDTH': '1'})
        self.cells[f'$proof_view${kind[1:]}${self.serial}'] = {
            'hide_name': 1, 'type': kind, 'parameters': parameters, 'attributes': {},
            'port_directions': {pin: ('output' if pin == 'Y' else 'input') for pin in connections},
            'connections': connections}
        return out

    def enable_mux(self, cell, enable):
        """Load a register only while its enable is 1"""
        self.serial += 1
        width = len(cell['connections']['Q'])
        load = [self.new_bit() for _ in range(width)]
        self.cells[f'$proof_view$mux${self.serial}'] = {
            'hide_name': 1, 'type': '$mux', 'attributes': {}, 'parameters': {'WIDTH': format(width, 'b')},
            'port_directions': {'A': 'input', 'B': 'input', 'S': 'input', 'Y': 'output'},
            'connections': {'A': list(cell['connections']['Q']), 'B': list(cell['connections']['D']),
                            'S': [enable], 'Y': load}}
        cell['connections']['D'] = load

    def all_of(self, bits):
        result = bits[0]
        for bit in bits[1:]:
            result = self.gate('$and', result, bit)
        return result

    def tie(self, port, value):
        """Drive every reader of an input from a constant; the input stays, unread"""
        if port not in self.ports or self.ports[port]['direction'] != 'input':
            fail(f'{self.path}: no input {port} to tie')
        width = len(self.ports[port]['bits'])
        if value >= 1 << width:
            fail(f'{self.path}: {value} does not fit input {port}')
        constant = format(value, f'0{width}b')[::-1]
        replace = {bit: constant[index] for index, bit in enumerate(self.ports[port]['bits'])}
        for cell in self.cells.values():
            for pin, pin_bits in cell['connections'].items():
                cell['connections'][pin] = [replace.get(bit, bit) if isinstance(bit, int) else bit
                                            for bit in pin_bits]

    def gates_as_enables(self):
        """Take out every kit clock gate, and return each register's and macro pin's enable bit"""
        gates = {}
        for name, cell in self.cells.items():
            if cell['type'] == GATE_TYPE:
                out = cell['connections']['GCLK'][0]
                gates[out] = name
        # The enable that a gated clock bit carries, and its root clock, through nested gates
        resolved = {}

        def resolve(bit, depth=0):
            if bit not in gates:
                return bit, []
            if bit in resolved:
                return resolved[bit]
            if depth > len(gates):
                fail(f'{self.path}: a loop of clock gates')
            cell = self.cells[gates[bit]]
            pins = {pin: bits[0] for pin, bits in cell['connections'].items()}
            root, enables = resolve(pins['CLK'], depth + 1)
            resolved[bit] = (root, enables + [self.gate('$or', pins['ENA'], pins['SE'])])
            return resolved[bit]

        for bit in list(gates):
            resolve(bit)
        counts = {'gated_register_bits': 0, 'gated_macro_pins': 0, 'gates': len(gates)}
        for name, cell in list(self.cells.items()):
            if cell['type'] == GATE_TYPE:
                continue
            for pin, bits in list(cell['connections'].items()):
                if not any(bit in gates for bit in bits):
                    continue
                if cell['type'] == '$dff' and pin == 'CLK':
                    root, enables = resolved[bits[0]]
                    cell['connections']['CLK'] = [root]
                    self.enable_mux(cell, self.all_of(enables))
                    counts['gated_register_bits'] += int(cell['parameters']['WIDTH'], 2)
                elif cell['type'] in self.macros and len(bits) == 1:
                    counts['gated_macro_pins'] += 1
                else:
                    fail(f'{self.path}: gated clock on {cell["type"]} {name} pin {pin}, which the view cannot read')
        for bit, name in gates.items():
            del self.cells[name]
        self.resolved = resolved
        return counts

    def enable_of(self, bit):
        if bit in self.resolved:
            root, enables = self.resolved[bit]
            return root, self.all_of(enables)
        return bit, '1'

    def cut_macros(self):
        """Cut every macro at its pins"""
        count = 0
        for name, cell in list(self.cells.items()):
            if cell['type'] not in self.macros:
                continue
            count += 1
            ports = self.modules[cell['type']]['ports']
            for pin, bits in cell['connections'].items():
                direction = ports[pin]['direction']
                port = f'{name}.{pin}'
                if direction == 'output':
                    self.ports[port] = {'direction': 'input', 'bits': bits}
                elif pin in self.macros[cell['type']]:
                    root, enable = self.enable_of(bits[0])
                    self.macro_clocks[port] = self.name_of(root)
                    self.ports[f'{port}.enable'] = {'direction': 'output', 'bits': [enable]}
                else:
                    self.ports[port] = {'direction': 'output', 'bits': bits}
            del self.cells[name]
        return count

    def kit_cells(self):
        for name, cell in list(self.cells.items()):
            if cell['type'] in KIT_CELLS:
                out_pin, function = KIT_CELLS[cell['type']]
                pins = {pin: bits[0] for pin, bits in cell['connections'].items()}
                out = function(self, pins)
                target = pins[out_pin]
                del self.cells[name]
                # Drive the old output bit from the new function
                self.cells[f'$proof_view$buf${name}'] = {
                    'hide_name': 1, 'type': '$pos', 'attributes': {},
                    'parameters': {'A_SIGNED': '0', 'A_WIDTH': '1', 'Y_WIDTH': '1'},
                    'port_directions': {'A': 'input', 'Y': 'output'},
                    'connections': {'A': [out], 'Y': [target]}}
        for name, cell in self.cells.items():
            if not cell['type'].startswith('$'):
                fail(f'{self.path}: cell {name} of {cell["type"]} has no function in the view')

    def name_of(self, bit):
        for name, net in self.netnames.items():
            if net.get('hide_name'):
                continue
            if bit in net['bits']:
                index = net['bits'].index(bit)
                return f'{name}[{index}]'
        return f'${bit}'

    def rename(self, old, new, width):
        if old not in self.netnames:
            fail(f'{self.path}: no net {old} to rename')
        if new in self.netnames:
            fail(f'{self.path}: net {new} exists already')
        net = self.netnames.pop(old)
        keep = dict(net, bits=net['bits'][:width])
        self.netnames[new] = keep
        if len(net['bits']) > width:
            self.netnames[f'{new}.unpaired'] = dict(net, bits=net['bits'][width:])

    def register_bits(self):
        """Map each register output bit to its names, root clock and edge, and its cell and place"""
        names = {}
        for name, net in self.netnames.items():
            if net.get('hide_name'):
                continue
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int):
                    names.setdefault(bit, []).append(f'{name}[{index}]')
        # A register that async2sync rebuilt drives its old output through one multiplexer: name it by that output
        through = {}
        for cell in self.cells.values():
            if cell['type'] == '$mux':
                for pin in 'AB':
                    for bit, out in zip(cell['connections'][pin], cell['connections']['Y']):
                        if isinstance(bit, int):
                            through.setdefault(bit, []).append(out)
        for bit, outs in through.items():
            if bit not in names and len(outs) == 1 and outs[0] in names:
                names[bit] = [f'{name}.async' for name in names[outs[0]]]
        registers = {}
        for name, cell in self.cells.items():
            if cell['type'] in STATE_TYPES and cell['type'] != '$dff' or cell['type'].startswith('$mem'):
                fail(f'{self.path}: {cell["type"]} {name}, which the view cannot read; elaborate with async2sync')
            if cell['type'] != '$dff':
                continue
            clock = cell['connections']['CLK'][0]
            edge = cell['parameters']['CLK_POLARITY']
            for index, bit in enumerate(cell['connections']['Q']):
                registers[bit] = (sorted(names.get(bit, [f'${bit}'])), self.name_of(clock), edge, name, index)
        return registers

    def cut_registers(self, registers, paired, free, extra_inputs):
        """Cut every register: a paired bit's output becomes input q:NAME and its next state output d:NAME, an
        unpaired bit's output becomes input free:NAME"""
        for bit, (names, clock, edge, cell_name, index) in registers.items():
            cell = self.cells[cell_name]
            if bit in paired:
                self.ports[f'q:{paired[bit]}'] = {'direction': 'input', 'bits': [bit]}
                self.ports[f'd:{paired[bit]}'] = {'direction': 'output', 'bits': [cell['connections']['D'][index]]}
            else:
                self.ports[f'free:{free[bit]}'] = {'direction': 'input', 'bits': [bit]}
        for name in {entry[3] for entry in registers.values()}:
            del self.cells[name]
        for port in extra_inputs:
            self.ports[port] = {'direction': 'input', 'bits': [self.new_bit()]}

    def write(self, path, module):
        self.top['attributes'].pop('top', None)
        json.dump({'modules': {module: self.top}}, open(path, 'w'))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--gold', required=True, help="first design's elaborated JSON")
    parser.add_argument('--gate', required=True, help="second design's elaborated JSON")
    parser.add_argument('--top', required=True)
    parser.add_argument('--macro', action='append', default=[], metavar='CELL:CLOCKPIN,...',
                        help='a macro and its clock pins')
    parser.add_argument('--tie', action='append', default=[], metavar='PORT=VALUE')
    parser.add_argument('--rename-gold', action='append', default=[], metavar='OLD=NEW',
                        help="rename a register net of the first design; bits past the second's width stay unpaired")
    parser.add_argument('--out', required=True, help='folder for gold.json, gate.json and views.json')
    args = parser.parse_args()

    macros = {}
    for item in args.macro:
        cell, pins = item.split(':')
        macros[cell] = set(pins.split(','))
    summary = {}
    views = {}
    for role, path in (('gold', args.gold), ('gate', args.gate)):
        view = View(path, args.top, macros)
        for item in args.tie:
            port, value = item.split('=')
            view.tie(port, int(value, 0))
        counts = view.gates_as_enables()
        counts['macros'] = view.cut_macros()
        view.kit_cells()
        views[role] = view
        summary[role] = counts
    gold, gate = views['gold'], views['gate']
    for item in args.rename_gold:
        old, new = item.split('=')
        if new not in gate.netnames:
            fail(f'{args.gate}: no net {new} to pair with {old}')
        gold.rename(old, new, len(gate.netnames[new]['bits']))
    if gold.macro_clocks != gate.macro_clocks:
        fail('macro clock pins on different root clocks: '
             + ', '.join(sorted(pin for pin in set(gold.macro_clocks) | set(gate.macro_clocks)
                                if gold.macro_clocks.get(pin) != gate.macro_clocks.get(pin))))
    gold_registers, gate_registers = gold.register_bits(), gate.register_bits()
    gold_by_name = {}
    for bit, (names, clock, edge, cell, index) in gold_registers.items():
        for name in names:
            gold_by_name[name] = (bit, clock, edge)
    gold_paired, gate_paired, unpaired_gate, clock_differs = {}, {}, [], []
    for bit, (names, clock, edge, cell, index) in gate_registers.items():
        partners = [name for name in names if name in gold_by_name]
        if not partners:
            unpaired_gate.append(names[0])
            continue
        name = partners[0]
        gold_bit, gold_clock, gold_edge = gold_by_name[name]
        if gold_bit in gold_paired:
            fail(f'register bit {name} of the first design pairs with two of the second')
        gold_paired[gold_bit] = gate_paired[bit] = name
        if (gold_clock, gold_edge) != (clock, edge):
            clock_differs.append(f'{name}: {gold_clock} edge {gold_edge} against {clock} edge {edge}')
    gold_free = {bit: entry[0][0] for bit, entry in gold_registers.items() if bit not in gold_paired}
    summary.update({'register_bits': {'gold': len(gold_registers), 'gate': len(gate_registers),
                                      'paired': len(gate_paired)},
                    'unpaired_gate': sorted(unpaired_gate), 'unpaired_gold': sorted(gold_free.values()),
                    'clock_differs': clock_differs, 'macro_clock_pins': len(gold.macro_clocks)})
    print(f"proof_view: {len(gate_paired)} register bits paired of {len(gate_registers)} (second design) and "
          f"{len(gold_registers)} (first); {len(gold_free)} of the first without a partner; "
          f"gates read as enables {summary['gold']['gates']} and {summary['gate']['gates']}; "
          f"macros cut {summary['gate']['macros']}")
    json.dump(summary, open(f'{args.out}/views.json', 'w'), indent=1)
    if clock_differs:
        fail(f'{len(clock_differs)} paired register bits on different clocks, first {clock_differs[0]}')
    if unpaired_gate:
        fail(f'{len(unpaired_gate)} register bits of the second design without a partner, first {unpaired_gate[0]}')
    gold.cut_registers(gold_registers, gold_paired, gold_free, [])
    gate.cut_registers(gate_registers, gate_paired, {}, [f'free:{name}' for name in gold_free.values()])
    if set(gold.ports) != set(gate.ports):
        fail('the views differ in ports: ' + ', '.join(sorted(set(gold.ports) ^ set(gate.ports))[:20]))
    gold.write(f'{args.out}/gold.json', 'gold')
    gate.write(f'{args.out}/gate.json', 'gate')
    inputs = sum(len(port['bits']) for port in gold.ports.values() if port['direction'] == 'input')
    outputs = sum(len(port['bits']) for port in gold.ports.values() if port['direction'] == 'output')
    # The AIG of each view must have exactly these inputs and outputs, so that no undriven net becomes an input
    with open(f'{args.out}/io', 'w') as io:
        io.write(f'i/o = {inputs}/ {outputs}\n')
    print(f'proof_view: {len(gold.ports)} ports in each view, {inputs} input and {outputs} output bits')


if __name__ == '__main__':
    main()
