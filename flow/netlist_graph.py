import collections
import re

OUTPUT_PINS = ('Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'rd_out')


def split_nets(text):
    """Nets of one pin connection, a concatenation giving several."""
    text = text.strip()
    if text.startswith('{'):
        text = text[1:text.rindex('}')]
    nets = []
    for item in re.findall(r'\\\S+|[^\s,]+', text):
        nets.append(item.lstrip('\\'))
    return nets


def read_netlist(path):
    """Cells of a flat structural netlist: name -> (master, [(pin, net), ...])."""
    text = open(path).read()
    body = text[text.index(';', text.index('module ')) + 1:]
    cells = {}
    pattern = r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);'
    for match in re.finditer(pattern, body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ('input', 'output', 'wire', 'inout', 'assign'):
            continue
        connections = []
        for pin, nets in re.findall(r'\.(\w+)\s*\(((?:\\\S+\s|[^()])*?)\)', pins):
            for net in split_nets(nets):
                connections.append((pin, net))
        cells[name.lstrip('\\')] = (master, connections)
    return cells


def connectivity(cells):
    """Driver and loads of every net."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections:
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads
