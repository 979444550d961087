#!/usr/bin/env python3
"""Functional netlist patch from a new synthesis into a base netlist.

The registers that the new synthesis adds, and those named as changed, get their fan-in cones copied from the
new netlist into the base. Register, macro and port names are shared by both netlists, so the cones join the
base at those. Gates of the base that no longer drive anything are swept. The result is written as Verilog,
and for a layout base also as a list of database edits.
"""
import argparse
import re
import sys

from netlist import Netlist, OUTPUT_PINS, is_macro, is_register, odb_name

# Scan twins of the plain flops, as the layout swaps them after the floorplan
SCAN_FLOPS = {'DFFHQNx1': 'SDFHx1', 'DFFHQNx2': 'SDFHx2', 'DFFHQNx3': 'SDFHx3'}
KEPT_PREFIXES = ('TAPCELL', 'FILLER', 'DECAP', 'ICG')
TAP_BUFFER = 'BUFx2_ASAP7_75t_R'


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True, help='netlist of the new synthesis')
    parser.add_argument('--base', required=True, help='netlist to patch')
    parser.add_argument('--changed', help='file of registers whose next state differs, one a line')
    parser.add_argument('--layout', action='store_true', help='the base is a layout: new flops become scan flops')
    parser.add_argument('--prefix', default='eco_', help='prefix of new gate and net names')
    parser.add_argument('--buffer-taps', action='store_true',
                        help='copied gates take input ports and much-tapped base nets through new buffers')
    parser.add_argument('--verilog', required=True, help='patched netlist')
    parser.add_argument('--edits', help='database edits, one Tcl call a line')
    parser.add_argument('--summary', required=True, help='counts and names of what the patch adds and removes')
    return parser.parse_args()


def cone_cells(netlist, register):
    """Combinational gates of the new netlist that feed a register's D pin."""
    cells = set()
    stack = [netlist.instances[register][1]['D']]
    while stack:
        net = stack.pop()
        found = netlist.driver.get(net)
        if found is None:
            continue
        name, _ = found
        cell = netlist.instances[name][0]
        if name in cells or is_register(cell) or is_macro(cell):
            continue
        cells.add(name)
        stack.extend(input_net for pin, input_net in netlist.instances[name][1].items() if pin not in OUTPUT_PINS)
    return cells


def main():
    arguments = parse_arguments()
    new = Netlist(arguments.new)
    base = Netlist(arguments.base)

    # Registers
    added_registers = sorted(new.registers() - base.registers())
    lost_registers = sorted(base.registers() - new.registers())
    if lost_registers:
        sys.exit(f'the new netlist lacks registers of the base, such as {lost_registers[0]}; a patch cannot remove them')
    changed = []
    if arguments.changed:
        changed = sorted({line.strip() for line in open(arguments.changed) if line.strip()})
    for register in changed:
        if register not in base.instances or register not in new.instances:
            sys.exit(f'changed register {register} is not in both netlists')
    targets = added_registers + [register for register in changed if register not in added_registers]

    # Cones, copied with fresh names
    counter = iter(range(1, 1 << 30))
    copied_cells = set()
    for register in targets:
        copied_cells |= cone_cells(new, register)
    net_map = {}
    edits = []
    new_nets = []

    def fresh_net():
        name = f'{arguments.prefix}net_{next(counter)}'
        new_nets.append(name)
        edits.append(f'eco_add_net {{{name}}}')
        return name

    # Outputs of copied gates and added registers get new nets, and everything else joins the base by name.
    gate_names = {}
    for name in sorted(copied_cells):
        gate_names[name] = f'{arguments.prefix}{next(counter)}'
    for name in sorted(copied_cells) + added_registers:
        for pin, net in new.instances[name][1].items():
            if pin in OUTPUT_PINS and net not in net_map:
                net_map[net] = fresh_net()

    def base_net(net):
        if net in net_map:
            return net_map[net]
        if re.fullmatch(r"1'b[01]", net):
            sys.exit(f'a cone uses the constant {net}; the patch has no tie cell for it')
        if net in new.ports:
            if net not in base.ports:
                sys.exit(f'port {net} is not in the base')
            return net
        found = new.driver.get(net)
        if found is None:
            sys.exit(f'net {net} of the new netlist has no driver and is no port')
        name, pin = found
        if name not in base.instances or pin not in base.instances[name][1]:
            sys.exit(f'{name} {pin} drives {net} in the new netlist but is not in the base')
        return base.instances[name][1][pin]

    def create(name, cell, pins):
        base.instances[name] = [cell, dict(pins)]
        edits.append(f'eco_add_inst {{{odb_name(name)}}} {cell}')
        for pin, net in pins.items():
            if net:
                edits.append(f'eco_connect {{{odb_name(name)}}} {pin} {{{odb_name(net)}}}')

    # Taps into the base
    # With --buffer-taps, a copied logic gate takes an input port's value through a new buffer, as every input
    # port of a layout meets a buffer or an inverter first, and a base net that would gain three or more loads
    # gives them one buffer, so that the patch adds one load to a net of the base release's timed paths.
    input_ports = set()
    for statement in base.declarations:
        match = re.match(r'input\s*(\[(\d+):(\d+)\])?\s*(\S+)$', statement)
        if match:
            _, high, low, port = match.groups()
            if high is None:
                input_ports.add(port)
            else:
                input_ports.update(f'{port}[{bit}]' for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
    mapped_gates = {}
    for name in sorted(copied_cells):
        cell, pins = new.instances[name]
        mapped_gates[name] = (cell, {pin: base_net(net) for pin, net in pins.items()})
    fresh = set(net_map.values())
    taps = {}
    for name, (cell, pins) in mapped_gates.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net not in fresh:
                taps.setdefault(net, []).append((name, pin, cell))
    buffered = {}
    if arguments.buffer_taps:
        for net in sorted(taps):
            logic = [use for use in taps[net] if not use[2].startswith(('INV', 'BUF'))]
            if (net in input_ports and logic) or len(taps[net]) >= 3:
                buffered[net] = fresh_net()
                create(f'{arguments.prefix}{next(counter)}', TAP_BUFFER, {'A': net, 'Y': buffered[net]})
    for name in sorted(copied_cells):
        cell, pins = mapped_gates[name]
        create(gate_names[name], cell,
               {pin: buffered.get(net, net) if pin not in OUTPUT_PINS else net for pin, net in pins.items()})

    for name in added_registers:
        cell, pins = new.instances[name]
        if arguments.layout:
            flavour = re.match(r'(\w+?)_(ASAP7_75t_\w+)$', cell)
            if not flavour or flavour.group(1) not in SCAN_FLOPS:
                sys.exit(f'{name}: no scan twin for {cell}')
            cell = f'{SCAN_FLOPS[flavour.group(1)]}_{flavour.group(2)}'
            # The clock and the scan pins are joined by the layout, which picks the clock branch and the chain.
            mapped = {pin: base_net(net) for pin, net in pins.items() if pin not in ('CLK',)}
        else:
            mapped = {pin: base_net(net) for pin, net in pins.items()}
        create(name, cell, mapped)

    # Changed registers take their new next state
    old_inputs = []
    for register in changed:
        if register in added_registers:
            continue
        pins = base.instances[register][1]
        old_inputs.append(pins['D'])
        pins['D'] = base_net(new.instances[register][1]['D'])
        base.raw.pop(register, None)
        edits.append(f'eco_disconnect {{{odb_name(register)}}} D')
        edits.append(f'eco_connect {{{odb_name(register)}}} D {{{odb_name(pins["D"])}}}')

    # Sweep
    # A gate goes when none of its outputs is read, by a cell, a port or an assign. Registers, macros, clock
    # gates, taps and fill stay.
    base.index()
    removed = []
    work = list(old_inputs)
    while work:
        net = work.pop()
        if base.loads.get(net) or net in base.ports or net in base.assigned:
            continue
        found = base.driver.get(net)
        if found is None:
            continue
        name, _ = found
        cell, pins = base.instances[name]
        if is_register(cell) or is_macro(cell) or cell.startswith(KEPT_PREFIXES):
            continue
        outputs = [output for pin, output in pins.items() if pin in OUTPUT_PINS]
        if any(base.loads.get(output) or output in base.ports or output in base.assigned for output in outputs):
            continue
        removed.append((name, cell))
        del base.instances[name]
        base.raw.pop(name, None)
        for output in outputs:
            base.driver.pop(output, None)
        for pin, input_net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            base.loads[input_net] = [load for load in base.loads.get(input_net, []) if load[0] != name]
            work.append(input_net)
    for name, _ in removed:
        edits.append(f'eco_remove_inst {{{odb_name(name)}}}')

    base.write(arguments.verilog, extra_wires=new_nets)
    if arguments.edits:
        with open(arguments.edits, 'w') as out:
            out.write('# Generated by eco/netlist_patch.py from the new synthesis and the base netlist\n')
            out.write('\n'.join(edits) + '\n')

    with open(arguments.summary, 'w') as out:
        out.write(f'# Generated by eco/netlist_patch.py\n')
        out.write(f'base {arguments.base}\nnew {arguments.new}\n')
        out.write(f'registers_added {len(added_registers)}\nregisters_changed {len(changed)}\n')
        out.write(f'gates_copied {len(copied_cells)}\n')
        if buffered:
            out.write(f'tap_buffers {len(buffered)}\n')
        out.write(f'cells_added {len(copied_cells) + len(buffered) + len(added_registers)}\n')
        out.write(f'cells_removed {len(removed)}\nnets_added {len(new_nets)}\n')
        for name in added_registers:
            out.write(f'added_register {odb_name(name)}\n')
        for name in changed:
            out.write(f'changed_register {odb_name(name)}\n')
        for name, cell in sorted(removed):
            out.write(f'removed {odb_name(name)} {cell}\n')
    print(f'{len(added_registers)} registers added, {len(changed)} changed, {len(copied_cells)} gates copied, '
          f'{len(removed)} cells removed')


if __name__ == '__main__':
    main()
