#!/usr/bin/env python3
"""Join the top's SPEF and the slice's SPEF into one flat SPEF of the top."""

import argparse
import re
import sys

INTERNAL = re.compile(r'\d+$')


class Spef:
    def __init__(self, path):
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        section = 'header'
        net = None
        with open(path) as spef:
            for line in spef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == '*NAME_MAP':
                    section = 'names'
                elif key == '*PORTS':
                    section = 'ports'
                elif key == '*D_NET':
                    net = {'name': self.name(words[1]), 'cap': float(words[2]), 'conn': [], 'cap_lines': [],
                           'res_lines': []}
                    self.nets.append(net)
                elif key == '*CONN':
                    section = 'conn'
                elif key == '*CAP':
                    section = 'cap'
                elif key == '*RES':
                    section = 'res'
                elif key == '*END':
                    section = 'between'
                elif section == 'header':
                    self.header.append(line.rstrip('\n'))
                elif section == 'names':
                    self.names[key] = words[1]
                elif section == 'ports':
                    self.ports.append([self.name(words[0])] + words[1:])
                elif section == 'conn':
                    net['conn'].append([words[0], self.node(words[1])] + words[2:])
                elif section == 'cap':
                    net['cap_lines'].append([self.node(word) for word in words[1:-1]] + [words[-1]])
                elif section == 'res':
                    net['res_lines'].append([self.node(words[1]), self.node(words[2]), words[3]])
                else:
                    sys.exit(f'{path}: unexpected line: {line.strip()}')

    def name(self, word):
        return self.names.get(word, word) if word.startswith('*') else word

    def node(self, word):
        base, colon, rest = word.partition(':')
        return self.name(base) + colon + rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--block', required=True)
    parser.add_argument('--instances', required=True, nargs='+')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    top = Spef(args.top)
    block = Spef(args.block)
    block_nets = {net['name'] for net in block.nets}

    # The top's net at each port of each instance
    at_pin = {}
    for net in top.nets:
        for conn in net['conn']:
            instance, _, pin = conn[1].partition(':')
            if conn[0] == '*I' and instance in args.instances:
                at_pin[instance, pin] = net['name']

    # The block's nets that continue a top net through a port, each under its
    # own range of node numbers on that net
    joined = {}
    parts = {}
    for instance in args.instances:
        for net in block.nets:
            ports = [conn[1] for conn in net['conn'] if conn[0] == '*P']
            targets = {at_pin[instance, port] for port in ports if (instance, port) in at_pin}
            if len(targets) > 1:
                sys.exit(f'{net["name"]} joins several top nets at {instance}')
            if targets:
                target = targets.pop()
                offset = 1000000 * (len(parts.get(target, [])) + 1)
                joined[instance, net['name']] = (target, offset)
                parts.setdefault(target, []).append((instance, net))

    def rename(instance, node):
        base, colon, rest = node.partition(':')
        if not colon:
            return f'{instance}:{base}'
        if base in block_nets and INTERNAL.match(rest):
            if (instance, base) in joined:
                target, offset = joined[instance, base]
                return f'{target}:{offset + int(rest)}'
            return f'{instance}/{base}:{rest}'
        return f'{instance}/{base}:{rest}'

    names = {}

    def mapped(node):
        base, colon, rest = node.partition(':')
        if base not in names:
            names[base] = f'*{len(names) + 1}'
        return names[base] + colon + rest

    nets = []
    for net in top.nets:
        conn = [[entry[0], mapped(entry[1])] + entry[2:] for entry in net['conn']]
        caps = [[mapped(node) for node in entry[:-1]] + [entry[-1]] for entry in net['cap_lines']]
        resistors = [[mapped(entry[0]), mapped(entry[1]), entry[2]] for entry in net['res_lines']]
        total = net['cap']
        for instance, part in parts.get(net['name'], []):
            total += part['cap']
            conn += [[entry[0], mapped(rename(instance, entry[1]))] + entry[2:]
                     for entry in part['conn'] if entry[0] != '*P']
            caps += [[mapped(rename(instance, node)) for node in entry[:-1]] + [entry[-1]]
                     for entry in part['cap_lines']]
            resistors += [[mapped(rename(instance, entry[0])), mapped(rename(instance, entry[1])), entry[2]]
                          for entry in part['res_lines']]
        nets.append((mapped(net['name']), total, conn, caps, resistors))
    for instance in args.instances:
        for net in block.nets:
            if (instance, net['name']) in joined:
                continue
            conn = [[entry[0], mapped(rename(instance, entry[1]))] + entry[2:]
                    for entry in net['conn'] if entry[0] != '*P']
            caps = [[mapped(rename(instance, node)) for node in entry[:-1]] + [entry[-1]]
                    for entry in net['cap_lines']]
            resistors = [[mapped(rename(instance, entry[0])), mapped(rename(instance, entry[1])), entry[2]]
                         for entry in net['res_lines']]
            nets.append((mapped(f'{instance}/{net["name"]}'), net['cap'], conn, caps, resistors))

    with open(args.out, 'w') as out:
        out.write('\n'.join(top.header) + '\n\n*NAME_MAP\n')
        for name, ref in names.items():
            out.write(f'{ref} {name}\n')
        out.write('\n*PORTS\n')
        for port in top.ports:
            out.write(' '.join(port) + '\n')
        for name, total, conn, caps, resistors in nets:
            out.write(f'\n*D_NET {name} {total:g}\n*CONN\n')
            for entry in conn:
                out.write(' '.join(entry) + '\n')
            out.write('*CAP\n')
            for index, entry in enumerate(caps, 1):
                out.write(f'{index} ' + ' '.join(entry) + '\n')
            out.write('*RES\n')
            for index, entry in enumerate(resistors, 1):
                out.write(f'{index} ' + ' '.join(entry) + '\n')
            out.write('*END\n')
    print(f'{len(nets)} nets, {sum(len(p) for p in parts.values())} block nets joined to top nets')


if __name__ == '__main__':
    main()
